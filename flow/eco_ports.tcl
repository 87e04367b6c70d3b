# Hold at the input ports on the routed database
# The last ECO stage: PORT_ECO_FROM is the third round's database, whose extracted parasitics
# PORT_ECO_FROM.spef are read, and PORT_ECO_TO the database written. The rounds' hold repair
# inserts a cell only where the path keeps its setup on the flow's three corners at once,
# and it can leave scan_in paths short of hold at the fast corner. Here
# every input path whose hold slack in the flow's view is below port_margin gets a chain of
# delay cells (OUTPUT_HOLD_CELL) at its endpoint pin, at most three, as many as close the
# gap at hold_gain each while setup_cost each leaves SETUP_MARGIN_NS of the path's setup.
# All counts are decided on the extracted parasitics before the first insertion, since a
# net whose pins change loses its extracted parasitics in this session.
#
# port_margin is 0.0: in the flow's three-corner session a minimum input delay against a
# reference pin counts from about 0.09 ns before the clock port at the fast corner, so the
# flow's zero is about +0.09 ns at sign-off, which times one corner per session from the port.
# The cell's delay in the kit's views, for input slews up to 0.1 ns and loads up to 65 fF:
# 0.079 to 0.20 ns at the fast corner (hold_gain 0.08 ns) and 0.18 to 0.46 ns at the slow
# corner; the aged view is slower (setup_cost 0.5 ns).
set port_margin 0.0
set hold_gain 0.08
set setup_cost 0.5

source flow/common.tcl
source flow/corners.tcl
source flow/macro_diodes.tcl
set_thread_count $::env(THREADS)
set eco_from $::env(PORT_ECO_FROM)
set eco_to $::env(PORT_ECO_TO)
read_db [stage_db $eco_from]
load_tree_timing 0
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_parasitics $::env(BUILD)/$eco_from.spef {slow fast unaged}
read_sdc_strict $::env(FUNC_SDC)
puts "routed, before the port repair"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# The hold paths from a port below a margin, as a list of {endpoint slack}
proc short_paths {port margin} {
  set found {}
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

# Setup slack of the paths from a port to one endpoint
proc path_setup {port endpoint} {
  set paths [find_timing_paths -from $port -to $endpoint -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path from [get_full_name $port] to [get_full_name $endpoint]"
  }
  return [get_property [lindex $paths 0] slack]
}

# Decide every chain on the extracted parasitics
set clock_ports [get_ports {core_clk adc_clk reg_clk}]
set chains {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  foreach short [short_paths $port $port_margin] {
    lassign $short endpoint hold
    set setup [path_setup $port $endpoint]
    set pin_name [get_full_name $endpoint]
    set need [expr {int(ceil(($port_margin - $hold) / $hold_gain))}]
    set fit [expr {int(floor(($setup - $::env(SETUP_MARGIN_NS)) / $setup_cost))}]
    set count [expr {min($need, $fit, 3)}]
    if {$count < $need} {
      puts "WARNING: [get_full_name $port] to $pin_name hold $hold, setup $setup: $count of $need delay cells fit"
    }
    if {$count > 0} {
      lappend chains [list $pin_name $count]
      puts "[get_full_name $port] to $pin_name: hold $hold, setup $setup, $count delay cells"
    }
  }
}

# Insert each chain at its endpoint pin, the last cell next to the pin
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach chain $chains {
  lassign $chain pin_name count
  set endpoint [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
  if {!$found} {
    error "no location for $pin_name"
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set cell 0} {$cell < $count} {incr cell} {
    set name port_hold_$added
    insert_buffer -buffer_cell $::env(OUTPUT_HOLD_CELL) -load_pins $endpoint -location $location \
      -buffer_name $name -net_name $name
    incr added
  }
}
puts "eco_ports: $added delay cells added"
# A diode where a delay cell left an SRAM pin or a gate that an SRAM drives without one
# (flow/macro_diodes.tcl); the new diodes count as added cells for the routing below
incr added [llength [insert_macro_diodes macro_diode_${eco_to}]]
global_connect

# Legalize the new cells with the old ones held
detailed_placement
check_placement -verbose
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of the nets whose pins changed, and of the trunk-rule clock nets, which
# are routed whole again on their kept guides as in the rounds before (flow/eco.tcl)
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set trunk_nets 0
foreach net [$block getNets] {
  set changed [dict exists $changed_nets [$net getName]]
  set trunk [expr {$added > 0 && [$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]}]
  if {$changed || $trunk} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr trunk_nets $trunk
  }
}
puts "eco_ports: [dict size $changed_nets] nets rerouted, $trunk_nets more on the trunk rule"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/${eco_to}_congestion.rpt

# Route, and repair antennas on the rerouted nets
set drc_report $::env(REPORTS)/${eco_to}_drc.rpt
if {$added > 0} {
  for {set round 0} {$round <= 3} {incr round} {
    if {$round > 0} {
      set violations [ant::antenna_violation_count]
      puts "eco_ports: antenna violations $violations before round $round"
      if {$violations == 0} {
        break
      }
      repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
    }
    detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
    set stream [open $drc_report]
    puts "eco_ports: [regexp -all -line {^\s*violation type} [read $stream]] routing markers"
    close $stream
    check_antennas -report_file $::env(REPORTS)/${eco_to}_antennas.rpt
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $::env(REPORTS)/${eco_to}_antennas.rpt
macro_diode_misses $::env(REPORTS)/${eco_to}_macro_diodes.rpt
write_db [stage_db $eco_to]

# Report on the placement estimate, as the rounds do
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
read_sdc_strict $::env(FUNC_SDC)
report_stage $eco_to
