# Block timing model at one corner

source flow/common.tcl
set_thread_count $::env(THREADS)

# Read the layout with this corner's views only
# With several corners loaded, write_timing_model gives the fast corner the slow delays.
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

# Read the constraints without driving cells and port delays
# A driving cell on the clock port would add its delay to every arc of the model.
read_sdc_strict $::env(MODEL_SDC)

# Write the model
write_timing_model -library_name cir_$::env(CORNER) -cell_name cir $::env(LIBERTY)
puts "wrote $::env(LIBERTY)"
