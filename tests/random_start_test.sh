#!/usr/bin/env bash
# Random start check on gates that stay shut in reset, and on broken setups

set -u -o pipefail
build=${BUILD:-build}
out=$build/random_start/tests
faulty=$out/faulty
source tests/tally.sh
rm -rf "$out"
mkdir -p "$faulty"

if [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_OPTIONS:-}" ]; then
    refuse "random_start test: SIM_RUN and SIM_OPTIONS must give the simulator (make test-random-start sets them)"
fi

# Copy the sources with the reset term taken out of the clock gate, so that
# the gates stay shut while reset is held, as in release 1.4
cp -r rtl tb designs "$faulty"/
sed -i 's/assign gate_enable = enable | !rst_n;/assign gate_enable = enable;/' "$faulty/rtl/pur_clock_gate.sv"
if ! grep -q 'assign gate_enable = enable;' "$faulty/rtl/pur_clock_gate.sv"; then
    refuse "random_start test: can't take the reset term out of $faulty/rtl/pur_clock_gate.sv"
fi

# expect_run TEST STATUS SUMMARY LOG [SEED VERDICT]... -- [NAME=VALUE]... ARGUMENTS:
# the check exits STATUS with SUMMARY as its last line and each SEED has VERDICT
expect_run() {
    local test=$1 expected_status=$2 summary=$3 log=$4
    shift 4
    local seeds=() settings=()
    while [ "$1" != -- ]; do
        seeds+=("$1")
        shift
    done
    shift
    while [[ $1 == *=* ]]; do
        settings+=("$1")
        shift
    done
    echo "random_start test: $test"
    env "${settings[@]}" scripts/random_start.sh "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq "$expected_status" ]; then
        pass "exit $status"
    else
        fail "the check exited $status, not $expected_status, see $log"
    fi
    if [ "$(tail -n 1 "$log")" = "$summary" ]; then
        pass "$summary"
    else
        fail "last line '$(tail -n 1 "$log")', not '$summary'"
    fi
    local results reason
    results="$(dirname "$log")/$(basename "$log" .log)/results.txt"
    set -- "${seeds[@]}"
    while [ $# -ge 2 ]; do
        if grep -qE "^$1 $2 " "$results" 2>/dev/null; then
            reason=$(grep -E "^$1 " "$results" | cut -d ' ' -f 5- | cut -c 1-60)
            pass "seed $1 $2${reason:+: $reason}"
        else
            fail "seed $1 is not '$2' in $results"
        fi
        shift 2
    done
}

# Check the top and the partition with the faulty gate, where seeds 2 and 11
# leave the lanes' baselines at their start values
expect_run "the faulty gate must fail seeds 2 and 11 of 12 at the top" 1 \
    "random start: pur_top rtl: 2 of 12 starts failed" "$out/top.log" 1 pass 2 fail 11 fail 12 pass -- \
    SOURCE="$faulty" rtl pur_top "$out/top" 12
expect_run "the faulty gate must fail seeds 2, 3 and 4 of 4 of the partition" 1 \
    "random start: pur_group rtl: 3 of 4 starts failed" "$out/group.log" 1 pass 2 fail 3 fail 4 fail -- \
    SOURCE="$faulty" rtl pur_group "$out/group" 4

# Check the same starts on this repository's RTL
expect_run "the RTL must pass seeds 1 to 12 at the top" 0 \
    "random start: pur_top rtl: 0 of 12 starts failed" "$out/top_now.log" 2 pass 11 pass -- \
    rtl pur_top "$out/top_now" 12
expect_run "the RTL must pass seeds 1 to 4 of the partition" 0 \
    "random start: pur_group rtl: 0 of 4 starts failed" "$out/group_now.log" 2 pass 3 pass 4 pass -- \
    rtl pur_group "$out/group_now" 4

# Refuse broken setups: a start cut off by the time limit, a missing
# netlist, a level without a design file and no simulator
expect_run "a start past its time limit must fail" 1 \
    "random start: pur_top rtl: 1 of 1 starts failed" "$out/timeout.log" 1 fail -- \
    SIM_TIMEOUT=0.2 rtl pur_top "$out/timeout" 1
expect_run "a missing netlist must be refused" 1 \
    "random start: pur_top gates: 0 of 4 starts failed, 0 of 4 run" "$out/netlist.log" -- \
    gates pur_top "$out/netlist" 4 "$out/missing/pur_top.v" "$out/missing/pur_group.v"
expect_run "a level without a design file must be refused" 1 \
    "random start: pur_none rtl: 0 of 4 starts failed, 0 of 4 run" "$out/design.log" -- \
    rtl pur_none "$out/design" 4
expect_run "a run without the simulator's command must be refused" 1 \
    "random start: pur_top rtl: 0 of 4 starts failed, 0 of 4 run" "$out/simulator.log" -- \
    SIM_RUN= rtl pur_top "$out/simulator" 4

tally
