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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    fail "input: $::env(SPEF) does not exist"
    finish
  }
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "input: could not read the parasitic annotation report"
    finish
  }
  say "parasitics from $::env(SPEF), $unannotated drivers unannotated, $partial partly"
  if {$unannotated + $partial > 0} {
    fail "input: $::env(SPEF) leaves [expr {$unannotated + $partial}] drivers without parasitics"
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

if {$failures == 0} {
  say "PASS no transition above $data_limit ns on data or $clock_limit ns on the clock network at [join [sta::scenes] {, }]"
}
finish
