#!/bin/bash
# The bench against one-line RTL faults. Each case in tests/cases/bench/ names
# a run and the failure it must print, then holds the fault as a patch. The
# bench is built on a copy of rtl/, tb/ and design.json with the fault in, and
# the case is caught only when its run ends in BENCH FAIL with that message.
# The same copy without a fault must pass every run that a case names.
cd "$(dirname "$0")/../.." || exit 1
work=${BENCH_FAULTS_BUILD:-build/bench-faults}
verilator_build=${BENCH_VERILATOR:?BENCH_VERILATOR is not set}
python=${PYTHON:-python3}
missed=0

copy_tree() {
    rm -rf "$1"
    mkdir -p "$1"
    cp -r rtl tb design.json "$1"/
}

build_bench() {
    local tree=$1
    # the command is a make variable with quoted words, so the shell reads it again
    eval "$verilator_build" '--Mdir "$tree/obj" -o bench -I"$tree/tb" "$tree"/rtl/macros/*.sv \
        $($python eco/design_json.py "$tree" --sources)' > "$tree/build.log" 2>&1
}

run_bench() {
    timeout 300 "$1/obj/bench" +test="$2" +period_ns=1.111 > "$1/run_$2.log" 2>&1
}

cases_dir=${BENCH_FAULT_CASES:-tests/cases/bench}
cases=("$cases_dir"/*.patch)
if [ ! -e "${cases[0]}" ]; then
    echo "FAIL no cases in $cases_dir"
    exit 1
fi

# build every tree side by side
copy_tree "$work/clean"
build_bench "$work/clean" &
pids=($!)
for case in "${cases[@]}"; do
    name=$(basename "$case" .patch)
    copy_tree "$work/$name"
    if patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d "$work/$name" < "$case" > "$work/$name.patch.log" 2>&1; then
        build_bench "$work/$name" &
        pids+=($!)
    else
        echo "patch failed" >> "$work/$name.patch.log"
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

if [ ! -x "$work/clean/obj/bench" ]; then
    echo "FAIL the bench did not build without a fault, see $work/clean/build.log"
    exit 1
fi

for case in "${cases[@]}"; do
    name=$(basename "$case" .patch)
    run=$(sed -n 's/^run: //p' "$case" | head -1)
    pattern=$(sed -n 's/^expect: //p' "$case" | head -1)
    if [ -z "$run" ] || [ -z "$pattern" ]; then
        echo "MISSED $name: no run or expect line"
        missed=$((missed + 1))
        continue
    fi
    if [ ! -f "$work/clean/run_$run.log" ]; then
        run_bench "$work/clean" "$run"
    fi
    if ! grep -q '^BENCH PASS' "$work/clean/run_$run.log" || grep -q '^BENCH FAIL' "$work/clean/run_$run.log"; then
        echo "MISSED $name: run $run does not pass without the fault, see $work/clean/run_$run.log"
        missed=$((missed + 1))
        continue
    fi
    if grep -q "patch failed" "$work/$name.patch.log"; then
        echo "MISSED $name: the fault does not apply, see $work/$name.patch.log"
        missed=$((missed + 1))
        continue
    fi
    if [ ! -x "$work/$name/obj/bench" ]; then
        echo "MISSED $name: the bench did not build, see $work/$name/build.log"
        missed=$((missed + 1))
        continue
    fi
    run_bench "$work/$name" "$run"
    log=$work/$name/run_$run.log
    if grep -q '^BENCH PASS' "$log"; then
        echo "MISSED $name: run $run passed"
        missed=$((missed + 1))
    elif grep -q -E "^BENCH FAIL .*$pattern" "$log"; then
        echo "caught $name: $(grep -m1 -E "^BENCH FAIL .*$pattern" "$log")"
    else
        echo "MISSED $name: run $run ended without '$pattern', see $log"
        missed=$((missed + 1))
    fi
done

if [ $missed -ne 0 ]; then
    echo "$missed of ${#cases[@]} bench fault cases missed"
    exit 1
fi
echo "all ${#cases[@]} bench fault cases caught"
