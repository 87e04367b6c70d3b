# Hold repair in shift mode

source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 4_1_cts]
load_signoff_corners
set ::clock_tree_built 1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
read_sdc_strict $::env(SHIFT_SDC)
puts "shift mode before repair"
report_worst_slack -min
report_worst_slack -max

# Repair hold on the chain hops
# One tester clock drives all three ports in this mode, so the hops between flops of
# different trees and from scan_in see the trees' skew, which the functional repair
# does not time.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

# Save, then report
write_db [stage_db 4_cts]
estimate_parasitics -placement
report_stage 4_2_shift
