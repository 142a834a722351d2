#!/usr/bin/env bash
# csr_crossing.sh DESIGN_FILE..., with SIMULATE and CHECK_DIR set
set -euo pipefail
files=("$@")
work=$CHECK_DIR/csr_crossing
mkdir -p "$work"

for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "csr crossing: FAIL, $file is missing"; exit 1; }
done

# one run: its name, pass or fail as the outcome it must give, and its plusargs
failed=0
run() {
    local name=$1 wanted=$2
    shift 2
    local log=$work/$name.log
    local start status seconds outcome
    start=$(date +%s%N)
    status=0
    $SIMULATE csr_crossing_tb "${files[@]}" tests/csr_crossing_tb.sv +seed=${SEED:-1} "$@" > "$log" 2>&1 || status=$?
    seconds=$(awk -v start=$start -v end=$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
    outcome=none
    if [ $status = 0 ] && grep -q '^csr crossing: PASS' "$log"; then
        outcome=pass
    elif [ $status != 0 ] && grep -q '^csr crossing: FAIL' "$log"; then
        outcome=fail
    fi
    grep -E '^csr crossing: (PASS|FAIL)' "$log" || true
    if [ $outcome = "$wanted" ]; then
        echo "csr crossing $name: ${wanted}ed as it must, in $seconds s"
    elif [ $outcome = pass ]; then
        echo "csr crossing $name: passed in $seconds s, so the check cannot see the fault it exists for, FAIL"
        failed=1
    else
        grep -E 'ERROR|[Ee]rror|FATAL' "$log" | head -12 || true
        echo "csr crossing $name: FAILED in $seconds s, see $log"
        failed=1
    fi
}

# the minimum core reset at both grades, and the old one of 4 core cycles, which must be caught
run grade_1125 pass +core_period_ps=888.889
run grade_1200 pass +core_period_ps=833.333
run four_cycles fail +core_period_ps=888.889 +core_reset_cycles=4
exit $failed
