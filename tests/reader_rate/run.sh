#!/usr/bin/env bash
# ============================================================================
# run.sh
# Cell rate of sparse user cells in one-link and two-link groups
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# The bench's rate tests, each drained from a backlog with a user cell in
# every seventh slot of each group's round robin at M = 64: rate has seven
# one-link groups, pairrate three groups of two links. These runs are kept
# out of the bench's runs, and their results are reported here by seed.
work=build/reader_rate
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/imarx.json'))['files']))")
tb_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/imarx.json'))['bench']['files']))")
obj=$work/obj
status=0

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The largest file is the testbench's test sequence, which is compiled
# without optimisation because it takes minutes at -O1
verilator --cc --exe --main --timing --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 \
    --Mdir "$obj" --prefix Vbench --top-module imarx_tb -o bench \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    $rtl_files $tb_files >"$work/build.log" 2>&1
largest=$(basename "$(ls -S "$obj"/*.cpp | head -n 1)" .cpp)
grep -q "^VM_CLASSES_SLOW += $largest\$" "$obj/Vbench_classes.mk" \
    || printf 'VM_CLASSES_FAST := $(filter-out %s,$(VM_CLASSES_FAST))\nVM_CLASSES_SLOW += %s\n' \
           "$largest" "$largest" >>"$obj/Vbench_classes.mk"
if ! make -C "$obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 "$largest.o" bench \
        >>"$work/build.log" 2>&1; then
    echo "reader rate: the build failed, see $work/build.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

for test in rate pairrate; do
    case $test in
        rate)     figure_name=seventh_slot_cycles_per_cell ;;
        pairrate) figure_name=pair_seventh_slot_cycles_per_cell ;;
    esac
    for seed in 1 2 3; do
        log=$work/${test}_$seed.log
        timeout 120 "$obj/bench" +test=$test +seed=$seed +period_ns=11.625 >"$log" 2>&1
        figure=$(grep -m 1 "^FIGURE $figure_name " "$log" | awk '{print $3}')
        if grep -q "^BENCH PASS" "$log"; then
            echo "reader rate: $test seed $seed, ${figure} cycles per cell, pass"
        else
            grep -E "^(check failed|watchdog)" "$log" | head -n 5
            echo "reader rate: $test seed $seed, ${figure:-no figure} cycles per cell, FAIL, see $log"
            status=1
        fi
    done
done

if [ "$status" -eq 0 ]; then
    echo "READER RATE PASS"
else
    echo "READER RATE FAIL"
fi
exit "$status"
