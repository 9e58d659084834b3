#!/usr/bin/env bash
# Floorplan check on the placed partition and on a faulty copy

set -u
level=${LEVEL:-pur_group}
build=build/$level
good=$build/8_detail_place.def
case_dir=tests/cases/check_floorplan_bad
out=$build/tests
openroad=${OPENROAD:-openroad}
passed=0
failed=0
mkdir -p "$out"

if [ ! -f "$good" ]; then
    echo "check_floorplan test: no placed layout $good (make $level-place)"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "check_floorplan test: placed layout must pass"
if LEVEL=$level BUILD_DIR=$build CHECK_DEF=$good $openroad -no_splash -exit scripts/check_floorplan.tcl > "$out/good.log" 2>&1; then
    echo "  pass"
    passed=$((passed + 1))
else
    grep "FAIL" "$out/good.log" | sed 's/^/  /'
    echo "  fail: the placed layout did not pass, see $out/good.log"
    failed=$((failed + 1))
fi

echo "check_floorplan test: faulty copy must fail on each fault"
if ! LEVEL=$level BUILD_DIR=$build GOOD_DEF=$good BAD_DEF=$out/bad.def \
    $openroad -no_splash -exit $case_dir/edit.tcl > "$out/edit.log" 2>&1 || [ ! -f "$out/bad.def" ]; then
    echo "  fail: could not write the faulty copy, see $out/edit.log"
    failed=$((failed + 1))
else
    LEVEL=$level BUILD_DIR=$build CHECK_DEF=$out/bad.def CHECK_SETTINGS=$case_dir/settings.tcl \
        $openroad -no_splash -exit scripts/check_floorplan.tcl > "$out/bad.log" 2>&1
    status=$?
    if [ $status -ne 1 ]; then
        echo "  fail: the check exited $status on the faulty copy, not 1"
        failed=$((failed + 1))
    else
        echo "  pass: exit 1"
        passed=$((passed + 1))
    fi
    while IFS= read -r expected; do
        if grep -F "FAIL" "$out/bad.log" | grep -qF -- "$expected"; then
            echo "  pass: $expected"
            passed=$((passed + 1))
        else
            echo "  fail: no failure '$expected'"
            failed=$((failed + 1))
        fi
    done < $case_dir/expected.txt
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
