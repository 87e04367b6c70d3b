# Global routing, timing repair and antennas

source flow/common.tcl
source flow/corners.tcl
source flow/macro_diodes.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 4_cts]
# Put a diode beside each input of the SRAMs and beside each gate that they drive
# (flow/macro_diodes.tcl), before the first route. This precedes the timing setup: with
# the placement estimate read first, the repair_design below stopped on EST-0104
# (inconsistent parasitics state).
insert_macro_diodes macro_diode
global_connect
detailed_placement
check_placement -verbose
load_tree_timing
# Lift the test control cases while repairing, so that repair_design buffers them
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Set layers and capacity
# Crowding Metal2 slows detailed routing, so its capacity is cut most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give the clock trunks double width and spacing
# A trunk net drives only tree buffers and clock gates, from the root to the last buffer
# ahead of the leaf clusters.
set trunk_layers $::env(MIN_CLOCK_LAYER):$::env(MAX_ROUTING_LAYER)
create_ndr -name clock_trunk \
  -width [list $trunk_layers [expr {2 * $::env(TRUNK_MIN_WIDTH)}]] \
  -spacing [list $trunk_layers [expr {2 * $::env(TRUNK_MIN_SPACING)}]]
set trunk_nets [trunk_nets]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk nets [llength $trunk_nets]"
set trunk_file [open $::env(REPORTS)/trunk_nets.txt w]
foreach net $trunk_nets {
  puts $trunk_file [$net getName]
}
close $trunk_file

# Route
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
read_sdc_strict $::env(FUNC_SDC)
unset_case_analysis $test_controls
puts "after global routing"
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
if {$::env(GRT_REPAIR)} {
  repair_design -slew_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_timing.rpt
}

# Repair antennas, then the slews that the diodes' load adds, then fill the rows
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
if {$::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 10
  # The repairs may have put a buffer between a driver and an SRAM pin: add the diodes missing
  insert_macro_diodes macro_diode_grt
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_diodes.rpt
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
macro_diode_misses $::env(REPORTS)/5_1_macro_diodes.rpt

write_db [stage_db 5_1_grt]

# Report with the test controls held
set_case_analysis 0 $test_controls
estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $::env(BUILD)/5_1_grt.guide
