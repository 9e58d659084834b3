#!/usr/bin/env bash
# Floorplan check on the placed partition and on a faulty copy

set -u
level=${LEVEL:-pur_group}
build=build/$level
good=$build/8_detail_place.def
case_dir=tests/cases/check_floorplan_bad
out=$build/tests
openroad=${OPENROAD:-openroad}
source tests/tally.sh
mkdir -p "$out"

if [ ! -f "$good" ]; then
    refuse "check_floorplan test: no placed layout $good (make $level-place)"
fi

echo "check_floorplan test: placed layout must pass"
if LEVEL=$level BUILD_DIR=$build CHECK_DEF=$good $openroad -no_splash -exit scripts/check_floorplan.tcl > "$out/good.log" 2>&1; then
    pass "exit 0"
else
    grep "FAIL" "$out/good.log" | sed 's/^/  /'
    fail "the placed layout did not pass, see $out/good.log"
fi

echo "check_floorplan test: faulty copy must fail on each fault"
if ! LEVEL=$level BUILD_DIR=$build GOOD_DEF=$good BAD_DEF=$out/bad.def \
    $openroad -no_splash -exit $case_dir/edit.tcl > "$out/edit.log" 2>&1 || [ ! -f "$out/bad.def" ]; then
    fail "could not write the faulty copy, see $out/edit.log"
else
    LEVEL=$level BUILD_DIR=$build CHECK_DEF=$out/bad.def CHECK_SETTINGS=$case_dir/settings.tcl \
        $openroad -no_splash -exit scripts/check_floorplan.tcl > "$out/bad.log" 2>&1
    status=$?
    if [ $status -ne 1 ]; then
        fail "the check exited $status on the faulty copy, not 1"
    else
        pass "exit 1"
    fi
    while IFS= read -r expected; do
        if grep -F "FAIL" "$out/bad.log" | grep -qF -- "$expected"; then
            pass "$expected"
        else
            fail "no failure '$expected'"
        fi
    done < $case_dir/expected.txt
fi

tally
