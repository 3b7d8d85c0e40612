#!/bin/bash
# usage: line_power.sh RTL_DIR OUT_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_DIR OUT_DIR" >&2
  exit 2
fi
rtl=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
lengths=${LENGTHS:-1 3 7 15 31 63}
old_revision=${OLD_REVISION:-2901091}
cycles=${CYCLES:-20000}
output_delay=${OUTPUT_DELAY:-0}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "line_power: $*" >&2
  exit 1
}

pick() {
  local value
  value=$(sed -n -E "$2" "$1" | head -n 1)
  [ -n "$value" ] || fail "no line for '$2' in $1"
  echo "$value"
}

# sources of both forms
mkdir -p "$out/src/shift" "$out/src/buffer"
git -C "$rtl" show "$old_revision:./cfr_ifft_delay.sv" > "$out/src/shift/cfr_ifft_delay.sv"
cp "$rtl/cfr_ifft_delay.sv" "$out/src/buffer/cfr_ifft_delay.sv"
for form in shift buffer; do
  cp "$rtl/cfr_clock_gate.sv" "$out/src/$form/"
done

# the kit's RVT models under the LVT and SLVT names
mkdir -p "$out/cells"
for model in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R/_ASAP7_75t_$flavour/g" "$model" > "$out/cells/${flavour}_$(basename "$model")"
  done
done

cat > "$out/unit.sdc" <<EOF
# times in ps, loads in fF
create_clock -name clk -period 941 [get_ports {clk free_clk}]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {unit_enable rst_n data_in*}]
set_input_delay 0 -clock clk [get_ports {unit_enable rst_n data_in*}]
set_output_delay $output_delay -clock clk [get_ports data_out*]
set_load 2 [get_ports data_out*]
EOF

cat > "$out/synth.tcl" <<'EOF'
lassign $argv folder length
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set_thread_count 2

foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# as the block
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_dont_use -unless_named {ICGx2_ASAP7_75t_L}
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 2 -max_bits 32
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cfr_ifft_delay -parameter LENGTH=$length {*}$sources
read_sdc [file dirname $folder]/unit.sdc
synthesize
report_results
write_netlist $folder/netlist.v
report_cell_usage > $folder/cells.rpt
report_checks -to [get_ports data_out*] > $folder/read_path_estimate.rpt
EOF

cat > "$out/line_tb.sv" <<'EOF'
`timescale 1ps/1ps
module line_tb;

  localparam int HALF = 470;
  localparam int FRAME = 200;
  localparam int RUNNING = 173;

  int length;
  int cycles;
  string dump;

  logic        free_clk = 1'b0;
  logic        unit_enable = 1'b1;
  logic        rst_n = 1'b0;
  logic [23:0] data_in = '0;
  logic [23:0] data_out;
  logic        enable_latched;
  wire         clk;

  always #HALF free_clk = ~free_clk;

  // unit gate
  always_latch begin
    if (!free_clk) enable_latched = unit_enable;
  end
  assign clk = free_clk & enable_latched;

  cfr_ifft_delay dut (
    .clk         (clk),
    .free_clk    (free_clk),
    .unit_enable (unit_enable),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .data_in     (data_in),
    .data_out    (data_out)
  );

  logic [23:0] history [$];
  int running;
  int errors;

  initial begin
    if (!$value$plusargs("length=%d", length)) $fatal(1, "line_tb: no +length");
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("vcd=%s", dump)) dump = "line.vcd";

    repeat (4) @(negedge free_clk);
    rst_n = 1'b1;
    $dumpfile(dump);
    $dumpvars(0, dut);

    // 173 running and 27 idle cycles in every 200
    for (int cycle = 0; cycle < cycles; cycle++) begin
      unit_enable = (cycle % FRAME) < RUNNING;
      if (unit_enable) data_in = $urandom;
      @(posedge free_clk);
      if (unit_enable) begin
        history.push_back(data_in);
        running++;
      end
      if (history.size() > length) void'(history.pop_front());
      @(negedge free_clk);
      if (unit_enable && running >= length && data_out !== history[0]) begin
        if (errors < 5) $error("cycle %0d: data_out %h, expected %h", cycle, data_out, history[0]);
        errors++;
      end
    end

    $dumpflush;
    $display("line_tb: length %0d, %0d cycles, %0d running, %0d errors", length, cycles, running, errors);
    if (errors != 0) $fatal(1, "line_tb: %0d mismatches", errors);
    $finish;
  end

endmodule
EOF

cat > "$out/power.tcl" <<'EOF'
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_verilog $::env(LINE_DIR)/netlist.v
link_design cfr_ifft_delay

# the clock goes on free_clk alone: a pin on a defined clock takes the clock's full rate
# in place of the dump's, and clk is the unit's gated copy
create_clock -name free_clk -period 941 [get_ports free_clk]
set_case_analysis 0 [get_ports scan_en]
read_vcd -scope line_tb/dut $::env(LINE_DIR)/line.vcd
report_activity_annotation
report_power -digits 4

set sums [dict create sequential 0.0 gates 0.0 logic 0.0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match DFF* $ref]} {
    set group sequential
  } elseif {[string match ICG* $ref]} {
    set group gates
  } else {
    set group logic
  }
  dict set sums $group [expr {[dict get $sums $group] + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
}

# the input nets are driven from outside the unit, so no cell of it carries their switching
set supply 0.7
set inputs 0.0
foreach port [get_ports {data_in* unit_enable rst_n}] {
  set net [get_nets [get_full_name $port]]
  set density [lindex [get_property $port activity] 0]
  set inputs [expr {$inputs + 0.5 * [$net pin_capacitance [sta::cmd_scene] max] * $supply * $supply * $density}]
}

puts [format "groups_uw %.3f %.3f %.3f %.3f" [expr {[dict get $sums sequential] * 1e6}] \
  [expr {[dict get $sums gates] * 1e6}] [expr {[dict get $sums logic] * 1e6}] [expr {$inputs * 1e6}]]

foreach port {clk free_clk} {
  report_net -digits 3 $port
}
EOF

cat > "$out/timing.tcl" <<'EOF'
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_verilog $::env(LINE_DIR)/netlist.v
link_design cfr_ifft_delay
read_sdc $::env(LINE_DIR)/../unit.sdc
report_checks -to [get_ports data_out*] -format full -digits 1
EOF

printf "length\tform\tcells\tflops\tgates\tarea_um2\tclk_sinks\tclk_pin_ff\tfree_clk_sinks\tfree_clk_pin_ff\ttotal_uw\tsequential_uw\tgates_uw\tlogic_uw\tinput_nets_uw\tread_ss_ps\tread_estimate_ps\n" \
  > "$out/results.tsv"

for length in $lengths; do
  forms="shift buffer"
  if [ "$length" -lt 3 ]; then
    forms=shift
  fi
  for form in $forms; do
    dir=$out/L${length}_$form
    mkdir -p "$dir"
    echo "line_power: length $length, $form" >&2

    # synthesis at SS
    gatesyn "$out/synth.tcl" "$dir" "$length" "$out/src/$form"/*.sv > "$dir/synth.log" 2>&1 \
      || fail "synthesis failed, see $dir/synth.log"
    cells=$(pick "$dir/cells.rpt" 's/^ *([0-9]+) +[0-9.]+ cells$/\1/p')
    area=$(pick "$dir/cells.rpt" 's/^ *[0-9]+ +([0-9.]+) cells$/\1/p')
    flops=$(awk '$3 ~ /^DFF/ { n += $1 } END { print n + 0 }' "$dir/cells.rpt")
    gates=$(awk '$3 ~ /^ICG/ { n += $1 } END { print n + 0 }' "$dir/cells.rpt")
    estimate=$(pick "$dir/read_path_estimate.rpt" 's/^ +([0-9.]+) +arrival at .*/\1/p')

    # netlist simulation with the kit's models, zero delay
    (cd "$dir" && poppy sim --threads 2 --build-threads 2 --timescale 1ps/1ps -nospecify \
      "$out/line_tb.sv" netlist.v "$out"/cells/*.v --top line_tb --seed 1 \
      +length="$length" +cycles="$cycles" +vcd=line.vcd) > "$dir/sim.log" 2>&1 \
      || fail "simulation failed, see $dir/sim.log"
    pick "$dir/sim.log" "s/^line_tb: length $length, $cycles cycles, [0-9]+ running, 0 errors$/&/p" > /dev/null

    # power at TT on the dump
    LINE_DIR=$dir sta -no_init -exit "$out/power.tcl" > "$dir/power.rpt" 2>&1 \
      || fail "power failed, see $dir/power.rpt"
    grep -qE '^unannotated +0$' "$dir/power.rpt" \
      || fail "pins without activity in $dir/power.rpt"
    rm -f "$dir/line.vcd"
    total=$(pick "$dir/power.rpt" 's/^Total +[0-9.e+-]+ +[0-9.e+-]+ +[0-9.e+-]+ +([0-9.e+-]+) .*/\1/p')
    total=$(awk -v watts="$total" 'BEGIN { printf "%.3f", watts * 1e6 }')
    groups=$(pick "$dir/power.rpt" 's/^groups_uw (.*)/\1/p')
    read -r sequential gate_power logic inputs <<< "$groups"
    clk_sinks=$(awk '/^Net clk$/ { on = 1 } on && /Number of loads/ { print $4; exit }' "$dir/power.rpt")
    clk_cap=$(awk '/^Net clk$/ { on = 1 } on && /Pin capacitance/ { n = split($3, c, "-"); print c[n]; exit }' "$dir/power.rpt")
    free_sinks=$(awk '/^Net free_clk$/ { on = 1 } on && /Number of loads/ { print $4; exit }' "$dir/power.rpt")
    free_cap=$(awk '/^Net free_clk$/ { on = 1 } on && /Pin capacitance/ { n = split($3, c, "-"); print c[n]; exit }' "$dir/power.rpt")
    for value in "$clk_sinks" "$clk_cap" "$free_sinks" "$free_cap"; do
      [ -n "$value" ] || fail "no clock net figures in $dir/power.rpt"
    done

    # read path at SS, ideal clock and no wires
    LINE_DIR=$dir sta -no_init -exit "$out/timing.tcl" > "$dir/timing.rpt" 2>&1 \
      || fail "timing failed, see $dir/timing.rpt"
    read_ss=$(pick "$dir/timing.rpt" 's/^ *([0-9.]+) +data arrival time.*/\1/p')

    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" \
      "$length" "$form" "$cells" "$flops" "$gates" "$area" "$clk_sinks" "$clk_cap" "$free_sinks" "$free_cap" \
      "$total" "$sequential" "$gate_power" "$logic" "$inputs" "$read_ss" "$estimate" >> "$out/results.tsv"
  done
done

column -t -s $'\t' "$out/results.tsv"
