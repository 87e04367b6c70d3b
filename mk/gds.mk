# GDS and supply feed points

GDS_DEF ?= $(BUILD)/final.def
CELL_GDS := $(CELL_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
STREAM := klayout -zz -r flow/stream.py -rd tech_file=$(KLAYOUT_TECH) \
          -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)"

.PHONY: gds check-gds-fault feed-points fill-rules

# Stream the final DEF with the kit's cell layouts
$(BUILD)/final.gds: $(call hash,$(GDS_DEF) flow/stream.py)
	@mkdir -p $(LOGS)
	$(call timed,gds,$(STREAM) -rd def_file=$(GDS_DEF) -rd gds_file=$@ -rd cell_gds="$(CELL_GDS)" 2>&1 | tee $(LOGS)/6_stream.log)
	test -s $@

gds: $(BUILD)/final.gds

# Stream twice from damaged inputs, one via renamed to one that no LEF defines and the SRAM's
# layout left out: the stream must fail on each
check-gds-fault: $(GDS_DEF)
	@mkdir -p $(BUILD)/fault $(LOGS)
	sed -E '0,/\) [Vv]ia[^ ;]*/s//) lost_via/' $(GDS_DEF) > $(BUILD)/fault/via.def
	if $(STREAM) -rd def_file=$(BUILD)/fault/via.def -rd gds_file=$(BUILD)/fault/via.gds \
	     -rd cell_gds="$(CELL_GDS)" 2>&1 | tee $(LOGS)/fault_gds_via.log; then \
	  echo "FAIL: stream.py passed a DEF with a via that no LEF defines"; exit 1; \
	fi
	echo "PASS: stream.py rejected a DEF with a via that no LEF defines"
	if $(STREAM) -rd def_file=$(GDS_DEF) -rd gds_file=$(BUILD)/fault/sram.gds \
	     -rd cell_gds="$(firstword $(CELL_GDS))" 2>&1 | tee $(LOGS)/fault_gds_sram.log; then \
	  echo "FAIL: stream.py passed a stream without the SRAM's layout"; exit 1; \
	fi
	echo "PASS: stream.py rejected a stream without the SRAM's layout"

# Derive the metal fill rules without TopMetal2
# TopMetal2 over the block belongs to the chip, whose straps would run into fill there.
$(BUILD)/fill_rules.json: $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

fill-rules: $(BUILD)/fill_rules.json

# Feed points for the IR drop check
# The chip's TopMetal2 straps are assumed 10 um wide, VDD and VSS each at a 150 um pitch,
# the first VDD strap 37.5 um above the die's lower edge (doc/integration.rst, Power).
FEED_PITCH ?= 150
FEED_WIDTH ?= 10
FEED_OFFSET ?= 37.5

feed-points: $(BUILD)/2_pdn.odb
	@mkdir -p $(LOGS)
	$(OPENROAD_PY) scripts/feed_points.py $(BUILD)/2_pdn.odb --pitch $(FEED_PITCH) --width $(FEED_WIDTH) \
	  --offset $(FEED_OFFSET) --toml signoff/cir.power.toml --vsrc $(BUILD)/vsrc \
	  2>&1 | $(QUIET) | tee $(LOGS)/feed_points.log
