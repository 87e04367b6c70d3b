# Clock skew and insertion report

source flow/common.tcl
source flow/corners.tcl

set report_lines {}
set failures 0
proc say {text} {
  puts $text
  lappend ::report_lines $text
}
proc fail {reason} {
  say "FAIL $reason"
  incr ::failures
}
proc finish {} {
  file mkdir [file dirname $::report_path]
  set out [open $::report_path w]
  puts $out [join $::report_lines "\n"]
  close $out
  puts "report written to $::report_path"
  exit [expr {$::failures > 0}]
}

# Read the inputs
# OpenROAD passes no arguments to a Tcl script, so make hands them over in the environment.
set report_path [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ?
  $::env(REPORT) : "$::env(REPORTS)/clock_report.txt"}]
set clock_ports {core_clk adc_clk reg_clk}
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  fail "input: no database (set DB to an .odb file)"
  finish
}
say "clock report on $::env(DB)"
read_db $::env(DB)
load_tree_timing

# Annotate parasitics
# A driver whose net has no load and no wire, such as an SRAM's unused port-B read output,
# gets no parasitics from the extractor, and the timer lists it as unannotated even when the
# pin is left open. It is counted and listed, not failed. Every other driver without
# parasitics fails, and so does one whose loads are only partly annotated.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    fail "input: $::env(SPEF) does not exist"
    finish
  }
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # Read the drivers and loads that the timer lists
  set counts {}
  set drivers [dict create unannotated {} partial {}]
  set partial_loads {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      dict lappend drivers $section $pin
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> pin]} {
      dict lappend partial_loads [lindex [dict get $drivers partial] end] $pin
    } elseif {[string trim $line] ne ""} {
      fail "input: unexpected line in the parasitic annotation report: $line"
      finish
    }
  }
  if {[dict size $counts] != 2 ||
      [llength [dict get $drivers unannotated]] != [dict get $counts unannotated] ||
      [llength [dict get $drivers partial]] != [dict get $counts partial]} {
    fail "input: could not read the parasitic annotation report"
    finish
  }
  say "parasitics from $::env(SPEF), [dict get $counts unannotated] drivers unannotated,\
    [dict get $counts partial] partly"

  # Sort the unannotated drivers by their nets
  set block [ord::get_db_block]
  set unloaded {}
  set unloaded_count 0
  foreach pin [dict get $drivers unannotated] {
    set slash [string last / $pin]
    if {$slash < 0} {
      set owner "port $pin"
      set term [$block findBTerm $pin]
    } else {
      set owner [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $owner]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      fail "input: unannotated driver $pin is not in the database"
      continue
    }

    # Count an output left open like one on a net without load and wire
    set net [$term getNet]
    if {$net eq "NULL"} {
      dict lappend unloaded $owner [string range $pin [expr {$slash + 1}] end]
      incr unloaded_count
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {INPUT INOUT} && $iterm ne $term} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT} && $bterm ne $term} {
        incr loads
      }
    }
    set wired [expr {[$net getWire] ne "NULL"}]
    if {$loads == 0 && !$wired} {
      dict lappend unloaded $owner [string range $pin [expr {$slash + 1}] end]
      incr unloaded_count
    } elseif {$wired} {
      fail "input: $pin drives [$net getName], which has wire but no parasitics"
    } else {
      fail "input: $pin drives [$net getName], which has $loads loads but no wire"
    }
  }
  foreach pin [dict get $drivers partial] {
    set missing [expr {[dict exists $partial_loads $pin] ? [dict get $partial_loads $pin] : {}}]
    fail "input: $pin is partly annotated, [llength $missing] loads without parasitics: [join $missing { }]"
  }

  # List the drivers that carry no load and no wire
  say "drivers with no load and no wire, or left open, counted and listed but not failed: $unloaded_count"
  dict for {owner pins} $unloaded {
    say "  $owner: [join [lsort -dictionary $pins] { }]"
  }
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

# Walk each tree in the database
# Count the buffers and inverters between the port and the sinks, and the largest fanout of
# a clock net, which stays at the cluster size once the tree is built.
say ""
say [format "%-9s %8s %6s %6s %11s" clock buffers gates sinks "max fanout"]
foreach port $clock_ports {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "input: no clock port $port with a net"
    finish
  }
  set buffers 0
  set gates 0
  set sinks 0
  set max_fanout 0
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      incr fanout
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master -> kind]} {
        if {$kind eq "buf" || $kind eq "inv"} {
          incr buffers
        } else {
          incr gates
        }
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set max_fanout [expr {max($max_fanout, $fanout)}]
  }
  say [format "%-9s %8d %6d %6d %11d" $port $buffers $gates $sinks $max_fanout]
  dict set tree $port [dict create buffers $buffers sinks $sinks max_fanout $max_fanout]
  if {$sinks == 0} {
    fail "$port: no sinks"
  } elseif {$buffers == 0} {
    fail "$port: tree not built, no buffer between the port and its $sinks sinks"
  }
}

# Sort the clock pins
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    }
  }
}
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $macro_masters $cell]} {
    lappend macro_pins $pin
  } elseif {![regexp {^sg13g2_(slgcp|lgcp)_} $cell]} {
    lappend register_pins $pin
  }
}
say ""
say "[llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"

# Measure the late arrival of each clock pin's rising edge
# Arrivals are taken pin by pin from the timer's paths, because report_clock_skew mixes the
# late launch with the early capture and reads far more skew than the pins' spread.
sta::worst_slack_cmd max
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> scene clock source mode]} {
        continue
      }
      if {$mode ne "prop"} {
        dict set ::ideal_clocks $clock 1
      }
      set edge_time [expr {$source eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
      set arrival [expr {[$path arrival] * 1e9 - $edge_time}]
      if {![dict exists $found $clock $scene $pin] || $arrival > [dict get $found $clock $scene $pin]} {
        dict set found $clock $scene $pin $arrival
      }
    }
    $paths finish
  }
  return $found
}
set ideal_clocks {}
set register_arrivals [arrivals $register_pins]
set macro_arrivals [arrivals $macro_pins]
foreach clock [dict keys $ideal_clocks] {
  fail "$clock: ideal, not propagated"
}

proc spread {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high]
}

# Tabulate each clock and corner
say ""
say "late arrival of the rising clock edge at each pin, ns"
say [format "%-9s %-7s %6s %7s %7s %7s %7s   %6s %7s %7s %7s   %s" clock corner \
  registers min mean max skew macros min mean max "macro - register mean"]
foreach port $clock_ports {
  if {![dict exists $register_arrivals $port] && ![dict exists $macro_arrivals $port]} {
    fail "$port: no register or macro clock pin reached"
    continue
  }
  foreach scene [sta::scenes] {
    set registers [expr {[dict exists $register_arrivals $port $scene] ?
      [dict values [dict get $register_arrivals $port $scene]] : {}}]
    set macros [expr {[dict exists $macro_arrivals $port $scene] ?
      [dict values [dict get $macro_arrivals $port $scene]] : {}}]
    if {[llength $registers] == 0} {
      say [format "%-9s %-7s %6d" $port $scene 0]
      fail "$port: no register clock pin at $scene"
      continue
    }
    lassign [spread $registers] count low mean high
    set line [format "%-9s %-7s %6d %7.3f %7.3f %7.3f %7.3f" $port $scene $count $low $mean $high \
      [expr {$high - $low}]]
    if {[llength $macros] > 0} {
      lassign [spread $macros] macro_count macro_low macro_mean macro_high
      append line [format "   %6d %7.3f %7.3f %7.3f   %+.3f (%+.3f to %+.3f)" $macro_count $macro_low \
        $macro_mean $macro_high [expr {$macro_mean - $mean}] [expr {$macro_low - $mean}] \
        [expr {$macro_high - $mean}]]
    }
    say $line
  }
}

# Tabulate the readout port registers' own branch against the core_clk registers
say ""
set branch_file $::env(REPORTS)/readout_branch.txt
if {![file exists $branch_file]} {
  fail "input: $branch_file, the tree stage's list of readout branch registers, does not exist"
} else {
  set branch_pins {}
  foreach name [split [string trim [exec cat $branch_file]] "\n"] {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] != 1} {
      fail "readout branch register $name not found"
      continue
    }
    lappend branch_pins $pin
  }
  set branch_arrivals [arrivals $branch_pins]
  say "readout port registers on their branch, late arrival, ns"
  say [format "%-7s %6s %7s %7s %7s %7s   %s" corner registers min mean max skew "branch - core_clk register mean"]
  foreach scene [sta::scenes] {
    if {![dict exists $branch_arrivals core_clk $scene]} {
      fail "readout branch: no register clock pin reached at $scene"
      continue
    }
    lassign [spread [dict values [dict get $branch_arrivals core_clk $scene]]] count low mean high
    lassign [spread [dict values [dict get $register_arrivals core_clk $scene]]] all_count all_low all_mean all_high
    say [format "%-7s %6d %7.3f %7.3f %7.3f %7.3f   %+.3f" $scene $count $low $mean $high \
      [expr {$high - $low}] [expr {$mean - $all_mean}]]
  }
}

# Name the extremes at the slow corner
say ""
foreach port $clock_ports {
  if {![dict exists $register_arrivals $port slow]} {
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 [dict get $register_arrivals $port slow]]
  say "$port slow: earliest [get_full_name [lindex $ranked 0]] [format %.3f [lindex $ranked 1]],\
    latest [get_full_name [lindex $ranked end-1]] [format %.3f [lindex $ranked end]]"
}

if {$failures == 0} {
  say "PASS every clock has a built tree and reaches its sinks at every corner"
}
finish
