#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reader latency check on the RTL and a slowed copy
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/latency
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/imarx.json'))['files']))")
tb_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/imarx.json'))['bench']['files']))")
status=0

# ----------------------------------------------------------------------------
# Slowed copy of the RTL
# ----------------------------------------------------------------------------

# One copy of the RTL holds both faults, each switched on by a plusarg of its
# run: one register on rd_data between the partitions and the reader's capture
# (+late_data), and two registers in front of the output buffer's SRAM write,
# which keeps the writes in odd cycles (+late_write)
late=$work/rtl_late
rm -rf "$late"
mkdir -p "$late"
cp rtl/*.v "$late/"
sed -i \
    -e 's/^\(\s*\.rd_data\s*\)(rd_data),/\1(late_data ? rd_data_late : rd_data),/' \
    -e 's/^\(\s*\)wire \[255:0\] rd_data;/&\n\1reg  [255:0] rd_data_late;\n\1reg          late_data;\n\1initial late_data = $test$plusargs("late_data");\n\1always @(posedge core_clk) rd_data_late <= rd_data;/' \
    "$late/imarx.v"
sed -i \
    -e '/localparam \[8:0\] LAST_ROW/,$ s/\([^.]\)\bwrite_valid\b/\1write_valid_late/g' \
    -e '/localparam \[8:0\] LAST_ROW/,$ s/\([^.]\)\bwrite_data\b/\1write_data_late/g' \
    -e 's/^\(\s*\)localparam \[8:0\] LAST_ROW.*/&\n\n\1reg        late_write;\n\1reg        write_valid_1;\n\1reg        write_valid_2;\n\1reg [63:0] write_data_1;\n\1reg [63:0] write_data_2;\n\1wire       write_valid_late = late_write ? write_valid_2 : write_valid;\n\1wire [63:0] write_data_late = late_write ? write_data_2 : write_data;\n\n\1initial late_write = $test$plusargs("late_write");\n\n\1always @(posedge clk) begin\n\1    write_valid_1 <= write_valid \& rst_n;\n\1    write_valid_2 <= write_valid_1 \& rst_n;\n\1    write_data_1  <= write_data;\n\1    write_data_2  <= write_data_1;\n\1end/' \
    "$late/imarx_output_buffer.v"

if ! grep -q "(late_data ? rd_data_late : rd_data)" "$late/imarx.v" \
   || ! grep -q "rd_data_late <= rd_data" "$late/imarx.v" \
   || ! grep -q "write_valid_2 <= write_valid_1" "$late/imarx_output_buffer.v" \
   || ! grep -q "(write_valid_late)" "$late/imarx_output_buffer.v"; then
    echo "latency: the slowed copy of the RTL was not made"
    exit 1
fi

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# The largest file is the testbench's test sequence, one function that takes
# minutes at -O1, so it is compiled without optimisation
build() {
    local name=$1 rtl_dir=$2 opt=$3
    local obj=$work/$name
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
        $(echo $rtl_files | sed "s#rtl/#$rtl_dir/#g") \
        $tb_files \
        tests/latency/imarx_latency_shadow.sv tests/latency/imarx_latency_monitor.sv \
        >"$work/$name.build.log" 2>&1 || return 1
    local largest
    largest=$(basename "$(ls -S "$obj"/*.cpp | head -n 1)" .cpp)
    grep -q "^VM_CLASSES_SLOW += $largest\$" "$obj/Vbench_classes.mk" \
        || printf 'VM_CLASSES_FAST := $(filter-out %s,$(VM_CLASSES_FAST))\nVM_CLASSES_SLOW += %s\n' \
               "$largest" "$largest" >>"$obj/Vbench_classes.mk"
    make -C "$obj" -f Vbench.mk -j 2 OPT_FAST="$opt" OPT_SLOW=-O0 OPT_GLOBAL=-O1 "$largest.o" bench \
        >>"$work/$name.build.log" 2>&1
}

start=$SECONDS
build real rtl -O1 &
real_build=$!
build late "$late" -O0 &
late_build=$!
for job in $real_build $late_build; do
    if ! wait "$job"; then
        echo "latency: a build failed, see $work/*.build.log"
        status=1
    fi
done
[ "$status" -eq 0 ] || exit 1
echo "latency: two builds in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run() {
    local name=$1 binary=$2
    shift 2
    timeout 120 "$work/$binary/bench" "$@" +period_ns=11.625 >"$work/$name.log" 2>&1
}

start=$SECONDS
run workload real +test=workload +seed=1 &
run groups real +test=groups +seed=4 &
run late_data late +test=workload +seed=1 +late_data +latency_stop &
late_data_run=$!
run late_write late +test=workload +seed=1 +late_write +latency_stop &
late_write_run=$!

# The slowed copy with neither fault switched on must pass
wait "$late_data_run" "$late_write_run"
run late_none late +test=workload +seed=1 &
wait
echo "latency: five runs in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

for name in workload groups late_none; do
    log=$work/$name.log
    [ "$name" = late_none ] || grep "^latency:" "$log"
    if grep -q "^LATENCY PASS" "$log" && grep -q "^BENCH PASS" "$log"; then
        echo "latency: $name passes"
    else
        grep -E "^(latency check failed|check failed|BENCH|LATENCY)" "$log" | head -n 10
        echo "latency: $name FAILS, see $log"
        status=1
    fi
done

# Each fault must be caught for its own reason
for name in late_data late_write; do
    log=$work/$name.log
    if [ "$name" = late_data ]; then
        reason="dropped, a user cell|not written within|the buffer took"
    else
        reason="written after 8 cycles"
    fi
    if grep -q "^LATENCY FAIL" "$log" && grep -m 1 "^latency check failed" "$log" | grep -Eq "$reason"; then
        grep -m 1 "^latency check failed" "$log"
        echo "latency: $name fails as it must"
    else
        grep -E "^(latency|LATENCY)" "$log" | head -n 10
        echo "latency: $name was not caught, see $log"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "LATENCY CHECK PASS"
else
    echo "LATENCY CHECK FAIL"
fi
exit "$status"
