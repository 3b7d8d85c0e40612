# the placed design against its constraints, macros and supplies
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFR_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(CFR_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# legal cells and joined supplies; each command stops the run on a fault
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# input to output paths in functional mode: every output must leave a register, so the top
# times no path across two blocks. The resets are left out, since they clear the output registers
# and the ready asynchronously, and the clocks only start register paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inputs 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_ring rst_core_n rst_ring_n}} continue
  incr inputs
  foreach path [find_timing_paths -from $port -to [all_outputs] -path_delay max -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
    puts "port to port: $name to [get_full_name [get_property $path endpoint]]"
  }
}
puts "port to port paths checked from $inputs inputs"
