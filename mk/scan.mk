# Scan chain report and shift simulation

DB ?= $(BUILD)/final.odb
SHIFT_NETLIST ?= $(BUILD)/final.v
SCAN_OUT := $(BUILD)/scan
SCAN_DAMAGES := swap sync lockup

.PHONY: scan-report scan-report-fault scan-shift scan-shift-fault

# Trace every chain from scan_in to scan_out
scan-report: $(DB)
	@mkdir -p $(SCAN_OUT) $(LOGS)
	$(OPENROAD_PY) scripts/scan_report.py $(DB) --json $(SCAN_OUT)/chains.json \
	  2>&1 | $(QUIET) | tee $(LOGS)/scan_report.log

# Damage a copy three ways, two scan inputs swapped, a chain ending on a synchronizer's
# first stage and a lockup latch removed: the report must fail on each
scan-report-fault: $(DB)
	@mkdir -p $(SCAN_OUT)/fault $(LOGS)
	for damage in $(SCAN_DAMAGES); do \
	  $(OPENROAD_PY) flow/damage_scan.py $(DB) $(SCAN_OUT)/fault/scan_$$damage.odb $$damage \
	    2>&1 | $(QUIET) | tee $(LOGS)/scan_fault_$$damage.log; \
	  if $(OPENROAD_PY) scripts/scan_report.py $(SCAN_OUT)/fault/scan_$$damage.odb \
	       2>&1 | $(QUIET) | tee -a $(LOGS)/scan_fault_$$damage.log; then \
	    echo "FAIL: scan_report.py passed the chains with damage $$damage"; exit 1; \
	  fi; \
	  echo "PASS: scan_report.py rejected the chains with damage $$damage"; \
	done

# Shift a pattern through every chain of the netlist, at the lengths that the report traced
scan-shift: scan-report $(SHIFT_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SHIFT_NETLIST) --chains $(SCAN_OUT)/chains.json \
	  --out $(SCAN_OUT)/shift --threads $(THREADS) 2>&1 | tee $(LOGS)/scan_shift.log

# Expect chain 0 one flop longer, then shift a netlist with two scan inputs swapped:
# the simulation must fail on each
scan-shift-fault: scan-report $(SHIFT_NETLIST)
	@mkdir -p $(SCAN_OUT)/fault
	if python3 scripts/scan_shift.py --netlist $(SHIFT_NETLIST) --chains $(SCAN_OUT)/chains.json \
	     --out $(SCAN_OUT)/shift --threads $(THREADS) --offset 0:1 2>&1 | tee $(LOGS)/scan_shift_fault.log; then \
	  echo "FAIL: scan_shift.py passed with chain 0 expected one flop longer"; exit 1; \
	fi
	echo "PASS: scan_shift.py rejected chain 0 expected one flop longer"
	$(OPENROAD_PY) flow/damage_scan.py $(DB) $(SCAN_OUT)/fault/shift_swap.odb swap $(SCAN_OUT)/fault/shift_swap.v \
	  2>&1 | $(QUIET) | tee -a $(LOGS)/scan_shift_fault.log
	if python3 scripts/scan_shift.py --netlist $(SCAN_OUT)/fault/shift_swap.v --chains $(SCAN_OUT)/chains.json \
	     --out $(SCAN_OUT)/fault/shift --threads $(THREADS) 2>&1 | tee -a $(LOGS)/scan_shift_fault.log; then \
	  echo "FAIL: scan_shift.py passed the netlist with two scan inputs swapped"; exit 1; \
	fi
	echo "PASS: scan_shift.py rejected the netlist with two scan inputs swapped"
