#!/usr/bin/env python3
# ============================================================================
# drc_macro_markers.py
# Minimum-area markers of the top's DRC inside hardened partitions, measured
# again on the whole GDS
# ============================================================================
# The sign-off DRC of the top checks each hardened partition as a black box
# that has passed its own run: it keeps some of the partition's metal near
# the top's shapes, but not the metal of the partition's via cells.  A
# short wire piece whose area the via pads complete then reads under the
# minimum area.  This check takes every marker of the top's DRC reports and
# passes only where each one is a minimum-area marker (Mn.d) inside an
# instance of a partition and the merged polygon under it, read on the whole
# GDS with every cell flattened, has at least the rule's area.  Any other
# marker fails.  It needs klayout's Python module ($PYTHON_EXE).
#
#   drc_macro_markers.py --gds GDS --reports DIR --macro NAME
#   drc_macro_markers.py --selftest

import argparse
import glob
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# GDS layer and datatype of each metal, from the kit's layer table
METALS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}
# Window around a marker in which the layer is merged, um
WINDOW = 20.0
AREA_RULE = re.compile(r"Min\. (\w+) area \(.+\) = ([0-9.]+)")
POLYGON = re.compile(r"polygon: \(([^)]*)\)")


def read_markers(path):
    """Categories {name: description} and markers [(category, DPolygon)]."""
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = category.findtext("description") or ""
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = []
        for value in values:
            match = POLYGON.search(value)
            if match:
                points = [db.DPoint(*map(float, pair.split(",")))
                          for pair in match.group(1).split(";")]
                shapes.append(db.DPolygon(points))
        if not shapes:
            raise ValueError(f"{path}: marker of {category} without a polygon: {values}")
        for shape in shapes:
            markers.append((category, shape))
    return categories, markers


def macro_boxes(layout, top, macro):
    """Boxes of every instance of the macro, in um."""
    cell = layout.cell(macro)
    if cell is None:
        raise ValueError(f"no cell {macro} in the GDS")
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name == macro:
            boxes.append(instance.dbbox())
    if not boxes:
        raise ValueError(f"no instance of {macro} in {top.name}")
    return boxes


def merged_area(layout, top, metal, marker):
    """Area in um2 of the merged polygon of the whole layout under the marker."""
    layer = layout.find_layer(*METALS[metal])
    if layer is None:
        raise ValueError(f"layer {metal} {METALS[metal]} not in the GDS")
    window = marker.bbox().enlarged(WINDOW, WINDOW)
    region = db.Region(top.begin_shapes_rec_touching(layer, window.to_itype(layout.dbu)))
    region.merge()
    probe = db.Region(marker.to_itype(layout.dbu))
    best = None
    for polygon in region.each():
        if db.Region(polygon).interacting(probe).is_empty():
            continue
        area = polygon.area() * layout.dbu * layout.dbu
        clipped = not polygon.bbox().to_dtype(layout.dbu).inside(window)
        if best is None or area > best[0]:
            best = (area, clipped)
    return best


def check(gds, reports, macro, top_name=None):
    """Returns (lines, passed)."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    boxes = macro_boxes(layout, top, macro)
    files = sorted(glob.glob(os.path.join(reports, "*.lyrdb")))
    if not files:
        raise ValueError(f"no DRC report (*.lyrdb) in {reports}")
    lines = []
    passed = True
    count = 0
    for path in files:
        categories, markers = read_markers(path)
        for category, marker in markers:
            count += 1
            where = f"{os.path.basename(path)} {category} {marker.bbox()}"
            rule = AREA_RULE.match(categories.get(category, ""))
            if not re.fullmatch(r"(M\d|TM\d)\.d", category) or not rule or rule.group(1) not in METALS:
                lines.append(f"FAIL  {where}: not a minimum-area marker of a metal")
                passed = False
                continue
            metal, limit = rule.group(1), float(rule.group(2))
            inside = [box for box in boxes if marker.bbox().inside(box)]
            if not inside:
                lines.append(f"FAIL  {where}: outside every {macro}")
                passed = False
                continue
            found = merged_area(layout, top, metal, marker)
            if found is None:
                lines.append(f"FAIL  {where}: no {metal} under the marker")
                passed = False
                continue
            area, clipped = found
            note = " (polygon reaches the window's edge)" if clipped else ""
            if area + 1e-9 < limit:
                lines.append(f"FAIL  {where}: {metal} polygon of {area:.4f} um2 under {limit} um2{note}")
                passed = False
            else:
                lines.append(f"PASS  {where}: {metal} polygon of {area:.4f} um2, at least {limit} um2{note}")
    lines.append(f"markers read: {count} in {len(files)} reports")
    return lines, passed


# ----------------------------------------------------------------------------
# Self-test on a layout made here
# ----------------------------------------------------------------------------
def write_case(folder, with_pads):
    """A top with one block holding a lone Metal3 piece of 0.57 x 0.2 um,
    with or without the via cell whose Metal3 pad completes its area, and a
    report with an M3.d marker on the piece."""
    layout = db.Layout()
    layout.dbu = 0.001
    metal3 = layout.layer(*METALS["Metal3"])
    block = layout.create_cell("blk")
    block.shapes(metal3).insert(db.DBox(10.0, 10.0, 10.57, 10.2))
    if with_pads:
        via = layout.create_cell("VIA_Via2_YX")
        via.shapes(metal3).insert(db.DBox(-0.145, -0.1, 0.145, 0.1))
        block.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(9.95, 10.1))))
    top = layout.create_cell("top")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(100.0, 0.0))))
    gds = os.path.join(folder, f"case_{int(with_pads)}.gds")
    layout.write(gds)
    reports = os.path.join(folder, f"reports_{int(with_pads)}")
    os.makedirs(reports, exist_ok=True)
    with open(os.path.join(reports, "extra5.lyrdb"), "w") as channel:
        channel.write(
            "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <categories>\n"
            "  <category>\n   <name>M3.d</name>\n   <description>Min. Metal3 area (um2) = 0.144</description>\n"
            "  </category>\n </categories>\n <items>\n  <item>\n   <category>'M3.d'</category>\n"
            "   <cell>top</cell>\n   <values>\n"
            "    <value>polygon: (110,10;110,10.2;110.57,10.2;110.57,10)</value>\n"
            "   </values>\n  </item>\n </items>\n</report-database>\n")
    return gds, reports


def selftest():
    folder = tempfile.mkdtemp(prefix="drc_macro_markers_")
    outcomes = []
    for with_pads, expected in ((False, False), (True, True)):
        gds, reports = write_case(folder, with_pads)
        lines, passed = check(gds, reports, "blk")
        print("\n".join(lines))
        outcomes.append(passed == expected)
        print(f"case {'with' if with_pads else 'without'} the via pad: "
              f"{'PASS' if passed else 'FAIL'}, expected {'PASS' if expected else 'FAIL'}")
    if all(outcomes):
        print("drc_macro_markers self-test PASS")
        return 0
    print("drc_macro_markers self-test FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--reports")
    parser.add_argument("--macro")
    parser.add_argument("--top")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not (args.gds and args.reports and args.macro):
        print("drc_macro_markers FAIL: give --gds, --reports and --macro")
        return 1
    try:
        lines, passed = check(args.gds, args.reports, args.macro, args.top)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"drc_macro_markers FAIL: {error}")
        return 1
    print("\n".join(lines))
    print(f"drc_macro_markers {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
