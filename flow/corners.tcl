# Corners after the tree

# Read the aged slow, fast and unaged slow views
# Hold is repaired on the unaged slow view too, since a new part is faster than the aged view
# and can miss hold where the aged view passes.
proc load_signoff_corners {} {
  set slow_libs [lsort [glob -nocomplain $::env(VIEWS)/*.lib]]
  if {[llength $slow_libs] == 0} {
    error "no aged views in $::env(VIEWS)"
  }
  define_corners slow fast unaged
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(UNAGED_LIBS) {
    read_liberty -corner unaged $lib
  }
  set_corner_rc {slow fast unaged}
}

# Read the constraints with the clocks propagated through the built tree
# The port budgets count from the mean clock arrival that the SDC measures when it is read,
# so the parasitics are estimated first; a stage that gets better parasitics reads it again.
# Stages that edit the routed netlist or extract skip the estimate, since insert_buffer
# and the extractor stop on estimated parasitics (EST-0104), and read the SDC again once
# they have parasitics of their own.
proc load_tree_timing {{estimate 1}} {
  load_signoff_corners
  set ::clock_tree_built 1
  if {$estimate} {
    estimate_parasitics -placement
  }
  read_sdc_strict $::env(FUNC_SDC)
}

# Write setup, hold and electrical reports for a stage
proc report_stage {stage} {
  set reports $::env(REPORTS)
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${stage}_setup_slow.rpt
  foreach corner {fast unaged slow} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  set summary $reports/${stage}_summary.rpt
  set out [open $summary w]
  puts $out "setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]"
  puts $out "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts $out "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
  puts $out "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
  # Take the worst over every path group, not the first group's path
  foreach corner {slow fast unaged} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
    puts $out "hold_wns_$corner [sta::format_time $worst 3]"
  }
  puts $out "cells [llength [get_cells *]]"
  close $out
  report_design_area
  exec cat $summary >@ stdout
}

# Find the clock trunk nets
# Walk each clock tree from its port through buffers, inverters and clock gates. A net whose
# loads are all tree cells is trunk; a net with a register or macro load is a leaf.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  set queue {}
  foreach port {core_clk adc_clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
    lappend queue {*}$next
  }
  return $trunk
}

# Find every net of the clock trees, from the ports through buffers, inverters and gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port {core_clk adc_clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}
