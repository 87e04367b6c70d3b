# Strict antenna check of the GDS (scripts/antenna_strict.py)
# The kit's antenna deck lets a diode or driver that only a higher metal joins protect a gate
# at every layer, and check_antennas does not see the SRAMs' own wire. The strict copy of the
# deck, written into the build folder, counts a layer's metal until diffusion joins the net.
# It takes over half an hour on the block.

KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
# Absolute: the deck opens its report relative to the layout's folder, and klayout exits 0
# when the report cannot be written
ANTENNA_DIR := $(abspath $(BUILD))/antenna
ANTENNA_THREADS ?= 4
ANTENNA_STAND ?= 220
ANTENNA_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: antenna-strict antenna-strict-fault

$(ANTENNA_DIR)/strict.drc: $(KIT_ANTENNA_DECK) $(call hash,scripts/antenna_strict.py)
	@mkdir -p $(@D)
	$(ANTENNA_PYTHON) scripts/antenna_strict.py deck $(KIT_ANTENNA_DECK) $@

antenna-strict: $(ANTENNA_DIR)/strict.drc $(BUILD)/final.gds
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $(ANTENNA_DIR)/final.lyrdb
	$(call timed,antenna_strict,klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(BUILD)/final.gds -rd topcell=$(DESIGN) \
	  -rd report=$(ANTENNA_DIR)/final.lyrdb -rd threads=$(ANTENNA_THREADS) 2>&1 | tee $(LOGS)/antenna_strict.log)
	test -s $(ANTENNA_DIR)/final.lyrdb
	$(ANTENNA_PYTHON) scripts/antenna_strict.py check $(ANTENNA_DIR)/final.lyrdb $(REPORTS)/antenna_strict.rpt \
	  --stand $(ANTENNA_STAND)

# Three small layouts, each a gate under 20 um2 of Metal2: alone and with a diode joined only
# through Metal3 the check must fail, with a diode joined by Metal1 it must pass
antenna-strict-fault: $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_DIR)/fault $(LOGS)
	$(ANTENNA_PYTHON) scripts/antenna_strict.py fault $(ANTENNA_DIR)/fault
	for variant in alone diode_metal3 diode_metal1; do \
	  rm -f $(ANTENNA_DIR)/fault/$$variant.lyrdb; \
	  klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_DIR)/fault/antenna_$$variant.gds \
	    -rd topcell=antenna_$$variant -rd report=$(ANTENNA_DIR)/fault/$$variant.lyrdb -rd threads=2 \
	    > $(LOGS)/antenna_fault_$$variant.log 2>&1 && test -s $(ANTENNA_DIR)/fault/$$variant.lyrdb \
	    || { echo "FAIL: the deck wrote no report on $$variant"; exit 1; }; \
	  if $(ANTENNA_PYTHON) scripts/antenna_strict.py check $(ANTENNA_DIR)/fault/$$variant.lyrdb \
	       $(ANTENNA_DIR)/fault/$$variant.rpt; then result=pass; else result=fail; fi; \
	  case $$variant in diode_metal1) want=pass;; *) want=fail;; esac; \
	  if [ $$result != $$want ]; then \
	    echo "FAIL: the strict antenna check gave $$result on $$variant, $$want expected"; exit 1; \
	  fi; \
	  echo "PASS: the strict antenna check gave $$result on $$variant"; \
	done
