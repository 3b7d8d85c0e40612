#!/bin/bash
# tools/equiv.sh NETLIST FOLDER STAGES RTL..: eqcheck of a netlist with stitched scan chains against the RTL,
# guided by the stages of its synthesis; STAGES may name several folders, joined by ':', all given as hints
set -eu -o pipefail
netlist=$1
folder=$2
stages=$3
shift 3
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
            "$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
for memory in fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
  liberty+=("$libs/$memory.lib")
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -rf "$folder/in/ref.v" "$folder/in/ref.v.boxes" "$folder"/in/stages*
hints=()
index=0
IFS=: read -r -a stage_folders <<< "$stages"
for stage_folder in "${stage_folders[@]}"; do
  cp -r "$stage_folder" "$folder/in/stages$index"
  hints+=("'in/stages$index'")
  index=$((index + 1))
done
gatesyn ref --top cfr $(printf -- '--lib %s ' "${liberty[@]}") --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# the chains' outputs are tied low in the RTL, so they leave the netlist's ports too
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+cfr\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cfr'
verilog_design2_top: 'cfr'
liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]
mode: replace
coarse_cells: true
golden_x: free
clock: ['clk_core', 'clk_ring']
constants: {scan_en: 0}
control_rule: off
hints: [$(IFS=,; echo "${hints[*]}" | sed 's/,/, /g')]
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 3600
YAML
cd "$folder"
eqcheck --config job.yaml
