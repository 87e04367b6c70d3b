# Four-state, reset and carrier loop checks in Icarus Verilog

VERIFY_OUT ?= build/verify
# The netlist that the four-state run reads: the synthesized one by default, the final
# one from make signoff. It has a name of its own: overriding NETLIST would make the
# flow's stages depend on their own output (make drops the loop and the hash rule fails).
FOURSTATE_NETLIST ?= $(NETLIST)

.PHONY: fourstate fourstate-fault reset-assert reset-assert-fault loop-cycles loop-cycles-fault

# Simulate the RTL and the synthesized netlist with every register unknown at power-up
fourstate: $(FOURSTATE_NETLIST)
	python3 scripts/fourstate.py --out $(VERIFY_OUT)/fourstate_rtl
	python3 scripts/fourstate.py --netlist $(FOURSTATE_NETLIST) --out $(VERIFY_OUT)/fourstate_netlist

# Remove one output register's reset in a copy of each: the check must fail on both
fourstate-fault: $(FOURSTATE_NETLIST)
	if python3 scripts/fourstate.py --fault --out $(VERIFY_OUT)/fourstate_rtl_fault; then \
	  echo "FAIL: fourstate.py passed the RTL with a reset removed"; exit 1; \
	fi
	echo "PASS: fourstate.py rejected the RTL with a reset removed"
	if python3 scripts/fourstate.py --netlist $(FOURSTATE_NETLIST) --fault --out $(VERIFY_OUT)/fourstate_netlist_fault; then \
	  echo "FAIL: fourstate.py passed the netlist with a reset removed"; exit 1; \
	fi
	echo "PASS: fourstate.py rejected the netlist with a reset removed"

# Sweep the fall of adc_rst_n across the adc_clk period on the sample side's gates with cell delays
reset-assert:
	python3 scripts/reset_assert.py --out $(VERIFY_OUT)/reset_assert

# Use a reset synchronizer that asserts its output as soon as the port falls: the check must fail
reset-assert-fault:
	if python3 scripts/reset_assert.py --fault --out $(VERIFY_OUT)/reset_assert_fault; then \
	  echo "FAIL: reset_assert.py passed the sample side with a reset synchronizer that asserts at once"; exit 1; \
	fi
	echo "PASS: reset_assert.py rejected the sample side with a reset synchronizer that asserts at once"

# Count the cycles from the tracked correlator output to the distribution registers
loop-cycles:
	python3 scripts/loop_cycles.py --out $(VERIFY_OUT)/loop_cycles

# Add one register stage in a copy of the RTL: the check must fail
loop-cycles-fault:
	if python3 scripts/loop_cycles.py --fault --out $(VERIFY_OUT)/loop_cycles_fault; then \
	  echo "FAIL: loop_cycles.py passed the RTL with an extra register stage"; exit 1; \
	fi
	echo "PASS: loop_cycles.py rejected the RTL with an extra register stage"
