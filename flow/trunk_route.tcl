# Clock trunks routed again with via stacks down to their pins
# A trial stage after the port hold stage, outside the default flow (FINISH_FROM is
# 6_4_ports; make eco FINISH_FROM=6_5_trunks runs it). Every ECO round reroutes the trunk
# nets whole among the kept signal wires, and the router then reaches a trunk net's pins
# on Metal2 and Metal3 wherever that is cheaper than a via stack from Metal4: runs/019's
# trunk report found 1,265.5 um off Metal4 and Metal5 in 146 nets (pin escapes, two pins
# joined below Metal4, and jogs). Here each trunk net's wire is taken off and routed again
# in two passes:
# - pass 1 with Metal4 as the lowest routing layer, so the router may only drop from the
#   trunk layers to a pin by vias. It runs first_pass_iterations passes: a trial on
#   runs/019's routed database (6 threads) came down from 1,049 to 38 markers in five
#   passes and to 30 in nine, then stalled for over 20 minutes in the tenth.
# - pass 2 on the usual layers, to clear the markers that pass 1 left. Where it reroutes a
#   trunk net there, the net may again reach its pins below Metal4.
# Signal nets that the router rips up in pass 1 are routed again on Metal4 and Metal5 too.
# The stage counts the signal nets whose wire changed, and the antenna rounds follow as
# in the ECO.
#
# Result (runs/020, on runs/019's 6_4_ports database, 8 threads): pass 1 left 38 markers,
# shorts and spacing on Metal3 and Metal4 between trunk nets and leaf clock nets, trunk or
# leaf nets and signal nets, and pairs of signal nets of which pass 1 had rerouted at least
# one. Pass 2 read 76 and came down only to 69 in five passes, so the run was stopped and
# the stage left out of the flow.

set first_pass_iterations 4

source flow/common.tcl
set_thread_count $::env(THREADS)
set trunk_from $::env(TRUNK_FROM)
set trunk_to $::env(TRUNK_TO)
read_db [stage_db $trunk_from]
set block [ord::get_db_block]

# Wire signature of each signal net (entries and shapes), to count what the passes change
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire length] [$wire count]"
}
set trunk_nets {}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  } else {
    dict set before [$net getName] [wire_signature $net]
  }
}
if {[llength $trunk_nets] == 0} {
  error "trunk_route: no net on the trunk rule in [stage_db $trunk_from]"
}

# Take the trunk wires off
remove_fillers
set destroyed 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "trunk_route: [llength $trunk_nets] nets on the trunk rule, $destroyed wires taken off"

proc drc_markers {report} {
  if {![file exists $report]} {
    return "unknown (no marker report written)"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Pass 1: Metal4 and up, vias down to the pins
set_routing_layers -signal $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_first $::env(REPORTS)/${trunk_to}_first_drc.rpt
detailed_route \
  -droute_end_iter $first_pass_iterations \
  -via_access_layer Metal1 \
  -output_drc $drc_first \
  -verbose 1
puts "trunk_route: [drc_markers $drc_first] routing markers after pass 1"

# Pass 2: the usual layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $::env(REPORTS)/${trunk_to}_drc.rpt
detailed_route \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -output_drc $drc_report \
  -verbose 1
puts "trunk_route: [drc_markers $drc_report] routing markers after pass 2"

# Repair antennas on the rerouted nets
check_antennas -report_file $::env(REPORTS)/${trunk_to}_antennas.rpt
for {set round 1} {$round <= 3} {incr round} {
  set violations [ant::antenna_violation_count]
  puts "trunk_route: antenna violations $violations before round $round"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
  detailed_route \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -output_drc $drc_report \
    -verbose 1
  puts "trunk_route: [drc_markers $drc_report] routing markers after antenna round $round"
  check_antennas -report_file $::env(REPORTS)/${trunk_to}_antennas.rpt
}

# Count the signal nets whose wire changed
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] ne [wire_signature $net]} {
    incr changed
  }
}
puts "trunk_route: $changed of [dict size $before] signal nets have changed wire"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $::env(REPORTS)/${trunk_to}_antennas.rpt
write_db [stage_db $trunk_to]
