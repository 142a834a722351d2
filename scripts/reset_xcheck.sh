#!/usr/bin/env bash
# reset_xcheck.sh NAME DESIGN_FILE..., with SIMULATE, CELL_MODELS, MACRO_MODELS, CHECK_DIR and SEEDS set
set -euo pipefail
name=$1
shift
work=$CHECK_DIR/reset_xcheck/$name
mkdir -p "$work"

for file in "$@" "$CELL_MODELS"; do
    [ -f "$file" ] || { echo "reset $name: FAIL, $file is missing"; exit 1; }
done

failed=0
for seed in ${SEEDS:-1 2 3}; do
    start=$(date +%s%N)
    status=0
    $SIMULATE reset_xcheck_tb -f "$CELL_MODELS" $MACRO_MODELS "$@" tests/reset_xcheck_tb.sv \
        +seed=$seed > "$work/seed$seed.log" 2>&1 || status=$?
    seconds=$(awk -v start=$start -v end=$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
    if [ $status = 0 ] && grep -q '^reset: PASS' "$work/seed$seed.log"; then
        echo "reset $name: seed $seed passed in $seconds s"
    else
        grep -E '^reset:|ERROR|[Ee]rror' "$work/seed$seed.log" | head -12
        echo "reset $name: seed $seed FAILED in $seconds s, see $work/seed$seed.log"
        failed=1
    fi
done
exit $failed
