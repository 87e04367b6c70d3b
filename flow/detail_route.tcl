# Detailed routing

source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
read_db [stage_db 5_1_grt]
load_tree_timing 0

# Split clock nets above the fanout limit
# The tree builder can leave a root driving more loads than the kit's limit of 8 (the
# reg_clk root drove 16), so the surplus loads get a buffer of their own.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
set trunk_file $::env(REPORTS)/trunk_nets.txt
set trunk [dict create]
foreach name [split [string trim [exec cat $trunk_file]] "\n"] {
  dict set trunk $name 1
}
set split 0
foreach net [clock_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set limit $::env(CTS_CLUSTER_SIZE)
  if {[llength $loads] <= $limit} {
    continue
  }
  set kept [lsort $loads]
  set added 0
  while {[llength $kept] + $added > $limit} {
    set moved [lrange $kept 0 [expr {$limit - 1}]]
    set kept [lrange $kept $limit end]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [get_pins $moved] \
      -buffer_name clock_split_$split -net_name clock_split_$split
    puts "split [$net getName]: [llength $moved] loads moved to clock_split_$split"

    # Keep a split trunk net on the trunk rule and in the trunk list
    if {[dict exists $trunk [$net getName]]} {
      foreach new_net [get_nets clock_split_${split}*] {
        if {[catch {assign_ndr -ndr clock_trunk -net [get_full_name $new_net]} message]} {
          puts "WARNING: trunk rule not assigned to [get_full_name $new_net]: $message"
        }
        exec echo [get_full_name $new_net] >> $trunk_file
      }
    }
    incr added
    incr split
  }
}
detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
puts "clock nets split $split"

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter 64 \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -verbose 1
write_db [stage_db 5_2_route_raw]

# Repair antennas left on the routed wires
check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
for {set round 1} {$round <= 3} {incr round} {
  set violations [ant::antenna_violation_count]
  puts "antenna violations $violations before round $round"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
}

# Report
check_placement -verbose
check_supplies
write_db [stage_db 5_2_route]
