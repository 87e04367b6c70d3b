# Flow check faults

source flow/common.tcl
read_db [stage_db 2_pdn]
load_libraries
set block [ord::get_db_block]
set failures 0

proc expect_failure {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "PASS: $name rejected: $message"
  } else {
    puts "FAIL: $name passed"
    incr ::failures
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Stack one macro on another
set moved [lindex $macros 1]
set home [$moved getLocation]
set target [[lindex $macros 0] getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $target 0] [lindex $target 1]
expect_failure "overlapping macros" {check_macros}
$moved setLocation {*}$home
$moved setPlacementStatus FIRM

# Cut one macro's ground pin from its net
set pin [[lindex $macros 0] findITerm VSS!]
set ground [$pin getNet]
$pin disconnect
expect_failure "unconnected macro supply" {check_supplies}
$pin connect $ground

# Read a constraint that matches nothing
expect_failure "constraint matching nothing" {read_sdc_strict $::env(BUILD)/fault/unmatched.sdc}

# Leave the register port's registers without a clock
delete_clock [get_clocks reg_clk]
expect_failure "unclocked registers and unconstrained endpoints" {check_constrained}

if {$failures > 0} {
  error "$failures flow checks passed a damaged input"
}
puts "every flow check rejected its damaged input"
