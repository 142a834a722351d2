#!/usr/bin/env bash
# seeds.sh DESIGN_JSON, called by make seeds with the SEED_ variables, SIMULATE, CELL_MODELS and MACRO_MODELS set
set -uo pipefail
design=$1
case "$SEED_SIMULATOR" in
    verilator | four-state) ;;
    *) echo "seeds: SEED_SIMULATOR is verilator or four-state, not '$SEED_SIMULATOR'"; exit 1 ;;
esac
if ! [[ "$(echo $SEEDS)" =~ ^[0-9]+( [0-9]+)*$ ]]; then
    echo "seeds: SEEDS must be a list of whole numbers, not '$SEEDS'"
    exit 1
fi
mkdir -p "$SEED_DIR"
rm -rf "$SEED_DIR"/*.log "$SEED_DIR"/*.result "$SEED_DIR"/runs.tsv "$SEED_DIR"/sources.f "$SEED_DIR"/obj
started=$(date +%s.%N)

# verilator reads no kit model, so the clock gate cell gets a latch of its own
if [ "$SEED_SIMULATOR" = verilator ]; then
    CELL_MODELS=$SEED_DIR/cells.sv
    cat > "$CELL_MODELS" <<'EOF'
/* verilator coverage_off */
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
fi

# sources and runs of the design
python3 - "$design" "$SEED_DIR" "$SEED_SIMULATOR" "$CELL_MODELS" "$MACRO_MODELS" "$SEED_RUNS" <<'EOF' || exit 1
import json
import os
import sys

design_file, seed_dir, simulator, cell_models, macro_models, wanted = sys.argv[1:7]
design = json.load(open(design_file))
bench = design["bench"]
root = os.path.dirname(os.path.abspath(design_file))

def path(name):
    return name if os.path.isabs(name) else os.path.join(root, name)

sources = [("-f " if simulator == "four-state" else "") + os.path.abspath(cell_models)]
sources += [os.path.abspath(model) for model in macro_models.split()]
sources += [path(name) for name in design["files"] + bench["files"]]
for file in sources:
    if not os.path.isfile(file.removeprefix("-f ")):
        sys.exit(f"seeds: {file} is missing")
with open(os.path.join(seed_dir, "sources.f"), "w") as out:
    out.write("\n".join(sources) + "\n")
with open(os.path.join(seed_dir, "bench.txt"), "w") as out:
    out.write(f"{bench['top']} {bench.get('timescale', '1ns/1ps')}\n")

# a run is named after its test, with a number where two runs share one
period = design["clocks"][0]["period_ns"]
runs = {}
for plusargs in bench["plusargs"]:
    words = [word for word in plusargs.split() if not word.startswith("+seed=")]
    tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
    base = tests[0] if tests else "run"
    name = base
    number = 2
    while name in runs:
        name = f"{base}_{number}"
        number += 1
    runs[name] = " ".join(words + [f"+period_ns={period}"])

selected = wanted.split() or list(runs)
unknown = [name for name in selected if name not in runs]
if unknown:
    sys.exit(f"seeds: no bench run named {', '.join(unknown)} in {design_file} (runs: {' '.join(runs)})")
with open(os.path.join(seed_dir, "runs.tsv"), "w") as out:
    for name in selected:
        out.write(f"{bench['top']}\t{name}\t{runs[name]}\n")
EOF
read -r top timescale < "$SEED_DIR/bench.txt"

# one build in verilator, with the options of the sign-off's bench check
if [ "$SEED_SIMULATOR" = verilator ]; then
    verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$SEED_DIR/obj" --cc --main --exe \
        --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
        --output-split-cfuncs 1000 --verilate-jobs "$SEED_BUILD_THREADS" -Itb -Irtl -I. \
        -f "$SEED_DIR/sources.f" > "$SEED_DIR/build.log" 2>&1 &&
    make -s -C "$SEED_DIR/obj" -f Vbench.mk -j "$SEED_BUILD_THREADS" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        >> "$SEED_DIR/build.log" 2>&1
    if [ $? != 0 ] || [ ! -x "$SEED_DIR/obj/bench" ]; then
        tail -n 20 "$SEED_DIR/build.log"
        echo "seeds: the verilator build failed ($SEED_DIR/build.log)"
        exit 1
    fi
fi
built=$(date +%s.%N)

# one run at one seed. Verilator keeps the sign-off's +verilator+seed+1, and +seed reaches the testbench.
run_one() {
    local top=$1 name=$2 seed=$3 plusargs=$4
    local log=$SEED_DIR/$name.seed$seed.log
    local start status seconds verdict message last
    start=$(date +%s.%N)
    if [ "$SEED_SIMULATOR" = verilator ]; then
        timeout --kill-after=10 "$SEED_TIMEOUT" prlimit --core=0 --stack=1000000000 "$SEED_DIR/obj/bench" \
            +verilator+seed+1 $plusargs +seed=$seed > "$log" 2>&1 < /dev/null
    else
        timeout --kill-after=10 "$SEED_TIMEOUT" $SIMULATE "$top" -f "$SEED_DIR/sources.f" $plusargs +seed=$seed \
            > "$log" 2>&1 < /dev/null
    fi
    status=$?
    seconds=$(awk -v start=$start -v end=$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')

    # a pass needs the pass line last, apart from verilator's closing lines, a clean exit and no error anywhere
    verdict=FAIL
    last=$(grep -v -E '^[[:space:]]*$|^- ' "$log" | tail -n 1)
    if [ $status = 124 ] || [ $status = 137 ]; then
        message="timed out after $SEED_TIMEOUT s"
    elif [ ! -s "$log" ]; then
        message="printed nothing, exit status $status"
    elif message=$(grep -m1 -E '^BENCH FAIL' "$log"); then
        :
    elif message=$(grep -m1 -i -E '^(\[[0-9]+\] )?%?(error|fatal)|: error|segmentation fault|aborted' "$log"); then
        :
    elif [ $status != 0 ]; then
        message="exit status $status: $(tail -n 1 "$log")"
    elif [ "$last" != "BENCH PASS" ]; then
        message="no BENCH PASS at the end: $last"
    else
        verdict=pass
        message=""
    fi
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$seed" "$verdict" "$seconds" "$message" > "$SEED_DIR/$name.seed$seed.result"
}
export -f run_one
export SEED_SIMULATOR SIMULATE SEED_DIR SEED_TIMEOUT

while IFS=$'\t' read -r top name plusargs; do
    for seed in $SEEDS; do
        printf '%s\t%s\t%s\t%s\n' "$top" "$name" "$seed" "$plusargs"
    done
done < "$SEED_DIR/runs.tsv" | tr '\n\t' '\0\0' | xargs -0 -n 4 -P "$SEED_JOBS" bash -c 'run_one "$@"' run_one
finished=$(date +%s.%N)

# table of runs by seed, with the failures that the pending list holds open
python3 - "$SEED_DIR" "$SEEDS" "$SEED_JOBS" "$SEED_SIMULATOR" "$SEED_PENDING" "$started" "$built" "$finished" <<'EOF'
import os
import sys

seed_dir, seeds, jobs, simulator, pending_file = sys.argv[1], sys.argv[2].split(), sys.argv[3], sys.argv[4], sys.argv[5]
started, built, finished = (float(value) for value in sys.argv[6:9])
names = [line.split("\t")[1] for line in open(os.path.join(seed_dir, "runs.tsv"))]
results = {}
for name in names:
    for seed in seeds:
        file = os.path.join(seed_dir, f"{name}.seed{seed}.result")
        if os.path.isfile(file):
            fields = open(file).read().rstrip("\n").split("\t")
            results[name, seed] = [fields[2], float(fields[3]), fields[4]]
        else:
            results[name, seed] = ["FAIL", 0.0, "no result"]

# a row keyed seeds:RUN holds the failures of that run open, at every seed
listed = {}
if os.path.isfile(pending_file):
    for line in open(pending_file):
        key = line.split()[0] if line.strip() else ""
        if key.startswith("seeds:"):
            listed[key[len("seeds:"):]] = key
for (name, seed), result in results.items():
    if result[0] == "FAIL" and name in listed:
        result[0] = "open"

width = max(len(name) for name in names + ["run"])
cell = max(4, max(len(seed) for seed in seeds))
print(f"{simulator}, seeds {' '.join(seeds)}")
print("run".ljust(width) + " " + " ".join(seed.rjust(cell) for seed in seeds) + "  longest")
for name in names:
    marks = [results[name, seed][0].rjust(cell) for seed in seeds]
    longest = max(results[name, seed][1] for seed in seeds)
    print(name.ljust(width) + " " + " ".join(marks) + f"  {longest:6.1f} s")

failed = [key for key in results if results[key][0] == "FAIL"]
opened = [key for key in results if results[key][0] == "open"]
for name, seed in opened:
    print(f"{name} seed {seed}: open in {listed[name]}: {results[name, seed][2]}")
for name, seed in failed:
    print(f"{name} seed {seed}: {results[name, seed][2]} ({seed_dir}/{name}.seed{seed}.log)")
for name, key in listed.items():
    if name in names and not any(results[name, seed][0] == "open" for seed in seeds):
        print(f"{key} passed at every seed run here: remove its row from {pending_file} once the fault is fixed")

simulated = sum(result[1] for result in results.values())
print(f"build {built - started:.0f} s, {simulated:.0f} s of runs in {finished - built:.0f} s on {jobs} jobs, "
      f"{finished - started:.0f} s in all")
print(f"seeds: {len(results) - len(failed) - len(opened)} passed, {len(opened)} open, {len(failed)} failed")
sys.exit(1 if failed else 0)
EOF
