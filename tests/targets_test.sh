#!/usr/bin/env bash
# Targets check on the built design and on faulty inputs

set -u
python=${PYTHON:-python3}
cases=tests/cases/targets_bad
out=build/targets/tests
source tests/tally.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${TARGETS_ARGS:-}" ]; then
    refuse "targets test: TARGETS_ARGS must hold the check's inputs (make test-targets sets it)"
fi

# Run the check on the built inputs, with later options replacing them
run_check() {
    local log=$1
    shift
    # shellcheck disable=SC2086
    $python scripts/targets.py $TARGETS_ARGS "$@" > "$log" 2>&1
}

# Expect exit 1 and each of the given failures
expect_failures() {
    local name=$1
    shift
    local log=$out/$name.log
    run_check "$log" "${@:2}"
    local status=$?
    if [ $status -eq 1 ]; then
        pass "$name: exit 1"
    else
        fail "$name: exit $status, not 1, see $log"
    fi
    local expected
    while IFS= read -r expected; do
        [ -n "$expected" ] || continue
        if grep "^targets: FAIL" "$log" | grep -qF -- "$expected"; then
            pass "$name: $expected"
        else
            fail "$name: no failure '$expected', see $log"
        fi
    done <<< "$1"
}

echo "targets test: the built design must pass the items that need no sign-off report"
if run_check "$out/good.log" --only utilization channels aspect clocks pins latency; then
    pass "exit 0"
else
    grep "^targets: FAIL" "$out/good.log" | sed 's/^/  /'
    fail "the built design did not pass, see $out/good.log"
fi
if run_check "$out/good_ir.log" --only ir --ir pur_group=$cases/ir_group.json --ir pur_top=$cases/ir_group.json; then
    pass "two drops of 1.45% pass"
else
    fail "two drops of 1.45% did not pass, see $out/good_ir.log"
fi

echo "targets test: each faulty input must fail"
expect_failures summary "utilization: cells with scan flip-flops and SRAMs over core: 70.16%" \
    --only utilization --summary $cases/summary.txt
expect_failures floorplan_rows "has no rows" \
    --only utilization --floorplan-def $cases/top.def
expect_failures channel "channels: channel u_group1 to u_group2: 40.08 um" \
    --only channels --top-def $cases/top.def
expect_failures aspect "aspect: die width over height: 1.389" \
    --only aspect --top-def $cases/top.def
expect_failures top_pins "top adc_* on the west edge: 1 of 2, wrong: adc_data[0] east
top evt_* s_axi_* on the east edge: 1 of 2, wrong: evt_valid west" \
    --only pins --top-def $cases/top.def
expect_failures partition_pins "partition adc_* west, every other signal pin east: 5 of 6 on their side, wrong: adc_data[0] east
partition lane_* at one end of the east edge: 2 lane pins from 100.20 to 350.40 um, 1 other pins among them" \
    --only pins --partition-lef $cases/partition.lef
expect_failures arrivals "arrivals_cut.txt does not end
pur_group slow clock arrivals: not measured
pur_top fast clock arrivals: not measured" \
    --only clocks --arrivals $cases/arrivals_cut.txt
# The top's slow arrivals with aclk 0.28 ns late, the ADC strip 0.32 ns early
# and u_group1's clock pin 0.36 ns late, beside the built design's other files
expect_failures offsets "aclk register mean less clk register mean: +0.278 ns
ADC strip register mean less clk register mean: -0.322 ns
u_group1 registers in place less top registers (means)" \
    --only clocks --arrivals build/targets/arrivals_pur_group_slow.txt build/targets/arrivals_pur_group_fast.txt \
    $cases/arrivals_offsets.txt build/targets/arrivals_pur_top_fast.txt
# The late change's partitions in place, with u_group1 0.17 ns after the
# top's mean: within the frozen build's 0.2 ns, not the late change's 0.15 ns
expect_failures late_change "u_group1 registers in place less top registers (means): +0.170 ns" \
    --only clocks --late-change --arrivals $cases/arrivals_late_group.txt build/targets/arrivals_pur_group_fast.txt \
    $cases/arrivals_late_top.txt build/targets/arrivals_pur_top_fast.txt
expect_failures ir_sum "ir: VDD drop, pur_group + pur_top: 1.450 + 1.600 = 3.050%" \
    --only ir --ir pur_group=$cases/ir_group.json --ir pur_top=$cases/ir_top.json
expect_failures ir_missing "ir: pur_top static drop: no report" \
    --only ir --ir pur_group=$cases/ir_group.json --ir pur_top=$out/absent.json
expect_failures ir_unread "ir: pur_top static drop: $cases/ir_none.json has no ir check items" \
    --only ir --ir pur_group=$cases/ir_group.json --ir pur_top=$cases/ir_none.json
expect_failures latency "latency: simulation: did not finish cleanly, exit 1, 1 failures
latency: step in all lanes, sample phase 1: 14 lanes
latency: step in one lane at a time, sample phase 0: 16 lanes, trigger 8/9 cycles, trapezoid 8 cycles (lane 9 9)
latency: trigger latency over every run: 8/9 cycles" \
    --only latency --latency $cases/latency.log
expect_failures latency_missing "latency: sample-to-trigger latency: unreadable: $out/absent.log is missing" \
    --only latency --latency $out/absent.log

tally
