# Lakeside-CIR functional mode

# Clocks
create_clock -name core_clk -period 7.2859 [get_ports core_clk]
create_clock -name adc_clk -period 8.0128 [get_ports adc_clk]
create_clock -name reg_clk -period 26.0416 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2186 [get_clocks core_clk]
set_clock_uncertainty -setup 0.2404 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.7813 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate clock-network cells a further 3% either way for uneven aging of gated branches.
set_timing_derate -early -clock [expr {0.95 * 0.97}] -cell_delay
set_timing_derate -late -clock [expr {1.05 * 1.03}] -cell_delay

# Transition limits
set_max_transition 0.6 [current_design]
set_max_transition -clock_path 0.3 [all_clocks]

# Test controls
# Hold scan_mode and scan_en low in functional mode. The kit's scan flops check SCD
# unconditionally, so the stitched chains stay timed for hold with the enable held.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set rd_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data* rd_img_done rd_img_sel}]
set_load 0.010 [all_outputs]
set_load 0.020 $rd_outputs

# Asynchronous resets
# Launch core_rst_n from core_clk so that the first stages of the core-down synchronizers
# in adc_clk and reg_clk, whose D it drives, count as constrained. The bound below governs.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]

# Bound core_rst_n by the core period, the shortest of the domains it reaches. It feeds
# the core reset synchronizer and the core-down synchronizers in adc_clk and reg_clk.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 7.2859
# Skip hold on core_rst_n, whose assertion and release are resynchronized.
set_false_path -hold -from [get_ports core_rst_n]

# Launch adc_rst_n and reg_rst_n from their own clocks, as core_rst_n, so that the first
# stages of their reset synchronizers, whose D each drives, count as constrained.
set_input_delay 0.0 -clock adc_clk [get_ports adc_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# Bound adc_rst_n by the adc_clk period. It feeds only the adc_clk reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports adc_rst_n] 8.0128
# Skip hold on adc_rst_n, whose assertion and release are resynchronized.
set_false_path -hold -from [get_ports adc_rst_n]

# Bound reg_rst_n by the reg_clk period. It feeds only the reg_clk reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 26.0416
# Skip hold on reg_rst_n, whose assertion and release are resynchronized.
set_false_path -hold -from [get_ports reg_rst_n]

# adc_clk to core_clk
# Bound the write pointer by the core period, which is shorter than the adc period, so
# the Gray bits reach the first stages less than one write apart.
set write_pointer_sync [get_pins u_fifo.g_write_sync*.u_sync.stage*/D]
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to $write_pointer_sync 7.2859
# Skip hold into the write pointer synchronizers, whose capture edge is unrelated.
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync

# Bound the Gray overflow and dropped counts by the core period, for the same reason as the pointer.
set count_sync [get_pins u_fifo.g_count_sync*.u_*_sync.stage*/D]
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to $count_sync 7.2859
# Skip hold into the count synchronizers, whose capture edge is unrelated.
set_false_path -hold -from [get_clocks adc_clk] -to $count_sync

# Bound the FIFO entries by one core period. The core reads an entry only after the
# synchronized write pointer shows it, two or more core cycles after it was written.
set fifo_entries [get_cells u_fifo.entry*]
set_max_delay -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk] 7.2859
# Skip hold from the FIFO entries, which are stable whenever the core reads them.
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# core_clk to adc_clk
# Bound the read pointer by the core period, which is its source period and the shorter
# one, so the Gray bits reach the first stages less than one read apart.
set read_pointer_sync [get_pins u_fifo.g_read_sync*.u_sync.stage*/D]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync 7.2859
# Skip hold into the read pointer synchronizers, whose capture edge is unrelated.
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# reg_clk to core_clk
# Bound the registered request by the core period, its destination period.
set request_sync [get_pins u_regs.u_request_sync.stage*/D]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync 7.2859
# Skip hold into the request synchronizer, whose capture edge is unrelated.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Bound the held access by one core period. It loads when a transfer starts and is
# used only after the request has passed the two core synchronizer stages.
set held_access [get_cells {u_regs.held_write* u_regs.held_address* u_regs.held_data*}]
set_max_delay -ignore_clock_latency -from $held_access -to [get_clocks core_clk] 7.2859
# Skip hold from the held access, which is stable whenever the core uses it.
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# core_clk to reg_clk
# Bound the acknowledge by the reg_clk period, its destination period.
set ack_sync [get_pins u_regs.u_ack_sync.stage*/D]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $ack_sync 26.0416
# Skip hold into the acknowledge synchronizer, whose capture edge is unrelated.
set_false_path -hold -from [get_clocks core_clk] -to $ack_sync

# Bound the held read data by the reg_clk period. It loads before the acknowledge rises
# and is sampled only after the acknowledge has passed the two reg_clk synchronizer stages.
set held_read_data [get_cells u_regs.read_data*]
set_max_delay -ignore_clock_latency -from $held_read_data -to [get_clocks reg_clk] 26.0416
# Skip hold from the held read data, which is stable whenever the register port samples it.
set_false_path -hold -from $held_read_data -to [get_clocks reg_clk]

# Code register to the first sum-tree stage
# The code is written only while the block is stopped (writes while running are refused),
# and the block starts running only after a later register port access has passed the
# request synchronizer, many core cycles after the last code write. A lane therefore never
# uses a first-stage count taken within two cycles of a code change, so these paths get
# two cycles. The testbench asserts that the code never changes while the block runs.
set code_registers [get_cells {u_regs.u_code_west.code_* u_regs.u_code_east.code_*}]
set first_sum_stage [get_cells {g_lane*.u_lane.u_sum_tree.group_*}]
set_multicycle_path -setup 2 -from $code_registers -to $first_sum_stage
# Keep the hold check of those paths at the launch edge, as for a single-cycle path.
set_multicycle_path -hold 1 -from $code_registers -to $first_sum_stage

# Scan chain hops between clocks
# Two chains start in adc_clk and reg_clk and continue in core_clk through a lockup latch,
# and their first flops take scan_in, which is timed on core_clk. These hops carry data only
# in shift mode, where one tester clock drives all three ports. The kit's scan flops check
# SCD with scan_en held low, so the hops are bounded here like any other crossing. The
# lockups exist only once the chains are stitched after global placement.
set scan_heads [get_clocks {adc_clk reg_clk}]
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to $scan_heads 7.2859
# Skip hold from scan_in into adc_clk and reg_clk, unrelated clocks in this mode.
set_false_path -hold -from [get_ports scan_in*] -to $scan_heads
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  # Bound the lockup latches into core_clk by the core period.
  set_max_delay -ignore_clock_latency -from $lockups -to [get_clocks core_clk] 7.2859
  # Skip hold from the lockups into core_clk, an unrelated clock in this mode.
  set_false_path -hold -from $lockups -to [get_clocks core_clk]
}

# Port budgets
source /opt/signoff/sdc.tcl

# Earliest mean clock arrival over the loaded corners, 0 before the tree
# A minimum input delay of its negative against the reference pin counts from the clock
# port, exactly at the fastest loaded corner, so at every corner when one is loaded.
proc earliest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set earliest 0.0
  set first 1
  foreach corner [dict keys $means] {
    set mean [mean_clock_arrival $clock $corner]
    if {$first || $mean < $earliest} {
      set earliest $mean
      set first 0
    }
  }
  return $earliest
}

# Readout port on core_clk
# The ranging engine launches the inputs from the core_clk edge at the block's clock port,
# so their earliest and latest changes both count from that edge, with no reference pin:
# setup gets no credit for the block's insertion and hold none either.
set core_outside [at_mean_arrival core_clk]
set rd_inputs [get_ports {rd_req_valid rd_req_addr* rd_rsp_ready rd_img_release}]
set_input_delay -clock core_clk -max 4.74 $rd_inputs
set_input_delay -clock core_clk -min 0.0 $rd_inputs

# Add the mean core_clk insertion to the readout output budget, the largest over the loaded
# corners, so that the outputs get no credit for it. The ranging engine's clock is not known
# to arrive that much later than the core_clk port. Before the tree the insertion is 0.
set readout_insertion 0.0
lassign [::clock_arrival::measure core_clk] name pins means
foreach corner [dict keys $means] {
  set insertion [mean_clock_arrival core_clk $corner]
  set readout_insertion [expr {max($readout_insertion, $insertion)}]
}
set_output_delay {*}$core_outside -max [expr {4.74 + $readout_insertion}] $rd_outputs
set_output_delay {*}$core_outside -min 0.0 $rd_outputs

# Scan ports on core_clk, which carry no functional data
# An input's latest change counts from the mean clock arrival, as sign-off's default port
# budget of 40% of the period does, and its earliest from the clock edge at the block's
# clock port, so that hold gets no credit for the block's insertion.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 2.9144 $scan_inputs
set_input_delay {*}$core_outside -min [expr {-[earliest_mean_arrival core_clk]}] $scan_inputs
set_output_delay {*}$core_outside -max 2.9144 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Sample input on adc_clk
set adc_outside [at_mean_arrival adc_clk]
set smp_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$adc_outside -max 3.606 $smp_inputs
set_input_delay {*}$adc_outside -min [expr {-[earliest_mean_arrival adc_clk]}] $smp_inputs

# Register port on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$reg_outside -max 10.4167 $cfg_inputs
set_input_delay {*}$reg_outside -min [expr {-[earliest_mean_arrival reg_clk]}] $cfg_inputs
set_output_delay {*}$reg_outside -max 10.4167 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs
