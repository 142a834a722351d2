#!/usr/bin/env bash
# bist_columns.sh DESIGN_JSON [NETLIST], with BIST_COLUMNS_DIR, BIST_COLUMNS_SEED, BIST_COLUMNS_JOBS,
# BIST_COLUMNS_NETLIST_JOBS, SIMULATE_NETLIST, CELL_MODELS and MACRO_MODELS set
set -uo pipefail
design=$1
netlist=${2:-}
work=$BIST_COLUMNS_DIR
mkdir -p "$work"

# One stuck cell in each bank column, with the bist_fault run's other faults taken out, so that
# BIST_RESULT must name that column and no other. A cell stuck at 0 first shows in the third March
# element, after the bench has read BIST_RESULT clear, and addresses 16 and 17 hold mask 8, which
# the run injects with after the test.
runs() {
    local files=$1 out=$2
    python3 - "$design" "$files" "$out" <<'EOF' || return 1
import json
import os
import sys

design_file, files, out = sys.argv[1:4]
design = json.load(open(design_file))
root = os.path.dirname(os.path.abspath(design_file))
bench = design["bench"]

def path(name):
    return name if os.path.isabs(name) else os.path.join(root, name)

base = [entry for entry in bench["plusargs"] if "+test=bist_fault" in entry.split()]
if len(base) != 1:
    sys.exit(f"bist-columns: {design_file} has {len(base)} bist_fault runs, not one")
planted = ("+bist_result=", "+sram_stuck=", "+sram_coupling=")
kept = [word for word in base[0].split() if not word.startswith(planted)]

plusargs = []
with open(os.path.join(os.path.dirname(out), "columns.tsv"), "w") as table:
    for column in range(8):
        macro, upper = divmod(column, 2)
        address = 40 + 30 * column
        bit = 128 * upper + 16 * column + 7
        cell = f"g_macro[{macro}]:{address}:{bit}:0"
        plusargs.append(" ".join(kept + [f"+bist_result={1 << column:x}", f"+sram_stuck={cell}"]))
        table.write(f"{column}\t{macro}\t{'upper' if upper else 'lower'}\t{address}\t{bit}\n")

design["files"] = [path(name) for name in (files.split() if files else design["files"])]
design["inc"] = [path(name) for name in design.get("inc", [])]
bench["files"] = [path(name) for name in bench["files"]]
bench["plusargs"] = plusargs
json.dump(design, open(out, "w"), indent=2)
EOF
}

# seeds.sh names the runs bist_fault, bist_fault_2 and on, in column order
check() {
    local name=$1 simulator=$2 files=$3 jobs=$4 timeout=$5
    local dir=$work/$name status=0
    rm -rf "$dir"
    mkdir -p "$dir"
    runs "$files" "$dir/design.json" || return 1
    SEED_SIMULATOR=$simulator SEED_DIR=$dir/runs SEEDS=$BIST_COLUMNS_SEED SEED_RUNS= SEED_JOBS=$jobs \
        SEED_BUILD_THREADS=$jobs SEED_TIMEOUT=$timeout SEED_PENDING=/dev/null SIMULATE="$SIMULATE_NETLIST" \
        CELL_MODELS=$CELL_MODELS MACRO_MODELS="$MACRO_MODELS" \
        scripts/seeds.sh "$dir/design.json" > "$dir/seeds.log" 2>&1 || status=1
    if [ ! -s "$dir/runs/runs.tsv" ]; then
        tail -n 20 "$dir/seeds.log"
        echo "bist-columns $name: FAIL, no runs (see $dir/seeds.log)"
        return 1
    fi

    local named=0 run verdict message
    while IFS=$'\t' read -r column macro side address bit; do
        run=bist_fault
        [ "$column" = 0 ] || run=bist_fault_$((column + 1))
        verdict=FAIL
        message="no result"
        if [ -f "$dir/runs/$run.seed$BIST_COLUMNS_SEED.result" ]; then
            IFS=$'\t' read -r _ _ verdict _ message < "$dir/runs/$run.seed$BIST_COLUMNS_SEED.result"
        fi
        printf 'bist-columns %s: column %s (macro %s %s, address %s bit %s stuck at 0): %s %s\n' \
            "$name" "$column" "$macro" "$side" "$address" "$bit" "$verdict" "$message"
        [ "$verdict" = pass ] && named=$((named + 1))
    done < "$dir/columns.tsv"
    grep -E '^build|^seeds:' "$dir/seeds.log" | sed "s/^/bist-columns $name: /"
    if [ $status != 0 ] || [ $named != 8 ]; then
        echo "bist-columns $name: FAIL, $named of 8 columns named alone (logs in $dir/runs)"
        return 1
    fi
    echo "bist-columns $name: PASS, every column named alone"
}

failed=0
check rtl verilator "" "$BIST_COLUMNS_JOBS" 120 || failed=1

# the netlist in four states, at the first clock's period of the design description
if [ -z "$netlist" ]; then
    echo "bist-columns netlist: not run, no netlist given"
elif [ ! -f "$netlist" ]; then
    echo "bist-columns netlist: FAIL, $netlist is missing"
    failed=1
else
    check netlist four-state "$netlist" "$BIST_COLUMNS_NETLIST_JOBS" 1800 || failed=1
fi
exit $failed
