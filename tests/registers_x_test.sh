#!/usr/bin/env bash
# Registers from X check on the final top and on a faulty partition copy

set -u
good_top=build/pur_top/final.v
good_group=build/pur_group/final.v
out=build/gatesim/tests/registers_x
source tests/tally.sh
source tests/gate_sim_cases.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${SIM_RUN:-}" ] || [ ! -s "$good_top" ] || [ ! -s "$good_group" ]; then
    refuse "registers_x test: SIM_RUN must name the simulator (make test-registers-x sets it) and $good_top and $good_group must exist"
fi

expect_pass registers_x registers pur_top "$out" "$good_top" "$good_group"
expect_faulty registers_x registers pur_top tests/cases/registers_x_bad "$out" "$good_group" pur_group \
    "$good_top" "$good_group"

tally
