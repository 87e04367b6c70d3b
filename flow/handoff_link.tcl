# Netlist and constraints readback

source flow/common.tcl

set lines {}
set failures 0
proc say {text} {
  puts $text
  lappend ::lines $text
}
proc fail {reason} {
  say "FAIL $reason"
  incr ::failures
}
proc finish {} {
  set out [open $::env(SECTION) w]
  puts $out [join $::lines "\n"]
  close $out
  exit [expr {$::failures > 0}]
}

# Link the netlist against the kit's views
say "netlist $::env(HANDOFF_NETLIST) with $::env(PLAIN_SDC)"
foreach file [list $::env(HANDOFF_NETLIST) $::env(PLAIN_SDC)] {
  if {![file isfile $file]} {
    fail "input: $file does not exist"
    finish
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
foreach pattern $::env(LIBS) {
  foreach lib [lsort [glob $pattern]] {
    read_liberty $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
utl::teeStringBegin
set status [catch {link_design cir} message]
set link_log [utl::teeStringEnd]
if {$status} {
  set errors [regexp -all -inline -line {^\[ERROR .*$} $link_log]
  fail "link_design: [expr {[llength $errors] > 0 ? [lindex $errors end] : $message}]"
  finish
}

# Count the instances that found no cell
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set unmapped 0
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    incr unmapped
    if {$unmapped <= 5} {
      fail "instance [get_full_name $cell] has no Liberty cell"
    }
  }
}
if {$unmapped > 5} {
  fail "[expr {$unmapped - 5}] more instances have no Liberty cell"
}
say "linked cir: $instances instances, [llength [get_ports *]] port bits, $unmapped without a Liberty cell"

# Read the plain constraints
if {[catch {read_sdc_strict $::env(PLAIN_SDC)} message]} {
  fail $message
  finish
}
say "read [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
finish
