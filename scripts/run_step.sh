#!/usr/bin/env bash
# Run one flow step with a log and a time record
# usage: run_step.sh LEVEL_DIR STEP COMMAND...

set -u
dir=$1
step=$2
shift 2
mkdir -p "$dir/logs"
log=$dir/logs/$step.log

echo "flow: $step in $dir"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    tail -n 40 "$log"
    echo "flow: $step failed after $seconds s (exit $status), see $log"
    exit $status
fi
grep -v "^$step " "$dir/runtimes.txt" 2>/dev/null > "$dir/runtimes.txt.new"
echo "$step $seconds" >> "$dir/runtimes.txt.new"
mv "$dir/runtimes.txt.new" "$dir/runtimes.txt"
echo "flow: $step took $seconds s"
