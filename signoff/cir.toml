# Lakeside-CIR sign-off
include = ["signoff/cir.limits.toml", "signoff/cir.power.toml"]
design = "design.json"

[files]
synth = "build/cir/1_synth.v"
odb = "build/cir/final.odb"
gds = "build/cir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners
# The slow corner times the aged views that scripts/derive_views.py derives from the kit.
[[corner]]
name = "slow_1p08V_125C"
lib = "build/views/sg13g2_stdcell_aged15y_slow_1p08V_125C.lib"

# Check hold at the slow corner on the unaged kit views too, where cells are faster.
[[corner]]
name = "slow_unaged_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Time the typical and fast corners on the kit's cell views, which the flow and the hand-off
# read, rather than the flow platform's older copies.
[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[macro.lib]
slow_1p08V_125C = "build/views/RM_IHPSG13_2P_256x32_c2_bm_bist_aged15y_slow_1p08V_125C.lib"
slow_unaged_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# Port budgets
# Give the tester 40% of the shift period each way at every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in func, held at 40 % of the core period each way; they carry no
# functional data, and scan_en is held low in this mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9144]
output_ns = [0.0, 2.9144]

# Readout port registers on a branch of their own
[[timing.offset]]
name = ["u_readout.request_valid*", "u_readout.request_address*", "u_readout.rd_req_ready*",
        "u_readout.rd_rsp_valid*", "u_readout.rd_rsp_data*", "u_readout.skid_valid*",
        "u_control.release_seen*", "u_control.image_done_event*", "u_control.image_sel*"]
reason = "every rd_ port register is clocked from a branch of its own (flow/cts.tcl, READOUT_CLOCK_INSERTION_NS), whose mean insertion the plan derives from the output budget, which counts core_clk insertion, and the rd_rsp_ready input path, which gets the mean insertion as credit"

# Crossings between adc_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.write_binary[4]*"]
reason = "Gray-coded FIFO write pointer into core_clk; synthesis shares its top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray*", "u_fifo.read_binary[4]*"]
reason = "Gray-coded FIFO read pointer into adc_clk; synthesis shares its top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_gray*", "u_fifo.overflow_binary[7]*", "u_fifo.dropped_gray*", "u_fifo.dropped_binary[7]*"]
reason = "Gray-coded overflow and dropped counts into core_clk; synthesis shares each top bit with its binary count"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Crossings between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "registered cfg_req, a level of the four-phase handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core"]
reason = "acknowledge level of the four-phase handshake into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write*", "u_regs.held_address*", "u_regs.held_data*"]
reason = "access held from the start of a transfer, used on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "read data held by the core, loaded into cfg_rdata on the synchronized rising acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_adc_core_sync.stage*", "u_reg_core_sync.stage*"]
reason = "core reset level, passed into adc_clk and reg_clk to block their side of each crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "sampled by the core_clk reset synchronizer, whose two stages assert and release the core_clk reset at clock edges, so the port reaches only synchronizer first stages"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
modes = ["func"]
reason = "sampled by the adc_clk reset synchronizer, whose two stages assert and release the adc_clk reset at clock edges, so the port reaches only synchronizer first stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "sampled by the reg_clk reset synchronizer, whose two stages assert and release the reg_clk reset at clock edges, so the port reaches only synchronizer first stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives each reset directly; it holds them inactive while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low until then"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from adc_clk or reg_clk into core_clk; each holds the last flop's data for half a cycle while shifting"

[power]
workload = "test=workload"
