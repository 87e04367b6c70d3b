# Plain constraints of one mode

source flow/common.tcl
set_thread_count $::env(THREADS)

# Read the layout at the aged slow corner
foreach pattern $::env(LIBS) {
  foreach lib [lsort [glob $pattern]] {
    read_liberty $lib
  }
}
read_db $::env(BUILD)/final.odb
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree built
# The port budgets count from the mean clock arrival on this extracted layout, so the numbers
# written below hold the aged slow corner's clock insertion.
set ::clock_tree_built 1
read_sdc_strict $::env(MODE_SDC)

# Write them out as plain commands
set written $::env(PLAIN_SDC).written
write_sdc -no_timestamp $written
set source [open $written]
set body [read $source]
close $source
file delete $written
set out [open $::env(PLAIN_SDC) w]
puts $out "# Lakeside-CIR constraints from $::env(MODE_SDC)"
puts $out "# Read on the final layout with its parasitics at the aged slow corner and written by write_sdc."
puts $out "# Port delays with a reference pin count from that register's clock arrival."
puts -nonewline $out $body
close $out
puts "wrote $::env(PLAIN_SDC)"
