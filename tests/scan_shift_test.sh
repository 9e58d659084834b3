#!/usr/bin/env bash
# Scan shift check on the final partition and on faulty copies

set -u
level=pur_group
good=build/$level/final.v
case_dir=tests/cases/scan_shift_bad
out=build/gatesim/tests/scan_shift
source tests/tally.sh
source tests/gate_sim_cases.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${SIM_RUN:-}" ] || [ ! -s "$good" ]; then
    refuse "scan_shift test: SIM_RUN must name the simulator (make test-scan-shift sets it) and $good must exist"
fi

expect_pass scan_shift scan $level "$out" "$good"
expect_faulty scan_shift scan $level $case_dir "$out" "$good" $level "$good"

# Models of the cells that the tracer follows
cells="--cells $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$good" | sort -u); do
    cells="$cells --cells $kit/sg13g2_sram/verilog/$macro.v"
done

echo "scan_shift test: the tracer must refuse a chain over its limit and a wrong chain count"
$python scripts/scan_chains.py "$good" --top $level $cells --package rtl/pur_pkg.sv --count GROUP_CHAINS \
    --limit 500 > "$out/limit.log" 2>&1
if [ $? -eq 1 ] && grep -qE "FAIL chain 0 has [0-9]+ flops, over 500" "$out/limit.log"; then
    pass "limit of 500 flops"
else
    fail "a chain over the limit passed, see $out/limit.log"
fi
$python scripts/scan_chains.py "$good" --top $level $cells --package rtl/pur_pkg.sv --count SCAN_CHAINS \
    > "$out/count.log" 2>&1
if [ $? -eq 1 ] && grep -qF "FAIL scan_in has 4 bits, SCAN_CHAINS is 29" "$out/count.log"; then
    pass "count of SCAN_CHAINS on the partition"
else
    fail "a wrong chain count passed, see $out/count.log"
fi

tally
