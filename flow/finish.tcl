# Final database

source flow/common.tcl
source flow/corners.tcl
source flow/macro_diodes.tcl
set_thread_count $::env(THREADS)
read_db [stage_db $::env(FINISH_FROM)]
load_tree_timing 0

# Fill metal to the density rules
if {$::env(DENSITY_FILL)} {
  density_fill -rules $::env(METAL_FILL_RULES)
}

# The pins of the SRAMs' nets without a diode beside them (flow/macro_diodes.tcl)
macro_diode_misses $::env(REPORTS)/6_final_macro_diodes.rpt

# Write the views
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(BUILD)/final.v

# Report on the router's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/final.spef
read_corner_parasitics $::env(BUILD)/final.spef {slow fast unaged}
read_sdc_strict $::env(FUNC_SDC)
report_stage 6_final
report_clock_latency -include_internal_latency > $::env(REPORTS)/6_final_latency.rpt
report_clock_skew -setup > $::env(REPORTS)/6_final_skew.rpt
report_clock_skew -hold >> $::env(REPORTS)/6_final_skew.rpt
