# Repair on the routed database
# Three rounds, each a stage of its own: ECO_FROM is the routed database whose extracted
# parasitics ECO_FROM.spef are read, ECO_TO the database written. The first round
# (ECO_ESTIMATE = 1) repairs slews and setup on the extracted parasitics, then slews and
# hold on the placement estimate; the second and third (ECO_ESTIMATE = 0) repair what is
# left on the parasitics extracted after the round before, with no estimate.

source flow/common.tcl
source flow/corners.tcl
source flow/macro_diodes.tcl
set_thread_count $::env(THREADS)
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db [stage_db $eco_from]
load_tree_timing 0
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the routed wires' parasitics, then the constraints again on them
read_corner_parasitics $::env(BUILD)/$eco_from.spef {slow fast unaged}
read_sdc_strict $::env(FUNC_SDC)
unset_case_analysis $test_controls
puts "routed, before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${eco_to}_before_electrical.rpt

# Note each cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Note each net's pins, to find the nets that the repairs change
proc net_pin_lists {block} {
  set lists [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set lists [$net getName] [lsort $pins]
  }
  return $lists
}
set pins_before [net_pin_lists $block]

# Buffer the nets whose slew is still over the limit
# repair_design on extracted parasitics cannot split a net's wire, so a weak driver on a
# long net keeps its slew: runs/014 ended with sg13g2_a21oi_2 _40668_ on 177 um (0.66 ns),
# sg13g2_buf_2 place29018 on lane 2's B_DIN[17] (0.65 ns) and a sg13g2_buf_4 on eight
# loads (0.62 ns), which both rounds' repair_design left. Each such net gets an
# sg13g2_buf_8 beside its driver that takes over all its loads: the driver then sees
# one input, and the buffer the wire. Clock nets are left to the tree.
proc buffer_slow_nets {{scope all} {skip {}}} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[sta::is_clock $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      # A port's net carries the port's name
      set net [get_nets -quiet $name]
    } else {
      error "buffer_slow_nets: no pin or port $name"
    }
    if {$net eq ""} {
      error "buffer_slow_nets: no net on $name"
    }
    dict set nets [get_full_name $net] $net
  }
  set block [ord::get_db_block]
  set count 0
  dict for {name sta_net} $nets {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || $net eq ""} {
      error "buffer_slow_nets: net $name not in the database"
    }
    if {($scope ne "all" && ![dict exists $scope [$net getName]]) || [dict exists $skip [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
      puts "eco: slew on $name left (driven by a port or a clock net)"
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set buffer eco_slew_$::env(ECO_TO)_[incr ::eco_slew_count]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list $x $y] \
      -buffer_name $buffer -net_name $buffer
    puts "eco: $buffer on $name (driver [$driver getName], [[$driver getMaster] getName])"
    incr count
  }
  puts "eco: $count nets buffered for slew"
}
# Useful skew at the capture register
# The setup paths left after repair are logic-deep (up to 20 cells of minimum-size XOR and
# AND-OR, the kit having no adder and no larger XOR), and every register at their ends
# had room on the paths that it launches: in runs/015's final database the 33 failing
# registers needed up to 0.385 ns and had 0.48 to 5.0 ns of setup slack at their
# outputs and 0.27 to 0.79 ns of hold at their inputs. Each such register gets one cell
# ahead of its clock pin, taken up a ladder of delays (0.12, 0.24, 0.32 and 0.65 ns at
# the aged slow corner, as the second round of runs/017 read them) while its input still
# fails and its output keeps the margin; a step that takes the output under the margin is
# undone. The delay cells' outputs are weak: in runs/017 the four that landed 92.6 to
# 112.1 um from their registers broke the clock slew limit at typical (open). One cell per
# register, not a chain: runs/016 chained up to four sg13g2_buf_2, and the trunk report
# counted the 42 nets between them as trunk nets without the trunk rule. The ladder starts
# at the delay cells when the register is its clock net's only load, since a buffer there
# would leave that net with buffers alone for loads. Hold repair follows.
proc register_slacks {flop} {
  set d_slack 1e9
  foreach p [get_pins -of_objects [get_cells $flop] -filter "direction==input"] {
    if {[get_name $p] eq "CLK"} { continue }
    set s [get_property $p slack_max]
    if {$s < $d_slack} { set d_slack $s }
  }
  set q_slack 1e9
  foreach p [get_pins -of_objects [get_cells $flop] -filter "direction==output"] {
    set s [get_property $p slack_max]
    if {$s < $q_slack} { set q_slack $s }
  }
  return [list $d_slack $q_slack]
}
proc useful_skew {} {
  set margin 0.05
  set ladder {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set first_step 0.12
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  # Registers within the margin are taken too: rerouting moves slack by about 0.02 ns, and
  # runs/016's last failing endpoint (lane 6 write_i[11]) was at +0.01 ns before the third
  # round and -0.0085 ns after it.
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set flops [dict create]
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]] || [get_pins -quiet [get_full_name $inst]/CLK] eq ""} {
      continue
    }
    dict set flops [get_full_name $inst] 1
  }
  set added 0
  foreach flop [dict keys $flops] {
    set clk [get_pins $flop/CLK]
    set inst [sta::sta_to_db_inst [get_cells $flop]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [register_slacks $flop] d_slack q_slack
    if {$d_slack >= $margin} {
      continue
    }
    if {$q_slack - $first_step < $margin} {
      puts "eco: no skew at $flop, data [format %.3f $d_slack], launch [format %.3f $q_slack]"
      continue
    }
    set rungs $ladder
    set clock_net [sta::sta_to_db_net [get_nets -of_objects $clk]]
    if {[llength [$clock_net getITerms]] < 3} {
      set rungs [lrange $ladder 1 end]
    }
    set before [get_property $clk arrival_max_rise]
    set name eco_skew_$::env(ECO_TO)_[incr ::eco_skew_count]
    insert_buffer -buffer_cell [lindex $rungs 0] -load_pins [list $clk] -location [list $x $y] \
      -buffer_name $name -net_name $name
    set skew_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clk] -filter "direction==output"]]
    set used [lindex $rungs 0]
    incr added
    foreach cell [lrange $rungs 1 end] {
      lassign [register_slacks $flop] d_slack q_slack
      if {$d_slack >= $margin} {
        break
      }
      replace_cell $skew_cell $cell
      lassign [register_slacks $flop] d_next q_next
      if {$q_next < $margin} {
        replace_cell $skew_cell $used
        puts "eco: skew at $flop stops at $used, $cell would leave launch [format %.3f $q_next]"
        break
      }
      set used $cell
    }
    lassign [register_slacks $flop] d_slack q_slack
    puts "eco: [get_full_name $skew_cell] $used at $flop, clock later by [format %.3f [expr {[get_property $clk arrival_max_rise] - $before}]], data [format %.3f $d_slack], launch [format %.3f $q_slack]"
  }
  puts "eco: $added cells for useful skew at [dict size $flops] registers"
}

# Hold the placed cells, so that only new and resized cells move
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair slews, setup and hold on the extracted parasitics
global_route -start_incremental
# Repair slews and setup on the extracted parasitics
# With extracted parasitics the resizer has no estimate of its own: a net that it makes
# has no wire (EST-0027, "using wire load models", which the kit does not have), and a
# net that it shortens keeps its old extracted load. The weakest buffers stay out here,
# since in runs/012 a repeater came out as an sg13g2_buf_1 driving five loads over about
# 340 by 300 um, 2.1 ns of slew at sign-off. The delay cells stay out too: with the two
# buffers barred, runs/014's second round split a fanout net with sg13g2_dlygate4sd3_1
# cells (fanout33256 and fanout33257), each driving eight loads up to 300 um away, 1.6 ns
# of slew at sign-off.
# The resizer's own setup figure here is optimistic: it reads a net that its moves make
# or change without wire. Sizing alone, which keeps the nets, gained less than every move
# once routed: -1.025 to -1.021 ns in round 1 (runs/014 with every move: -0.895 ns), and
# -1.113 ns after round 2 against -0.957 ns with every move (runs/015 eco3, eco3b, eco3c).
# Every move is kept, and the nets that the moves change are judged for slew on the
# placement estimate below: in eco3b a removed buffer left an sg13g2_a221oi_1 input on a
# 700 um net from an sg13g2_buf_8 (1.10 ns), which the extracted parasitics did not show.
set eco_barred {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $eco_barred
# The second round skews first, on parasitics that are still those of the routed wires,
# since after repair_timing the resizer reads its new nets without wire and saw no failing
# endpoint left to skew (runs/016 E1). Its slews are mended by a strong buffer at each
# driver, not by repair_design: that isolated one load of sg13g2_xor2_1 _44120_ behind an
# sg13g2_buf_4 and left the xor on the rest of a rerouted net, 0.606 ns at sign-off, which
# the placement estimate read as 0.342 ns (runs/015).
if {$::env(ECO_ESTIMATE)} {
  repair_design -slew_margin 10
} else {
  useful_skew
  set ::eco_slew_count 2000
  set_max_transition 0.54 [current_design]
  buffer_slow_nets
  read_sdc_strict $::env(FUNC_SDC)
  unset_case_analysis $test_controls
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp
unset_dont_use $eco_barred

# Repair slews and hold on the placement estimate (first round)
# Every net is then timed on one estimate, the new and changed ones included. On the
# extracted parasitics alone the ECO read the hold of lane 2's B_DIN[0] as met, with its
# write register's output net at the 160 fF that it had before repair_design split it, and
# sign-off found -0.127 ns (runs/012). Run on runs/012's routed database, this round left
# 27 slew pins (worst 1.03 ns) and 10 scan hops at -0.028 ns of hold at the fast corner,
# which the estimate read as met; the second round repairs them on extracted parasitics
# (runs/013).
if {$::env(ECO_ESTIMATE)} {
  estimate_parasitics -placement
  repair_design -slew_margin 10
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_buffer_percent 5

# Delay the outputs that hold repair left
# Hold repair left rd_img_sel at -0.084 ns at the fast corner (RSZ-0064, runs/008), since its
# register also feeds the core. A delay cell ahead of the output buffer adds 0.10 ns there
# and takes 0.24 ns of the output's setup slack, so cells are added while setup stays met.
set output_delays 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port [get_ports [$bterm getName]]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
    continue
  }
  set added 0
  while {[get_property $port slack_min] < $::env(ECO_HOLD_MARGIN_NS) && $added < 3} {
    set setup_before [get_property $port slack_max]
    if {$setup_before < $::env(SETUP_MARGIN_NS) + 0.3} {
      puts "WARNING: [$bterm getName] hold [get_property $port slack_min] left, setup $setup_before too small for a delay cell"
      break
    }
    set name hold_output_$output_delays
    insert_buffer -buffer_cell $::env(OUTPUT_HOLD_CELL) -load_pins [get_pins [$driver getName]/A] \
      -buffer_name $name -net_name $name
    incr added
    incr output_delays
  }
  if {$added > 0} {
    puts "[$bterm getName]: $added delay cells, hold [get_property $port slack_min], setup [get_property $port slack_max]"
  }
}

# Judge slews 10 % inside the limit, as repair_design's margin does, since rerouting moves
# them: runs/015 eco3c ended with nets at 0.61 to 0.67 ns that the ECO had left under 0.6.
# In the second round the nets that its own changes touched are judged on the placement
# estimate instead, since their extracted wire is stale: in runs/014 two repair buffers
# drove eight loads up to 300 um away (1.6 ns at sign-off), and in runs/016 E1 each
# driver that a strong buffer had taken over still read its old wire and got a second
# buffer. The constraints are read again afterwards.
set_max_transition 0.54 [current_design]
if {$::env(ECO_ESTIMATE)} {
  set ::eco_slew_count 0
  buffer_slow_nets
} else {
  set pins_after [net_pin_lists $block]
  set changed_pins [dict create]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed_pins $name 1
    }
  }
  set ::eco_slew_count 1000
  buffer_slow_nets all $changed_pins
  puts "eco: [dict size $changed_pins] nets changed by this round, judged on the placement estimate"
  estimate_parasitics -placement
  buffer_slow_nets $changed_pins
}
read_sdc_strict $::env(FUNC_SDC)
unset_case_analysis $test_controls

# A diode beside each SRAM pin and each gate that an SRAM drives whose net has none there
# now, as where a repair put a buffer between a driver and an SRAM pin (flow/macro_diodes.tcl)
insert_macro_diodes macro_diode_${eco_to}
global_connect

# Legalize new and resized cells with one free site on each side. A resized cell keeps
# the LOCKED status it was given above, so it is freed here: in runs 005 and 007 the
# legalizer left resized cells overlapping their neighbours (77 overlaps in the
# c0275b3 run, seen by check_placement), and the router then traded 14 to 33 shorts on
# Metal1, Via1 and Metal2 among them without converging.
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend padded [sta::find_instance $name]
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
# Legalize, then take each new slew buffer that landed more than 15 um from its driver back
# there one size smaller (sg13g2_buf_4) without padding, and legalize again. Not smaller
# still: several slow nets are driven by an sg13g2_buf_2 already. With every old cell held, runs/016 placed lane 0's sg13g2_buf_8 at sg13g2_a22oi_1
# _35565_ 95 um away in the second round and its next one 114 um away in the third
# (0.868 ns at sign-off), the rows there being 98 to 99 % used; on runs/016's first-round
# database an sg13g2_buf_4 there lands 12.5 um from the driver. In trial X6 of runs/017 the
# first round's 25 buffers landed up to 60.5 um away; 23 were farther than 15 um, and as
# sg13g2_buf_4 they landed up to 45.9 um away.
# Old cells are not moved to make room: freeing the logic cells beside the far buffers
# moved 225 cells, and the incremental global route stopped on GRT-0183 after dropping the
# trunk rule of two leaf clock nets (trials X1 to X4 of runs/017).
proc eco_cell_places {block eco_to} {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match "eco_slew_${eco_to}_*" [$inst getName]]} {
      lappend places [list $inst {*}[$inst getLocation]]
    }
  }
  return $places
}
proc far_cells {block places limit} {
  set far {}
  set farthest 0
  foreach place $places {
    lassign $place inst x y
    lassign [$inst getLocation] x2 y2
    set distance [expr {(abs($x2 - $x) + abs($y2 - $y)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $limit} {
      lappend far $place
      puts "eco: [$inst getName] legalized [format %.1f $distance] um from its place"
    }
  }
  puts "eco: [llength $places] slew buffers legalized at most [format %.1f $farthest] um from their places"
  return $far
}
set places [eco_cell_places $block $eco_to]
detailed_placement
set far [far_cells $block $places 15]
foreach smaller {sg13g2_buf_4} {
  if {[llength $far] == 0} {
    break
  }
  set cells {}
  foreach place $far {
    lassign $place inst x y
    set cell [get_cells [$inst getName]]
    replace_cell $cell $smaller
    $inst setLocation $x $y
    lappend cells $cell
  }
  set_placement_padding -instances $cells -left 0 -right 0
  puts "eco: [llength $far] slew buffers taken back to their drivers as $smaller"
  detailed_placement
  set far [far_cells $block $places 15]
}
check_placement -verbose
# Drop the padding once legalized: the fillers placed later may abut these cells, and the
# final check_placement then failed its padding check on one of them (runs/014).
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of every net whose pins changed or moved
set changed_nets [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Route the clock nets on the trunk rule again whole, on their kept guides. Left routed,
# the router patched 157 of them round the ECO's cells and left 144 clock nets open
# (signoff routing and lvs on the 2732bd2 ECO; the routed database before it has none).
set trunk_nets 0
if {$new_cells + $changed_cells > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
      if {![dict exists $changed_nets [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr trunk_nets
      }
    }
  }
}
puts "eco: $new_cells new cells, $changed_cells resized or moved, [dict size $changed_nets] nets rerouted, $trunk_nets more on the trunk rule"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/${eco_to}_congestion.rpt

# Route the changed nets and fill the rows again
# With nothing changed the routed wires stand as they are. The router's passes are
# bounded (ECO_ROUTE_ITERATIONS), so the stage ends; markers still left are reported
# here and fail sign-off's routing check.
proc drc_markers {report} {
  if {![file exists $report]} {
    return "unknown (no marker report written)"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}
if {$new_cells + $changed_cells > 0} {
  set drc_report $::env(REPORTS)/${eco_to}_drc.rpt
  detailed_route \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -output_drc $drc_report \
    -verbose 1
  puts "eco: [drc_markers $drc_report] routing markers after $::env(ECO_ROUTE_ITERATIONS) iterations"

  # Repair antennas on the rerouted nets
  # The rerouted wires of runs/008 C left 10 nets over the antenna ratio.
  check_antennas -report_file $::env(REPORTS)/${eco_to}_antennas.rpt
  for {set round 1} {$round <= 3} {incr round} {
    set violations [ant::antenna_violation_count]
    puts "eco: antenna violations $violations before round $round"
    if {$violations == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
    detailed_route \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -output_drc $drc_report \
      -verbose 1
    puts "eco: [drc_markers $drc_report] routing markers after antenna round $round"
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

# Report on the placement estimate, on which both rounds end
set_case_analysis 0 $test_controls
report_stage $eco_to
