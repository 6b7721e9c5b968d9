# Catamarca-RAE flow by stage
# Each stage reruns when the hash of its inputs (files and settings) changes, not when a date does.

FLOW_DIR ?= $(BUILD)/flow
KIT_DIR ?= $(BUILD)/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= $(THREADS)
TOP ?= catamarca_rae
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x128 fakeram7_64x256 fakeram_256x64

# Synthesis
# LVT maps the netlist, and placement may swap in SLVT (at most 35% of cells).
SYNTH_VT ?= L
SYNTH_PARAMETERS ?=
PLACE_VT ?= L SL
CLOCK_PERIOD_PS ?= 1000

# Floorplan
# The core outline is fixed at RTL freeze. make outline derives it from the synthesis report.
# These figures come from the first synthesis of the whole block (21,702 flip-flops, 20,244 um2
# of cells with scan, 12,545 um2 of macros).
CORE_WIDTH_UM ?= 323.946
CORE_HEIGHT_UM ?= 202.500
CORE_MARGIN_UM ?= 2.160

# Power grid and placement
PDN_M6_PITCH_UM ?= 10.8
PDN_M7_PITCH_UM ?= 10.8
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

SDC_FUNC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/block.sdc
PLACED_ODB ?= $(FLOW_DIR)/4_place.odb

FLOW_ENV := TOP=$(TOP) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
  FLOW_THREADS=$(FLOW_THREADS) MACROS="$(MACROS)" SYNTH_VT="$(SYNTH_VT)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" PLACE_VT="$(PLACE_VT)" \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) \
  CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM) CORE_MARGIN_UM=$(CORE_MARGIN_UM) \
  PDN_M6_PITCH_UM=$(PDN_M6_PITCH_UM) PDN_M7_PITCH_UM=$(PDN_M7_PITCH_UM) PLACE_DENSITY=$(PLACE_DENSITY) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)

# Content stamp: the stamp file is rewritten only when the hash of the listed files and values
# changes, so a stage that depends on it reruns exactly then. A missing input stops make.
define content_stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage, keeping its log; on failure show the log's end
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: stack synth outline floorplan pdn place check-floorplan congestion flow-clean FORCE

# Seven-metal stack
STACK_INPUTS := flow/stack.tcl $(addprefix $(PLATFORM_DIR)/,lef/asap7_tech_1x_201209.lef KLayout/asap7.lyt \
  KLayout/asap7.lyp setRC.tcl openRoad/make_tracks.tcl rcx_patterns.rules)
KIT_TECH_LEF := $(KIT_DIR)/asap7_tech_1x_201209.lef

stack: $(KIT_TECH_LEF)

$(KIT_DIR)/stack.sum: FORCE
	$(call content_stamp,$(STACK_INPUTS),)

$(KIT_TECH_LEF): $(KIT_DIR)/stack.sum
	@echo "flow: stack"
	@PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) tclsh flow/stack.tcl

# Synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/stamps/synth.sum: FORCE
	$(call content_stamp,flow/synth.tcl $(RTL_FILES),$(TOP) $(SYNTH_VT) $(CLOCK_PERIOD_PS) $(MACROS) $(SYNTH_PARAMETERS))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth.sum
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@tail -n 1 $(FLOW_DIR)/reports/synth_cells.txt

# Reads the last synthesis report as it stands, without synthesizing again
outline:
	@$(FLOW_ENV) tclsh flow/outline.tcl $(FLOW_DIR)/reports/synth_stat.txt > $(FLOW_DIR)/reports/outline.txt
	@cat $(FLOW_DIR)/reports/outline.txt

# Floorplan: outline, scan flip-flops, macros, pins and taps
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/libs.tcl flow/sdc_check.tcl flow/scan_swap.tcl flow/floorplan_checks.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/stamps/floorplan.sum: FORCE $(FLOW_DIR)/synth.v $(KIT_TECH_LEF)
	$(call content_stamp,$(FLOW_DIR)/synth.v $(KIT_DIR)/asap7_tech_1x_201209.lef $(KIT_DIR)/make_tracks.tcl \
	  $(FLOORPLAN_SCRIPTS) $(SDC_FILES),$(PLACE_VT) $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(CORE_MARGIN_UM))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sum
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/stamps/pdn.sum: FORCE $(FLOW_DIR)/2_floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl,$(PDN_M6_PITCH_UM) $(PDN_M7_PITCH_UM))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/stamps/pdn.sum
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# Placement and placed timing
place: $(PLACED_ODB)

$(FLOW_DIR)/stamps/place.sum: FORCE $(FLOW_DIR)/3_pdn.odb
	$(call content_stamp,$(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/libs.tcl flow/sdc_check.tcl \
	  $(KIT_DIR)/setRC.tcl $(SDC_FILES),$(PLACE_VT) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(PLACED_ODB): $(FLOW_DIR)/stamps/place.sum
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@grep "FLW-0031" $(FLOW_DIR)/logs/place.log

# Floorplan and scan targets on the placed database
check-floorplan: $(PLACED_ODB)
	@$(FLOW_ENV) PLACED_ODB=$(PLACED_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Congestion estimate and a picture of the placement
congestion: $(PLACED_ODB)
	$(call run_stage,congestion,QT_QPA_PLATFORM=offscreen PLACED_ODB=$(PLACED_ODB) $(OPENROAD) flow/congestion.tcl)
	@grep "FLW-004" $(FLOW_DIR)/logs/congestion.log

flow-clean:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/*.odb $(FLOW_DIR)/synth.v $(KIT_DIR)
