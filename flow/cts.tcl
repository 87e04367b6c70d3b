# Clock trees and repair after the tree

source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 3_place]
load_signoff_corners
read_sdc_strict $::env(FUNC_SDC)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Remove clock tree buffers whose output drives nothing, until none is left
proc remove_loadless_clock_buffers {block} {
  set count 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match *clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr count
    }
  }
  puts "clock buffers removed without a load: $count"
  return $count
}

# Build the trees
# Leaf clusters hold at most 8 sinks, the kit's fanout limit. The trees get no rule of the
# tree builder's own, since repair after the tree fails on its rules. The trunk rule is
# assigned once repair is done.
set sink_buffer_args {}
if {[info exists ::env(CTS_SINK_BUFFER)] && $::env(CTS_SINK_BUFFER) ne ""} {
  set sink_buffer_args [list -sink_clustering_buffer $::env(CTS_SINK_BUFFER)]
}
clock_tree_synthesis {*}$sink_buffer_args \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr none \
  -dont_use_dummy_load \
  -delay_buffer_derate $::env(CTS_DELAY_BUFFER_DERATE) \
  -repair_clock_nets

# Give each register on a branch net a leaf buffer
# The tree builder leaves a register or latch that forms a cluster of its own on the branch
# net above the leaf buffers, up to 500 um from the branch buffer. In runs/010 one such
# clock pin had 228 ps of slew at the aged slow corner and 181 ps at typical, where the
# limit is 150 ps. Each such register gets a buffer beside it, which also matches its
# insertion to its neighbours'.
set block [ord::get_db_block]
set single_master [[ord::get_db] findMaster sg13g2_buf_8]
set single_count 0
foreach net [clock_nets] {
  set has_buffer 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set has_buffer 1
    } elseif {![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
      lappend registers $iterm
    }
  }
  if {!$has_buffer} {
    continue
  }
  foreach iterm $registers {
    set buffer [odb::dbInst_create $block $single_master clkbuf_single_$single_count]
    set buffer_net [odb::dbNet_create $block clknet_single_$single_count]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr single_count
  }
}
puts "registers on branch nets given a leaf buffer: $single_count"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Read the constraints again with the clocks propagated
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $::env(FUNC_SDC)
# Lift the test control cases while repairing, so that repair_design buffers them
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
report_clock_latency -include_internal_latency > $::env(REPORTS)/4_cts_latency.rpt
report_clock_skew -setup > $::env(REPORTS)/4_cts_skew.rpt
puts "after the tree"
report_worst_slack -max
report_worst_slack -min

# Clock the SRAMs early
# The tree builder matches the SRAMs' latency to the registers' by delay buffers, on the
# SRAM branches and ahead of the register tree. The plan clocks the SRAMs
# SRAM_CLOCK_ADVANCE_NS before the mean register at the aged slow corner instead, so that
# the SRAM inputs need less hold delay and the read path gains the same time. The delay
# buffers ahead of the register tree go, and each SRAM branch is shortened, past buffers
# whose whole fanout is SRAM clock pins, until its pins arrive that much early.
set advance $::env(SRAM_CLOCK_ADVANCE_NS)
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    lappend sram_clock_pins [$inst findITerm $pin_name]
  }
}

# A net feeds only SRAMs when each load is an SRAM pin or a buffer whose net does
proc feeds_only_srams {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    if {![feeds_only_srams [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}

# A net feeds no SRAM when no load is an SRAM pin and no buffer or gate behind it feeds one
proc feeds_no_sram {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 0
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![feeds_no_sram [$out getNet]]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Take out a buffer, its loads joining its input net
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Mean aged slow clock arrival at the core_clk registers
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "core_clk"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {$advance > 0} {
  # Remove the delay buffers ahead of the register tree
  set register_delays 0
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [feeds_no_sram [[$inst findITerm X] getNet]]} {
      bypass_buffer $inst
      incr register_delays
    }
  }
  estimate_parasitics -placement

  # Hang the window clock gates on the register tree
  # The tree builder counts a clock gate as a macro sink, so each window gate sits on the
  # macro tree behind delay buffers sized for the SRAMs, and its own tree then adds over a
  # nanosecond: the window registers launched about 0.5 ns after the sum-tree registers that
  # they feed. Each group of neighbouring window gates gets a buffer beside it, fed from the
  # latest register tree net that brings the group's registers to the mean arrival of the
  # other registers or earlier.
  proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pins {*}[register_clock_pins [[$inst findITerm X] getNet]]
      } elseif {[$inst findITerm CLK] eq $iterm} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
    return $pins
  }

  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
  }

  set window_gates {}
  set window_pins [dict create]
  foreach inst [$block getInsts] {
    if {[string match *u_window.u_clock_gate* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      lappend window_gates $inst
      foreach pin [register_clock_pins [[$inst findITerm GCLK] getNet]] {
        dict set window_pins [get_full_name $pin] 1
      }
    }
  }
  set other_total 0.0
  set other_count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "core_clk"} {
      continue
    }
    if {[dict exists $window_pins [get_full_name $pin]] || [string match *clock_gate* [get_full_name $pin]]} {
      continue
    }
    set other_total [expr {$other_total + [get_property $pin arrival_max_rise]}]
    incr other_count
  }
  set window_target [expr {$other_total / $other_count}]
  puts "window clock gates [llength $window_gates], window registers [dict size $window_pins],\
    mean arrival of the other registers [format %.3f $window_target] ns"

  # Collect the register tree nets, those of the ungated core_clk tree that feed no SRAM
  set register_tree {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [feeds_no_sram $net]} {
      lappend register_tree [list $net [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  set register_tree [lsort -real -decreasing -index 1 $register_tree]

  # Group the gates that lie within 200 um of a group's first gate
  set groups {}
  foreach gate $window_gates {
    lassign [$gate getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [[lindex $groups $i 0] getLocation] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) < 200000} {
        lset groups $i [concat [lindex $groups $i] [list $gate]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $gate]
    }
  }

  # Feed each group from the latest tree net that meets the target
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set group_index 0
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach gate $group {
      lappend pins {*}[register_clock_pins [[$gate findITerm GCLK] getNet]]
      lassign [$gate getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set before [mean_arrival $pins]
    set gate_arrival [get_property [get_pins [[lindex $group 0] getName]/CLK] arrival_max_rise]
    set buffer [odb::dbInst_create $block $buffer_master window_clkbuf_$group_index]
    set buffer_net [odb::dbNet_create $block window_clk_$group_index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group] - 10000}]
    $buffer setPlacementStatus PLACED
    set original_net [[[lindex $group 0] findITerm CLK] getNet]
    foreach gate $group {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $buffer_net
    }
    set buffer_input [$buffer findITerm A]
    set chosen ""
    foreach candidate $register_tree {
      lassign $candidate net arrival
      if {$arrival >= $gate_arrival} {
        continue
      }
      if {[$buffer_input getNet] ne "NULL"} {
        $buffer_input disconnect
      }
      $buffer_input connect $net
      estimate_parasitics -placement
      set after [mean_arrival $pins]
      set chosen $net
      if {$after <= $window_target} {
        break
      }
    }
    if {$chosen eq ""} {
      $buffer_input connect $original_net
      estimate_parasitics -placement
      set after [mean_arrival $pins]
      set chosen $original_net
    }
    puts "window group $group_index: [llength $group] gates, [llength $pins] registers, fed from [$chosen getName],\
      mean arrival [format %.3f $before] ns before, [format %.3f $after] ns after"
    incr group_index
  }

  # Remove tree buffers left without a load
  remove_loadless_clock_buffers $block
  detailed_placement
  estimate_parasitics -placement

  set register_mean [mean_register_arrival]
  set target [expr {$register_mean - $advance}]
  puts "delay buffers ahead of the register tree removed: $register_delays,\
    mean register arrival [format %.3f $register_mean] ns, SRAM clock target [format %.3f $target] ns"

  # Shorten each SRAM branch
  # The last buffer ahead of the SRAM pins stays beside them, so the pins keep a short
  # wire, and its input moves up the branch past buffers that feed only SRAM clock pins.
  set candidates [dict create]
  set last_buffers [dict create]
  foreach iterm $sram_clock_pins {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      dict set last_buffers [[$driver getInst] getName] [$driver getInst]
    }
  }
  foreach last [dict values $last_buffers] {
    set last_delay [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] \
                          - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    set net [[$last findITerm A] getNet]
    set destination $net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || ![feeds_only_srams $net]} {
        break
      }
      set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
      if {$input_arrival + $last_delay < $target - 0.1} {
        break
      }
      dict set candidates [$buffer getName] 1
      set destination [[$buffer findITerm A] getNet]
      set net $destination
    }
    set last_input [$last findITerm A]
    if {$destination ne [$last_input getNet]} {
      $last_input disconnect
      $last_input connect $destination
    }
  }

  # Remove the bypassed buffers left without a load
  set removed 1
  set removed_count 0
  while {$removed} {
    set removed 0
    foreach name [dict keys $candidates] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed_count
      set removed 1
    }
  }
  puts "SRAM branches shortened, $removed_count buffers removed"
  estimate_parasitics -placement
  set branch_file [open $::env(REPORTS)/sram_branch.txt w]
  foreach iterm $sram_clock_pins {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    puts $branch_file "$pin_name [format %.3f $arrival] [format %.3f [expr {$register_mean - $arrival}]]"
  }
  close $branch_file
  exec cat $::env(REPORTS)/sram_branch.txt >@ stdout
}

# Clock the readout port registers from a branch of their own
# The readout outputs count the clock's insertion against their budget, while the inputs
# get the mean insertion as credit, and the response registers both launch rd_rsp_data and
# take rd_rsp_ready. The port registers therefore take a branch whose mean insertion is
# READOUT_CLOCK_INSERTION_NS at the aged slow corner, derived in the plan. The branch is
# fed from a core_clk tree buffer through repeaters, with a root buffer beside the
# registers, leaf buffers of at most eight registers each, and delay buffers at the root.
set readout_target $::env(READOUT_CLOCK_INSERTION_NS)
if {$readout_target > 0} {
  # Find the registers behind the rd_ ports, through buffers and at most two gates
  set port_registers {}
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match rd_* [$bterm getName]]} {
      lappend queue [list [$bterm getNet] [$bterm getIoType] 0]
    }
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net direction gates
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend port_registers $inst
        continue
      }
      set next_gates [expr {[string match sg13g2_buf_* $master] ? $gates : $gates + 1}]
      if {$next_gates > 2 || ($direction eq "OUTPUT" && $next_gates > 0)} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend queue [list [$other getNet] $direction $next_gates]
        }
      }
    }
  }

  # Collect the ungated core_clk tree and its arrivals
  set tree_drivers {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  set ungated [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set ungated [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      lappend tree_drivers $inst
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  # Collect the branch's sinks: each ungated register, and the clock gate ahead of a gated one
  # A gated register keeps the tree below its gate, and the gate's clock pin joins the branch.
  set branch_registers {}
  set gated_registers 0
  set sinks [dict create]
  foreach inst $port_registers {
    set net [[$inst findITerm CLK] getNet]
    set sink ""
    while {$net ne "NULL"} {
      if {[dict exists $ungated [$net getName]]} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net "NULL"
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
        set sink $cell
        set net [[$cell findITerm CLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        set net "NULL"
      }
    }
    if {$net eq "NULL"} {
      puts "readout register [$inst getName] is not on the ungated core_clk tree and keeps its clock"
      continue
    }
    if {$sink eq ""} {
      set sink $inst
    }
    dict set sinks [$sink getName] $sink
    if {![regexp {^sg13g2_(slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      lappend branch_registers $inst
      if {$sink ne $inst} {
        incr gated_registers
      }
    }
  }
  puts "readout port registers on the branch: [llength $branch_registers] of [llength $port_registers]\
    ($gated_registers behind a clock gate), [dict size $sinks] sinks"

  # Order the sinks along the edge and cluster them by eight
  set sum_x 0
  set sum_y 0
  set placed {}
  foreach inst [dict values $sinks] {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend placed [list $inst $y]
  }
  set count [llength $placed]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set placed [lsort -integer -index 1 $placed]

  # Pick the source tree buffer
  # The branch arrives at the source's output arrival, plus a repeater every
  # CTS_BUFFER_DISTANCE on the way and the root and leaf buffers (0.4 ns). A register
  # behind the response clock gate comes about 0.55 ns after one on a leaf buffer (0.52 ns
  # in runs/013 V2, 0.57 ns in runs/012 with the gate one leaf lower), and the target is
  # the mean of both kinds, so the estimate adds that much for the gated share. The source
  # whose estimate is nearest the target is taken.
  set gated_share [expr {double($gated_registers) / max(1, [llength $branch_registers])}]
  set spacing [expr {int($::env(CTS_BUFFER_DISTANCE) * 1000)}]
  set root_x [expr {$centre_x - 60000}]
  set root_y $centre_y
  set best ""
  foreach inst $tree_drivers {
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set estimate [expr {$arrival + 0.16 * ($distance / $spacing) + 0.4 + 0.55 * $gated_share}]
    set error [expr {abs($estimate - $readout_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $inst $arrival $estimate $distance]
    }
  }
  lassign $best error source arrival estimate distance
  puts "readout branch source [$source getName], arrival [format %.3f $arrival] ns,\
    [format %.0f [expr {$distance / 1000.0}]] um away, estimate [format %.3f $estimate] ns"

  # Build the branch: repeaters from the source, then the root and the leaves
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
  set feed_net [[$source findITerm X] getNet]
  lassign [$source getLocation] x y
  set repeaters [expr {$distance / $spacing}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set travel [expr {$step * $spacing}]
    set horizontal [expr {abs($root_x - $x)}]
    if {$travel <= $horizontal} {
      set at_x [expr {$x + ($root_x > $x ? $travel : -$travel)}]
      set at_y $y
    } else {
      set at_x $root_x
      set at_y [expr {$y + ($root_y > $y ? 1 : -1) * ($travel - $horizontal)}]
    }
    set repeater [odb::dbInst_create $block $buffer_master readout_clkbuf_feed_$step]
    set repeater_net [odb::dbNet_create $block readout_clk_feed_$step]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $feed_net
    [$repeater findITerm X] connect $repeater_net
    $repeater setLocation $at_x $at_y
    $repeater setPlacementStatus PLACED
    set feed_net $repeater_net
  }
  set root [odb::dbInst_create $block $buffer_master readout_clkbuf_root]
  set root_net [odb::dbNet_create $block readout_clk_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $feed_net
  [$root findITerm X] connect $root_net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  # Clock gates take the root net itself. A gate and the tree below it add about 0.7 ns, so
  # behind a leaf buffer the gated response registers came 0.67 ns after the ungated ones
  # (1.83 against 1.16 ns at the aged slow corner), and rd_rsp_valid missed output setup by
  # 0.039 ns (runs/012). On the root net they come one leaf buffer, about 0.13 ns, earlier.
  set gate_sinks {}
  set register_sinks {}
  foreach item $placed {
    if {[regexp {^sg13g2_(slgcp|lgcp)_} [[[lindex $item 0] getMaster] getName]]} {
      lappend gate_sinks [lindex $item 0]
    } else {
      lappend register_sinks $item
    }
  }
  foreach gate $gate_sinks {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
  }
  set placed $register_sinks
  set count [llength $placed]
  set leaf_index 0
  for {set first 0} {$first < $count} {incr first 8} {
    set group [lrange $placed $first [expr {$first + 7}]]
    set leaf [odb::dbInst_create $block $leaf_master readout_clkbuf_$leaf_index]
    set leaf_net [odb::dbNet_create $block readout_clk_$leaf_index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    set group_x 0
    set group_y 0
    foreach item $group {
      set inst [lindex $item 0]
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      lassign [$inst getLocation] x y
      set group_x [expr {$group_x + $x}]
      set group_y [expr {$group_y + $y}]
    }
    $leaf setLocation [expr {$group_x / [llength $group] - 20000}] [expr {$group_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr leaf_index
  }
  detailed_placement

  # Add delay at the root until the registers' mean is within half a buffer of the target
  set delay_index 0
  while {1} {
    estimate_parasitics -placement
    set earliest 99.0
    set latest 0.0
    set total 0.0
    foreach inst $branch_registers {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $branch_registers]}]
    if {$readout_target - $mean < 0.07 || $delay_index >= 12} {
      break
    }
    set delay [odb::dbInst_create $block $buffer_master readout_clkbuf_delay_$delay_index]
    set delay_net [odb::dbNet_create $block readout_clk_delay_$delay_index]
    $delay_net setSigType CLOCK
    set root_input [$root findITerm A]
    [$delay findITerm A] connect [$root_input getNet]
    $root_input disconnect
    $root_input connect $delay_net
    [$delay findITerm X] connect $delay_net
    $delay setLocation [expr {$root_x - 20000}] $root_y
    $delay setPlacementStatus PLACED
    detailed_placement
    incr delay_index
  }
  puts "readout branch: $leaf_index leaf buffers, [llength $gate_sinks] clock gates on the root,\
    $delay_index delay buffers, register clocks [format %.3f $earliest] to [format %.3f $latest] ns, mean [format %.3f $mean] ns"
  set branch_file [open $::env(REPORTS)/readout_branch.txt w]
  foreach inst $branch_registers {
    puts $branch_file [$inst getName]
  }
  close $branch_file
}

# Remove tree buffers that the branch changes left without a load
# Moving the readout registers onto their branch emptied two leaf buffers of the register
# tree (runs/010), whose nets then stood in the trunk list with no wire.
if {[remove_loadless_clock_buffers [ord::get_db_block]] > 0} {
  estimate_parasitics -placement
}

# Buffer long clock wires left by the branch changes
repair_clock_nets
detailed_placement

# Read the constraints again on the changed trees, since the port budgets follow the mean arrival
estimate_parasitics -placement
read_sdc_strict $::env(FUNC_SDC)
unset_case_analysis $test_controls

# Save the trees for the repair, which runs in a session of its own
# repair_design crashed (signal 11 in dbNetwork::net) in the session that had built and
# edited the trees, and ran cleanly on the same database read in a new session (runs/018).
write_db [stage_db 4_0_tree]
