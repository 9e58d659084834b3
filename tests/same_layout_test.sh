#!/usr/bin/env bash
# Layout identity check on faulty inputs: a grown outline, a missing file

set -u
cases=tests/cases/same_layout_bad
source tests/tally.sh
check() {
    local name=$1 expected=$2
    shift 2
    if [ "$(scripts/same_layout.sh "$@" > /dev/null 2>&1; echo $?)" = "$expected" ]; then
        pass "$name"
    else
        fail "$name, exit not $expected"
    fi
}
echo "same layout test"
check same 0 $cases/frozen.def $cases/frozen.def
check grown 1 $cases/frozen.def $cases/grown.def
check missing 1 $cases/frozen.def $cases/absent.def
tally
