# The project's own checks, beside sign-off, and their self-tests on faulty inputs made at run time

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECK_FLOW_DIR ?= $(BUILD)/flow
CHECK_THREADS ?= 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Final views of the flow
FINAL_NETLIST ?= $(CHECK_FLOW_DIR)/6_final.v
FINAL_SPEF ?= $(CHECK_FLOW_DIR)/6_final.spef
FINAL_GDS ?= $(CHECK_FLOW_DIR)/6_final.gds
SCAN_CHAINS ?= $(CHECK_FLOW_DIR)/scan_chains.txt
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv
NETLIST ?= $(FINAL_NETLIST)

# A self-test passes only when the check rejects its faulty input
define expect_failure
	@mkdir -p $(CHECKS_DIR); \
	{ $(2); } > $(CHECKS_DIR)/$(1).out 2>&1; code=$$?; \
	tail -n 3 $(CHECKS_DIR)/$(1).out; \
	if [ $$code -eq 0 ]; then echo "SELFTEST FAIL $(1): the check passed a faulty input"; exit 1; fi; \
	echo "SELFTEST PASS $(1): rejected with exit $$code"
endef

.PHONY: own-checks own-checks-selftest check-stack-selftest check-vt check-vt-selftest check-gds-layers check-gds-layers-selftest \
        check-four-state check-four-state-netlist check-four-state-selftest check-idle-power \
        check-idle-power-estimate check-idle-power-selftest check-scan check-scan-selftest \
        handoff-check handoff-check-selftest check-handoff-lef check-handoff-pin-order check-handoff-layers \
        check-handoff-timing

own-checks: check-vt check-gds-layers check-four-state check-four-state-netlist check-idle-power check-scan handoff-check

own-checks-selftest: check-vt-selftest check-gds-layers-selftest check-four-state-selftest check-idle-power-selftest \
                     check-scan-selftest handoff-check-selftest check-stack-selftest

# Seven-metal copies of the kit's files, against copies with a line and a layer-map entry added
STACK_SELFTEST_DIR := $(SELFTEST_DIR)/stack

check-stack-selftest: $(KIT_TECH_LEF)
	@mkdir -p $(STACK_SELFTEST_DIR)
	@sed 's/^\( *LAYER M2 ;\)$$/\1\n  WIDTH 0.018 ;/' $(KIT_TECH_LEF) > $(STACK_SELFTEST_DIR)/added_line.lef
	@sed "s/layer_map(/layer_map('M8 : 40\/0';/" $(KIT_DIR)/asap7.lyt > $(STACK_SELFTEST_DIR)/added_entry.lyt
	$(call expect_failure,stack-added-line,python3 scripts/stack_removes_only.py \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STACK_SELFTEST_DIR)/added_line.lef)
	$(call expect_failure,stack-added-entry,python3 scripts/stack_removes_only.py \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(STACK_SELFTEST_DIR)/added_entry.lyt)
	$(call expect_failure,stack-missing-copy,python3 scripts/stack_removes_only.py \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp $(STACK_SELFTEST_DIR)/missing.lyp)

# Threshold-voltage mix
check-vt:
	python3 scripts/vt_mix.py $(NETLIST)

check-vt-selftest:
	@python3 scripts/bad_inputs.py vt $(SELFTEST_DIR)/vt
	$(call expect_failure,vt-over-limit,python3 scripts/vt_mix.py $(SELFTEST_DIR)/vt/slvt_heavy.v)
	$(call expect_failure,vt-unreadable,python3 scripts/vt_mix.py $(SELFTEST_DIR)/vt/unreadable.v)

# Metal stack of the GDS
check-gds-layers:
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(FINAL_GDS)

check-gds-layers-selftest:
	@$(KLAYOUT_PYTHON) scripts/bad_inputs.py gds $(SELFTEST_DIR)/gds
	$(call expect_failure,gds-m8,$(KLAYOUT_PYTHON) scripts/gds_layers.py $(SELFTEST_DIR)/gds/m8_strap.gds)
	$(call expect_failure,gds-empty,$(KLAYOUT_PYTHON) scripts/gds_layers.py $(SELFTEST_DIR)/gds/empty.gds)

# Four-state reset
check-four-state:
	FOUR_STATE_WORK=$(CHECKS_DIR)/four_state scripts/four_state_reset.sh rtl

check-four-state-netlist:
	FOUR_STATE_WORK=$(CHECKS_DIR)/four_state scripts/four_state_reset.sh netlist $(NETLIST)

check-four-state-selftest:
	@python3 scripts/bad_inputs.py four-state $(SELFTEST_DIR)/four_state
	$(call expect_failure,four-state-unreset,FOUR_STATE_WORK=$(SELFTEST_DIR)/four_state/run \
	  scripts/four_state_reset.sh netlist $(SELFTEST_DIR)/four_state/unreset_output.v)

# Idle power. The estimate runs without parasitics and never counts as signed off (exit 3 when within the limit),
# so its self-test asks for exit 1, a miss.
check-idle-power:
	python3 scripts/idle_power.py $(NETLIST) --spef $(FINAL_SPEF) --work $(CHECKS_DIR)/power --threads $(CHECK_THREADS)

check-idle-power-estimate:
	python3 scripts/idle_power.py $(NETLIST) --no-spef --work $(CHECKS_DIR)/power --threads $(CHECK_THREADS)

check-idle-power-selftest:
	@python3 scripts/bad_inputs.py power $(SELFTEST_DIR)/power
	$(call expect_failure,power-over-limit,python3 scripts/idle_power.py $(SELFTEST_DIR)/power/power_selftest.v \
	  --top power_selftest --sdc $(SELFTEST_DIR)/power/power_selftest.sdc --design $(SELFTEST_DIR)/power/design.json \
	  --models --activity $(SELFTEST_DIR)/power/busy.saif $(SELFTEST_DIR)/power/busy.saif --no-spef \
	  --work $(SELFTEST_DIR)/power/run; test $$? -ne 1)
	$(call expect_failure,power-no-spef,python3 scripts/idle_power.py $(SELFTEST_DIR)/power/power_selftest.v \
	  --top power_selftest --sdc $(SELFTEST_DIR)/power/power_selftest.sdc --design $(SELFTEST_DIR)/power/design.json \
	  --models --activity $(SELFTEST_DIR)/power/busy.saif $(SELFTEST_DIR)/power/busy.saif \
	  --spef $(SELFTEST_DIR)/power/missing.spef --work $(SELFTEST_DIR)/power/run)

# Scan flush through every chain
check-scan:
	python3 scripts/scan_flush.py $(NETLIST) $(SCAN_CHAINS) --models $(SRAM_MODELS) --work $(CHECKS_DIR)/scan

check-scan-selftest:
	@python3 scripts/bad_inputs.py scan $(SELFTEST_DIR)/scan
	@python3 scripts/scan_flush.py $(SELFTEST_DIR)/scan/good.v $(SELFTEST_DIR)/scan/chains.txt \
	  --work $(SELFTEST_DIR)/scan/good > $(CHECKS_DIR)/scan-good.out 2>&1 || { cat $(CHECKS_DIR)/scan-good.out; exit 1; }
	@tail -n 1 $(CHECKS_DIR)/scan-good.out
	$(call expect_failure,scan-broken-link,python3 scripts/scan_flush.py $(SELFTEST_DIR)/scan/broken_link.v \
	  $(SELFTEST_DIR)/scan/chains.txt --work $(SELFTEST_DIR)/scan/broken_link)
	$(call expect_failure,scan-broken-clock,python3 scripts/scan_flush.py $(SELFTEST_DIR)/scan/broken_clock.v \
	  $(SELFTEST_DIR)/scan/chains.txt --work $(SELFTEST_DIR)/scan/broken_clock)

# Hand-off views against the final database they came from
# Each runs after make handoff, and builds the views it reads first.
HANDOFF_CHECK_DIR := $(CHECKS_DIR)/handoff
HANDOFF_PIN_TABLE := $(HANDOFF_CHECK_DIR)/final_pins.txt
HANDOFF_TIMING_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff-check: check-handoff-lef check-handoff-pin-order check-handoff-layers check-handoff-timing

$(FLOW_DIR)/stamps/handoff_pins.sum: FORCE $(FLOW_DIR)/stamps/handoff_final.sum
	$(call content_stamp,$(FLOW_DIR)/stamps/handoff_final.sum scripts/final_pins.tcl,)

$(HANDOFF_PIN_TABLE): $(FLOW_DIR)/stamps/handoff_pins.sum
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@FINAL_ODB=$(FLOW_DIR)/6_final.odb PIN_TABLE=$@ $(OPENROAD) scripts/final_pins.tcl > $(HANDOFF_CHECK_DIR)/final_pins.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECK_DIR)/final_pins.log; rm -f $@; exit 1; }

check-handoff-lef: $(HANDOFF_PIN_TABLE) $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/handoff_pins.py lef $(HANDOFF_PIN_TABLE) $(HANDOFF_DIR)/$(TOP).lef

check-handoff-pin-order: $(HANDOFF_PIN_TABLE) $(HANDOFF_DIR)/$(TOP)_pin_order.txt
	python3 scripts/handoff_pins.py pin-order $(HANDOFF_PIN_TABLE) $(HANDOFF_DIR)/$(TOP)_pin_order.txt

check-handoff-layers: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(KIT_TECH_LEF)
	@status=0; \
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(HANDOFF_DIR)/$(TOP).gds --seven-metal-copy $(KIT_DIR)/asap7.lyt || status=1; \
	python3 scripts/lef_layers.py $(HANDOFF_DIR)/$(TOP).lef --seven-metal-copy $(KIT_TECH_LEF) || status=1; \
	exit $$status

# Port timing of the routed database, one session a mode and corner, against each Liberty model
$(FLOW_DIR)/stamps/handoff_ports_%.sum: FORCE $(FLOW_DIR)/stamps/handoff_final.sum $(HANDOFF_CELLS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	$(call content_stamp,$(FLOW_DIR)/stamps/handoff_final.sum $(HANDOFF_CELLS) \
	  $(HANDOFF_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef scripts/port_timing.tcl flow/libs.tcl $(SDC_FILES),$(PLACE_VT) $(MACROS))

.SECONDARY: $(foreach view,$(HANDOFF_TIMING_VIEWS),$(FLOW_DIR)/stamps/handoff_ports_$(view).sum)

$(HANDOFF_CHECK_DIR)/ports_%.txt: $(FLOW_DIR)/stamps/handoff_ports_%.sum
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "handoff-check: port timing $*"
	@$(FLOW_ENV) PLATFORM_DIR=$(HANDOFF_PLATFORM) FINAL_ODB=$(FLOW_DIR)/6_final.odb SPEF=$(HANDOFF_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef \
	  MODE=$(firstword $(subst _, ,$*)) FLOW_CORNERS=$(lastword $(subst _, ,$*)) REFERENCE_TABLE=$@ \
	  $(OPENROAD) scripts/port_timing.tcl > $(HANDOFF_CHECK_DIR)/ports_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECK_DIR)/ports_$*.log; rm -f $@; exit 1; }

check-handoff-timing: $(foreach view,$(HANDOFF_TIMING_VIEWS),$(HANDOFF_CHECK_DIR)/ports_$(view).txt \
  $(HANDOFF_DIR)/$(TOP)_$(view).lib $(HANDOFF_DIR)/$(TOP)_$(view)_min.lib)
	@status=0; \
	for view in $(HANDOFF_TIMING_VIEWS); do \
	  python3 scripts/liberty_arcs.py $(HANDOFF_DIR)/$(TOP)_$$view.lib $(HANDOFF_CHECK_DIR)/ports_$$view.txt \
	    --min $(HANDOFF_DIR)/$(TOP)_$${view}_min.lib || status=1; \
	done; \
	exit $$status

handoff-check-selftest: $(KIT_TECH_LEF)
	@python3 scripts/bad_inputs.py handoff $(SELFTEST_DIR)/handoff
	@python3 scripts/handoff_pins.py lef $(SELFTEST_DIR)/handoff/final_pins.txt $(SELFTEST_DIR)/handoff/good.lef
	@python3 scripts/handoff_pins.py pin-order $(SELFTEST_DIR)/handoff/final_pins.txt $(SELFTEST_DIR)/handoff/good_pin_order.txt
	@python3 scripts/lef_layers.py $(SELFTEST_DIR)/handoff/good.lef --seven-metal-copy $(KIT_TECH_LEF)
	@python3 scripts/liberty_arcs.py $(SELFTEST_DIR)/handoff/good.lib $(SELFTEST_DIR)/handoff/port_timing.txt \
	  --min $(SELFTEST_DIR)/handoff/good_min.lib
	$(call expect_failure,handoff-lef-moved-pin,python3 scripts/handoff_pins.py lef $(SELFTEST_DIR)/handoff/final_pins.txt \
	  $(SELFTEST_DIR)/handoff/moved_pin.lef)
	$(call expect_failure,handoff-lef-bare-strap,python3 scripts/handoff_pins.py lef $(SELFTEST_DIR)/handoff/final_pins.txt \
	  $(SELFTEST_DIR)/handoff/bare_strap.lef)
	$(call expect_failure,handoff-lef-unpinned-strap,python3 scripts/handoff_pins.py lef $(SELFTEST_DIR)/handoff/unpinned_strap.txt \
	  $(SELFTEST_DIR)/handoff/bare_strap.lef)
	$(call expect_failure,handoff-pin-order-moved,python3 scripts/handoff_pins.py pin-order \
	  $(SELFTEST_DIR)/handoff/final_pins.txt $(SELFTEST_DIR)/handoff/moved_pin_order.txt)
	$(call expect_failure,handoff-lef-m8,python3 scripts/lef_layers.py $(SELFTEST_DIR)/handoff/m8_obstruction.lef \
	  --seven-metal-copy $(KIT_TECH_LEF))
	$(call expect_failure,handoff-lef-missing,python3 scripts/lef_layers.py $(SELFTEST_DIR)/handoff/missing.lef \
	  --seven-metal-copy $(KIT_TECH_LEF))
	$(call expect_failure,handoff-liberty-setup-off,python3 scripts/liberty_arcs.py $(SELFTEST_DIR)/handoff/setup_off.lib \
	  $(SELFTEST_DIR)/handoff/port_timing.txt --min $(SELFTEST_DIR)/handoff/good_min.lib)
	$(call expect_failure,handoff-liberty-pin-load,python3 scripts/liberty_arcs.py $(SELFTEST_DIR)/handoff/pin_load.lib \
	  $(SELFTEST_DIR)/handoff/port_timing.txt --min $(SELFTEST_DIR)/handoff/good_min.lib)
	$(call expect_failure,handoff-liberty-one-model,python3 scripts/liberty_arcs.py $(SELFTEST_DIR)/handoff/good.lib \
	  $(SELFTEST_DIR)/handoff/port_timing.txt)
	$(call expect_failure,handoff-liberty-unreadable,python3 scripts/liberty_arcs.py $(SELFTEST_DIR)/handoff/unreadable.lib \
	  $(SELFTEST_DIR)/handoff/port_timing.txt)
	$(call expect_failure,handoff-liberty-no-arc,python3 scripts/liberty_arcs.py $(SELFTEST_DIR)/handoff/good.lib \
	  $(SELFTEST_DIR)/handoff/extra_path.txt --min $(SELFTEST_DIR)/handoff/good_min.lib)
