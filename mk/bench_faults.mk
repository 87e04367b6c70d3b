# Testbench fault runs

CODE_HOLD_OUT ?= $(BUILD)/fault/code_hold
BENCH_JOBS ?= 3
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_SRAM_MODELS := $(SRAM_DIR)/verilog/$(SRAM_MASTER).v \
                     $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: code-hold-fault

# Accept code writes while running in a copy of the RTL, then write the code mid-image:
# the bench's code hold check must stop the run
code-hold-fault: $(BENCH_RTL) tb/cir_tb.sv $(BENCH_SRAM_MODELS)
	rm -rf $(CODE_HOLD_OUT)
	mkdir -p $(CODE_HOLD_OUT)/rtl
	cp $(BENCH_RTL) $(CODE_HOLD_OUT)/rtl/

# Drop the code registers from the addresses locked while running
	sed -i -e '/|| core_address == ADDR_TRACK$$/{N;s/\n *|| code_address;/;/}' $(CODE_HOLD_OUT)/rtl/cir_regs.sv
	if ! grep -q '|| core_address == ADDR_TRACK;$$' $(CODE_HOLD_OUT)/rtl/cir_regs.sv; then \
	  echo "FAIL: the locked addresses in cir_regs.sv no longer match the fault edit"; exit 1; \
	fi
	diff rtl/cir_regs.sv $(CODE_HOLD_OUT)/rtl/cir_regs.sv || true

# The kit's clock gate model takes its inputs through a specify block, which Verilator
# does not run, so a functional model of the latch gate stands in for it
	printf '%s\n' 'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule' \
	  > $(CODE_HOLD_OUT)/clock_gate.sv

# Build the bench on the copy
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module cir_tb --Mdir $(CODE_HOLD_OUT)/obj -o bench \
	  $(CODE_HOLD_OUT)/clock_gate.sv $(BENCH_SRAM_MODELS) $(addprefix $(CODE_HOLD_OUT)/,$(BENCH_RTL)) \
	  tb/cir_tb.sv > $(CODE_HOLD_OUT)/build.log 2>&1
	test -x $(CODE_HOLD_OUT)/obj/bench

# Run the test that writes the code while an image accumulates
	{ $(CODE_HOLD_OUT)/obj/bench +test=code_write +period_ns=7.2859 || true; } 2>&1 | tee $(CODE_HOLD_OUT)/bench.log
	if grep -q 'BENCH PASS' $(CODE_HOLD_OUT)/bench.log; then \
	  echo "FAIL: the bench passed the RTL that accepts code writes while running"; exit 1; \
	fi
	if ! grep -q 'BENCH FAIL code_write: code hold:' $(CODE_HOLD_OUT)/bench.log; then \
	  echo "FAIL: the bench stopped, but not on the code hold check"; exit 1; \
	fi
	echo "PASS: the code hold check rejected the RTL that accepts code writes while running"
