# Good and faulty runs of a gate-level check, shared by the tests of the
# scan shift, reset and register checks; each test sources it after tally.sh

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
python=${PYTHON:-python3}

# expect_pass TEST CHECK LEVEL OUT NETLIST...: the check passes on the netlists
expect_pass() {
    local test=$1 check=$2 level=$3 out=$4
    shift 4
    local name
    case $check in
        scan) name="scan shift" ;;
        reset) name="reset from X" ;;
        registers) name="registers from X" ;;
    esac
    echo "$test test: the final netlist must pass"
    if scripts/gate_sim.sh "$check" "$level" "$out/good" "$@" > "$out/good.log" 2>&1 &&
        [ "$(tail -n 1 "$out/good.log")" = "$name: $level pass" ]; then
        pass "exit 0"
    else
        grep -E "ERROR|FAIL" "$out/good.log" | head -n 10 | sed 's/^/  /'
        fail "the final netlist did not pass, see $out/good.log"
    fi
}

# expect_faulty TEST CHECK LEVEL CASES OUT EDITED MODULE NETLIST...: for each
# case file in CASES, a copy of the netlist EDITED (module MODULE) with the
# case's edits takes its place among the netlists, and the check must exit 1
# with every line that the case expects
expect_faulty() {
    local test=$1 check=$2 level=$3 case_dir=$4 out=$5 edited=$6 module=$7
    shift 7
    local cells="--cells $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    local macro
    for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$edited" | sort -u); do
        cells="$cells --cells $kit/sg13g2_sram/verilog/$macro.v"
    done
    local edits name status expected netlist
    for edits in "$case_dir"/*.edits; do
        name=$(basename "$edits" .edits)
        echo "$test test: faulty copy '$name' must fail"
        mkdir -p "$out/$name"
        if ! $python scripts/netlist_edit.py "$edited" --edits "$edits" --top "$module" $cells \
            --out "$out/$name/$module.v" > "$out/$name/edit.log" 2>&1; then
            fail "could not write the faulty copy, see $out/$name/edit.log"
            continue
        fi
        sed 's/^/  /' "$out/$name/edit.log" | grep "edit: [^w]"
        local netlists=()
        for netlist in "$@"; do
            if [ "$netlist" = "$edited" ]; then
                netlists+=("$out/$name/$module.v")
            else
                netlists+=("$netlist")
            fi
        done
        scripts/gate_sim.sh "$check" "$level" "$out/$name/run" "${netlists[@]}" > "$out/$name/check.log" 2>&1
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
}
