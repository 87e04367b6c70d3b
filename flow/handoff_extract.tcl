# Hand-off parasitics

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/final.odb

# Extract the final layout in a session of its own
# The extraction rewrites the router's patches, so this session's database is never written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "wrote $::env(HANDOFF_SPEF)"
