# Pass and fail counting shared by the tests of the own checks; each test sources it

passed=0
failed=0

pass() {
    echo "  pass: $1"
    passed=$((passed + 1))
}

fail() {
    echo "  fail: $1"
    failed=$((failed + 1))
}

# Stop before any case is run: a missing tool or input fails the test
refuse() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

# The counts, and exit 1 if any case failed
tally() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
