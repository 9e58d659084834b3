#!/usr/bin/env bash
# Gate-level scan shift, reset and register simulations
# usage: gate_sim.sh [--list] scan|reset|registers LEVEL OUT NETLIST... [-- PLUSARGS]

set -u -o pipefail
# With --list the script writes the file list and the bench's arguments
# (OUT/files.f, OUT/run.args) and simulates nothing
list=0
if [ "${1:-}" = --list ]; then
    list=1
    shift
fi
check=$1
level=$2
out=$3
shift 3
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    netlists+=("$1")
    shift
done
[ $# -gt 0 ] && shift
plusargs=("$@")

python=${PYTHON:-python3}
timeout=${SIM_TIMEOUT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog

case $check in
    scan) name="scan shift"; bench=pur_scan_tb; bench_files=(tb/$bench.sv) ;;
    reset) name="reset from X"; bench=pur_reset_tb; bench_files=(tb/$bench.sv) ;;
    registers) name="registers from X" ;;
    *) echo "gate_sim: unknown check '$check' (scan, reset or registers)"; exit 2 ;;
esac
# A level of the late change's build has the same module and chains
case $level in
    pur_group|pur_group_eco) module=pur_group; count=GROUP_CHAINS; define= ;;
    pur_top|pur_top_eco) module=pur_top; count=SCAN_CHAINS; define=+define+LEVEL_TOP ;;
    *) echo "gate_sim: unknown level '$level'"; exit 2 ;;
esac
[ $list -eq 1 ] && name="$name file list"
if [ "$check" = registers ] && [ "$module" != pur_top ]; then
    echo "gate_sim: the registers check runs at the top only"
    exit 2
fi

# The registers check runs the level's own bench, as its design file names
# it with its files and first clock period, from X. The late change's design
# files name its sources in the default build folder, so a path under build/
# is read from BUILD.
if [ "$check" = registers ]; then
    design=designs/$level.json
    if ! bench_setup=$(BUILD=${BUILD:-build} $python -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
build = os.environ["BUILD"].rstrip("/")
def place(path):
    return build + path[5:] if path.startswith("build/") else path
print(bench["top"])
print("+period_ns=%s" % design["clocks"][0]["period_ns"])
for folder in bench["inc"]:
    print("+incdir+" + place(folder))
for file in bench["files"]:
    print(place(file))
' "$design"); then
        echo "gate_sim: can't read the bench of $design"
        exit 2
    fi
    mapfile -t bench_files <<< "$bench_setup"
    bench=${bench_files[0]}
    plusargs=(+test=registers "${bench_files[1]}" "${plusargs[@]}")
    bench_files=("${bench_files[@]:2}")
fi

finish() {
    echo "$name: $level $1" | tee "$out/result.txt"
    [ "$1" = pass ]
    exit
}

rm -rf "$out"
mkdir -p "$out"

# Refuse to run without the simulator or a netlist
if [ $list -eq 0 ] && [ -z "${SIM_RUN:-}" ]; then
    echo "gate_sim: SIM_RUN must name the simulator's command (make sets it from tools/sim.mk)"
    finish fail
fi
for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
        echo "gate_sim: no netlist $netlist"
        finish fail
    fi
done

# Find the SRAM models that the netlists use
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "${netlists[@]}" | sort -u); do
    models+=("$srams/$macro.v")
    case $macro in
        RM_IHPSG13_1P_*) models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v") ;;
        RM_IHPSG13_2P_*) models+=("$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") ;;
    esac
done
mapfile -t models < <(printf '%s\n' "${models[@]}" | awk '!seen[$0]++')
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "gate_sim: no model $model"
        finish fail
    fi
done

# Trace the chains into the bench's include file
traced=1
if [ "$check" = scan ]; then
    echo "$name: tracing the chains of $level"
    $python scripts/scan_chains.py "${netlists[@]}" --top "$module" \
        $(printf -- '--cells %s ' "${models[@]}") --package rtl/pur_pkg.sv --count $count \
        --svh "$out/chains.svh" --list "$out/chains.txt" > "$out/trace.log" 2>&1
    status=$?
    grep -E "^  chain|FAIL|flops on chains" "$out/trace.log" | sed 's/^/  /'
    if [ $status -ne 0 ]; then
        traced=0
    fi
    if [ ! -s "$out/chains.svh" ]; then
        echo "$name: no chain could be traced, see $out/trace.log"
        finish fail
    fi
fi

# List the files, bench last
{
    printf '%s\n' "${models[@]}"
    printf '%s\n' "${netlists[@]}"
    echo "+incdir+$out"
    [ -n "$define" ] && echo "$define"
    printf '%s\n' "${bench_files[@]}"
} > "$out/files.f"

# Stop at the lists when asked
if [ $list -eq 1 ]; then
    printf '%s\n' --top "$bench" "${plusargs[@]}" > "$out/run.args"
    echo "$name: $level, $out/files.f and $out/run.args"
    exit 0
fi

# Simulate
echo "$name: simulating $level (${netlists[*]})"
start=$(date +%s)
timeout "$timeout" $SIM_RUN -f "$out/files.f" --top $bench "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(shift|reset): |^ERROR|^RUN |^BENCH " "$out/sim.log" | head -n 20 | sed 's/^/  /'
echo "$name: simulation exit $status after $seconds s, log $out/sim.log"
echo "$level $check $seconds" > "$out/runtime.txt"

if [ $status -eq 124 ]; then
    echo "$name: simulation timed out after $timeout s"
    finish fail
fi
if [ $status -ne 0 ] && ! grep -qE "^(shift|reset): FAIL|^BENCH FAIL" "$out/sim.log"; then
    tail -n 20 "$out/sim.log" | sed 's/^/  /'
fi
if [ $status -eq 0 ] && [ $traced -eq 1 ] && grep -qE "^(shift|reset): PASS|^BENCH PASS$" "$out/sim.log" &&
    ! grep -q "BENCH FAIL" "$out/sim.log"; then
    finish pass
fi
finish fail
