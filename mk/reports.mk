# Clock trunk, transition and clock reports

DB ?= $(BUILD)/final.odb
PLACED_DB ?= $(BUILD)/3_place.odb
REPORT_SPEF ?= $(if $(filter $(BUILD)/final.odb,$(DB)),$(BUILD)/final.spef)
REPORT_FAULTS := $(BUILD)/fault
TRUNK_LIST = $(wildcard $(REPORTS)/trunk_nets.txt)

.PHONY: trunk-report trunk-report-fault transition-report transition-report-fault clock-report clock-report-fault

# Measure the trunk wire by layer and width
trunk-report: $(DB)
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD_PY) scripts/trunk_report.py $(DB) $(if $(TRUNK_LIST),--expected $(TRUNK_LIST)) \
	  --report $(REPORTS)/trunk_report.txt 2>&1 | $(QUIET) | tee $(LOGS)/trunk_report.log

# Damage a copy twice, a trunk net's rule removed and its wire moved to Metal3: the report
# must fail on each, name that net, and count none of the moved wire on the trunk layers
trunk-report-fault: $(DB)
	@mkdir -p $(REPORT_FAULTS) $(LOGS)
	for damage in rule layer; do \
	  $(OPENROAD_PY) flow/damage_layout.py $(DB) $(REPORT_FAULTS)/trunk_$$damage.odb $$damage \
	    2>&1 | $(QUIET) | tee $(LOGS)/trunk_fault_$$damage.log; \
	  net=$$(sed -n 's/^damaged net //p' $(LOGS)/trunk_fault_$$damage.log); \
	  status=$$(if [ $$damage = rule ]; then echo "no rule"; else echo "off rule"; fi); \
	  rm -f $(REPORT_FAULTS)/trunk_$$damage.txt; \
	  if $(OPENROAD_PY) scripts/trunk_report.py $(REPORT_FAULTS)/trunk_$$damage.odb \
	       --report $(REPORT_FAULTS)/trunk_$$damage.txt 2>&1 | $(QUIET) | tee -a $(LOGS)/trunk_fault_$$damage.log; then \
	    echo "FAIL: trunk_report.py passed the trunk with damage $$damage"; exit 1; \
	  fi; \
	  if ! grep -F -- " $$net " $(REPORT_FAULTS)/trunk_$$damage.txt | grep -q "$$status"; then \
	    echo "FAIL: trunk_report.py did not find $$status on $$net"; exit 1; \
	  fi; \
	  if [ $$damage = layer ] && ! grep -F -- " $$net " $(REPORT_FAULTS)/trunk_$$damage.txt | \
	       awk '$$5 == "0.0" {found = 1} END {exit !found}'; then \
	    echo "FAIL: trunk_report.py still counts wire of $$net on the trunk layers"; exit 1; \
	  fi; \
	  echo "PASS: trunk_report.py rejected the trunk with damage $$damage ($$status on $$net)"; \
	done

# Drop the first net's parasitics from a copy of the SPEF, and write down that net's name
$(REPORT_FAULTS)/dropped_net.spef: $(REPORT_SPEF)
	@mkdir -p $(@D)
	test -n "$(REPORT_SPEF)"
	awk -v named=$(REPORT_FAULTS)/dropped_net.txt \
	  '/^\*NAME_MAP/ {mapping = 1} /^\*PORTS/ {mapping = 0} mapping && /^\*[0-9]+ / {name[$$1] = $$2} \
	   /^\*D_NET/ && !done {dropping = 1; done = 1; print name[$$2] > named} \
	   !dropping {print} dropping && /^\*END/ {dropping = 0}' $(REPORT_SPEF) > $@
	test -s $(REPORT_FAULTS)/dropped_net.txt

# Check every pin's transition at every corner
transition-report: $(DB) $(REPORT_SPEF)
	@mkdir -p $(REPORTS) $(LOGS)
	DB=$(DB) SPEF=$(REPORT_SPEF) REPORT=$(REPORTS)/transition_report.txt \
	  $(OPENROAD) scripts/transition_report.tcl 2>&1 | tee $(LOGS)/transition_report.log

# Swap the driver of the longest clock net, then of the longest data net, for sg13g2_buf_1:
# the report must fail on each and list a pin of the weakened net among the worst. Then
# read a SPEF that lacks one routed net: the report must fail and name that net.
transition-report-fault: $(DB) $(REPORT_SPEF) $(REPORT_FAULTS)/dropped_net.spef
	@mkdir -p $(REPORT_FAULTS) $(LOGS)
	for damage in weak_clock weak_data; do \
	  $(OPENROAD_PY) flow/damage_layout.py $(DB) $(REPORT_FAULTS)/transition_$$damage.odb $$damage \
	    2>&1 | $(QUIET) | tee $(LOGS)/transition_fault_$$damage.log; \
	  sed -n 's/^damaged pin //p' $(LOGS)/transition_fault_$$damage.log > $(REPORT_FAULTS)/transition_$$damage.pins; \
	  rm -f $(REPORT_FAULTS)/transition_$$damage.txt; \
	  if DB=$(REPORT_FAULTS)/transition_$$damage.odb SPEF=$(REPORT_SPEF) \
	       REPORT=$(REPORT_FAULTS)/transition_$$damage.txt \
	       $(OPENROAD) scripts/transition_report.tcl 2>&1 | tee -a $(LOGS)/transition_fault_$$damage.log; then \
	    echo "FAIL: transition_report.tcl passed the copy with damage $$damage"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $(REPORT_FAULTS)/transition_$$damage.pins $(REPORT_FAULTS)/transition_$$damage.txt; then \
	    echo "FAIL: transition_report.tcl did not list a pin of the weakened driver's net"; exit 1; \
	  fi; \
	  echo "PASS: transition_report.tcl rejected the copy with damage $$damage and listed the weakened net"; \
	done
	net=$$(cat $(REPORT_FAULTS)/dropped_net.txt); \
	rm -f $(REPORT_FAULTS)/transition_dropped_net.txt; \
	if DB=$(DB) SPEF=$(REPORT_FAULTS)/dropped_net.spef REPORT=$(REPORT_FAULTS)/transition_dropped_net.txt \
	     $(OPENROAD) scripts/transition_report.tcl 2>&1 | tee $(LOGS)/transition_fault_spef.log; then \
	  echo "FAIL: transition_report.tcl passed a SPEF without $$net"; exit 1; \
	fi; \
	if ! grep -q -F "drives $$net, which has wire but no parasitics" $(REPORT_FAULTS)/transition_dropped_net.txt; then \
	  echo "FAIL: transition_report.tcl did not name $$net as a net with wire but no parasitics"; exit 1; \
	fi; \
	echo "PASS: transition_report.tcl rejected the SPEF without $$net"

# Tabulate insertion and skew for each clock and corner
clock-report: $(DB) $(REPORT_SPEF)
	@mkdir -p $(REPORTS) $(LOGS)
	DB=$(DB) SPEF=$(REPORT_SPEF) REPORT=$(REPORTS)/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

# Report on the placed design, which has no tree yet, then read a SPEF that lacks one routed
# net: the report must fail on each, and name that net
clock-report-fault: $(PLACED_DB) $(DB) $(REPORT_FAULTS)/dropped_net.spef
	@mkdir -p $(REPORT_FAULTS) $(LOGS)
	rm -f $(REPORT_FAULTS)/clock_placed.txt
	if DB=$(PLACED_DB) REPORT=$(REPORT_FAULTS)/clock_placed.txt \
	     $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_fault.log; then \
	  echo "FAIL: clock_report.tcl passed the placed design without a tree"; exit 1; \
	fi
	grep -q "tree not built" $(REPORT_FAULTS)/clock_placed.txt
	echo "PASS: clock_report.tcl rejected the placed design without a tree"
	net=$$(cat $(REPORT_FAULTS)/dropped_net.txt); \
	rm -f $(REPORT_FAULTS)/clock_dropped_net.txt; \
	if DB=$(DB) SPEF=$(REPORT_FAULTS)/dropped_net.spef REPORT=$(REPORT_FAULTS)/clock_dropped_net.txt \
	     $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_fault_spef.log; then \
	  echo "FAIL: clock_report.tcl passed a SPEF without $$net"; exit 1; \
	fi; \
	if ! grep -q -F "drives $$net, which has wire but no parasitics" $(REPORT_FAULTS)/clock_dropped_net.txt; then \
	  echo "FAIL: clock_report.tcl did not name $$net as a net with wire but no parasitics"; exit 1; \
	fi; \
	echo "PASS: clock_report.tcl rejected the SPEF without $$net"
