# Repair and detailed placement

source flow/common.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 3_2_stitch]
load_libraries
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Read the constraints, with the test controls free while repairing
# The functional SDC holds scan_en and scan_mode at 0 by case analysis, and neither
# buffer_ports nor repair_design touches a constant net, so the cases are lifted until the
# reports. Their nets are then buffered to the 0.6 ns data transition and the Liberty
# fanout of 8, and the clock nets, which the SDC names, are left to the tree builder.
read_sdc_strict $::env(FUNC_SDC)
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls

# Buffer the ports
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
puts "after repair_design"
report_worst_slack -max
report_tns -max

# Drop the channels' partial blockages before legalizing
# They cap the channel segments beside the macros at CHANNEL_MAX_DENSITY for the global
# placer, which left 5,690 cells (22 % of the segments' area) there in runs/017. The
# legalizer treats them as full blockages: it moved every one of those cells out, 78 um
# at the median and 231 um at most, into the rows beside the segments, which then held up
# to three times the cell area that global placement gave them (46 tiles of 40 by 40 um
# over 90 % used, against 2 before), and the tree, repair and ECO cells found no room
# there. Dropped here, the first legalization moved cells 2.4 um on average instead of
# 11.5 um and left 3 tiles over 90 % (trial P9 of runs/017).
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr dropped
}
puts "channel blockages dropped before legalization: $dropped"

# Legalize, then repair setup on the aged slow views
detailed_placement
estimate_parasitics -placement
# The stock move set stays here: with repair_setup's set this stage removed one buffer,
# and the clock tree stage's repair_design then stopped twice on a stale pin (ORD-2018,
# "Pin is not ITerm or BTerm or modITerm"; runs/015, first attempts of the clean run).
# runs/014's placement, made with the stock set, built its tree with repair_setup (V7).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100
report_buffer_chains
detailed_placement

# Repair the slews that timing repair left, then legalize again
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report with the test controls held
set_case_analysis 0 $test_controls
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $reports/3_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_worst_slack -max > $reports/3_place_summary.rpt
report_tns -max >> $reports/3_place_summary.rpt
report_worst_slack -min >> $reports/3_place_summary.rpt
report_tns -min >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
puts "placed cells [llength [get_cells *]]"
exec echo "cells [llength [get_cells *]]" >> $reports/3_place_summary.rpt
exec cat $reports/3_place_summary.rpt >@ stdout

write_db [stage_db 3_place]
write_def $::env(BUILD)/3_place.def
