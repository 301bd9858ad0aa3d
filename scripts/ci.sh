#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CI_OUT:-build/ci}
mkdir -p "$out"
passed=0
failed=0
names=()
declare -A pids

# Each step records its own duration, so that a step in the background is not
# charged for the time spent waiting on the others.
run() {
    local name=$1
    shift
    local begin=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    echo $((SECONDS - begin)) > "$out/$name.seconds"
    return $status
}

start() {
    local name=$1
    echo "=== $name (started)"
    rm -f "$out/$name.seconds"
    run "$@" &
    pids[$name]=$!
}

finish() {
    local name=$1
    local lines=${2:-25}
    if wait "${pids[$name]}"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($(cat "$out/$name.seconds" 2>/dev/null || echo ?) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "--- $name: FAIL ($(cat "$out/$name.seconds" 2>/dev/null || echo ?) s)"
    fi
    tail -n "$lines" "$out/$name.log"
}

step() {
    start "$@"
    finish "$1"
}

# the flow builds in a folder of its own, apart from build/flow
flow_build=${CI_FLOW_BUILD:-$out/flow}
flow_results=$flow_build/results/asap7/nqe/base
gp_odb=$flow_results/3_3_place_gp.odb

function_checks() {
    signoff run signoff/nqe.toml --only "$CI_FUNCTION_CHECKS" --out $out/function
}

flow_gpl() {
    make gpl FLOW_BUILD="$flow_build" NUM_CORES=8 && ls -l "$gp_odb"
}

early_checks() {
    signoff run signoff/nqe.toml --early "$gp_odb" --out $out/early
}

CI_FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# Only the flow is a chain. The function checks and the model tests run beside
# it, and the three checks on the placed database run beside each other.
start function function_checks
start model-tests python3 -m pytest -q tests/model
start bench-faults make bench-faults BENCH_FAULTS_BUILD=$out/bench-faults
step flow-gpl flow_gpl

start early early_checks
start floorplan-rules make check-floorplan FLOW_BUILD="$flow_build" CHECK_ODB="$gp_odb"
start floorplan-rules-fault env FLOW_RESULTS="$flow_results" CHECK_ODB="$gp_odb" TEST_BUILD=$out/flow-test \
    sh tests/floorplan/check_refuses_moved_pin.sh
start utilization-rule-fault env FLOW_RESULTS="$flow_results" CHECK_ODB="$gp_odb" TEST_BUILD=$out/utilization-test \
    sh tests/utilization/check_refuses_small_core.sh
finish early
finish floorplan-rules
finish floorplan-rules-fault
finish utilization-rule-fault
finish model-tests
finish bench-faults
finish function 40

[ ${#names[@]} -gt 0 ] && echo "failed: ${names[*]}"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
