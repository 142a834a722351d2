#!/usr/bin/env bash
# equivalence of a netlist with the rtl: equiv.sh FOLDER NETLIST STAGES RTL...
set -euo pipefail
folder=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

# the checker refuses linked paths and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_args=()
lib_list=()
for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
        lib_args+=(--lib "$file")
        lib_list+=("'$file'")
    done
done
for macro in ${SRAM_MACROS:-fakeram_256x128 fakeram7_256x32}; do
    lib_args+=(--lib "$libs/$macro.lib")
    lib_list+=("'$libs/$macro.lib'")
done

# a netlist with scan chains is compared in functional mode, without the scan outputs
scan=0
if grep -q 'SDFH' "$netlist"; then scan=1; fi
remove=()
if [ $scan = 1 ]; then remove=(--remove-port scan_out); fi
gatesyn ref --top einj "${lib_args[@]}" "${remove[@]}" -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" "$@"

if [ $scan = 1 ]; then
    python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*TAPCELL_\S+\s+\S+\s*\(\s*\);', '', text)
end = text.index(');')
header = text[:end]
header = re.sub(r'\s*\bscan_out\s*,', '', header, count=1)
header = re.sub(r',\s*\bscan_out\s*$', '', header)
text = header + text[end:]
text = re.sub(r'\boutput\s+\[15:0\]\s+scan_out;', 'wire [15:0] scan_out;', text)
open(sys.argv[2], 'w').write(text)
PYTHON
else
    cp "$netlist" "$folder/in/net.v"
fi

hints=""
if [ -d "$stages" ] && [ $scan = 0 ]; then
    cp -r "$stages" "$folder/in/stages"
    hints="hints: ['in/stages']"
fi
constants=""
if [ $scan = 1 ]; then constants="constants: {scan_en: 0}"; fi

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'einj'
verilog_design2_top: 'einj'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
budget_wall_s: 1500
$constants
$hints
JOB

cd "$folder"
eqcheck --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
grep Verdict equiv.log
