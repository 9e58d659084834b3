#!/usr/bin/env bash
# Scan shift check on the final partition and on faulty copies

set -u
level=pur_group
good=build/$level/final.v
case_dir=tests/cases/scan_shift_bad
out=build/gatesim/tests/scan_shift
python=${PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
source tests/tally.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${SIM_RUN:-}" ] || [ ! -s "$good" ]; then
    refuse "scan_shift test: SIM_RUN must name the simulator (make test-scan-shift sets it) and $good must exist"
fi

echo "scan_shift test: the final netlist must pass"
if scripts/gate_sim.sh scan $level "$out/good" "$good" > "$out/good.log" 2>&1 &&
    [ "$(tail -n 1 "$out/good.log")" = "scan shift: $level pass" ]; then
    pass "exit 0"
else
    grep -E "FAIL" "$out/good.log" | head -n 10 | sed 's/^/  /'
    fail "the final netlist did not pass, see $out/good.log"
fi

# Models of the cells that the edits trace through
cells="--cells $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$good" | sort -u); do
    cells="$cells --cells $kit/sg13g2_sram/verilog/$macro.v"
done

for edits in $case_dir/*.edits; do
    name=$(basename "$edits" .edits)
    echo "scan_shift test: faulty copy '$name' must fail"
    mkdir -p "$out/$name"
    if ! $python scripts/netlist_edit.py "$good" --edits "$edits" --top $level $cells \
        --out "$out/$name/$level.v" > "$out/$name/edit.log" 2>&1; then
        fail "could not write the faulty copy, see $out/$name/edit.log"
        continue
    fi
    sed 's/^/  /' "$out/$name/edit.log" | grep "edit: [^w]"
    scripts/gate_sim.sh scan $level "$out/$name/run" "$out/$name/$level.v" > "$out/$name/check.log" 2>&1
    status=$?
    if [ $status -eq 1 ]; then
        pass "exit 1"
    else
        fail "the check exited $status, not 1, see $out/$name/check.log"
    fi
    while IFS= read -r expected; do
        if grep -qF -- "$expected" "$out/$name/check.log"; then
            pass "$expected"
        else
            fail "no line '$expected' in $out/$name/check.log"
        fi
    done < <(sed -n 's/^expect //p' "$edits")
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
