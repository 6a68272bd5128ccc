# ============================================================================
# rename_nets.py
# Netlist copy without nets named like instances
# ============================================================================

import re
import sys

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instances = set(re.findall(r"^\s*[A-Za-z_][\w$]*\s+" + IDENTIFIER + r"\s*\(", text, re.M))
wires = set(re.findall(r"^\s*wire\s+" + IDENTIFIER + r"\s*;", text, re.M))
clashes = instances & wires


TOKEN = re.compile(IDENTIFIER)
DECLARATION = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+" + IDENTIFIER + r"\s*\()(.*)$", re.S)


def renamed(match):
    name = match.group(0)
    return name + "_net" if name in clashes else name


# Every use of a clashing name but the instance's own declaration
lines = []
for line in text.splitlines(keepends=True):
    declaration = DECLARATION.match(line)
    if declaration and declaration.group(2) in instances and not line.lstrip().startswith(("wire", "input", "output", "assign")):
        lines.append(declaration.group(1) + TOKEN.sub(renamed, declaration.group(3)))
    else:
        lines.append(TOKEN.sub(renamed, line))

open(target, "w").write("".join(lines))
print(f"{source}: {len(clashes)} nets named like an instance, renamed in {target}")
