# Transition report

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
  $::env(REPORT) : "$::env(REPORTS)/transition_report.txt"}]
set data_limit [expr {[info exists ::env(DATA_SLEW_LIMIT)] ? $::env(DATA_SLEW_LIMIT) : 0.6}]
set clock_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.3}]
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  fail "input: no database (set DB to an .odb file)"
  finish
}
say "transition report on $::env(DB)"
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

# Collect the pins and the clock network
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin_error port $port]
}
set clock_pins {}
foreach pin $pins {
  if {[sta::is_clock $pin]} {
    dict set clock_pins $pin 1
  }
}
say "[llength $pins] pins, [dict size $clock_pins] in the clock network"
if {[dict size $clock_pins] == 0} {
  fail "no clock network found"
  finish
}
say "limits: data $data_limit ns, clock network $clock_limit ns"

# Check every pin at every corner
# OpenSTA judged register clock pins against the 0.6 ns design limit, not the SDC's
# -clock_path limit, so the clock network is checked here against its own limit directly.
say ""
say [format "%-7s %9s %8s %9s %8s %6s  %s" corner "data ns" "misses" "clock ns" "misses" "sta" "worst clock pin"]
set rows {}
foreach scene [sta::scenes] {
  set scene_object [sta::find_scene $scene]
  set worst [dict create data 0.0 clock 0.0]
  set worst_pin [dict create data "" clock ""]
  set misses [dict create data 0 clock 0]
  set violators [dict create data {} clock {}]
  foreach pin $pins {
    set kind [expr {[dict exists $clock_pins $pin] ? "clock" : "data"}]
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene_object max 0 4])}]
      }
    }
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind [get_full_name $pin]
    }
    if {$slew > $limit} {
      dict incr misses $kind
      set net [get_nets -quiet -of_objects $pin]
      set net_name [expr {$net eq "" || $net eq "NULL" ? "-" : [get_full_name $net]}]
      dict lappend violators $kind [list $slew [get_full_name $pin] $net_name]
    }
  }

  # Count OpenSTA's own limit violations, Liberty's and the SDC's
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene
  set sta_report [sta::redirect_string_end]
  set sta_misses [regexp -all -line {\(VIOLATED\)\s*$} $sta_report]

  say [format "%-7s %9.3f %8d %9.3f %8d %6d  %s" $scene [dict get $worst data] [dict get $misses data] \
    [dict get $worst clock] [dict get $misses clock] $sta_misses [dict get $worst_pin clock]]
  lappend rows [list $scene $worst $worst_pin $misses $violators $sta_misses]
}

# List the worst pin of each of the ten worst nets
foreach row $rows {
  lassign $row scene worst worst_pin misses violators sta_misses
  foreach kind {data clock} {
    set listed {}
    foreach item [lsort -real -decreasing -index 0 [dict get $violators $kind]] {
      lassign $item slew pin net_name
      if {[dict exists $listed $net_name]} {
        continue
      }
      dict set listed $net_name 1
      say [format "  %-7s %-5s %7.3f  %s (net %s)" $scene $kind $slew $pin $net_name]
      if {[dict size $listed] == 10} {
        break
      }
    }
    if {[dict get $misses $kind] > 0} {
      fail "$scene: [dict get $misses $kind] $kind pins above [expr {$kind eq "clock" ? $clock_limit : $data_limit}] ns, worst [format %.3f [dict get $worst $kind]] ns at [dict get $worst_pin $kind]"
    }
  }
  if {$sta_misses > 0} {
    fail "$scene: $sta_misses slew limit violations in report_check_types"
  }
}

# List every pin above its limit in the report file only
# The log keeps the ten worst nets of each kind. A weak net outside those must still be
# found by name, so the file lists every pin.
set listed_pins 0
lappend report_lines "" "every pin above its limit"
foreach row $rows {
  lassign $row scene worst worst_pin misses violators sta_misses
  foreach kind {data clock} {
    foreach item [lsort -real -decreasing -index 0 [dict get $violators $kind]] {
      lassign $item slew pin net_name
      lappend report_lines [format "  %-7s %-5s %7.3f  %s (net %s)" $scene $kind $slew $pin $net_name]
      incr listed_pins
    }
  }
}
puts "$listed_pins pins above their limits listed in $report_path"

if {$failures == 0} {
  say "PASS no transition above $data_limit ns on data or $clock_limit ns on the clock network at [join [sta::scenes] {, }]"
}
finish
