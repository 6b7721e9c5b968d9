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

.PHONY: own-checks own-checks-selftest check-vt check-vt-selftest check-gds-layers check-gds-layers-selftest \
        check-four-state check-four-state-netlist check-four-state-selftest check-idle-power \
        check-idle-power-estimate check-idle-power-selftest check-scan check-scan-selftest

own-checks: check-vt check-gds-layers check-four-state check-four-state-netlist check-idle-power check-scan

own-checks-selftest: check-vt-selftest check-gds-layers-selftest check-four-state-selftest check-idle-power-selftest \
                     check-scan-selftest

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
