#!/usr/bin/env bash
# Flat timing on the final layouts and on faulty inputs

set -u
build=${BUILD:-build}
reports=$build/flat_timing
case_dir=tests/cases/flat_timing_bad
out=$reports/tests
python=${PYTHON:-python3}
source tests/tally.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${PNR_RUN:-}" ]; then
    refuse "flat_timing test: PNR_RUN must name the placer and router's command (make test-flat-timing sets it)"
fi
for mode in func shift; do
    for corner in slow fast; do
        if [ ! -f "$reports/${mode}_$corner.rpt" ]; then
            refuse "flat_timing test: no report $reports/${mode}_$corner.rpt (make flat-timing)"
        fi
    done
done

# One session at the slow corner under the name NAME, with inputs that a case replaces
run_session() {
    local name=$1
    shift
    env LEVEL=pur_top BUILD_DIR=$build/pur_top FLAT_MODE=$name FLAT_CORNER=slow FLAT_DIR=$out \
        FLAT_SDC=constraints/pur_top.func.sdc FLAT_PARTITION=pur_group \
        FLAT_TOP_NETLIST=$build/pur_top/final.v FLAT_TOP_SPEF=$build/pur_top/parasitics/final_slow.spef \
        FLAT_PARTITION_NETLIST=$build/pur_group/final.v FLAT_PARTITION_SPEF=$build/pur_group/parasitics/final_slow.spef \
        "$@" timeout 900 $PNR_RUN scripts/flat_timing.tcl > "$out/$name.log" 2>&1
}

# Judge the reports of NAME in FOLDER, and expect exit 1 with each failure that the case lists
expect_failure() {
    local name=$1 folder=$2
    $python scripts/flat_timing.py "$folder" --modes "$name" --corners slow --summary "$out/$name.summary" \
        > "$out/$name.verdict" 2>&1
    local status=$?
    if [ $status -eq 1 ]; then
        pass "$name: exit 1"
    else
        fail "$name: the check exited $status, not 1, see $out/$name.verdict"
    fi
    grep "^$name"$'	' $case_dir/expected.txt | cut -f2 | while IFS= read -r expected; do
        if grep "^FAIL" "$out/$name.verdict" | grep -qF -- "$expected"; then
            echo "pass"
        else
            echo "fail $expected"
        fi
    done > "$out/$name.matches"
    while IFS= read -r result; do
        if [ "$result" = pass ]; then
            pass "$name: failure as expected"
        else
            fail "$name: no failure '${result#fail }'"
        fi
    done < "$out/$name.matches"
}

echo "flat_timing test: the final layouts must pass"
if $python scripts/flat_timing.py "$reports" --modes func shift --summary "$out/good.summary" > "$out/good.verdict" 2>&1; then
    pass "exit 0"
else
    grep "FAIL" "$out/good.verdict" | sed 's/^/  /'
    fail "the final layouts did not pass, see $out/good.verdict"
fi

echo "flat_timing test: a tight core clock must fail on setup"
run_session tight FLAT_SDC=$case_dir/tight.sdc || fail "tight: the session failed, see $out/tight.log"
expect_failure tight "$out"

echo "flat_timing test: a missing partition SPEF must stop the session"
if run_session missing FLAT_PARTITION_SPEF=$case_dir/missing.spef; then
    fail "missing: the session passed"
elif grep -qF "$case_dir/missing.spef is missing" "$out/missing.log"; then
    pass "missing: the session stopped at the SPEF"
else
    fail "missing: the session failed for another reason, see $out/missing.log"
fi
expect_failure missing "$out"

echo "flat_timing test: a partition SPEF without every 50th net must fail on annotation"
awk '/^\*D_NET /{count++; drop = (count % 50 == 0)} drop && /^\*END/{drop = 0; next} !drop' \
    $build/pur_group/parasitics/final_slow.spef > "$out/thinned.spef"
run_session thinned FLAT_PARTITION_SPEF=$out/thinned.spef || fail "thinned: the session failed, see $out/thinned.log"
expect_failure thinned "$out"

echo "flat_timing test: a cut or garbled report must fail"
mkdir -p "$out/cut" "$out/garbled"
head -n 20 "$reports/func_slow.rpt" > "$out/cut/cut_slow.rpt"
expect_failure cut "$out/cut"
sed 's/^hold_slack .*/hold_slack n\/a/' "$reports/func_slow.rpt" > "$out/garbled/garbled_slow.rpt"
expect_failure garbled "$out/garbled"

tally
