#!/usr/bin/env bash
# Pin plan check on faulty copies of the routed top's and partition's DEFs

set -u
source tests/tally.sh
build=${BUILD:-build}
plan=${PIN_PLAN:-flow/pur_top/pins.csv}
group_plan=${GROUP_PIN_PLAN:-flow/pur_group/pins.csv}
python=${PYTHON:-python3}
good=$build/pur_top/final.def
group_good=$build/pur_group/final.def
out=$build/tests/pin_plan
rm -rf "$out"
mkdir -p "$out"

if [ ! -s "$good" ] || [ ! -s "$group_good" ]; then
    refuse "pin plan test: no routed top in $good or no routed partition in $group_good"
fi

# Run the check on a DEF and a plan, and keep its report
level=pur_top
check() {
    local name=$1 def=$2 use_plan=${3:-$plan}
    $python scripts/pin_plan.py check --level $level --plan "$use_plan" "$def" > "$out/$name.log" 2>&1
}

# A case passes when the check fails with the expected words in its report
expect_fail() {
    local name=$1 expected=$2
    shift 2
    if check "$name" "$@"; then
        fail "$name: passed"
    elif grep -qF -- "$expected" "$out/$name.log"; then
        pass "$name"
    else
        fail "$name: expected '$expected', see $out/$name.log"
    fi
}

# A case passes when the check passes on the routed layout
expect_pass() {
    local name=$1 what=$2 def=$3
    if check "$name" "$def"; then
        pass "$what"
    else
        fail "$what, see $out/$name.log"
    fi
}

echo "pin plan test: the routed top must pass"
expect_pass good "routed top" "$good"

echo "pin plan test: each faulty copy must fail"

# Move evt_valid one track north
$python - "$good" "$out/moved.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
entry = re.search(r"(    - evt_valid \+ NET .*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)( \) N)", text, re.S)
if not entry:
    sys.exit("no evt_valid pin")
moved = text[:entry.start(2)] + str(int(entry.group(2)) + 840) + text[entry.end(2):]
open(sys.argv[2], "w").write(moved)
EOF
expect_fail moved "evt_valid is at" "$out/moved.def"

# Put scan_en on Metal4
$python - "$good" "$out/layer.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
entry = re.search(r"    - scan_en \+ NET .*?\+ LAYER (Metal3)", text, re.S)
if not entry:
    sys.exit("no scan_en pin on Metal3")
open(sys.argv[2], "w").write(text[:entry.start(1)] + "Metal4" + text[entry.end(1):])
EOF
expect_fail layer "scan_en is on the east edge in Metal4" "$out/layer.def"

# Drop the pin of adc_data[0]
$python - "$good" "$out/missing.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
entry = re.search(r"    - adc_data\[0\] \+ NET .*?;\n", text, re.S)
count = re.search(r"^PINS (\d+) ;", text, re.M)
if not entry or not count:
    sys.exit("no adc_data[0] pin")
text = text[:entry.start()] + text[entry.end():]
text = text.replace(count.group(0), f"PINS {int(count.group(1)) - 1} ;", 1)
open(sys.argv[2], "w").write(text)
EOF
expect_fail missing "adc_data[0] is planned but not in the layout" "$out/missing.def"

# A plan row that names no interface of the pin
sed 's/^clk,clock_reset,/clk,axi,/' "$plan" > "$out/wrong_interface.csv"
expect_fail wrong_interface "pin clk is planned under axi" "$good" "$out/wrong_interface.csv"

# A DEF that is not there
expect_fail absent "can't read $out/absent.def" "$out/absent.def"

echo "pin plan test: the routed partition must pass"
level=pur_group
plan=$group_plan
expect_pass group_good "routed partition" "$group_good"

echo "pin plan test: each faulty partition copy must fail"

# Swap two ADC pins of lane 0
$python - "$group_good" "$out/group_swapped.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
places = {}
for name in ("adc_data[0]", "adc_data[1]"):
    entry = re.search(r"    - %s \+ NET .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \))" % re.escape(name), text, re.S)
    if not entry:
        sys.exit("no %s pin" % name)
    places[name] = entry
first, second = places["adc_data[0]"], places["adc_data[1]"]
spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))], reverse=True)
for start, end, value in spans:
    text = text[:start] + value + text[end:]
open(sys.argv[2], "w").write(text)
EOF
expect_fail group_swapped "adc_data[0] is at" "$out/group_swapped.def"

# A lane pin planned under the configuration bus
sed 's/^lane_veto\[0\],lane,/lane_veto[0],config,/' "$plan" > "$out/group_wrong_interface.csv"
expect_fail group_wrong_interface "pin lane_veto[0] is planned under config" "$group_good" "$out/group_wrong_interface.csv"

rm -f "$out"/*.def
tally
