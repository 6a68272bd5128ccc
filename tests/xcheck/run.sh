#!/bin/sh
# ============================================================================
# run.sh
# Four-state reset check of imarx with Icarus Verilog
# ============================================================================

# RTL_DIR selects another copy of the RTL, for example one with a fault put in
set -e
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
work=build/xcheck
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/imarx.json'))['files']))" \
          | sed "s#rtl/#$rtl_dir/#g")

iverilog -g2012 -DFUNCTIONAL -s imarx_xcheck_tb -o "$work/imarx_xcheck.vvp" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    $sources \
    tests/xcheck/imarx_xcheck_tb.v

vvp -n "$work/imarx_xcheck.vvp" | tee "$work/imarx_xcheck.log"
grep -q "^XCHECK PASS" "$work/imarx_xcheck.log"
