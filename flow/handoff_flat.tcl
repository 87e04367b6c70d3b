# Flat readout timing at one corner

source flow/common.tcl
set_thread_count $::env(THREADS)

# Read the final database with this corner's views and the hand-off parasitics
puts "flat timing at $::env(CORNER)"
if {[llength $::env(LIBS)] == 0} {
  error "no views for corner $::env(CORNER)"
}
foreach pattern $::env(LIBS) {
  foreach lib [lsort [glob $pattern]] {
    read_liberty $lib
  }
}
read_db $::env(BUILD)/final.odb
read_spef $::env(HANDOFF_SPEF)

# Check the annotation
# The SRAMs' port B read data is unused, so those outputs drive nothing and carry no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "could not read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1 || ([llength $net] == 1 &&
      [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
    puts "unannotated driver with a load: $name"
    incr loaded
  }
}
if {$loaded > 0} {
  error "$loaded drivers with a load have no parasitics in $::env(HANDOFF_SPEF)"
}
puts "$unannotated drivers without parasitics, none of them with a load"

# Read the model's constraints and time the readout ports from the core_clk port
read_sdc_strict $::env(MODEL_SDC)
set period [get_property [get_clocks core_clk] period]
set rd_inputs [get_ports {rd_req_valid rd_req_addr* rd_rsp_ready}]
set rd_outputs [get_ports {rd_rsp_data* rd_rsp_valid rd_req_ready}]
set_input_delay 0.0 -clock core_clk $rd_inputs
set_output_delay 0.0 -clock core_clk $rd_outputs

# Measure clock to output and input setup, as constrained and then bare
# write_timing_model leaves out the derates and the clock uncertainty, so the bare figures are
# the ones that the model must match.
set figures {}
foreach state {constrained bare} {
  if {$state eq "bare"} {
    foreach side {-early -late} {
      foreach path {-clock -data} {
        set_timing_derate $side $path 1.0 -cell_delay
        set_timing_derate $side $path 1.0 -net_delay
      }
    }
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold 0.0 [all_clocks]
  }
  foreach port $rd_outputs {
    set name [get_full_name $port]
    set end [lindex [find_timing_paths -to $port -path_delay max] 0]
    dict set figures clock_to_output $name $state [sta::format_time [$end data_arrival_time] 4]
  }
  foreach port $rd_inputs {
    set name [get_full_name $port]
    set end [lindex [find_timing_paths -from $port -path_delay max] 0]
    dict set figures setup $name $state [format %.4f [expr {$period - [sta::format_time [$end slack] 6]}]]
  }
}

# Write the figures
set out [open $::env(FIGURES) w]
puts $out "period core_clk $period"
dict for {kind ports} $figures {
  dict for {name values} $ports {
    puts $out "$kind $name [dict get $values constrained] [dict get $values bare]"
  }
}
close $out
puts "wrote $::env(FIGURES)"
