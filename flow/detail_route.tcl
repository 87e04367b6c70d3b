# Detailed routing

source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 5_1_grt]
load_tree_timing

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter 64 \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -verbose 1
write_db [stage_db 5_2_route_raw]

# Repair antennas left on the routed wires
check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
for {set round 1} {$round <= 3} {incr round} {
  set violations [ant::antenna_violation_count]
  puts "antenna violations $violations before round $round"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
}

# Report
check_placement -verbose
check_supplies
write_db [stage_db 5_2_route]
