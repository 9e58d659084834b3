#!/usr/bin/env bash
# Reset from X check on the final partition and on faulty copies

set -u
level=pur_group
good=build/$level/final.v
case_dir=tests/cases/reset_x_bad
out=build/gatesim/tests/reset_x
python=${PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
source tests/tally.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${SIM_RUN:-}" ] || [ ! -s "$good" ]; then
    refuse "reset_x test: SIM_RUN must name the simulator (make test-reset-x sets it) and $good must exist"
fi

echo "reset_x test: the final netlist must pass"
if scripts/gate_sim.sh reset $level "$out/good" "$good" > "$out/good.log" 2>&1 &&
    [ "$(tail -n 1 "$out/good.log")" = "reset from X: $level pass" ]; then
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
    echo "reset_x test: faulty copy '$name' must fail"
    mkdir -p "$out/$name"
    if ! $python scripts/netlist_edit.py "$good" --edits "$edits" --top $level $cells \
        --out "$out/$name/$level.v" > "$out/$name/edit.log" 2>&1; then
        fail "could not write the faulty copy, see $out/$name/edit.log"
        continue
    fi
    sed 's/^/  /' "$out/$name/edit.log" | grep "edit: [^w]"
    scripts/gate_sim.sh reset $level "$out/$name/run" "$out/$name/$level.v" > "$out/$name/check.log" 2>&1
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

tally
