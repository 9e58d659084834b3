#!/usr/bin/env bash
# Flow check on the final partition and on faulty copies

set -u
level=${LEVEL:-pur_group}
build=build/$level
good=$build/reports/flow
case_dir=tests/cases/check_flow_bad
out=$build/tests/check_flow
python=${PYTHON:-python3}
modes=${MODES:-flow func shift}
source tests/tally.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${PNR_RUN:-}" ]; then
    refuse "check_flow test: PNR_RUN must name the placer and router's command (make test-check-flow sets it)"
fi
if [ ! -f "$good/layout.rpt" ]; then
    refuse "check_flow test: no reports in $good (make $level-check-flow)"
fi

# Run the check on a folder of reports
run_check() {
    local reports=$1 run_modes=$2 pending=$3 log=$4
    $python scripts/check_flow.py "$build" --level "$level" --reports "$reports" --modes $run_modes \
        --pending "$pending" > "$log" 2>&1
}

echo "check_flow test: the final layout must pass"
if run_check "$good" "$modes" signoff/pending "$out/good.log"; then
    pass "exit 0"
else
    grep "FAIL" "$out/good.log" | sed 's/^/  /'
    fail "the final layout did not pass, see $out/good.log"
fi

echo "check_flow test: a faulty copy must fail on each fault"
LEVEL=$level BUILD_DIR=$build GOOD_LAYOUT=$build/final.odb BAD_DEF=$out/bad.def \
    $PNR_RUN $case_dir/edit.tcl > "$out/edit.log" 2>&1
if [ ! -f "$out/bad.def" ]; then
    fail "could not write the faulty copy, see $out/edit.log"
else
    LEVEL=$level BUILD_DIR=$build REPORT_LAYOUT=$out/bad.def REPORT_DIR=$out/bad \
        $PNR_RUN scripts/flow_reports.tcl > "$out/bad_layout.log" 2>&1
    LEVEL=$level BUILD_DIR=$build REPORT_LAYOUT=$out/bad.def REPORT_DIR=$out/bad \
        REPORT_SDC=$case_dir/bad.sdc REPORT_MODE=bad \
        $PNR_RUN scripts/flow_reports.tcl > "$out/bad_timing.log" 2>&1
    run_check "$out/bad" bad /dev/null "$out/bad.log"
    status=$?
    if [ $status -eq 1 ]; then
        pass "exit 1"
    else
        fail "the check exited $status on the faulty copy, not 1, see $out/bad.log"
    fi
    while IFS= read -r expected; do
        if grep "FAIL" "$out/bad.log" | grep -qF -- "$expected"; then
            pass "$expected"
        else
            fail "no failure '$expected'"
        fi
    done < $case_dir/expected.txt

    echo "check_flow test: pending rows cover the faults, and a row that covers nothing fails"
    if run_check "$out/bad" bad $case_dir/pending "$out/pending.log"; then
        pass "every fault pending, exit 0"
    else
        grep "FAIL" "$out/pending.log" | sed 's/^/  /'
        fail "the listed faults still failed, see $out/pending.log"
    fi
    { cat $case_dir/pending; echo "$level:flow:antenna  covers nothing"; } > "$out/pending_stale"
    if ! run_check "$out/bad" bad "$out/pending_stale" "$out/stale.log" &&
        grep -qF "pending row $level:flow:antenna matches no finding" "$out/stale.log"; then
        pass "a row that covers nothing fails"
    else
        fail "a row that covers nothing passed, see $out/stale.log"
    fi
fi

echo "check_flow test: a missing or cut report must fail"
cp -r "$good" "$out/missing"
rm "$out/missing/timing_func.rpt"
if ! run_check "$out/missing" "$modes" signoff/pending "$out/missing.log" &&
    grep -q "FAIL unreadable: .*timing_func.rpt is missing" "$out/missing.log"; then
    pass "missing timing report"
else
    fail "a missing report passed, see $out/missing.log"
fi
cp -r "$good" "$out/cut"
head -n 5 "$good/layout.rpt" > "$out/cut/layout.rpt"
if ! run_check "$out/cut" "$modes" signoff/pending "$out/cut.log" &&
    grep -q "FAIL unreadable: .*layout.rpt does not end" "$out/cut.log"; then
    pass "cut layout report"
else
    fail "a cut report passed, see $out/cut.log"
fi
cp -r "$good" "$out/garbled"
sed -i 's/^slack slow setup .*/slack slow setup n\/a/' "$out/garbled/timing_flow.rpt"
if ! run_check "$out/garbled" "$modes" signoff/pending "$out/garbled.log" &&
    grep -q "FAIL unreadable: .*can't read 'slack slow setup n/a'" "$out/garbled.log"; then
    pass "unreadable slack"
else
    fail "an unreadable slack passed, see $out/garbled.log"
fi

tally
