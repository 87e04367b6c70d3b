# Lakeside-CIR physical flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# Design and files
export DESIGN ?= cir
export BUILD ?= build/$(DESIGN)
export NETLIST ?= $(BUILD)/1_synth.v
export FUNC_SDC ?= constraints/func.sdc
export SHIFT_SDC ?= constraints/shift.sdc
export VIEWS ?= build/views
export REPORTS ?= $(BUILD)/reports
LOGS := $(BUILD)/logs

# Kit
# The aged views derive from the kit's Liberty, whose arcs differ from the platform's copies
# (STA-1111 when the two are mixed), so the flow reads the kit's LEF and Liberty throughout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER ?= RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF ?= $(CELL_DIR)/lef/sg13g2_tech.lef
export SC_LEF ?= $(CELL_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF ?= $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export FAST_LIBS ?= $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export SETRC_TCL ?= $(PLATFORM_DIR)/setRC.tcl

# Floorplan
export TARGET_UTILIZATION ?= 52
export ASPECT_RATIO ?= 1.5
export CORE_MARGIN ?= 20
export CHANNEL_WEIGHTS ?= 190 250 150
export MACRO_HALO ?= 10
export CHANNEL_MAX_DENSITY ?= 50
export PIN_LAYER_VERTICAL ?= Metal2
export PIN_LAYER_HORIZONTAL ?= Metal3
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5

# Scan
export SCAN_MAP ?= sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                   sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT ?= scan_en

# Placement
export LANE_BAND_REACH ?= 60 40
export LANE_FANOUT_LIMIT ?= 24
# Code broadcast repeaters held in the lane bands during global placement (flow/lanes.py):
# none, fixed or free. Not used: see runs/013 and runs/015 V5b.
export CODE_REPEATERS ?= none
# Both code register copies held in the centre channel during global placement: centre or
# free (flow/lanes.py). Not used: see runs/015.
export CODE_REGISTER_PLACE ?= free
export PLACE_DENSITY ?= 0.60
export SETUP_MARGIN_NS ?= 0.0
export THREADS ?= 8

# Clock trees and routing
export UNAGED_LIBS ?= $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export MIN_CLOCK_LAYER ?= Metal4
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 100
export CTS_BUFFER_DISTANCE ?= 250
export CTS_DELAY_BUFFER_DERATE ?= 1.0
# Leaf buffer of the tree builder's sink clusters (empty leaves the choice to the builder).
# The builder chose sg13g2_buf_16 for leaves of about 45 fF, and six of them on one level-7
# net gave 0.307 ns at their inputs after routing (runs/014, limit 0.3 ns); with
# sg13g2_buf_8 the worst clock buffer input at the tree stage fell from 0.60 to 0.45 ns on
# the placement estimate (runs/015 V7).
export CTS_SINK_BUFFER ?= sg13g2_buf_8
export HOLD_MARGIN_NS ?= 0.03
# The routed ECO repairs hold to a wider margin: at 0.03 ns its own report left the fast corner
# at +0.013 ns where sign-off read -0.023 ns (runs/011), and -0.007 ns in runs/010
export ECO_HOLD_MARGIN_NS ?= 0.06
export SRAM_CLOCK_ADVANCE_NS ?= 1.0
export SRAM_HOLD_AT_PINS ?= 0
export READOUT_CLOCK_INSERTION_NS ?= 1.5
export TRUNK_MIN_WIDTH ?= 0.20
export TRUNK_MIN_SPACING ?= 0.21
export ROUTING_ADJUSTMENTS ?= Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1
export GRT_REPAIR ?= 1
export ANTENNA_DIODE ?= sg13g2_antennanp
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# A third round mends what the second left on its own extraction: in runs/016 E2 a slew
# buffer that legalization had placed 95 um from its driver left 1.09 ns, and six endpoints
# missed setup by up to 0.02 ns.
# The trunk stage (6_5_trunks, flow/trunk_route.tcl) is a trial outside the default flow: its
# routing did not converge in runs/020.
export FINISH_FROM ?= 6_5_eco
# Setup margin of the fourth routed ECO round (6_5_eco)
export ECO4_SETUP_MARGIN_NS ?= 0.02
# Bound on the routed ECO's detailed-route iterations (flow/eco.tcl)
export ECO_ROUTE_ITERATIONS ?= 40
# Delay cell ahead of an output buffer where the ECO's hold repair leaves an output port
export OUTPUT_HOLD_CELL ?= sg13g2_dlygate4sd1_1
export DENSITY_FILL ?= 1
# Metal fill leaves TopMetal2 to the chip (mk/gds.mk derives these rules from the platform's)
export METAL_FILL_RULES ?= $(BUILD)/fill_rules.json
export RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
BACKEND_SETTINGS := UNAGED_LIBS MIN_CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                    CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_DELAY_BUFFER_DERATE CTS_SINK_BUFFER HOLD_MARGIN_NS ECO_HOLD_MARGIN_NS SRAM_CLOCK_ADVANCE_NS SRAM_HOLD_AT_PINS \
                    READOUT_CLOCK_INSERTION_NS TRUNK_MIN_WIDTH \
                    TRUNK_MIN_SPACING ROUTING_ADJUSTMENTS GRT_REPAIR ANTENNA_DIODE FILL_CELLS \
                    ECO_ROUTE_ITERATIONS OUTPUT_HOLD_CELL DENSITY_FILL METAL_FILL_RULES RCX_RULES

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY := openroad -no_init -no_splash -threads $(THREADS) -python -exit
# Drop the SWIG wrapper's leak notes from the Python sessions' logs
QUIET := grep --line-buffered -v 'swig/python detected a memory leak'
SETTINGS := DESIGN NETLIST FUNC_SDC VIEWS SRAM_MASTER TECH_LEF SC_LEF SRAM_LEF FAST_LIBS SETRC_TCL \
            TARGET_UTILIZATION ASPECT_RATIO CORE_MARGIN CHANNEL_WEIGHTS MACRO_HALO \
            CHANNEL_MAX_DENSITY PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL MIN_ROUTING_LAYER \
            MAX_ROUTING_LAYER SCAN_MAP SCAN_ENABLE_PORT LANE_BAND_REACH LANE_FANOUT_LIMIT CODE_REPEATERS CODE_REGISTER_PLACE PLACE_DENSITY \
            SETUP_MARGIN_NS

# Stage timer
timed = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt

# Content hashes
# A stage depends on the hash files of its inputs. A hash file is rewritten only when the
# content changes, and then takes the input's date, so a touched but unchanged input does
# not rerun the stage and a first hash does not make older outputs look stale.
HASH := $(BUILD)/hash
hash = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))

$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; touch -r $< $@; fi

$(HASH)/settings.sha: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$(SETTINGS),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Hash every view file, so a new or changed view reruns the stages that read them
$(HASH)/views.sha: $(BUILD)/views.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard $(VIEWS)/*.lib)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(HASH)/backend_settings.sha: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$(BACKEND_SETTINGS),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(HASH)/eco4_settings.sha: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'ECO4_SETUP_MARGIN_NS=$(ECO4_SETUP_MARGIN_NS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# FINISH_FROM is hashed for the finish alone, so that finishing from an earlier stage
# does not rerun the stages before it
$(HASH)/finish_settings.sha: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'FINISH_FROM=$(FINISH_FROM)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

# Views
VIEWS_INPUTS := scripts/derive_views.py
$(BUILD)/views.done: $(call hash,$(VIEWS_INPUTS))
	@mkdir -p $(LOGS)
	python3 scripts/derive_views.py 2>&1 | tee $(LOGS)/0_views.log
	touch $@

.PHONY: views
views: $(BUILD)/views.done

# Synthesis
SYNTH_INPUTS := flow/synth.tcl design.json $(sort $(wildcard rtl/*.sv))
$(BUILD)/1_synth.v: $(call hash,$(SYNTH_INPUTS)) $(HASH)/views.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log
	test -s $@

.PHONY: synth
synth: $(NETLIST)

# Floorplan: outline, tracks, macros, pins
$(BUILD)/2_floorplan.odb: $(call hash,$(NETLIST) flow/floorplan.tcl flow/macros.py flow/pins.py) \
                          $(HASH)/settings.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/stage_times.txt
	$(call timed,outline,$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_outline.log)
	$(call timed,macros,$(OPENROAD_PY) flow/macros.py 2>&1 | $(QUIET) | tee $(LOGS)/2_2_macros.log)
	$(call timed,pins,$(OPENROAD_PY) flow/pins.py 2>&1 | $(QUIET) | tee $(LOGS)/2_3_pins.log)

.PHONY: floorplan
floorplan: $(BUILD)/2_floorplan.odb

# Scan flop replacement, ahead of the grid
$(BUILD)/2_scan.odb: $(call hash,$(BUILD)/2_floorplan.odb flow/scan.py) $(HASH)/settings.sha
	$(call timed,scan,$(OPENROAD_PY) flow/scan.py 2>&1 | $(QUIET) | tee $(LOGS)/2_4_scan.log)

.PHONY: scan
scan: $(BUILD)/2_scan.odb

# Power grid
$(BUILD)/2_pdn.odb: $(call hash,$(BUILD)/2_scan.odb flow/common.tcl flow/pdn.tcl) $(HASH)/settings.sha
	$(call timed,pdn,$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_5_pdn.log)

.PHONY: pdn
pdn: $(BUILD)/2_pdn.odb

# Lane seeds in their bands
$(BUILD)/2_lanes.odb: $(call hash,$(BUILD)/2_pdn.odb flow/lanes.py) $(HASH)/settings.sha
	$(call timed,lanes,$(OPENROAD_PY) flow/lanes.py 2>&1 | $(QUIET) | tee $(LOGS)/2_6_lanes.log)
	test -s $@

.PHONY: lanes
lanes: $(BUILD)/2_lanes.odb

# Global placement with the flow failure checks
$(BUILD)/3_1_global.odb: $(call hash,$(BUILD)/2_lanes.odb $(FUNC_SDC) flow/common.tcl flow/global_place.tcl) \
                         $(HASH)/views.sha $(HASH)/settings.sha
	$(call timed,global_place,$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log)

.PHONY: global-place
global-place: $(BUILD)/3_1_global.odb

# Registers at the SRAM read data pins and the readout edge
$(BUILD)/3_1_anchor.odb: $(call hash,$(BUILD)/3_1_global.odb flow/anchors.py) $(HASH)/settings.sha
	$(call timed,anchors,$(OPENROAD_PY) flow/anchors.py 2>&1 | $(QUIET) | tee $(LOGS)/3_1_anchors.log)
	test -s $@

# Scan chains stitched by placement
$(BUILD)/3_2_stitch.odb: $(call hash,$(BUILD)/3_1_anchor.odb flow/scan_stitch.py rtl/cir_sync.sv rtl/cir_reset_sync.sv) \
                         $(HASH)/settings.sha
	$(call timed,stitch,$(OPENROAD_PY) flow/scan_stitch.py $(BUILD)/3_1_anchor.odb $@ 2>&1 | $(QUIET) | tee $(LOGS)/3_2_stitch.log)
	test -s $@

.PHONY: stitch
stitch: $(BUILD)/3_2_stitch.odb

# Repair and detailed placement
$(BUILD)/3_place.odb: $(call hash,$(BUILD)/3_2_stitch.odb $(FUNC_SDC) flow/common.tcl flow/place.tcl) \
                      $(HASH)/views.sha $(HASH)/settings.sha
	$(call timed,place,$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_2_place.log)

.PHONY: place
place: $(BUILD)/3_place.odb

# Clock trees
$(BUILD)/4_0_tree.odb: $(call hash,$(BUILD)/3_place.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/cts.tcl) \
                       $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,cts,$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_0_tree.log)

# Repair and hold cells after the trees
$(BUILD)/4_1_cts.odb: $(call hash,$(BUILD)/4_0_tree.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/cts_repair.tcl) \
                      $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,cts_repair,$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_1_cts.log)

# Hold repair in shift mode
$(BUILD)/4_cts.odb: $(call hash,$(BUILD)/4_1_cts.odb $(SHIFT_SDC) flow/common.tcl flow/corners.tcl flow/shift_hold.tcl) \
                    $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,shift_hold,$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/4_2_shift.log)

.PHONY: cts
cts: $(BUILD)/4_cts.odb

# Global routing, antennas and fill cells
$(BUILD)/5_1_grt.odb: $(call hash,$(BUILD)/4_cts.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/macro_diodes.tcl flow/global_route.tcl) \
                      $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,global_route,$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log)

.PHONY: global-route
global-route: $(BUILD)/5_1_grt.odb

# Detailed routing
$(BUILD)/5_2_route.odb: $(call hash,$(BUILD)/5_1_grt.odb flow/common.tcl flow/corners.tcl flow/detail_route.tcl) \
                        $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,detail_route,$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log)

.PHONY: route
route: $(BUILD)/5_2_route.odb

# Parasitics of the routed database, from a session of their own
$(BUILD)/5_2_route.spef: $(call hash,$(BUILD)/5_2_route.odb flow/extract.tcl) $(HASH)/backend_settings.sha
	$(call timed,extract,EXTRACT_FROM=5_2_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log)

# Repair on the routed database, in three rounds (flow/eco.tcl)
$(BUILD)/6_1_eco.odb: $(call hash,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(FUNC_SDC) flow/common.tcl \
                        flow/corners.tcl flow/macro_diodes.tcl flow/eco.tcl) \
                      $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,eco,ECO_FROM=5_2_route ECO_TO=6_1_eco ECO_ESTIMATE=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_1_eco.log)

$(BUILD)/6_1_eco.spef: $(call hash,$(BUILD)/6_1_eco.odb flow/extract.tcl) $(HASH)/backend_settings.sha
	$(call timed,extract_eco,EXTRACT_FROM=6_1_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_1_extract.log)

$(BUILD)/6_2_eco.odb: $(call hash,$(BUILD)/6_1_eco.odb $(BUILD)/6_1_eco.spef $(FUNC_SDC) flow/common.tcl \
                        flow/corners.tcl flow/macro_diodes.tcl flow/eco.tcl) \
                      $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,eco_2,ECO_FROM=6_1_eco ECO_TO=6_2_eco ECO_ESTIMATE=0 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_2_eco.log)

$(BUILD)/6_2_eco.spef: $(call hash,$(BUILD)/6_2_eco.odb flow/extract.tcl) $(HASH)/backend_settings.sha
	$(call timed,extract_eco_2,EXTRACT_FROM=6_2_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_2_extract.log)

$(BUILD)/6_3_eco.odb: $(call hash,$(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco.spef $(FUNC_SDC) flow/common.tcl \
                        flow/corners.tcl flow/macro_diodes.tcl flow/eco.tcl) \
                      $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,eco_3,ECO_FROM=6_2_eco ECO_TO=6_3_eco ECO_ESTIMATE=0 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_3_eco.log)

$(BUILD)/6_3_eco.spef: $(call hash,$(BUILD)/6_3_eco.odb flow/extract.tcl) $(HASH)/backend_settings.sha
	$(call timed,extract_eco_3,EXTRACT_FROM=6_3_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_3_extract.log)

# Delay cells at the input paths that the rounds left short of hold
$(BUILD)/6_4_ports.odb: $(call hash,$(BUILD)/6_3_eco.odb $(BUILD)/6_3_eco.spef $(FUNC_SDC) flow/common.tcl \
                          flow/corners.tcl flow/macro_diodes.tcl flow/eco_ports.tcl) \
                        $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,eco_ports,PORT_ECO_FROM=6_3_eco PORT_ECO_TO=6_4_ports $(OPENROAD) flow/eco_ports.tcl 2>&1 | tee $(LOGS)/6_4_ports.log)

$(BUILD)/6_4_ports.spef: $(call hash,$(BUILD)/6_4_ports.odb flow/extract.tcl) $(HASH)/backend_settings.sha
	$(call timed,extract_ports,EXTRACT_FROM=6_4_ports $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_4_extract.log)

# A fourth round on the port stage's extracted parasitics, with a setup margin of its own
# (ECO4_SETUP_MARGIN_NS): in runs/021 the port stage read setup -0.01 ns on its extraction and
# sign-off -0.0135 ns at the aged slow corner on one carrier loop endpoint, which the third
# round had left.
$(BUILD)/6_5_eco.odb: $(call hash,$(BUILD)/6_4_ports.odb $(BUILD)/6_4_ports.spef $(FUNC_SDC) flow/common.tcl \
                        flow/corners.tcl flow/macro_diodes.tcl flow/eco.tcl) $(HASH)/eco4_settings.sha \
                      $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,eco_4,SETUP_MARGIN_NS=$(ECO4_SETUP_MARGIN_NS) ECO_FROM=6_4_ports ECO_TO=6_5_eco ECO_ESTIMATE=0 \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_5_eco.log)

# Clock trunks routed again with via stacks down to their pins (trial, runs/020; make eco
# FINISH_FROM=6_5_trunks)
$(BUILD)/6_5_trunks.odb: $(call hash,$(BUILD)/6_4_ports.odb flow/common.tcl flow/trunk_route.tcl) \
                         $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,trunk_route,TRUNK_FROM=6_4_ports TRUNK_TO=6_5_trunks $(OPENROAD) flow/trunk_route.tcl 2>&1 | tee $(LOGS)/6_5_trunks.log)

.PHONY: eco
eco: $(BUILD)/$(FINISH_FROM).odb

# Final database, DEF, netlist and parasitics
$(BUILD)/final.odb: $(call hash,$(BUILD)/$(FINISH_FROM).odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/macro_diodes.tcl flow/finish.tcl) \
                    $(METAL_FILL_RULES) $(HASH)/finish_settings.sha \
                    $(HASH)/views.sha $(HASH)/settings.sha $(HASH)/backend_settings.sha
	$(call timed,finish,$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

.PHONY: finish
finish: $(BUILD)/final.odb

# Floorplan and scan targets
# PLACED_DB is the legalized placement by default; CI gives the stitched global placement.
PLACED_DB ?= $(BUILD)/3_place.odb
FLOORPLAN_FLAGS := $(if $(filter %3_place.odb,$(PLACED_DB)),,--global-placement)

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(PLACED_DB) $(BUILD)/2_scan.odb
	$(OPENROAD_PY) scripts/check_floorplan.py $(PLACED_DB) --floorplan $(BUILD)/2_scan.odb $(FLOORPLAN_FLAGS) \
	  2>&1 | $(QUIET) | tee $(LOGS)/check_floorplan.log

# Damage a copy twice, one macro turned and one port moved: the check must fail on each
check-floorplan-fault: $(PLACED_DB) $(BUILD)/2_scan.odb
	@mkdir -p $(BUILD)/fault
	for damage in macro port; do \
	  $(OPENROAD_PY) flow/damage.py $(PLACED_DB) $(BUILD)/fault/placed_$$damage.odb $$damage \
	    2>&1 | $(QUIET) | tee $(LOGS)/fault_$$damage.log; \
	  if $(OPENROAD_PY) scripts/check_floorplan.py $(BUILD)/fault/placed_$$damage.odb \
	       --floorplan $(BUILD)/2_scan.odb $(FLOORPLAN_FLAGS) 2>&1 | $(QUIET) | tee -a $(LOGS)/fault_$$damage.log; then \
	    echo "FAIL: check_floorplan.py passed the layout with a damaged $$damage"; exit 1; \
	  fi; \
	  echo "PASS: check_floorplan.py rejected the layout with a damaged $$damage"; \
	done

# Feed each flow check a damaged input: it must fail on each
.PHONY: check-flow-fault
check-flow-fault: $(BUILD)/2_pdn.odb
	@mkdir -p $(BUILD)/fault
	cat $(FUNC_SDC) > $(BUILD)/fault/unmatched.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(BUILD)/fault/unmatched.sdc
	$(OPENROAD) flow/flow_faults.tcl 2>&1 | tee $(LOGS)/fault_flow.log

# Layout picture
.PHONY: picture
picture: doc/images/placed.png
doc/images/placed.png: $(call hash,$(BUILD)/3_place.def flow/picture.py)
	@mkdir -p $(@D)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/3_place.def -rd image=$@ \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" 2>&1 | tee $(LOGS)/picture.log
	test -s $@

$(BUILD)/3_place.def: $(BUILD)/3_place.odb

# Continuous integration: synthesis through global placement with the failure checks
.PHONY: ci-flow ci ci-function ci-layout
ci-flow: $(BUILD)/3_1_global.odb check-flow-fault

# The project's test command: sign-off's function checks, the model's tests and the strict
# antenna check's fault run, beside the flow through global placement and scan stitching
# with its checks, the floorplan and scan checks on that database, and sign-off's early
# checks on it
CI_OUT := build/ci
CI_DB := $(BUILD)/3_2_stitch.odb

ci-function: $(BUILD)/views.done
	signoff run signoff/cir.toml --only lock,design,bench,mutants,coverage -j 6 --out $(CI_OUT)/function
	python3 -m pytest -q tests/test_model.py
	$(MAKE) code-hold-fault
	$(MAKE) bench-white-box bench-white-box-fault
	$(MAKE) antenna-strict-fault

ci-layout:
	$(MAKE) ci-flow $(CI_DB)
	$(MAKE) check-floorplan check-floorplan-fault PLACED_DB=$(CI_DB)
	$(MAKE) scan-report scan-report-fault DB=$(CI_DB)
	signoff run signoff/cir.toml --early $(CI_DB) -j 4 --out $(CI_OUT)/early

ci: $(BUILD)/views.done
	$(MAKE) -j 2 --output-sync=line ci-function ci-layout

# Full sign-off: rebuild every stage, run the command, then the project's own scripts
# The scripts run on with -k after a failure, so that every miss is reported in one pass.
SIGNOFF_OUT := build/signoff/cir
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run (not in CI, which cannot record).
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-fault scan-report scan-report-fault \
                   scan-shift scan-shift-fault trunk-report trunk-report-fault \
                   transition-report transition-report-fault clock-report clock-report-fault \
                   fourstate fourstate-fault reset-assert reset-assert-fault \
                   bench-white-box bench-white-box-fault loop-cycles loop-cycles-fault check-gds-fault \
                   code-hold-fault handoff handoff-check handoff-check-fault \
                   antenna-strict antenna-strict-fault

.PHONY: signoff signoff-scripts
signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	status=0; start=$$(date +%s); \
	signoff run signoff/cir.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	start=$$(date +%s); \
	$(MAKE) -k signoff-scripts || status=1; \
	echo "signoff_scripts $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	exit $$status

signoff-scripts:
	$(MAKE) -k $(SIGNOFF_SCRIPTS) FOURSTATE_NETLIST=$(BUILD)/final.v

.PHONY: clean
clean:
	rm -rf $(BUILD)

# Project scripts
-include $(sort $(wildcard mk/*.mk))
