#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "---- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "---- $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log"
    fi
    # The verdict lines of a sign-off run
    grep -E "^(SIGNOFF|BENCH|LOCK) " "$log" | tail -n 3 || true
}

# Reference model
step model python3 -m pytest -q model

# Lock, design, bench, mutants and coverage of both levels
step signoff_partition signoff run signoff/imarx_partition.toml --only lock,design,bench,mutants,coverage -j 8 \
    --out build/signoff/imarx_partition.ci
step signoff_top signoff run signoff/imarx.toml --only lock,design,bench,mutants,coverage -j 8 \
    --out build/signoff/imarx.ci

# Four-state simulation
step xcheck tests/xcheck/run.sh

# Partition elaboration by engine count
step engines tests/engines/run.sh

# Partition through placement, with the floorplan and scan rules
step flow_partition make ci-flow

# Constraints of both levels before routing
step early_partition signoff run signoff/imarx_partition.toml --early build/imarx_partition/3_dplace.odb \
    --out build/signoff/imarx_partition.early
step synth_top make synth-top
step early_top signoff run signoff/imarx.toml --early build/imarx/synth.v \
    --out build/signoff/imarx.early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
