#!/usr/bin/env bash
# scan_shift.sh NETLIST CHAIN_RECORD, with SIMULATE, CELL_MODELS, MACRO_MODELS and CHECK_DIR set
set -euo pipefail
netlist=$1
record=$2
work=$CHECK_DIR/scan_shift
mkdir -p "$work"

fail() {
    echo "scan: FAIL, $*"
    exit 1
}

for file in "$netlist" "$record" "$CELL_MODELS"; do
    [ -f "$file" ] || fail "$file is missing"
done

# chain lengths from the stitch record
awk '/^chain / { printf "+length%d=%d\n", $2, $4; count++; total += $4 }
     END { print count, total > "/dev/stderr" }' "$record" > "$work/lengths.f" 2> "$work/counts"
read -r chains registers < "$work/counts"
[ "$chains" = 16 ] || fail "$record lists $chains chains, not 16"

# every scan flop of the netlist is on a chain
flops=$(grep -cE '^\s*SDFH\w+\s' "$netlist" || true)
[ "$flops" = "$registers" ] || fail "$flops scan flops in $netlist, $registers on the chains"

start=$(date +%s%N)
status=0
$SIMULATE scan_shift_tb -f "$CELL_MODELS" $MACRO_MODELS "$netlist" tests/scan_shift_tb.sv \
    -f "$work/lengths.f" +seed=${SEED:-1} > "$work/sim.log" 2>&1 || status=$?
seconds=$(awk -v start=$start -v end=$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
grep -E '^scan:|ERROR|[Ee]rror' "$work/sim.log" | head -40
echo "scan: $registers registers in $chains chains of $netlist, simulated in $seconds s"
[ $status = 0 ] && grep -q '^scan: PASS' "$work/sim.log" || fail "see $work/sim.log"
