#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off command and own checks on both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
openroad_cmd=(openroad -exit -no_init -no_splash)
mkdir -p build/signoff/own
results=()

step() {
    local name=$1
    shift
    local log=build/signoff/own/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" >"$log" 2>&1; then
        results+=("$name,pass,$((SECONDS - start))")
        echo "---- $name: pass ($((SECONDS - start)) s)"
    else
        results+=("$name,fail,$((SECONDS - start))")
        echo "---- $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 20 "$log"
    fi
}

# ----------------------------------------------------------------------------
# Sign-off command, partition first, since the top's levels check reads its run
# ----------------------------------------------------------------------------
step signoff_imarx_partition signoff run signoff/imarx_partition.toml -j "$jobs" \
    --out build/signoff/imarx_partition
step signoff_imarx signoff run signoff/imarx.toml -j "$jobs" --out build/signoff/imarx

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
step manufacturability_imarx_partition env DESIGN=imarx_partition ODB=build/imarx_partition/final.odb \
    "${openroad_cmd[@]}" scripts/manufacturability.tcl
step manufacturability_imarx env DESIGN=imarx ODB=build/imarx/final.odb \
    "${openroad_cmd[@]}" scripts/manufacturability.tcl
step flat_timing scripts/flat_timing.sh
step scan_shift tests/scan/run.sh
step xcheck tests/xcheck/run.sh
step reader_latency tests/latency/run.sh

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
python3 - "${results[@]}" <<'PYTHON'
import csv
import json
import os
import sys

rows = []
for level in ("imarx_partition", "imarx"):
    path = f"build/signoff/{level}/report.json"
    if not os.path.exists(path):
        rows.append([level, "verdict", "missing", ""])
        continue
    report = json.load(open(path))
    rows.append([level, "verdict", report["verdict"], ""])
    for name, check in report["checks"].items():
        figures = "; ".join(f"{key}={value['value']}" for key, value in check.get("figures", {}).items())
        rows.append([level, name, check["status"], figures])
for result in sys.argv[1:]:
    name, status, seconds = result.split(",")
    rows.append(["own", name, status, f"seconds={seconds}"])

with open("runs/signoff.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["level", "check", "status", "figures"])
    writer.writerows(rows)
print(f"runs/signoff.csv: {len(rows)} rows")
PYTHON

failed=$(printf '%s\n' "${results[@]}" | grep -c ',fail,')
echo "signoff: ${#results[@]} steps, $failed failed"
[ "$failed" -eq 0 ]
