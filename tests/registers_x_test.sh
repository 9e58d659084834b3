#!/usr/bin/env bash
# Registers from X check on the final top and on a faulty partition copy

set -u
good_top=build/pur_top/final.v
good_group=build/pur_group/final.v
case_dir=tests/cases/registers_x_bad
out=build/gatesim/tests/registers_x
python=${PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
source tests/tally.sh
rm -rf "$out"
mkdir -p "$out"

if [ -z "${SIM_RUN:-}" ] || [ ! -s "$good_top" ] || [ ! -s "$good_group" ]; then
    refuse "registers_x test: SIM_RUN must name the simulator (make test-registers-x sets it) and $good_top and $good_group must exist"
fi

echo "registers_x test: the final netlists must pass"
if scripts/gate_sim.sh registers pur_top "$out/good" "$good_top" "$good_group" > "$out/good.log" 2>&1 &&
    [ "$(tail -n 1 "$out/good.log")" = "registers from X: pur_top pass" ]; then
    pass "exit 0"
else
    grep -E "ERROR|FAIL" "$out/good.log" | head -n 10 | sed 's/^/  /'
    fail "the final netlists did not pass, see $out/good.log"
fi

# Models of the cells that the edits trace through
cells="--cells $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$good_group" | sort -u); do
    cells="$cells --cells $kit/sg13g2_sram/verilog/$macro.v"
done

for edits in $case_dir/*.edits; do
    name=$(basename "$edits" .edits)
    echo "registers_x test: faulty partition copy '$name' must fail"
    mkdir -p "$out/$name"
    if ! $python scripts/netlist_edit.py "$good_group" --edits "$edits" --top pur_group $cells \
        --out "$out/$name/pur_group.v" > "$out/$name/edit.log" 2>&1; then
        fail "could not write the faulty copy, see $out/$name/edit.log"
        continue
    fi
    sed 's/^/  /' "$out/$name/edit.log" | grep "edit: [^w]"
    scripts/gate_sim.sh registers pur_top "$out/$name/run" "$good_top" "$out/$name/pur_group.v" > "$out/$name/check.log" 2>&1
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
