#!/bin/sh
# The floorplan check passes on the placed database and fails on a copy with one
# back-end pin moved to the west edge.
set -u
results=${FLOW_RESULTS:-build/flow/results/asap7/nqe/base}
work=${TEST_BUILD:-build/flow-test}
placed=${CHECK_ODB:-$results/3_place.odb}
mkdir -p "$work"

if ! CHECK_ODB=$placed FLOW_RESULTS=$results openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$work/good.log" 2>&1; then
    echo "FAIL: the check does not pass on $placed (see $work/good.log)"
    exit 1
fi

SOURCE_ODB=$placed BAD_ODB=$work/moved_pin.odb \
    openroad -exit -no_init -no_splash tests/floorplan/move_pin.tcl > "$work/move.log" 2>&1 || {
    echo "FAIL: could not write the damaged copy (see $work/move.log)"
    exit 1
}

if CHECK_ODB=$work/moved_pin.odb FLOW_RESULTS=$results openroad -exit -no_init -no_splash \
        scripts/check_floorplan.tcl > "$work/bad.log" 2>&1; then
    echo "FAIL: the check passes on a database with be_cmd_data[0] on the west edge"
    exit 1
fi
if ! grep '^FAIL pin_sides' "$work/bad.log" | grep -qF 'be_cmd_data[0] west'; then
    echo "FAIL: the check failed for another reason (see $work/bad.log)"
    exit 1
fi
echo "PASS: the check refuses be_cmd_data[0] on the west edge"
