# Lakeside-CIR scan shift mode

# Clocks
# Drive all three clock ports from one 20 MHz tester clock, in phase. The clocks keep their
# port names and are timed as one synchronous group while shifting.
create_clock -name core_clk -period 50.0 -waveform {0 25} [get_ports core_clk]
create_clock -name adc_clk -period 50.0 -waveform {0 25} [get_ports adc_clk]
create_clock -name reg_clk -period 50.0 -waveform {0 25} [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 1.5 [all_clocks]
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
# Hold scan_mode high, which bypasses the reset synchronizers, and scan_en high, which
# selects the scan data of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data* rd_img_done rd_img_sel}]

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

# Count each input's earliest change from the clock edge at the block's clock port, and
# every other delay from the mean clock arrival.
# Give the tester 40% of the period each way at the scan ports. The chip's scan routing
# and pads sit outside this block, and 30 ns inside is far more than the first and last
# chain hops need.
set core_outside [at_mean_arrival core_clk]
set core_port_edge [expr {-[earliest_mean_arrival core_clk]}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 20.0 $scan_inputs
set_input_delay {*}$core_outside -min $core_port_edge $scan_inputs
set_output_delay {*}$core_outside -max 20.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Hold the functional ports to the same share of the tester period on their own clocks.
set rd_inputs [get_ports {rd_req_valid rd_req_addr* rd_rsp_ready rd_img_release}]
set rd_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data* rd_img_done rd_img_sel}]
set_input_delay {*}$core_outside -max 20.0 $rd_inputs
set_input_delay {*}$core_outside -min $core_port_edge $rd_inputs
set_output_delay {*}$core_outside -max 20.0 $rd_outputs
set_output_delay {*}$core_outside -min 0.0 $rd_outputs

set adc_outside [at_mean_arrival adc_clk]
set smp_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$adc_outside -max 20.0 $smp_inputs
set_input_delay {*}$adc_outside -min [expr {-[earliest_mean_arrival adc_clk]}] $smp_inputs

set reg_outside [at_mean_arrival reg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$reg_outside -max 20.0 $cfg_inputs
set_input_delay {*}$reg_outside -min [expr {-[earliest_mean_arrival reg_clk]}] $cfg_inputs
set_output_delay {*}$reg_outside -max 20.0 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs

# Crossings
# While shifting, every flop is a scan flop that takes its scan input, so the functional
# inputs of the crossings' capture registers carry nothing. Skip their hold, as in
# functional mode, where these are bounded crossings. Repaired here, they took up to five
# delay cells into the FIFO's read multiplexer, which the core's own read path shares.
set fifo_entries [get_cells u_fifo.entry*]
set fifo_read [get_pins {u_fifo.rd_word*/D u_fifo.rd_gap*/D}]
set_false_path -hold -from $fifo_entries -to $fifo_read
set held_access [get_cells {u_regs.held_write* u_regs.held_address* u_regs.held_data*}]
set core_access [get_pins {u_regs.core_write*/D u_regs.core_address*/D u_regs.core_data*/D}]
set_false_path -hold -from $held_access -to $core_access
set held_read_data [get_cells u_regs.read_data*]
set_false_path -hold -from $held_read_data -to [get_pins u_regs.cfg_rdata*/D]

# Skip hold into the synchronizers' first stages for the same reason.
set adc_to_core_sync [get_pins {u_fifo.g_write_sync*.u_sync.stage*/D u_fifo.g_count_sync*.u_*_sync.stage*/D}]
set_false_path -hold -from [get_clocks adc_clk] -to $adc_to_core_sync
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_regs.u_request_sync.stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo.g_read_sync*.u_sync.stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_ack_sync.stage*/D]

# Asynchronous resets
# Launch core_rst_n from core_clk so that the first stages of the core-down synchronizers,
# whose D it drives, count as constrained. The bound below governs.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
# Launch adc_rst_n and reg_rst_n from their own clocks for the same reason, at the first
# stages of their reset synchronizers.
set_input_delay 0.0 -clock adc_clk [get_ports adc_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# Bound each reset port by the tester period. With scan_mode high it reaches every flop
# of its domain directly, and the tester holds it inactive while shifting.
set reset_ports [get_ports {core_rst_n adc_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports 50.0
# Skip hold on the reset ports, which do not change while shifting.
set_false_path -hold -from $reset_ports
