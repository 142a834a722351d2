#!/usr/bin/env bash
# scan_shift.sh NETLIST TABLE, with SIMULATE, CELL_MODELS, MACRO_MODELS, CHECK_DIR and LOG_STOP_NET set
set -euo pipefail
netlist=$1
table=$2
work=$CHECK_DIR/scan_shift
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "scan: FAIL, $*"
    exit 1
}

for file in "$netlist" "$table" "$CELL_MODELS"; do
    [ -f "$file" ] || fail "$file is missing"
done

# scan flops and the LOG_STOP register of the netlist
awk -v net="${LOG_STOP_NET:-}" -v flop="${LOG_STOP_FLOP:-}" 'BEGIN { RS = ";" }
    {
        gsub(/[ \t\r\n]+/, " ")
        sub(/^ /, "")
        split($0, word, " ")
        name = word[2]
        sub(/^\\/, "", name)
        if (word[1] ~ /^SDFH/) print "scan", name
        else if (word[1] ~ /^DFF/) print "flop", name
        if (flop != "" && word[1] ~ /^(SDFH|DFF)/ && index(name, flop) == 1) print "log_stop", name
        if (net != "" && match($0, /\.QN *\( *[^ )]+ *\)/)) {
            pin = substr($0, RSTART, RLENGTH)
            gsub(/^\.QN *\( *\\?| *\)$/, "", pin)
            if (pin == net) print "log_stop", name
        }
    }' "$netlist" > "$work/netlist_flops.txt"
grep '^scan ' "$work/netlist_flops.txt" | cut -d' ' -f2 | sort > "$work/netlist_scan.txt"
grep -E '^(scan|flop) ' "$work/netlist_flops.txt" | cut -d' ' -f2 | sort > "$work/netlist_all.txt"

# the table, checked for form, into the testbench's includes
awk -v include="$work/scan_chains.svh" -v tasks="$work/scan_registers.svh" -v names="$work/table_names.txt" '
    function bad(message) { print "scan: FAIL, " FILENAME " line " FNR ": " message; failed = 1; exit 1 }
    /^#/ { next }
    $1 == "chain" {
        if (chain != "" && position != length_of[chain]) bad("chain " chain " has " position " positions, not " length_of[chain])
        if (NF != 12 || $3 != "scan_in" || $5 != "scan_out" || $7 != "clock" || $9 != "length" || $11 != "inverted") bad("not a chain line")
        chain = $2
        if (chain != chains) bad("chain " chain " out of order")
        if ($4 != "scan_in[" chain "]" || $6 != "scan_out[" chain "]") bad("chain " chain " is not from scan_in[" chain "] to scan_out[" chain "]")
        if ($10 !~ /^[1-9][0-9]*$/ || $12 !~ /^[01]$/) bad("bad length or parity")
        length_of[chain] = $10
        parity[chain] = $12
        if ($10 > longest) longest = $10
        chains++
        position = 0
        next
    }
    NF == 3 && $1 ~ /^[0-9]+$/ && $3 ~ /^[01]$/ {
        if (chain == "") bad("position before the first chain")
        if ($1 != position) bad("position " $1 " where " position " was due")
        if ($2 in seen) bad($2 " is on the table twice")
        seen[$2] = 1
        instance[chain, position] = $2
        inverted[chain, position] = $3
        print $2, chain, position > names
        position++
        next
    }
    NF > 0 { bad("not a table line") }
    END {
        if (failed) exit 1
        if (chains != 16) { print "scan: FAIL, " FILENAME " has " chains " chains, not 16"; exit 1 }
        if (position != length_of[chain]) { print "scan: FAIL, chain " chain " has " position " positions, not " length_of[chain]; exit 1 }
        printf "localparam int LONGEST = %d;\n", longest > include
        for (c = 0; c < chains; c++) {
            lengths = lengths (c ? ", " : "") length_of[c]
            parities = parities (c ? ", " : "") parity[c]
        }
        printf "localparam int LENGTH [CHAINS] = %c{%s};\n", 39, lengths > include
        printf "localparam bit CHAIN_INVERTED [CHAINS] = %c{%s};\n", 39, parities > include
        printf "localparam bit [LONGEST-1:0] INVERTED [CHAINS] = %c{\n", 39 > include
        for (c = 0; c < chains; c++) {
            bits = ""
            for (p = longest - 1; p >= 0; p--) bits = bits ((c, p) in inverted ? inverted[c, p] : 0)
            printf "  %d%cb%s%s\n", longest, 39, bits, c < chains - 1 ? "," : "" > include
        }
        printf "};\n" > include
        printf "task automatic read_stored();\n" > tasks
        for (c = 0; c < chains; c++)
            for (p = 0; p < length_of[c]; p++)
                printf "  stored[%d][%d] = ~dut.\\%s .QN;\n", c, p, instance[c, p] > tasks
        printf "endtask\n\ntask automatic name_positions();\n" > tasks
        for (c = 0; c < chains; c++)
            for (p = 0; p < length_of[c]; p++)
                printf "  names[%d][%d] = \"%s\";\n", c, p, instance[c, p] > tasks
        printf "endtask\n" > tasks
    }' "$table" || exit 1
registers=$(wc -l < "$work/table_names.txt")

# every scan flop of the netlist is on the table, and every table entry is a flop of the netlist
cut -d' ' -f1 "$work/table_names.txt" | sort > "$work/table_sorted.txt"
missing=$(comm -23 "$work/netlist_scan.txt" "$work/table_sorted.txt" | wc -l)
unknown=$(comm -13 "$work/netlist_all.txt" "$work/table_sorted.txt" | wc -l)
comm -23 "$work/netlist_scan.txt" "$work/table_sorted.txt" | head -5 | sed 's/^/scan: not on the table: /'
comm -13 "$work/netlist_all.txt" "$work/table_sorted.txt" | head -5 | sed 's/^/scan: not a flop of the netlist: /'
[ "$missing" = 0 ] || fail "$missing scan flops of $netlist are on no chain of $table"
[ "$unknown" = 0 ] || fail "$unknown instances of $table are no flops of $netlist"

# the LOG_STOP register and its place on the chains
log_stop_chain=-1
log_stop_position=-1
if [ -n "${LOG_STOP_NET:-}${LOG_STOP_FLOP:-}" ]; then
    log_stop=$(awk '$1 == "log_stop" { print $2 }' "$work/netlist_flops.txt")
    [ "$(echo "$log_stop" | grep -c .)" = 1 ] || fail "no single flop of $netlist is named ${LOG_STOP_FLOP:-...} or drives ${LOG_STOP_NET:-...} from its QN"
    read -r log_stop_chain log_stop_position < <(awk -v name="$log_stop" '$1 == name { print $2, $3 }' "$work/table_names.txt") || true
    [ -n "$log_stop_chain" ] && [ "$log_stop_chain" -ge 0 ] \
        || fail "the LOG_STOP register $log_stop is on no chain of $table"
    echo "scan: LOG_STOP register $log_stop at chain $log_stop_chain position $log_stop_position"
else
    echo "scan: LOG_STOP capture skipped, LOG_STOP_NET and LOG_STOP_FLOP are empty"
fi
printf 'localparam int LOG_STOP_CHAIN = %d;\nlocalparam int LOG_STOP_POSITION = %d;\n' \
    "$log_stop_chain" "$log_stop_position" >> "$work/scan_chains.svh"

start=$(date +%s%N)
status=0
$SIMULATE scan_shift_tb -I "$work" -f "$CELL_MODELS" $MACRO_MODELS "$netlist" tests/scan_shift_tb.sv \
    +seed=${SEED:-1} > "$work/sim.log" 2>&1 || status=$?
seconds=$(awk -v start=$start -v end=$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
grep -E '^scan:|ERROR|[Ee]rror' "$work/sim.log" | head -60 || true
echo "scan: $registers registers in 16 chains of $netlist, table $table, simulated in $seconds s"
[ $status = 0 ] && grep -q '^scan: PASS' "$work/sim.log" || fail "see $work/sim.log"
