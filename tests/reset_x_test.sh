#!/usr/bin/env bash
# Reset from X check on the final partition and on faulty copies

set -u
level=pur_group
good=build/$level/final.v
out=build/gatesim/tests/reset_x
source tests/tally.sh
source tests/gate_sim_cases.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${SIM_RUN:-}" ] || [ ! -s "$good" ]; then
    refuse "reset_x test: SIM_RUN must name the simulator (make test-reset-x sets it) and $good must exist"
fi

expect_pass reset_x reset $level "$out" "$good"
expect_faulty reset_x reset $level tests/cases/reset_x_bad "$out" "$good" $level "$good"

tally
