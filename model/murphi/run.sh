#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and check the group reader Murphi models
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../../build/model}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$work"
command -v rumur >/dev/null || { echo "FAIL rumur not found"; exit 1; }

failed=0

# check NAME MODEL EXPECT [SED]: EXPECT is pass, or the text of the error
check() {
    local name=$1 model=$2 expect=$3 edit=${4:-}
    local src=$work/$name.m
    sed -e "${edit:-s/^//}" "$here/$model" > "$src"
    rumur --threads "$threads" --deadlock-detection stuck --counterexample-trace diff \
        --output "$work/$name.c" "$src" > "$work/$name.gen.log" 2>&1 || {
        echo "FAIL $name: rumur could not generate the verifier"; failed=1; return; }
    cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || {
        echo "FAIL $name: verifier does not compile"; failed=1; return; }
    local start=$SECONDS rc=0
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || rc=$?
    local took=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states,' "$work/$name.log" | tail -1 || true)
    if [ "$rc" -eq 124 ]; then
        echo "FAIL $name: time-out after ${limit} s"; failed=1
    elif [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
            echo "PASS $name: $states ${took} s"
        else
            echo "FAIL $name: $(grep -m1 -E 'failed|violated|deadlock|error:' "$work/$name.log" || echo "exit $rc")"
            failed=1
        fi
    else
        if [ "$rc" -ne 0 ] && grep -q "$expect" "$work/$name.log"; then
            echo "PASS $name: fails as it must ($expect) ${took} s"
        else
            echo "FAIL $name: expected the error \"$expect\""; failed=1
        fi
    fi
}

# Protocol model, one fault class a run. Runs with one look-ahead in flight or
# one link keep the margin of HIGH + PIPE below OVERFLOW on the smaller ring.
small='s/^  RING      : 5;/  RING      : 4;/;s/^  OVERFLOW  : 4;/  OVERFLOW  : 3;/'
check protocol_base      imarx_group_protocol.m pass
check protocol_writes    imarx_group_protocol.m pass \
    's/^  WRITES    : 0;/  WRITES    : 1;/;s/^  CELLS     : 5;/  CELLS     : 4;/'
check protocol_dead_link imarx_group_protocol.m pass \
    's/^  DEAD_LINK : false;/  DEAD_LINK : true;/;s/^  CELLS     : 5;/  CELLS     : 4;/'
check protocol_bad_tag   imarx_group_protocol.m pass \
    's/^  BAD_TAG   : false;/  BAD_TAG   : true;/;s/^  CELLS     : 5;/  CELLS     : 3;/'
check protocol_sync_loss imarx_group_protocol.m pass \
    's/^  SYNC_LOSS : false;/  SYNC_LOSS : true;/;s/^  CELLS     : 5;/  CELLS     : 3;/;s/^  PIPE      : 2;/  PIPE      : 1;/;'"$small"

# One link with filler cells and three look-aheads in flight, which lets
# dropped slots overtake a cell that waits for its data reads
single='s/^  NLINK     : 2;/  NLINK     : 1;/;s/^  FILLER    : false;/  FILLER    : true;/;s/^  PIPE      : 2;/  PIPE      : 3;/;s/^  CELLS     : 5;/  CELLS     : 8;/;'"$small"
check protocol_filler    imarx_group_protocol.m pass "$single"

# Links in step with the group, which needs an add limit of 2. The reader is
# empty at every write, so the margin to OVERFLOW holds.
lockstep='s/^  LOCKSTEP  : false;/  LOCKSTEP  : true;/;s/^  CELLS     : 5;/  CELLS     : 8;/;s/^  HIGH      : 1;/  HIGH      : 2;/'
check protocol_lockstep  imarx_group_protocol.m pass "$lockstep"

# One link that leaves ACTIVE, by a leave or a failure, while moves of it are
# queued, goes on writing and can be added again
departed='s/^  NLINK     : 2;/  NLINK     : 1;/;s/^  WRITES    : 0;/  WRITES    : 2;/;s/^  CELLS     : 5;/  CELLS     : 7;/;'"$small"
check protocol_departed  imarx_group_protocol.m pass "$departed"

# Two links with enough cells for a failed link's writer to reach the slots of
# its moves while the group goes on with the other
check protocol_wrap      imarx_group_protocol.m pass \
    's/^  CELLS     : 5;/  CELLS     : 6;/;s/^  PIPE      : 2;/  PIPE      : 1;/;'"$small"

# Pipeline model
check pipeline           imarx_reader_pipeline.m pass

# Each check must fail on a known bad design
check bad_add_rule       imarx_group_protocol.m 'liveness property "every member can become active" violated' \
    "$lockstep;s/^  ADD_LOW   : -1;/  ADD_LOW   : 1;/"
check bad_finish_order   imarx_group_protocol.m 'writer overwrites a slot the reader has still to read' \
    "$single;s/^  IN_ORDER  : true;/  IN_ORDER  : false;/"
# Six cells, so that the writer comes round the ring of 5
check bad_overflow_limit imarx_group_protocol.m 'writer overwrites an unread slot' \
    's/^  OVERFLOW  : 4;/  OVERFLOW  : 5;/;s/^  CELLS     : 5;/  CELLS     : 6;/'
# A move read unless its link is outside ACTIVE with REASON OVERFLOW, and
# MEMBER 0 writes off, so that the writer reaches the move's slot only after a
# MEMBER 1 write has cleared REASON
old_move='s/^  return !ltop\[l\]\.overrun .*/  return !(ltop[l].reason = R_OVERFLOW \& ltop[l].state != ACTIVE);/;s/^    writes < WRITES \& ltop\[l\]\.member \&$/    false \& ltop[l].member \&/'
check bad_move_rule      imarx_group_protocol.m 'no delivered cell is mixed' \
    "$departed;$old_move"
check bad_select_slots   imarx_reader_pipeline.m 'look-ahead issued outside cycles 3, 7, 11' \
    's/(o.cycle = 0 | o.cycle = 4 | o.cycle = 8) \& o.ready/(o.cycle = 0 | o.cycle = 2 | o.cycle = 4 | o.cycle = 8) \& o.ready/'

if [ "$failed" -ne 0 ]; then
    echo "model checks FAILED"
    exit 1
fi
echo "model checks passed"
