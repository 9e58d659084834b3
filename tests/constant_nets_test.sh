#!/usr/bin/env bash
# Constant net check on faulty copies of the routed top

set -u
source tests/tally.sh
build=${BUILD:-build}
out=$build/tests/constant_nets
rm -rf "$out"
mkdir -p "$out"

if [ -z "${PNR_RUN:-}" ]; then
    refuse "constant nets test: PNR_RUN must name the placer and router's command (make test-constant-nets sets it)"
fi
if [ ! -f "$build/pur_top/final.odb" ]; then
    refuse "constant nets test: no routed top in $build/pur_top"
fi

# Run the check on a layout, with its log
check() {
    local name=$1 layout=$2
    LEVEL=pur_top BUILD_DIR=$build/pur_top CONSTANT_LAYOUT=$layout CONSTANT_OUT=$out/$name.txt \
        $PNR_RUN scripts/constant_nets.tcl > "$out/$name.log" 2>&1
}

echo "constant nets test: the routed top must pass"
if check good "$build/pur_top/final.odb" && [ -s "$out/good.txt" ]; then
    pass "routed top"
else
    fail "routed top, see $out/good.log"
fi

echo "constant nets test: each faulty copy must fail"
for fault in buffer fanout crossing wire area unrouted; do
    expected=$(grep "^$fault " tests/cases/constant_nets_bad/expected.txt | cut -d' ' -f2-)
    if ! LEVEL=pur_top BUILD_DIR=$build/pur_top GOOD_LAYOUT=$build/pur_top/final.odb FAULT=$fault \
        BAD_LAYOUT=$out/$fault.odb $PNR_RUN tests/cases/constant_nets_bad/edit.tcl > "$out/edit_$fault.log" 2>&1; then
        fail "$fault: the faulty copy could not be made, see $out/edit_$fault.log"
        continue
    fi
    if check $fault "$out/$fault.odb"; then
        fail "$fault: passed"
    elif grep -qF -- "$expected" "$out/$fault.log" && [ ! -e "$out/$fault.txt" ]; then
        pass "$fault"
    else
        fail "$fault: expected '$expected' and no table, see $out/$fault.log"
    fi
done
if check absent "$out/absent.odb"; then
    fail "absent layout: passed"
elif grep -qF "can't read $out/absent.odb" "$out/absent.log"; then
    pass "absent layout"
else
    fail "absent layout: expected 'can't read', see $out/absent.log"
fi
rm -f "$out"/*.odb
tally
