#!/bin/bash
# Testbench runs of pur_top

set -u -o pipefail
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
THREADS=${THREADS:-4}
OUT=${OUT:-build/tb}
# Optional argument: run only entries whose plusargs contain it
ONLY=${1:-}
mkdir -p "$OUT"

# Write the file list from the design description
python3 - "$OUT/files.f" "$OUT/runs.txt" "$PDK_ROOT" <<'EOF'
import json, sys
files_out, runs_out, pdk = sys.argv[1:4]
design = json.load(open("designs/pur_top.json"))
cells = pdk + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/"
memories = pdk + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/"
cores = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
lines = list(design["files"])
lines += [cells + "sg13g2_udp.v", cells + "sg13g2_stdcell.v"]
for macro in design["macros"]:
    if macro.startswith("RM_IHPSG13_"):
        lines.append(memories + macro + ".v")
        lines.append(memories + cores[macro.split("_")[2]])
lines += design["bench"]["files"]
open(files_out, "w").write("\n".join(sorted(set(lines), key=lines.index)) + "\n")
open(runs_out, "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
EOF
[ $? -eq 0 ] || { echo "run.sh: cannot read designs/pur_top.json"; exit 1; }

PERIOD=$(python3 -c 'import json; print(json.load(open("designs/pur_top.json"))["clocks"][0]["period_ns"])')

# Build once for Verilator, unless SIM_RUN names another simulator's command,
# which takes "-f FILES --top pur_tb PLUSARGS" (SIM_RANDOM_START: its options
# for a random start state)
if [ -z "${SIM_RUN:-}" ]; then
  echo "BUILD verilator, $THREADS threads"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -Itb --top-module pur_tb -f "$OUT/files.f" -Mdir "$OUT/verilator" > "$OUT/build.log" 2>&1; then
    tail -20 "$OUT/build.log"
    echo "BUILD FAILED, see $OUT/build.log"
    exit 1
  fi
  echo "BUILD done in $(( $(date +%s) - start )) s"
fi

# Run each entry and judge its last line
passed=0
failed=0
logs=""
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  case "$plusargs" in *"$ONLY"*) ;; *) continue ;; esac
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$OUT/$name.log"
  case "$name" in *workload*) logs="$logs $log" ;; esac
  start=$(date +%s.%N)
  if [ -z "${SIM_RUN:-}" ]; then
    "$OUT/verilator/Vpur_tb" $plusargs +period_ns=$PERIOD > "$log" 2>&1
  else
    extra=""
    case "$plusargs" in *rand+reset*) extra=${SIM_RANDOM_START:-} ;; esac
    $SIM_RUN $extra -Itb -f "$OUT/files.f" --top pur_tb $plusargs +period_ns=$PERIOD > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^RUN ' "$log")"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.2f s  exit %d, see %s\n" "$name" "$seconds" "$status" "$log"
    grep '^ERROR' "$log" | head -5
  fi
done < "$OUT/runs.txt"
for log in $logs; do
  grep -h "^FIGURE" "$log"
done
printf "runs took %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
