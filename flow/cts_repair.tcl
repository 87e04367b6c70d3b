# Repair after the clock trees

source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 4_0_tree]
load_signoff_corners
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Lift the test control cases while repairing, so that repair_design buffers them
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement

# Repair slews, then setup on the aged slow view
repair_design
repair_setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp
detailed_placement

# Repair hold at every corner
# Most hold misses are at the SRAM inputs, whose hold is long, so delay cells land at the
# SRAM pins.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 20
detailed_placement

# Move the hold cells at the SRAM pins onto their pins
# A delay cell drives weakly, so the one that drives an SRAM pin stands at the pin and
# the wire ahead of it is buffered by repair_design below.
if {$::env(SRAM_HOLD_AT_PINS)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set sram_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      while {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$inst getOrient] eq "R0"} {
          set y [expr {[$sram_box yMin] - 20000}]
        } else {
          set y [expr {[$sram_box yMax] + 16000}]
        }
        $cell setLocation $x $y
        incr moved
        set upstream [[$cell findITerm A] getNet]
        set driver [$upstream getFirstOutput]
        if {$driver eq "NULL" || [llength [$upstream getITerms]] != 2} {
          break
        }
        set cell [$driver getInst]
      }
    }
  }
  puts "delay cells moved onto SRAM pins: $moved"
  detailed_placement
}

# Repair the slews that hold repair left
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Count the hold cells at the SRAM inputs
set delay_cells 0
set sram_delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
    continue
  }
  incr delay_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr sram_delay_cells
        break
      }
    }
  }
}
puts "delay cells $delay_cells, driving SRAM pins $sram_delay_cells"

write_db [stage_db 4_1_cts]

# Report with the test controls held
set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_stage 4_cts
exec echo "delay_cells $delay_cells" >> $::env(REPORTS)/4_cts_summary.rpt
exec echo "sram_delay_cells $sram_delay_cells" >> $::env(REPORTS)/4_cts_summary.rpt

# Report register clock pin slews against the typical limit
# Sign-off holds register clock pins to 150 ps at typical, a corner that the flow does not
# load. The typical-to-slow slew ratio was 0.58 to 0.80 on the 20 worst register clock pins
# of runs/010, and up to 0.86 with placement parasitics, where the wire dominates.
# 150 ps at typical is then 150 / 0.86 = 0.174 ns at the aged slow corner, so the flow
# reports the pins over 0.17 ns. The SRAM clock pins are left out, as in sign-off's count.
set clock_slew_target 0.17
set clock_slew_worst 0.0
set clock_slew_over 0
set slew_file [open $::env(REPORTS)/4_cts_clock_slew.rpt w]
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
    continue
  }
  set slew [get_property $pin slew_max]
  set clock_slew_worst [expr {max($clock_slew_worst, $slew)}]
  if {$slew > $clock_slew_target} {
    puts $slew_file "[get_full_name $pin] [format %.3f $slew]"
    incr clock_slew_over
  }
}
close $slew_file
exec echo "clock_slew_worst [format %.3f $clock_slew_worst]" >> $::env(REPORTS)/4_cts_summary.rpt
exec echo "clock_pins_over_$clock_slew_target $clock_slew_over" >> $::env(REPORTS)/4_cts_summary.rpt
report_clock_latency -include_internal_latency > $::env(REPORTS)/4_cts_latency.rpt
report_clock_skew -setup > $::env(REPORTS)/4_cts_skew.rpt

