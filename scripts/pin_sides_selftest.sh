#!/bin/bash
# ============================================================================
# pin_sides_selftest.sh
# Bad pin placements that the pin side check must fail
# ============================================================================

set -u -o pipefail

database=${1:-build/imarx/3_dplace.odb}
out=build/checks/pin_sides/selftest
mkdir -p "$out"

# Each case moves one port's pin and writes a database of its own:
# name, port, layer, shift in x and y in um
cases=(
    "clock_layer hclk Metal3 0 0"
    "ahb_over_table hsel Metal2 400 0"
    "scan_on_north scan_en Metal2 north 0"
    "link_on_north link_data[0] Metal2 north 0"
)

cat > "$out/move_pin.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PORT)]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set die   [$block getDieArea]
set notch_x [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block imarx_notch_x] getValue]]
set x1 [$box xMin]
set y1 [$box yMin]
set x2 [$box xMax]
set y2 [$box yMax]
switch $::env(SHIFT) {
    notch {
        set y [ord::microns_to_dbu 3000.0]
        set rect [list [expr {$notch_x - [ord::microns_to_dbu 0.72]}] $y $notch_x [expr {$y + [ord::microns_to_dbu 0.2]}]]
    }
    north {
        set x [ord::microns_to_dbu 1800.0]
        set rect [list $x [expr {[$die yMax] - [ord::microns_to_dbu 0.72]}] [expr {$x + [ord::microns_to_dbu 0.2]}] [$die yMax]]
    }
    default {
        set dx [ord::microns_to_dbu $::env(SHIFT)]
        set rect [list [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2]
    }
}
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $::env(LAYER)] {*}$rect
$bpin setPlacementStatus FIRM
write_db $::env(OUT_ODB)
TCL

check() {
    env ODB=$1 timeout 900 openroad -exit -no_init -no_splash scripts/pin_sides.tcl
}

failures=0
check "$database" > "$out/unchanged.log" 2>&1
if [ $? -eq 0 ] && grep -q '^pin sides PASS' "$out/unchanged.log"; then
    echo "ok    unchanged database passes"
else
    echo "FAIL  unchanged database does not pass ($out/unchanged.log)"
    failures=$((failures + 1))
fi

for item in "${cases[@]}"; do
    read -r name port layer shift rest <<< "$item"
    env ODB="$database" PORT="$port" LAYER="$layer" SHIFT="$shift" OUT_ODB="$out/$name.odb" \
        timeout 900 openroad -exit -no_init -no_splash "$out/move_pin.tcl" > "$out/$name.edit.log" 2>&1
    check "$out/$name.odb" > "$out/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "^off   port ${port//[/\\[}" "$out/$name.log" \
            && grep -q '^pin sides FAIL: 1 of' "$out/$name.log"; then
        echo "ok    $name fails on $port"
    else
        echo "FAIL  $name: exit status $status, $port not reported alone ($out/$name.log)"
        failures=$((failures + 1))
    fi
    rm -f "$out/$name.odb"
done

check "$out/absent.odb" > "$out/absent.log" 2>&1
if [ $? -ne 0 ] && grep -q '^pin sides FAIL: no database' "$out/absent.log"; then
    echo "ok    a missing database fails"
else
    echo "FAIL  a missing database does not fail"
    failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
    echo "pin sides selftest FAIL: $failures cases"
    exit 1
fi
echo "pin sides selftest PASS"
