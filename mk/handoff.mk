# Hand-off views and their readback

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_TOLERANCE_NS ?= 0.010
HANDOFF_REPORTS := trunk_report transition_report clock_report

# Timing model corners and their views
# The aged views are globbed in the session, since make may not see files that views.done made.
HANDOFF_CORNERS := aged15y_slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYPICAL_LIBS ?= $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
corner_libs_aged15y_slow_1p08V_125C = $(VIEWS)/*.lib
corner_libs_slow_1p08V_125C = $(UNAGED_LIBS)
corner_libs_typ_1p20V_25C = $(TYPICAL_LIBS)
corner_libs_fast_1p32V_m40C = $(FAST_LIBS)

# Parasitics of each corner
# Sign-off times the slow corners on the extracted capacitance times 1.12 and the fast one
# on 0.88, the maximum and minimum RC of the kit's nominal extraction rules, so the
# hand-off carries a SPEF for each and every corner's model and flat timing reads its own.
RC_SCALE_max := 1.12
RC_SCALE_min := 0.88
corner_spef_aged15y_slow_1p08V_125C = $(HANDOFF)/cir_max.spef
corner_spef_slow_1p08V_125C = $(HANDOFF)/cir_max.spef
corner_spef_typ_1p20V_25C = $(HANDOFF)/cir.spef
corner_spef_fast_1p32V_m40C = $(HANDOFF)/cir_min.spef
HANDOFF_SPEFS := $(HANDOFF)/cir.spef $(HANDOFF)/cir_max.spef $(HANDOFF)/cir_min.spef

HANDOFF_VIEWS := $(HANDOFF)/cir.gds $(HANDOFF)/cir.lef $(HANDOFF)/cir.v $(HANDOFF)/cir.spef \
                 $(HANDOFF)/cir_max.spef $(HANDOFF)/cir_min.spef \
                 $(HANDOFF)/cir_func.sdc $(HANDOFF)/cir_shift.sdc \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cir_$(corner).lib) \
                 $(foreach report,$(HANDOFF_REPORTS),$(HANDOFF)/reports/$(report).txt) \
                 $(HANDOFF)/derive_views.py $(HANDOFF)/README.rst

.PHONY: handoff handoff-check handoff-check-fault
handoff: $(HANDOFF_VIEWS)

# Copy the layout, netlist and view script as they are
$(HANDOFF)/cir.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cir.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/derive_views.py: scripts/derive_views.py
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract
$(HANDOFF)/cir.lef: $(call hash,$(BUILD)/final.odb scripts/handoff_lef.py)
	@mkdir -p $(@D) $(LOGS)
	$(OPENROAD_PY) scripts/handoff_lef.py $(BUILD)/final.odb $@ 2>&1 | $(QUIET) | tee $(LOGS)/handoff_lef.log

# Extract the final layout
$(HANDOFF)/cir.spef: $(call hash,$(BUILD)/final.odb flow/handoff_extract.tcl) $(HASH)/backend_settings.sha
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_SPEF=$@ $(OPENROAD) flow/handoff_extract.tcl 2>&1 | tee $(LOGS)/handoff_extract.log

# Scale the nominal parasitics to the maximum and minimum RC
$(HANDOFF)/cir_max.spef $(HANDOFF)/cir_min.spef: $(HANDOFF)/cir_%.spef: $(HANDOFF)/cir.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_SCALE_$*) PF$$' $@

# Write each mode's constraints as read at the aged slow corner
HANDOFF_SDC_INPUTS := $(call hash,$(BUILD)/final.odb flow/common.tcl flow/handoff_sdc.tcl) \
                      $(HANDOFF)/cir_max.spef $(HASH)/views.sha

$(HANDOFF)/cir_func.sdc: $(call hash,$(FUNC_SDC)) $(HANDOFF_SDC_INPUTS)
	LIBS='$(corner_libs_aged15y_slow_1p08V_125C)' MODE_SDC=$(FUNC_SDC) PLAIN_SDC=$@ HANDOFF_SPEF=$(HANDOFF)/cir_max.spef \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_func.log

$(HANDOFF)/cir_shift.sdc: $(call hash,$(SHIFT_SDC)) $(HANDOFF_SDC_INPUTS)
	LIBS='$(corner_libs_aged15y_slow_1p08V_125C)' MODE_SDC=$(SHIFT_SDC) PLAIN_SDC=$@ HANDOFF_SPEF=$(HANDOFF)/cir_max.spef \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_shift.log

# Drop the driving cells and port delays for the models
# write_timing_model sets its own port delays, so the models are the same with or without them.
$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF)/cir_func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' $< > $@
	grep -q '^create_clock' $@

# Write one timing model per corner, each in a session of its own
$(HANDOFF)/cir_%.lib: $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_SPEFS) \
                      $(call hash,$(BUILD)/final.odb flow/common.tcl flow/handoff_model.tcl) $(HASH)/views.sha
	LIBS='$(corner_libs_$*)' CORNER=$* MODEL_SDC=$< LIBERTY=$@ HANDOFF_SPEF=$(corner_spef_$*) \
	  $(OPENROAD) flow/handoff_model.tcl 2>&1 | tee $(LOGS)/handoff_model_$*.log

# Run the layout reports and copy what they wrote
# A report that misses its target exits with an error but is copied as written. A report that
# writes nothing fails here.
$(foreach report,$(HANDOFF_REPORTS),$(HANDOFF)/reports/$(report).txt) &: \
    $(call hash,$(BUILD)/final.odb $(BUILD)/final.spef scripts/trunk_report.py \
      scripts/transition_report.tcl scripts/clock_report.tcl)
	@mkdir -p $(HANDOFF)/reports
	rm -f $(foreach report,$(HANDOFF_REPORTS),$(REPORTS)/$(report).txt)
	$(MAKE) -k trunk-report transition-report clock-report DB=$(BUILD)/final.odb || \
	  echo "a layout report misses its target, so it is copied as written"
	for report in $(HANDOFF_REPORTS); do \
	  test -s $(REPORTS)/$$report.txt || { echo "FAIL: $(REPORTS)/$$report.txt was not written"; exit 1; }; \
	  cp $(REPORTS)/$$report.txt $(HANDOFF)/reports/; \
	  grep '^FAIL' $(REPORTS)/$$report.txt | sed "s/^/$$report: /" || true; \
	done

# Take the integration notes' hand-off section as the folder's README
$(HANDOFF)/README.rst: doc/integration.rst scripts/handoff_readme.py
	@mkdir -p $(@D)
	python3 scripts/handoff_readme.py doc/integration.rst $@

# Read every view back as the chip team does
# Each step writes its section of readback.txt and runs on after a failure, so that one pass
# shows every miss. A step that writes no section fails the check.
HANDOFF_SECTIONS := $(addprefix $(HANDOFF_WORK)/readback/, \
                      abstract.txt link_func.txt link_shift.txt $(addprefix corner_,$(addsuffix .txt,$(HANDOFF_CORNERS))))

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_SECTIONS)
	cmp $(BUILD)/final.gds $(HANDOFF)/cir.gds
	cmp $(BUILD)/final.v $(HANDOFF)/cir.v
	{ echo "hand-off readback of $(HANDOFF) from $(BUILD)/final.odb"; echo; \
	  awk 'FNR == 1 && NR > 1 { print "" } { print }' $(HANDOFF_SECTIONS); } > $(HANDOFF)/readback.txt
	echo "readback written to $(HANDOFF)/readback.txt"
	if grep '^FAIL' $(HANDOFF)/readback.txt; then echo "FAIL: the hand-off views do not read back"; exit 1; fi
	echo "PASS: every hand-off view reads back"

$(HANDOFF_WORK)/readback/abstract.txt: $(HANDOFF)/cir.lef $(HANDOFF)/cir.v FORCE
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	-HANDOFF_LEF=$(HANDOFF)/cir.lef HANDOFF_NETLIST=$(HANDOFF)/cir.v WRAPPER=$(HANDOFF_WORK)/chip.v SECTION=$@ \
	  $(OPENROAD) flow/handoff_abstract.tcl 2>&1 | tee $(LOGS)/handoff_abstract.log

$(HANDOFF_WORK)/readback/link_%.txt: $(HANDOFF)/cir.v $(HANDOFF)/cir_%.sdc $(HASH)/views.sha FORCE
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	-LIBS='$(corner_libs_aged15y_slow_1p08V_125C)' HANDOFF_NETLIST=$(HANDOFF)/cir.v PLAIN_SDC=$(HANDOFF)/cir_$*.sdc \
	  SECTION=$@ $(OPENROAD) flow/handoff_link.tcl 2>&1 | tee $(LOGS)/handoff_link_$*.log

# Time the readout ports flat and on the model at each corner
$(HANDOFF_WORK)/readback/corner_%.txt: $(HANDOFF)/cir_%.lib $(HANDOFF_WORK)/readback/abstract.txt \
                                       $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_SPEFS) FORCE
	@mkdir -p $(@D) $(LOGS)
	rm -f $@ $(HANDOFF_WORK)/flat_$*.txt
	-LIBS='$(corner_libs_$*)' CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc FIGURES=$(HANDOFF_WORK)/flat_$*.txt \
	  HANDOFF_SPEF=$(corner_spef_$*) $(OPENROAD) flow/handoff_flat.tcl 2>&1 | tee $(LOGS)/handoff_flat_$*.log
	-HANDOFF_LEF=$(HANDOFF)/cir.lef LIBERTY=$(HANDOFF)/cir_$*.lib WRAPPER=$(HANDOFF_WORK)/chip.v \
	  MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc FIGURES=$(HANDOFF_WORK)/flat_$*.txt TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	  SECTION=$@ $(OPENROAD) flow/handoff_readback.tcl 2>&1 | tee $(LOGS)/handoff_readback_$*.log

# Damage a copy of four views and the parasitics, one each: the readback must fail on each
# The abstract gets a TopMetal2 obstruction, the netlist a cell that no library has, the
# constraints a port that does not exist, the slow corner the fast model, and the parasitics
# lose their first net.
HANDOFF_FAULTS := $(HANDOFF_WORK)/fault

handoff-check-fault: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/readback/corner_aged15y_slow_1p08V_125C.txt
	@mkdir -p $(HANDOFF_FAULTS) $(LOGS)
	sed 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;/' $(HANDOFF)/cir.lef > $(HANDOFF_FAULTS)/top.lef
	if HANDOFF_LEF=$(HANDOFF_FAULTS)/top.lef HANDOFF_NETLIST=$(HANDOFF)/cir.v WRAPPER=$(HANDOFF_FAULTS)/chip.v \
	     SECTION=$(HANDOFF_FAULTS)/top.txt $(OPENROAD) flow/handoff_abstract.tcl 2>&1 | tee $(LOGS)/handoff_fault_top.log; then \
	  echo "FAIL: handoff_abstract.tcl passed an abstract with a TopMetal2 obstruction"; exit 1; \
	fi
	grep -q '^FAIL.*TopMetal2' $(HANDOFF_FAULTS)/top.txt
	echo "PASS: handoff_abstract.tcl rejected an abstract with a TopMetal2 obstruction"
	sed '0,/^ sg13g2_buf_1 /s// sg13g2_buf_lost /' $(HANDOFF)/cir.v > $(HANDOFF_FAULTS)/cell.v
	if LIBS='$(corner_libs_aged15y_slow_1p08V_125C)' HANDOFF_NETLIST=$(HANDOFF_FAULTS)/cell.v PLAIN_SDC=$(HANDOFF)/cir_func.sdc \
	     SECTION=$(HANDOFF_FAULTS)/cell.txt $(OPENROAD) flow/handoff_link.tcl 2>&1 | tee $(LOGS)/handoff_fault_cell.log; then \
	  echo "FAIL: handoff_link.tcl linked a netlist with an unknown cell"; exit 1; \
	fi
	grep -q '^FAIL link_design.*sg13g2_buf_lost' $(HANDOFF_FAULTS)/cell.txt
	echo "PASS: handoff_link.tcl rejected a netlist with an unknown cell"
	cat $(HANDOFF)/cir_func.sdc > $(HANDOFF_FAULTS)/port.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(HANDOFF_FAULTS)/port.sdc
	if LIBS='$(corner_libs_aged15y_slow_1p08V_125C)' HANDOFF_NETLIST=$(HANDOFF)/cir.v PLAIN_SDC=$(HANDOFF_FAULTS)/port.sdc \
	     SECTION=$(HANDOFF_FAULTS)/port.txt $(OPENROAD) flow/handoff_link.tcl 2>&1 | tee $(LOGS)/handoff_fault_port.log; then \
	  echo "FAIL: handoff_link.tcl read constraints on a port that does not exist"; exit 1; \
	fi
	grep -q '^FAIL .*port.sdc: 2 constraint warnings' $(HANDOFF_FAULTS)/port.txt
	echo "PASS: handoff_link.tcl rejected constraints on a port that does not exist"
	if HANDOFF_LEF=$(HANDOFF)/cir.lef LIBERTY=$(HANDOFF)/cir_fast_1p32V_m40C.lib WRAPPER=$(HANDOFF_WORK)/chip.v \
	     MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc FIGURES=$(HANDOFF_WORK)/flat_aged15y_slow_1p08V_125C.txt \
	     TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) SECTION=$(HANDOFF_FAULTS)/corner.txt \
	     $(OPENROAD) flow/handoff_readback.tcl 2>&1 | tee $(LOGS)/handoff_fault_corner.log; then \
	  echo "FAIL: handoff_readback.tcl matched the fast model with the aged slow flat timing"; exit 1; \
	fi
	grep -q '^FAIL clock_to_output' $(HANDOFF_FAULTS)/corner.txt
	echo "PASS: handoff_readback.tcl rejected the fast model at the aged slow corner"
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(HANDOFF)/cir_max.spef > $(HANDOFF_FAULTS)/net.spef
	if LIBS='$(corner_libs_aged15y_slow_1p08V_125C)' CORNER=aged15y_slow_1p08V_125C MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc \
	     FIGURES=$(HANDOFF_FAULTS)/flat.txt HANDOFF_SPEF=$(HANDOFF_FAULTS)/net.spef \
	     $(OPENROAD) flow/handoff_flat.tcl 2>&1 | tee $(LOGS)/handoff_fault_net.log; then \
	  echo "FAIL: handoff_flat.tcl timed parasitics that lack a loaded net"; exit 1; \
	fi
	grep -q 'with a load have no parasitics' $(LOGS)/handoff_fault_net.log
	echo "PASS: handoff_flat.tcl rejected parasitics that lack a loaded net"
