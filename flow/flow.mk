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
PDN_M6_PITCH_UM ?= 2.16
PDN_M7_PITCH_UM ?= 5.4
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

# Clock tree, repair and routing
CTS_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER_UM ?= 40
# Gated flip-flops may move to a leaf this far away that has fewer sinks than the capacity
CTS_REGROUP_UM ?= 20
CTS_REGROUP_CAPACITY ?= 26
# Clock pins are built to the specification's 60 ps at SS (CLOCK_PIN_SLEW_PS) on placement estimates with
# the kit's clock wire figure, and no clock pin stands farther than this from its leaf's driver; the tree
# stage splits leaves until both hold, in at most CTS_LEAF_ROUNDS rounds, and fails otherwise
# (flow/clock_leaves.tcl)
CTS_LEAF_REACH_UM ?= 30
CTS_LEAF_ROUNDS ?= 4
CLOCK_PIN_SLEW_PS ?= 60
# Delay of one trunk buffer, by which the free-running branch is balanced to the gated tree
CTS_BALANCE_STEP_PS ?= 23
SETUP_MARGIN_PS ?= 0
HOLD_MARGIN_PS ?= 10
# Hold margin at the registers that capture the ingress and egress inputs, at global route (runs/full-09.rst)
PORT_HOLD_MARGIN_PS ?= 30
REPAIR_SETUP ?= 1
REPAIR_TNS_PERCENT ?= 100
MAX_UTILIZATION ?= 70
GRT_ADJUSTMENT ?= 0.25
DRT_END_ITERATION ?= 64
# The ECO stage repairs on the routed wires' parasitics and routes again; 0 takes the routed database
# straight to the final views. Each round's route is a whole detailed route (full-06's first round: 22
# passes beside another route on the machine), so the stage runs one round. A second round
# (ECO_ROUNDS=2) repairs on the first one's wires; it has not run since the route became whole.
ECO ?= 1
ECO_ROUNDS ?= 1
# The ECO's hold margin. Its whole route moved the worst hold slack by 11.5 ps in full-05b's first ECO
# (runs/eco-01.rst), but at 20 ps full-07's routed database had 15,777 endpoints to repair against 418 at
# 10 ps, since every earlier repair leaves its endpoints just above 10 ps, so it stays at 10 ps.
ECO_HOLD_MARGIN_PS ?= 10
# Hold margin of the scan inputs at registers whose clock net the ECO changes, and the least setup slack
# that such an input keeps; the route moved their hold by up to 30.5 ps in full-12m (flow/eco.tcl)
ECO_MOVED_HOLD_MARGIN_PS ?= 40
ECO_MOVED_SETUP_FLOOR_PS ?= 150
# Delay buffers at the clock pins of registers that still miss setup after the ECO's sizing, within the
# port band and the slack of their own outputs and hold (flow/useful_skew.tcl)
ECO_USEFUL_SKEW ?= 1
ECO_ODB := $(if $(filter 1,$(ECO)),$(FLOW_DIR)/5_3_eco.odb,$(FLOW_DIR)/5_2_route.odb)
# Threshold-voltage swaps on the routed wires after the ECO (flow/vt_trim.tcl); TRIM=0 leaves them out
TRIM ?= 1
ROUTED_ODB := $(if $(filter 1,$(TRIM)),$(FLOW_DIR)/5_4_trim.odb,$(ECO_ODB))

SDC_FUNC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/block.sdc
PLACED_ODB ?= $(FLOW_DIR)/4_place.odb

FLOW_ENV := TOP=$(TOP) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
  FLOW_THREADS=$(FLOW_THREADS) MACROS="$(MACROS)" SYNTH_VT="$(SYNTH_VT)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" PLACE_VT="$(PLACE_VT)" \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) \
  CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM) CORE_MARGIN_UM=$(CORE_MARGIN_UM) \
  PDN_M6_PITCH_UM=$(PDN_M6_PITCH_UM) PDN_M7_PITCH_UM=$(PDN_M7_PITCH_UM) PLACE_DENSITY=$(PLACE_DENSITY) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
LATE_ENV := FLOW_CORNERS="slow fast" CTS_BUFFER=$(CTS_BUFFER) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
  CTS_CLUSTER_DIAMETER_UM=$(CTS_CLUSTER_DIAMETER_UM) CTS_REGROUP_UM=$(CTS_REGROUP_UM) CTS_REGROUP_CAPACITY=$(CTS_REGROUP_CAPACITY) CTS_BALANCE_STEP_PS=$(CTS_BALANCE_STEP_PS) \
  CTS_LEAF_REACH_UM=$(CTS_LEAF_REACH_UM) CTS_LEAF_ROUNDS=$(CTS_LEAF_ROUNDS) CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) PORT_HOLD_MARGIN_PS=$(PORT_HOLD_MARGIN_PS) \
  REPAIR_SETUP=$(REPAIR_SETUP) REPAIR_TNS_PERCENT=$(REPAIR_TNS_PERCENT) MAX_UTILIZATION=$(MAX_UTILIZATION) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
  DRT_END_ITERATION=$(DRT_END_ITERATION)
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

.PHONY: stack synth outline floorplan pdn power-sources ir-estimate place stitch tree cts grt route eco trim final gds picture check-floorplan congestion estimate-compare flow-clean FORCE

# Seven-metal stack
STACK_FILES := lef/asap7_tech_1x_201209.lef KLayout/asap7.lyt KLayout/asap7.lyp setRC.tcl openRoad/make_tracks.tcl \
  rcx_patterns.rules
STACK_INPUTS := flow/stack.tcl scripts/stack_removes_only.py $(addprefix $(PLATFORM_DIR)/,$(STACK_FILES))
KIT_TECH_LEF := $(KIT_DIR)/asap7_tech_1x_201209.lef

stack: $(KIT_TECH_LEF)

$(KIT_DIR)/stack.sum: FORCE
	$(call content_stamp,$(STACK_INPUTS),)

$(KIT_TECH_LEF): $(KIT_DIR)/stack.sum
	@echo "flow: stack"
	@PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) tclsh flow/stack.tcl
	@python3 scripts/stack_removes_only.py $(foreach file,$(STACK_FILES),$(PLATFORM_DIR)/$(file) $(KIT_DIR)/$(notdir $(file))) \
	  || { rm -f $@; exit 1; }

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
	$(call content_stamp,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl flow/pdn_straps.tcl,$(PDN_M6_PITCH_UM) $(PDN_M7_PITCH_UM))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/stamps/pdn.sum
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# Supply feed points for sign-off, generated from the grid into signoff/power_sources.toml
power-sources: $(FLOW_DIR)/3_pdn.odb
	@$(FLOW_ENV) POWER_SOURCES=signoff/power_sources.toml $(OPENROAD) flow/power_sources.tcl | grep FLW-0083

# Static drop estimate outside sign-off
# The grid is rebuilt at the set pitches on a database with placed cells and solved with sign-off's
# workload power and feed points (runs/pdn-02.rst). Sign-off's ir check is the figure that counts.
# The database is not a prerequisite, so that the estimate can run on any pass's copy.
IR_ODB ?= $(FLOW_DIR)/5_1_grt.odb
IR_POWER ?= $(BUILD)/signoff/full/power/instances.tsv
IR_SOURCES ?= signoff/power_sources.toml
IR_OUT ?= $(BUILD)/ir_estimate/m6_$(PDN_M6_PITCH_UM)_m7_$(PDN_M7_PITCH_UM)

ir-estimate:
	@mkdir -p $(IR_OUT)
	@echo "flow: ir-estimate on $(IR_ODB)"
	@$(FLOW_ENV) IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_SOURCES=$(IR_SOURCES) IR_OUT=$(IR_OUT) \
	  $(OPENROAD) scripts/ir_estimate.tcl > $(IR_OUT)/ir_estimate.log 2>&1 || { tail -n 30 $(IR_OUT)/ir_estimate.log; exit 1; }
	@grep -E "FLW-013[258]" $(IR_OUT)/ir_estimate.log

# Placement and placed timing
place: $(PLACED_ODB)

$(FLOW_DIR)/stamps/place.sum: FORCE $(FLOW_DIR)/3_pdn.odb
	$(call content_stamp,$(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/libs.tcl flow/sdc_check.tcl \
	  $(KIT_DIR)/setRC.tcl $(SDC_FILES),$(PLACE_VT) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(PLACED_ODB): $(FLOW_DIR)/stamps/place.sum
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@grep "FLW-0031" $(FLOW_DIR)/logs/place.log

# Flip-flops that stay known after reset in the three four-state runs of the RTL and of the synthesized netlist
# The RTL alone is not enough. RTL simulation resolves some unknowns that the gates pass on, as for
# u_boundary.c2_item[3] in full-05's synthesized netlist.
KNOWN_FLOPS_INPUTS := $(RTL_FILES) $(FLOW_DIR)/synth.v tests/four_state/four_state_tb.sv scripts/known_flops.py \
  scripts/asap7_cells.py tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv

$(FLOW_DIR)/stamps/known_flops.sum: FORCE $(FLOW_DIR)/synth.v
	$(call content_stamp,$(KNOWN_FLOPS_INPUTS),)

$(FLOW_DIR)/known_flops.txt: $(FLOW_DIR)/stamps/known_flops.sum
	$(call run_stage,known_flops,python3 scripts/known_flops.py $@ --netlist $(FLOW_DIR)/synth.v --work $(FLOW_DIR)/known_flops)
	@tail -n 1 $(FLOW_DIR)/logs/known_flops.log

# Scan chains stitched by location
stitch: $(FLOW_DIR)/4_stitch.odb

$(FLOW_DIR)/stamps/stitch.sum: FORCE $(PLACED_ODB) $(FLOW_DIR)/known_flops.txt
	$(call content_stamp,$(PLACED_ODB) $(FLOW_DIR)/reset_flops.txt $(FLOW_DIR)/known_flops.txt flow/scan_stitch.tcl,)

$(FLOW_DIR)/4_stitch.odb: $(FLOW_DIR)/stamps/stitch.sum
	$(call run_stage,stitch,$(OPENROAD) flow/scan_stitch.tcl)
	@grep "FLW-0051" $(FLOW_DIR)/logs/stitch.log

# Clock tree and repair at both corners
LATE_SCRIPTS := flow/libs.tcl flow/sdc_check.tcl flow/port_clocks.tcl flow/timing_report.tcl $(KIT_DIR)/setRC.tcl $(SDC_FILES)

tree: $(FLOW_DIR)/5_0_tree.odb

$(FLOW_DIR)/stamps/tree.sum: FORCE $(FLOW_DIR)/4_stitch.odb
	$(call content_stamp,$(FLOW_DIR)/4_stitch.odb $(FLOW_DIR)/scan_chains_placed.txt flow/cts_tree.tcl flow/clock_leaves.tcl flow/clock_branches.tcl flow/test_enable_tree.tcl $(LATE_SCRIPTS),$(PLACE_VT) $(CTS_BUFFER) \
	  $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER_UM) $(CTS_REGROUP_UM) $(CTS_REGROUP_CAPACITY) $(CTS_BALANCE_STEP_PS) $(CTS_LEAF_REACH_UM) $(CTS_LEAF_ROUNDS) $(CLOCK_PIN_SLEW_PS))

$(FLOW_DIR)/5_0_tree.odb: $(FLOW_DIR)/stamps/tree.sum
	$(call run_stage,tree,$(LATE_ENV) $(OPENROAD) flow/cts_tree.tcl)
	@grep "FLW-006[24]" $(FLOW_DIR)/logs/tree.log

cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/stamps/cts.sum: FORCE $(FLOW_DIR)/5_0_tree.odb
	$(call content_stamp,$(FLOW_DIR)/5_0_tree.odb flow/cts.tcl $(LATE_SCRIPTS),$(PLACE_VT) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_SETUP) $(REPAIR_TNS_PERCENT) $(MAX_UTILIZATION))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts.sum
	$(call run_stage,cts,$(LATE_ENV) $(OPENROAD) flow/cts.tcl)
	@grep "FLW-0031" $(FLOW_DIR)/logs/cts.log

# Global routing and repair on its parasitics
grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/stamps/grt.sum: FORCE $(FLOW_DIR)/5_cts.odb
	$(call content_stamp,$(FLOW_DIR)/5_cts.odb flow/grt.tcl flow/clock_branches.tcl $(LATE_SCRIPTS),$(PLACE_VT) $(GRT_ADJUSTMENT) $(CTS_BUFFER) $(CTS_BALANCE_STEP_PS) \
	  $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(PORT_HOLD_MARGIN_PS) $(REPAIR_SETUP) $(REPAIR_TNS_PERCENT) $(MAX_UTILIZATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/stamps/grt.sum
	$(call run_stage,grt,$(LATE_ENV) $(OPENROAD) flow/grt.tcl)
	@grep "FLW-0031" $(FLOW_DIR)/logs/grt.log

# Detailed routing
route: $(FLOW_DIR)/5_2_route.odb

$(FLOW_DIR)/stamps/route.sum: FORCE $(FLOW_DIR)/5_1_grt.odb
	$(call content_stamp,$(FLOW_DIR)/5_1_grt.odb flow/drt.tcl,$(DRT_END_ITERATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/stamps/route.sum
	$(call run_stage,route,$(LATE_ENV) $(OPENROAD) flow/drt.tcl)
	@grep "FLW-0071" $(FLOW_DIR)/logs/route.log

# ECO on the routed database
eco: $(FLOW_DIR)/5_3_eco.odb

$(FLOW_DIR)/stamps/eco.sum: FORCE $(FLOW_DIR)/5_2_route.odb
	$(call content_stamp,$(FLOW_DIR)/5_2_route.odb flow/eco.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/port_unbuffer.tcl flow/supply_columns.tcl flow/useful_skew.tcl flow/clock_branches.tcl $(LATE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules,$(PLACE_VT) \
	  $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_SETUP) $(REPAIR_TNS_PERCENT) $(MAX_UTILIZATION) $(DRT_END_ITERATION) $(ECO_ROUNDS) $(ECO_HOLD_MARGIN_PS) $(ECO_MOVED_HOLD_MARGIN_PS) $(ECO_MOVED_SETUP_FLOOR_PS) $(ECO_USEFUL_SKEW))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/eco.sum
	$(call run_stage,eco,$(LATE_ENV) ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_MOVED_HOLD_MARGIN_PS=$(ECO_MOVED_HOLD_MARGIN_PS) ECO_MOVED_SETUP_FLOOR_PS=$(ECO_MOVED_SETUP_FLOOR_PS) ECO_USEFUL_SKEW=$(ECO_USEFUL_SKEW) flow/eco.sh)
	@grep "FLW-009[12]\|FLW-0071\|FLW-0143" $(FLOW_DIR)/logs/eco.log

# Threshold-voltage trim
# Extraction runs in a session of its own, as in the ECO, since it rewrites the wires of its database.
trim: $(FLOW_DIR)/5_4_trim.odb

$(FLOW_DIR)/stamps/trim.sum: FORCE $(ECO_ODB)
	$(call content_stamp,$(ECO_ODB) flow/eco_extract.tcl flow/vt_trim.tcl $(LATE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules,$(PLACE_VT))

$(FLOW_DIR)/5_4_trim.odb: $(FLOW_DIR)/stamps/trim.sum
	$(call run_stage,trim_extract,$(LATE_ENV) ECO_INPUT=$(ECO_ODB) ECO_SPEF=$(FLOW_DIR)/5_4_trim_before.spef $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,trim,$(LATE_ENV) TRIM_INPUT=$(ECO_ODB) TRIM_SPEF=$(FLOW_DIR)/5_4_trim_before.spef TRIM_OUTPUT=$@ $(OPENROAD) flow/vt_trim.tcl)
	@grep "FLW-017[01]" $(FLOW_DIR)/logs/trim.log

# Final views, extraction and final timing
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/stamps/clock_slew.passed

$(FLOW_DIR)/stamps/final.sum: FORCE $(ROUTED_ODB)
	$(call content_stamp,$(ROUTED_ODB) flow/finish.tcl $(LATE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules,$(PLACE_VT))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/final.sum
	$(call run_stage,final,$(LATE_ENV) FINAL_SOURCE=$(notdir $(ROUTED_ODB)) $(OPENROAD) flow/finish.tcl)
	@grep "FLW-0031" $(FLOW_DIR)/logs/final.log

# Clock-pin slew on the final stage's extracted wires (flow/clock_slew.tcl): a register or SRAM clock pin
# over the specification's limit at TT stops the flow here, before the GDS; SS is reported beside it.
$(FLOW_DIR)/stamps/clock_slew.sum: FORCE $(FLOW_DIR)/6_final.odb
	$(call content_stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/clock_slew.tcl flow/clock_leaves.tcl flow/sdc_check.tcl $(SDC_FUNC),$(PLACE_VT) $(CLOCK_PIN_SLEW_PS))

$(FLOW_DIR)/stamps/clock_slew.passed: $(FLOW_DIR)/stamps/clock_slew.sum
	@rm -f $@
	$(call run_stage,clock_slew_SS,CLOCK_SLEW_CORNER=SS CLOCK_SLEW_FAIL=0 CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) $(OPENROAD) flow/clock_slew.tcl)
	@grep -h "FLW-0205" $(FLOW_DIR)/logs/clock_slew_SS.log
	$(call run_stage,clock_slew_TT,CLOCK_SLEW_CORNER=TT CLOCK_SLEW_FAIL=1 CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) $(OPENROAD) flow/clock_slew.tcl)
	@grep -h "FLW-0205" $(FLOW_DIR)/logs/clock_slew_TT.log
	@touch $@

# GDS
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/stamps/gds.sum: FORCE $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/stamps/clock_slew.passed $(KIT_TECH_LEF)
	$(call content_stamp,$(FLOW_DIR)/6_final.def flow/gds.tcl $(KIT_DIR)/asap7.lyt,$(TOP) $(PLACE_VT) $(MACROS))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/gds.sum
	$(call run_stage,gds,tclsh flow/gds.tcl)
	@grep -c "ERROR" $(FLOW_DIR)/logs/gds.log | grep -qx 0 || { grep ERROR $(FLOW_DIR)/logs/gds.log | head; exit 1; }

# Pictures of the final layout and of the staging block's global-route usage
# The databases are not prerequisites, so that the pictures can be drawn from any pass's copy.
# The database keeps the global routes but not the router's usage, so the usage map comes from routing
# 5_1_grt.odb again with the grt stage's layers and adjustment. PICTURE_ODB is a name in FLOW_DIR.
PICTURE_ODB ?= 6_final.odb
PICTURE_GRT_ODB ?= $(FLOW_DIR)/5_1_grt.odb
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture:
	$(call run_stage,picture_data,PICTURE_ODB=$(PICTURE_ODB) $(OPENROAD) flow/picture.tcl)
	$(call run_stage,picture_congestion,QT_QPA_PLATFORM=offscreen CONGESTION_ODB=$(PICTURE_GRT_ODB) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
	  $(OPENROAD) flow/congestion.tcl)
	$(call run_stage,picture,PICTURE_DATA=$(basename $(notdir $(PICTURE_ODB)))_picture.txt \
	  CONGESTION_DATA=$(basename $(notdir $(PICTURE_GRT_ODB)))_congestion.csv $(PICTURE_PYTHON) flow/picture.py)
	@grep -h "FLW-004[1-4]\|^picture:" $(FLOW_DIR)/logs/picture_congestion.log $(FLOW_DIR)/logs/picture.log

# Setup repair's starting point, placement estimate against global routes (outside make signoff)
estimate-compare: $(FLOW_DIR)/5_0_tree.odb
	$(call run_stage,estimate_compare,$(LATE_ENV) FLOW_CORNERS=slow $(OPENROAD) flow/estimate_compare.tcl)
	@grep "FLW-0093" $(FLOW_DIR)/logs/estimate_compare.log

# Floorplan and scan targets on the placed database
check-floorplan: $(PLACED_ODB)
	@$(FLOW_ENV) PLACED_ODB=$(PLACED_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Congestion estimate of the placement
congestion: $(PLACED_ODB)
	$(call run_stage,congestion,QT_QPA_PLATFORM=offscreen CONGESTION_ODB=$(PLACED_ODB) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) $(OPENROAD) flow/congestion.tcl)
	@grep "FLW-004" $(FLOW_DIR)/logs/congestion.log

flow-clean:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/*.odb $(FLOW_DIR)/synth.v $(KIT_DIR)
