# Timing model readback at one corner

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

# Read the abstract, the model and a one-instance netlist as the chip team does
say "timing model $::env(LIBERTY)"
foreach file [list $::env(HANDOFF_LEF) $::env(LIBERTY) $::env(WRAPPER) $::env(MODEL_SDC) $::env(FIGURES)] {
  if {![file isfile $file]} {
    fail "input: $file does not exist"
    finish
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
if {[catch {link_design chip} message]} {
  fail "link_design: $message"
  finish
}

# Compare the model's pins with the abstract's
# write_timing_model writes the supply pins as plain inputs without timing, so they are
# reported and not failed.
set master [[ord::get_db] findMaster cir]
set abstract_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend abstract_pins [$mterm getName]
  }
}
set model_pins [lmap pin [get_pins u_cir/*] {get_property $pin lib_pin_name}]
set missing [lmap name $abstract_pins {expr {$name in $model_pins ? [continue] : $name}}]
set extra [lmap name $model_pins {expr {$name in $abstract_pins || $name in $supply_pins ? [continue] : $name}}]
set plain_supplies [lmap name $supply_pins {expr {$name in $model_pins ? $name : [continue]}}]
say "[llength $model_pins] model pins, [llength $abstract_pins] abstract signal pins"
if {[llength $plain_supplies] > 0} {
  say "supply pins in the model as plain inputs: [lsort $plain_supplies]"
}
if {[llength $missing] > 0} {
  fail "the model lacks pins of the abstract: [lrange $missing 0 9]"
}
if {[llength $extra] > 0} {
  fail "the model has pins that the abstract lacks: [lrange $extra 0 9]"
}
set library [get_property [lindex [get_lib_cells */cir] 0] library]
say "library [get_name $library], cell cir"

# Take the clocks and port loads of the plain constraints
# The block's clock insertion is in the model's clock tree arcs, which count only for a
# propagated clock.
set source [open $::env(MODEL_SDC)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(create_clock|set_load) } $line]} {
    eval $line
  }
}
close $source
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]
set rd_inputs [get_ports {rd_req_valid rd_req_addr* rd_rsp_ready}]
set rd_outputs [get_ports {rd_rsp_data* rd_rsp_valid rd_req_ready}]
set_input_delay 0.0 -clock core_clk $rd_inputs
set_output_delay 0.0 -clock core_clk $rd_outputs

# Measure the model as the flat timing was measured
set model {}
foreach port $rd_outputs {
  set end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$end eq ""} {
    fail "the model has no clock to output arc at [get_full_name $port]"
    continue
  }
  dict set model clock_to_output [get_full_name $port] [sta::format_time [$end data_arrival_time] 4]
}
foreach port $rd_inputs {
  set end [lindex [find_timing_paths -from $port -path_delay max] 0]
  if {$end eq ""} {
    fail "the model has no setup arc at [get_full_name $port]"
    continue
  }
  dict set model setup [get_full_name $port] [format %.4f [expr {$period - [sta::format_time [$end slack] 6]}]]
}

# Compare with the flat timing
set tolerance $::env(TOLERANCE_NS)
set source [open $::env(FIGURES)]
set flat {}
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] in {clock_to_output setup}} {
    lassign $line kind name constrained bare
    dict set flat $kind $name [list $constrained $bare]
  }
}
close $source
say "flat figures $::env(FIGURES), tolerance $tolerance ns between the model and the bare flat timing"
say ""
say "kind             port                  model   flat bare   difference   flat constrained"
set worst {}
foreach kind {clock_to_output setup} {
  if {![dict exists $model $kind] || ![dict exists $flat $kind]} {
    fail "no $kind figures"
    continue
  }
  foreach name [lsort -dictionary [dict keys [dict get $model $kind]]] {
    set value [dict get $model $kind $name]
    if {![dict exists $flat $kind $name]} {
      fail "no flat $kind figure for $name"
      continue
    }
    lassign [dict get $flat $kind $name] constrained bare
    set difference [expr {$value - $bare}]
    say [format "%-16s %-18s %9.4f %11.4f %12.4f %18.4f" $kind $name $value $bare $difference $constrained]
    if {abs($difference) > $tolerance} {
      fail "$kind at $name: the model gives $value ns, the flat timing $bare ns"
    }
    if {![dict exists $worst $kind] || $value > [lindex [dict get $worst $kind] 1]} {
      dict set worst $kind [list $name $value $bare $constrained]
    }
  }
}

# Summarize the worst port of each kind
say ""
dict for {kind values} $worst {
  lassign $values name value bare constrained
  say [format "worst %s: %s, model %.4f ns, flat %.4f ns bare and %.4f ns constrained" \
    $kind $name $value $bare $constrained]
}
finish
