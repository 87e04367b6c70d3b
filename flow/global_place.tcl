# Global placement

source flow/common.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 2_lanes]
load_timing

# Check constraints, macros and supplies
check_constrained
check_macros
check_supplies

# Keep the platform's excluded cells out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Split tie cells by load, ahead of placement so that they are placed with their loads
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
global_connect

# Place from the lane seeds
global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Release the code broadcast repeaters and code registers that the lane seeds held
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {([string match code_rep_* $name] || [string match u_regs.u_code_* $name]) &&
      [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "code broadcast repeaters and code register cells released: $released"

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db [stage_db 3_1_global]
