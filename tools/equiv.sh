#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
out=$3
shift 3
rtl_files=("$@")
top=${EQUIV_TOP:-larches_bfe}
macros=${EQUIV_MACROS:-fakeram_256x128 fakeram7_64x28 fakeram7_64x21}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs
# one level down.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries
# Repair in the layout may use RVT cells too, so all three flavours are read.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for macro in $macros; do libs+=("$lib_dir/$macro.lib"); done
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done

# Reference
# Scan outputs carry nothing in functional mode, so they leave both designs.
gatesyn ref --top $top "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}"

# Candidate
# Taps, fill and decap cells carry no logic and have no Liberty view, so the copy leaves them out. Its scan outputs
# become plain wires.
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
body = re.sub(r'\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', body, count=1)
body = re.sub(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\s*$', '', body, flags=re.M | re.S)
open(sys.argv[2], 'w').write(head + ');' + body)
PY
cp -r "$stages" "$work/in/stages"

# Job
# Two clocks need the control rule off, so glitches and crossings are left to the crossing check of sign-off. After the
# scan swap scan_en is held low, as in functional operation.
constants=""
if grep -q 'SDFH' "$work/in/netlist.v"; then
  constants="constants: {scan_en: 0}"
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'fabric_clk']"
  echo "control_rule: off"
  echo "$constants"
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {${EQUIV_RESET}}"
    echo "reset_cycles: 4"
  fi
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only exit 0 is a proof; 1 is a difference and 2 no answer.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: exit $status"
exit $status
