#!/usr/bin/env bash
# every landing: function checks with coverage, model tests, flow to global placement, early sign-off, floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "--- $name: FAIL"
    fi
    tail -n 25 "$out/$name.log"
}

function_checks() {
    signoff run signoff/nqe.toml --only "$CI_FUNCTION_CHECKS" --out build/ci/function
}

early_checks() {
    signoff run signoff/nqe.toml --early build/flow/results/asap7/nqe/base/3_3_place_gp.odb --out build/ci/early
}

CI_FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# the function checks run beside the flow, each on its own cores
function_checks > "$out/function.log" 2>&1 &
function_pid=$!

step model-tests python3 -m pytest -q tests/model
step flow-gpl make gpl NUM_CORES=8
step early early_checks
gp_odb=build/flow/results/asap7/nqe/base/3_3_place_gp.odb
step floorplan-rules make check-floorplan CHECK_ODB=$gp_odb
step floorplan-rules-fault env CHECK_ODB=$gp_odb sh tests/floorplan/check_refuses_moved_pin.sh

echo "=== function"
if wait $function_pid; then
    passed=$((passed + 1))
    echo "--- function: pass"
else
    failed=$((failed + 1))
    names+=(function)
    echo "--- function: FAIL"
fi
tail -n 40 "$out/function.log"

[ ${#names[@]} -gt 0 ] && echo "failed: ${names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
