#!/bin/bash
# ============================================================================
# run.sh
# Scan shift simulation of the final netlists
# ============================================================================

set -euo pipefail

level=both
partition=build/signoff/imarx_partition/layout/final.v
top=build/signoff/imarx/layout/final.v
partition_chains=build/imarx_partition/scan_chains.txt
top_chains=build/imarx/scan_chains.txt
out=build/checks/scan
seeds="1 2"
here=tests/scan

usage() {
    cat <<EOF
usage: tests/scan/run.sh [--level partition|top|both] [--partition NETLIST] [--top NETLIST]
                         [--partition-chains FILE] [--top-chains FILE] [--out DIR] [--seeds "1 2"]
  defaults: --partition $partition
            --top $top
            --partition-chains $partition_chains --top-chains $top_chains --out $out
EOF
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --level)            level=$2; shift 2 ;;
        --partition)        partition=$2; shift 2 ;;
        --top)              top=$2; shift 2 ;;
        --partition-chains) partition_chains=$2; shift 2 ;;
        --top-chains)       top_chains=$2; shift 2 ;;
        --out)              out=$2; shift 2 ;;
        --seeds)            seeds=$2; shift 2 ;;
        *)                  usage ;;
    esac
done

fail() {
    echo "scan shift FAIL: $*"
    exit 1
}

for tool in yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
files=("$partition" "$partition_chains")
[ "$level" = partition ] || files+=("$top" "$top_chains")
for file in "${files[@]}"; do
    [ -r "$file" ] || fail "missing file $file"
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Length of each chain by index, from a chain list of flow/scan/scan.tcl
chain_length() {
    awk -v index_wanted="$2" '$1 == "chain" && $2 == index_wanted { print $4; found = 1 }
        END { if (!found) exit 1 }' "$1" || fail "chain $2 missing from $1"
}

partition_lengths=()
for chain in 0 1 2 3; do
    partition_lengths+=("$(chain_length "$partition_chains" $chain)")
done
printf '%x\n' "${partition_lengths[@]}" > "$out/partition_lengths.hex"
if [ "$level" != partition ]; then
    top_lengths=()
    for p in 0 1 2 3; do
        top_lengths+=("${partition_lengths[@]}")
    done
    for chain in 16 17 18 19 20; do
        top_lengths+=("$(chain_length "$top_chains" $chain)")
    done
    printf '%x\n' "${top_lengths[@]}" > "$out/top_lengths.hex"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Standard cells are modelled from the slow Liberty file (the function is the
# same at every corner), SRAMs are empty boxes, since no chain passes them.
libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=$(cat "${files[@]}" | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u | grep -v '_slow_\|_fast_\|_typ_' || true)
commands="read_liberty -ignore_miss_func $libraries/sg13g2_stdcell_slow_1p08V_125C.lib;"
for macro in $macros; do
    commands+=" read_liberty -lib $srams/${macro}_slow_1p08V_125C.lib;"
done
commands+=" write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v"
yosys -q -l "$out/cells.log" -p "$commands" || fail "cell models not written"

netlists=("$partition")
[ "$level" = partition ] || netlists+=("$top")
used=$(cat "${netlists[@]}" | grep -oE '^\s*(sg13g2|RM_IHPSG13)_[A-Za-z0-9_]+' | tr -d ' ' | sort -u)
modelled=$( (grep -ohE '^module [A-Za-z0-9_]+' "$out/cells.v" "$out/macros.v" "$here/sg13g2_slgcp_1.v" | cut -d' ' -f2) | sort -u)
missing=$(comm -23 <(echo "$used") <(echo "$modelled"))
[ -z "$missing" ] || fail "no model for: $missing"
echo "cells used: $(echo $used | wc -w), all modelled"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Verilator has two states, so every flop and latch starts at a random value
# and each run repeats with another seed: a bit that a 4-state simulator
# would show as unknown appears as a mismatch in at least one of them.
# The C++ is compiled without optimisation, which halves the build, and the
# run takes about a second anyway.
simulate() {
    local name=$1 bench=$2
    shift 2
    local build=$out/obj_$name
    echo "building $name: $*"
    rm -rf "$build"
    verilator --binary --timing --timescale 1ns/1ps --threads 1 -j 2 --build-jobs 2 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
        --top-module $bench -GLENGTH_FILE="\"$out/${name}_lengths.hex\"" \
        -Mdir "$build" -o simulation \
        "$out/cells.v" "$out/macros.v" "$here/sg13g2_slgcp_1.v" "$here/scan_checker.v" "$here/$bench.v" "$@" \
        > "$out/${name}_build.log" 2>&1 || { tail -n 20 "$out/${name}_build.log"; fail "$name does not build"; }
    for seed in $seeds; do
        local log=$out/${name}_seed$seed.log
        "$build/simulation" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
        cat "$log"
        grep -q '^scan shift PASS' "$log" || fail "$name, seed $seed"
    done
}

# A net named like an instance is illegal in Verilog and stops Verilator.
# The flow's split tie nets are named so, and only the simulated copy is
# renamed, since the chains never pass them.
python3 "$here/rename_nets.py" "$partition" "$out/partition.v" || fail "cannot copy $partition"
[ "$level" = partition ] || python3 "$here/rename_nets.py" "$top" "$out/top.v" || fail "cannot copy $top"

start=$SECONDS
simulate partition partition_scan_tb "$out/partition.v"
if [ "$level" != partition ]; then
    simulate top top_scan_tb --hierarchical "$here/hierarchy.vlt" "$out/top.v" "$out/partition.v"
fi
echo "scan shift PASS ($((SECONDS - start)) s)"
