#!/usr/bin/env bash
# Verdict of the stricter antenna deck on faulty reports

set -u
python=${PYTHON:-python3}
cases=tests/cases/antenna_bad
source tests/tally.sh

# Expect exit 1 and the given line
expect_fail() {
    local name=$1 expected=$2
    shift 2
    local output
    output=$($python scripts/antenna_report.py "$@" 2>&1)
    if [ $? -eq 1 ] && grep -qF -- "$expected" <<< "$output"; then
        pass "$name"
    else
        fail "$name, expected '$expected' and exit 1, got:"
        echo "$output" | sed 's/^/    /'
    fi
}

echo "antenna test: each faulty report must fail"
expect_fail marker "antenna: Ant.b: 1 markers" $cases/one_marker.lyrdb
expect_fail no_items "has no categories or items" $cases/no_items.lyrdb
expect_fail missing "unreadable report" $cases/absent.lyrdb
expect_fail deck_failed "did not end cleanly" $cases/one_marker.lyrdb --log $cases/failed.log
tally
