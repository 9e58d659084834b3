#!/usr/bin/env bash
# Register run from random start states

set -u -o pipefail
if [ $# -lt 4 ] || { [ "$1" != rtl ] && [ "$1" != gates ]; }; then
    echo "random start: usage: random_start.sh rtl LEVEL OUT COUNT | gates LEVEL OUT COUNT NETLIST..."
    exit 2
fi
mode=$1
level=$2
out=$(realpath -m "$3")
count=$4
shift 4
netlists=()
for netlist in "$@"; do
    netlists+=("$(realpath -m "$netlist")")
done

repository=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(realpath -m "${SOURCE:-$repository}")
build=$(realpath -m "${BUILD:-$repository/build}")
python=${PYTHON:-python3}
jobs=${JOBS:-8}
first=${FIRST:-1}
timeout=${SIM_TIMEOUT:-600}
name="random start: $level $mode"

# Print the summary line last, and exit 0 only when every start asked for passed
finish() {
    local ran=$1 failed=$2
    if [ "$ran" -ne "$count" ]; then
        echo "$name: $failed of $count starts failed, $ran of $count run" | tee "$out/summary.txt"
        exit 1
    fi
    echo "$name: $failed of $count starts failed" | tee "$out/summary.txt"
    [ "$failed" -eq 0 ]
    exit
}

# Refuse a broken setup before any start
for number in "$count" "$jobs" "$first"; do
    if ! [[ $number =~ ^[0-9]+$ ]] || [ "$number" -eq 0 ]; then
        echo "$name: COUNT, JOBS and FIRST must be whole numbers above 0 (got '$number')"
        exit 2
    fi
done
rm -rf "$out"
mkdir -p "$out/starts"
if [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_OPTIONS:-}" ]; then
    echo "$name: SIM_RUN and SIM_OPTIONS must give the simulator's command and its random start options (make sets them from tools/sim.mk)"
    finish 0 0
fi
case "$SIM_OPTIONS" in
    *"{seed}"*"{module}"*|*"{module}"*"{seed}"*) ;;
    *) echo "$name: SIM_OPTIONS must hold {seed} and {module}"; finish 0 0 ;;
esac
design=$source_root/designs/$level.json
if ! module=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design" 2> "$out/design.log"); then
    echo "$name: can't read $design"
    sed 's/^/  /' "$out/design.log" | tail -n 3
    finish 0 0
fi
cd "$source_root" || finish 0 0
echo "$name: $count starts from seed $first, $jobs at a time, registers of $module at random, sources in $source_root"

# List the RTL and the bench as the level's design file names them. The
# RTL's clock gate is a kit cell, so the cell models are always read.
setup=$out/setup
if [ "$mode" = rtl ]; then
    mkdir -p "$setup"
    BUILD=$build PDK_ROOT=${PDK_ROOT:-/opt/pdk} $python - "$design" "$setup" <<'EOF'
import json, os, sys
design_path, setup = sys.argv[1:3]
design = json.load(open(design_path))
bench = design["bench"]
build = os.environ["BUILD"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/"
cores = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

# Read the late change's sources from this build folder
def place(path):
    path = path.replace("$PDK_ROOT/ihp-sg13g2/libs.ref/", kit)
    return build + path[5:] if path.startswith("build/") else path

files = [place(path) for path in design["files"]]
files += [kit + "sg13g2_stdcell/verilog/sg13g2_udp.v", kit + "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
for macro in design["macros"]:
    if macro.startswith("RM_IHPSG13_"):
        files += [kit + "sg13g2_sram/verilog/" + macro + ".v", kit + "sg13g2_sram/verilog/" + cores[macro.split("_")[2]]]
files += [place(path) for path in bench["files"]]
files = list(dict.fromkeys(files))
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("no file " + ", ".join(missing))
with open(setup + "/files.f", "w") as listing:
    for folder in bench["inc"]:
        listing.write("+incdir+" + place(folder) + "\n")
    listing.write("\n".join(files) + "\n")
with open(setup + "/run.args", "w") as arguments:
    arguments.write("--top\n%s\n+test=registers\n+period_ns=%s\n" % (bench["top"], design["clocks"][0]["period_ns"]))
EOF
    status=$?
else
    # Take the file list of the gate-level register check, on the top of the
    # same build, with the netlists given
    if [ ${#netlists[@]} -eq 0 ]; then
        echo "$name: no netlist given"
        finish 0 0
    fi
    BUILD=$build PYTHON=$python "$repository/scripts/gate_sim.sh" --list registers "${level/pur_group/pur_top}" "$setup" \
        "${netlists[@]}" 2>&1 | sed 's/^/  /'
    status=$?
fi
if [ $status -ne 0 ] || [ ! -s "$setup/files.f" ] || [ ! -s "$setup/run.args" ]; then
    echo "$name: the file list could not be written"
    finish 0 0
fi
mapfile -t run_args < "$setup/run.args"

# run_start SEED: one start, judged by its log, and one line of results.
# The simulator exits 0 on a failed bench too, so a start passes only with
# exit 0, no ERROR line and BENCH PASS as its last line besides warnings.
results=$out/results.txt
: > "$results"
run_start() {
    local seed=$1
    local log=$out/starts/$seed.log
    local options=${SIM_OPTIONS//\{seed\}/$seed}
    options=${options//\{module\}/$module}
    local begin=$(date +%s.%N)
    timeout "$timeout" $SIM_RUN $options -f "$setup/files.f" "${run_args[@]}" > "$log" 2>&1
    local status=$?
    local seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $begin" | bc)")
    local last
    if [ -n "${SIM_WARNING:-}" ]; then
        last=$(grep -vF -- "$SIM_WARNING" "$log" | tail -n 1)
    else
        last=$(tail -n 1 "$log")
    fi
    local error=$(grep -m 1 '^ERROR' "$log")
    local verdict=fail reason
    if [ -n "$error" ]; then
        reason=$error
    elif [ $status -eq 124 ]; then
        reason="timed out after $timeout s"
    elif [ $status -ne 0 ]; then
        reason="exit $status, last line: $last"
    elif grep -q '^BENCH FAIL' "$log"; then
        reason="BENCH FAIL without an ERROR line"
    elif [ "$last" != "BENCH PASS" ]; then
        reason="no BENCH PASS at the end, last line: $last"
    else
        verdict=pass
        reason=
    fi
    echo "$seed $verdict $seconds s${reason:+ $reason}" >> "$results"
    echo "$name: seed $seed $verdict in $seconds s${reason:+, $reason} ($(wc -l < "$results") of $count done)"
}

# Run the starts, at most JOBS at a time
started=$(date +%s)
running=0
for seed in $(seq "$first" $((first + count - 1))); do
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_start "$seed" &
    running=$((running + 1))
done
wait

# Sort the results by seed and count them
sort -n -o "$results" "$results"
total=$(grep -cE '^[0-9]+ (pass|fail) ' "$results")
failed=$(grep -cE '^[0-9]+ fail ' "$results")
seconds=$(( $(date +%s) - started ))
echo "$name: $total starts in $seconds s with $jobs jobs, $(awk '{ sum += $3 } END { printf "%.1f", NR ? sum / NR : 0 }' "$results") s a start, results in $results"
if [ "$failed" -gt 0 ]; then
    echo "$name: failed seeds $(awk '$2 == "fail" { printf "%s%s", separator, $1; separator = " " }' "$results")"
fi
finish "$total" "$failed"
