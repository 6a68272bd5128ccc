#!/bin/sh
# ============================================================================
# run.sh
# Elaboration of imarx_partition by its ENGINES value
# ============================================================================

# The built value must elaborate, and any other must stop with the
# partition's own message.
set -u
cd "$(dirname "$0")/../.."
work=build/engines
mkdir -p "$work"

sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/imarx_partition.json'))['files']))")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
message="ENGINES must be 8, one delineation engine a link"
status=0

elaborate() {
    yosys -q -l "$work/engines_$1.log" -p \
        "read_liberty -lib $cells; read_liberty -lib $sram; read_slang -G ENGINES=$1 --top imarx_partition $sources" \
        >/dev/null 2>&1
}

for value in 8; do
    if elaborate $value; then
        echo "pass  ENGINES=$value elaborates"
    else
        echo "FAIL  ENGINES=$value does not elaborate (build/engines/engines_$value.log)"
        status=1
    fi
done

for value in 4 6 7; do
    if elaborate $value; then
        echo "FAIL  ENGINES=$value elaborates"
        status=1
    elif grep -q "$message" "$work/engines_$value.log"; then
        echo "pass  ENGINES=$value stops with the partition's message"
    else
        echo "FAIL  ENGINES=$value stops without the partition's message (build/engines/engines_$value.log)"
        status=1
    fi
done

exit $status
