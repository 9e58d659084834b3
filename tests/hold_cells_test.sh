#!/usr/bin/env bash
# Hold cell count on layouts that it must refuse

set -u
source tests/tally.sh
out=$(mktemp -d)

# Expect a non-zero exit, the given line and no table
expect_fail() {
    local name=$1 expected=$2
    shift 2
    local output
    output=$(env "$@" HOLD_OUT=$out/$name.txt $PNR_RUN scripts/hold_cells.tcl 2>&1)
    if [ $? -ne 0 ] && grep -qF -- "$expected" <<< "$output" && [ ! -e $out/$name.txt ]; then
        pass "$name"
    else
        fail "$name, expected '$expected', a failed exit and no table, got:"
        echo "$output" | tail -n 5 | sed 's/^/    /'
    fi
}

echo "hold cells test: each faulty layout must fail"
expect_fail partition_layout "has no instance of group adc" \
    LEVEL=pur_top BUILD_DIR=$BUILD/pur_top HOLD_LAYOUT=$BUILD/pur_group/final.odb
expect_fail no_views "can't read $out/none/pur_group.lef" \
    LEVEL=pur_top BUILD_DIR=$BUILD/pur_top HOLD_BLOCK_DIR=$out/none
expect_fail no_layout "can't read $out/absent.odb" \
    LEVEL=pur_top BUILD_DIR=$BUILD/pur_top HOLD_LAYOUT=$out/absent.odb
rm -rf $out
tally
