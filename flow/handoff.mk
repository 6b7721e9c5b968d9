# Catamarca-RAE hand-off views
# The final files are hashed once into one stamp, and each view reruns when that stamp or its own script changes.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FINAL := $(addprefix $(FLOW_DIR)/,6_final.odb 6_final.gds 6_final.spef 6_final.v scan_chains.txt)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _pg.v .spef _slow.lib _fast.lib _pin_order.txt \
  _scan_chains.txt) $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(SDC_FILES))) $(HANDOFF_DIR)/stack.tcl
HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF_DIR)

# Copy a file into the hand-off folder; a missing or empty one stops make
define copy_view
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(1) $@
endef

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Final layout
$(FLOW_DIR)/stamps/handoff_final.sum: FORCE $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	$(call content_stamp,$(HANDOFF_FINAL),)

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/stamps/handoff_final.sum
	$(call copy_view,$(FLOW_DIR)/6_final.gds)

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/stamps/handoff_final.sum
	$(call copy_view,$(FLOW_DIR)/6_final.v)

$(HANDOFF_DIR)/$(TOP).spef: $(FLOW_DIR)/stamps/handoff_final.sum
	$(call copy_view,$(FLOW_DIR)/6_final.spef)

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(FLOW_DIR)/stamps/handoff_final.sum
	$(call copy_view,$(FLOW_DIR)/scan_chains.txt)

# Constraints by mode and the stack script, as kept in the repository
$(FLOW_DIR)/stamps/handoff_sources.sum: FORCE
	$(call content_stamp,$(SDC_FILES) flow/stack.tcl,)

$(HANDOFF_DIR)/sdc/%.sdc: $(FLOW_DIR)/stamps/handoff_sources.sum
	$(call copy_view,constraints/$*.sdc)

$(HANDOFF_DIR)/stack.tcl: $(FLOW_DIR)/stamps/handoff_sources.sum
	$(call copy_view,flow/stack.tcl)

# Abstract and power-aware netlist
$(FLOW_DIR)/stamps/handoff_abstract.sum: FORCE $(FLOW_DIR)/stamps/handoff_final.sum
	$(call content_stamp,$(FLOW_DIR)/stamps/handoff_final.sum flow/abstract.tcl,$(TOP))

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pg.v &: $(FLOW_DIR)/stamps/handoff_abstract.sum
	$(call run_stage,handoff_abstract,$(HANDOFF_ENV) $(OPENROAD) flow/abstract.tcl)
	@grep "FLW-01" $(FLOW_DIR)/logs/handoff_abstract.log

# Pin order
$(FLOW_DIR)/stamps/handoff_pin_order.sum: FORCE $(FLOW_DIR)/stamps/handoff_final.sum
	$(call content_stamp,$(FLOW_DIR)/stamps/handoff_final.sum flow/pin_order.tcl,$(TOP))

$(HANDOFF_DIR)/$(TOP)_pin_order.txt: $(FLOW_DIR)/stamps/handoff_pin_order.sum
	$(call run_stage,handoff_pin_order,$(HANDOFF_ENV) $(OPENROAD) flow/pin_order.tcl)
	@grep "FLW-01" $(FLOW_DIR)/logs/handoff_pin_order.log

# Liberty timing models, one session a corner
$(FLOW_DIR)/stamps/handoff_model.sum: FORCE $(FLOW_DIR)/stamps/handoff_final.sum
	$(call content_stamp,$(FLOW_DIR)/stamps/handoff_final.sum flow/timing_model.tcl flow/libs.tcl flow/sdc_check.tcl \
	  $(SDC_FILES),$(TOP) $(PLACE_VT) $(MACROS))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/stamps/handoff_model.sum
	$(call run_stage,handoff_$*,$(HANDOFF_ENV) FLOW_CORNERS=$* $(OPENROAD) flow/timing_model.tcl)
	@grep "FLW-01" $(FLOW_DIR)/logs/handoff_$*.log
