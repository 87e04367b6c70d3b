# Parasitics of the routed database

source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
read_db [stage_db $::env(EXTRACT_FROM)]
load_tree_timing 0

# Extract in a session of its own
# extract_parasitics rewrites the router's patches into wires that the detailed router
# then rejects (DRT-1010), so the database of this session is never written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/$::env(EXTRACT_FROM).spef
