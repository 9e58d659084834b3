#!/usr/bin/env bash
# Layout identity check on faulty inputs: a grown outline, a missing file

set -u
cases=tests/cases/same_layout_bad
passed=0
failed=0
check() {
    local name=$1 expected=$2
    shift 2
    if [ "$(scripts/same_layout.sh "$@" > /dev/null 2>&1; echo $?)" = "$expected" ]; then
        echo "  pass: $name"
        passed=$((passed + 1))
    else
        echo "  fail: $name, exit not $expected"
        failed=$((failed + 1))
    fi
}
echo "same layout test"
check same 0 $cases/frozen.def $cases/frozen.def
check grown 1 $cases/frozen.def $cases/grown.def
check missing 1 $cases/frozen.def $cases/absent.def
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
