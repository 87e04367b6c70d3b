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

# Build the trees
# Leaf clusters hold at most 8 sinks, the kit's fanout limit. The trees get no rule of the
# tree builder's own, since repair after the tree fails on its rules. The trunk rule is
# assigned once repair is done.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Read the constraints again with the clocks propagated
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
# Lift the test control cases while repairing, so that repair_design buffers them
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS)/4_cts_latency.rpt
report_clock_skew -setup > $::env(REPORTS)/4_cts_skew.rpt
puts "after the tree"
report_worst_slack -max
report_worst_slack -min

# Repair slews, then setup on the aged slow view
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp
detailed_placement

# Repair hold at every corner
# Most hold misses are at the SRAM inputs, whose hold is long, so delay cells land at the
# SRAM pins.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -skip_last_gasp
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
report_clock_latency -include_internal_latency > $::env(REPORTS)/4_cts_latency.rpt
report_clock_skew -setup > $::env(REPORTS)/4_cts_skew.rpt

