# Ingress unit against the frozen RTL: equivalence, and a depth estimate of both

FORMAL_DIR := $(BUILD)/formal
DEPTH_DIR := $(BUILD)/ingress_depth
INGRESS_FROZEN ?= d358711
# The timing rework ends at fc3b1a5. The mends after it change what the unit does (the split at a beat's end and
# the pacing), so the equivalence holds for the rework's unit and not for the current one.
INGRESS_REWORK ?= fc3b1a5
INGRESS_GATE ?= $(FORMAL_DIR)/rework/rae_ingress.sv

.PHONY: equiv-ingress proof-ingress-lookup ingress-depth ingress-depth-block

$(FORMAL_DIR)/frozen/rae_ingress.sv: FORCE
	@mkdir -p $(dir $@)
	@git show $(INGRESS_FROZEN):rtl/rae_ingress.sv > $@

$(FORMAL_DIR)/rework/rae_ingress.sv: FORCE
	@mkdir -p $(dir $@)
	@git show $(INGRESS_REWORK):rtl/rae_ingress.sv > $@

# The proof fails unless the two sides have the same registers but for the listed changes, and every pair but
# the two stream-table lookups is proven. The lookups are proven by induction from reset with the clocks
# stepped (formal/ingress_lookup.sby), since the rework's unit reads them from words loaded with the beat.
# The port unit and the header decoder are the current ones, unchanged since the rework.
equiv-ingress: $(FORMAL_DIR)/frozen/rae_ingress.sv $(INGRESS_GATE)
	@git diff --quiet $(INGRESS_REWORK) -- rtl/rae_ingress_port.sv rtl/rae_hdr_extract.sv rtl/rae_pkg.sv \
	  || { echo "equiv-ingress: FAIL, the port unit, decoder or package changed since $(INGRESS_REWORK)"; exit 1; }
	@rm -f $(FORMAL_DIR)/status.txt
	@FORMAL_DIR=$(FORMAL_DIR) GOLD_RTL=$< GATE_RTL=$(INGRESS_GATE) \
	  yosys -q -l $(FORMAL_DIR)/equiv.log -c formal/ingress_equiv.tcl > /dev/null 2>&1 \
	  || { grep -m 3 ERROR $(FORMAL_DIR)/equiv.log; echo "equiv-ingress: FAIL"; exit 1; }
	@grep -q "Of those cells" $(FORMAL_DIR)/status.txt || { echo "equiv-ingress: FAIL, no status"; exit 1; }
	@grep Unproven $(FORMAL_DIR)/status.txt | sed 's/.*\\u_ingress\.\([a-z_0-9]*\)_gold.*/\1/' | sort > $(FORMAL_DIR)/unproven.txt; \
	  printf '%s\n' coalesce_lookup near_full_lookup | diff - $(FORMAL_DIR)/unproven.txt > /dev/null \
	  || { grep Unproven $(FORMAL_DIR)/status.txt | head -n 5; echo "equiv-ingress: FAIL, unproven pairs"; exit 1; }
	@diff <(sort $(FORMAL_DIR)/gold.registers) <(sort $(FORMAL_DIR)/gate.registers) \
	  | grep '^[<>]' | sed 's/^\([<>]\) .*u_ingress\./\1 /' | sort -u > $(FORMAL_DIR)/register_changes.txt; \
	  diff $(FORMAL_DIR)/register_changes.txt formal/ingress_register_changes.txt > /dev/null \
	  || { echo "equiv-ingress: FAIL, the register sets differ other than formal/ingress_register_changes.txt lists"; \
	       cat $(FORMAL_DIR)/register_changes.txt; exit 1; }
	@grep -m 1 "Of those cells" $(FORMAL_DIR)/status.txt
	@echo "equiv-ingress: PASS, $(INGRESS_REWORK)'s unit against $(INGRESS_FROZEN)'s, $$(comm -12 <(sort $(FORMAL_DIR)/gold.registers) <(sort $(FORMAL_DIR)/gate.registers) | wc -l) register nets paired, $$(wc -l < $(FORMAL_DIR)/register_changes.txt) changed as listed; the current unit's lookups are proven by make proof-ingress-lookup"

# The current unit's immediate assertions (the stream-table words and lookups against their tables, the second
# beat's bound) by k-induction from reset with the clocks stepped
proof-ingress-lookup:
	@mkdir -p $(FORMAL_DIR)
	@rm -rf $(FORMAL_DIR)/ingress_lookup
	@timeout 1800 sby -f -d $(FORMAL_DIR)/ingress_lookup formal/ingress_lookup.sby > $(FORMAL_DIR)/lookup.log 2>&1; \
	  grep -q "DONE (PASS" $(FORMAL_DIR)/lookup.log \
	  || { tail -n 4 $(FORMAL_DIR)/lookup.log; echo "proof-ingress-lookup: FAIL"; exit 1; }
	@echo "proof-ingress-lookup: PASS, $$(grep -c 'assert (' rtl/rae_ingress.sv) immediate assertions of rtl/rae_ingress.sv proven by k-induction"

# Synthesis as the flow's, then setup at SS without wires, for the frozen unit and the current one
ingress-depth: $(FORMAL_DIR)/frozen/rae_ingress.sv
	@for side in frozen current; do \
	  rtl=$$([ $$side = frozen ] && echo $< || echo rtl/rae_ingress.sv); \
	  mkdir -p $(DEPTH_DIR)/$$side; \
	  DEPTH_DIR=$(DEPTH_DIR)/$$side DEPTH_RTL=$$rtl PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	    yosys -c scripts/ingress_depth.tcl > $(DEPTH_DIR)/$$side/synth.log 2>&1 || { tail -n 5 $(DEPTH_DIR)/$$side/synth.log; exit 1; }; \
	  DEPTH_DIR=$(DEPTH_DIR)/$$side PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -exit scripts/ingress_depth_sta.tcl > $(DEPTH_DIR)/$$side/sta.log 2>&1 || { tail -n 5 $(DEPTH_DIR)/$$side/sta.log; exit 1; }; \
	  cells=$$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(DEPTH_DIR)/$$side/stat.txt | awk '{print $$1}'); \
	  area=$$(grep 'Chip area' $(DEPTH_DIR)/$$side/stat.txt | awk '{printf "%.1f", $$NF}'); \
	  echo "$$side: $$cells cells, $$area um2"; \
	  grep -e '^endpoint' -e '^SLACK' $(DEPTH_DIR)/$$side/sta.log; \
	done

# The same on the block: the flow's synthesis of the frozen RTL and of the current one, each timed alone
INGRESS_FROZEN_RTL_FILES = $(subst rtl/rae_ingress.sv,$(FORMAL_DIR)/frozen/rae_ingress.sv,$(RTL_FILES))

ingress-depth-block: $(FORMAL_DIR)/frozen/rae_ingress.sv synth
	$(MAKE) synth FLOW_DIR=$(DEPTH_DIR)/flow_frozen RTL_FILES="$(INGRESS_FROZEN_RTL_FILES)"
	@for side in frozen current; do \
	  netlist=$$([ $$side = frozen ] && echo $(DEPTH_DIR)/flow_frozen/synth.v || echo $(FLOW_DIR)/synth.v); \
	  mkdir -p $(DEPTH_DIR)/block_$$side; \
	  DEPTH_DIR=$(DEPTH_DIR)/block_$$side DEPTH_NETLIST=$$netlist PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -exit scripts/ingress_depth_sta.tcl > $(DEPTH_DIR)/block_$$side/sta.log 2>&1 || { tail -n 5 $(DEPTH_DIR)/block_$$side/sta.log; exit 1; }; \
	  echo "$$side block: $$(grep -E '^u_ingress ' $$(dirname $$netlist)/reports/synth_cells.txt)"; \
	  grep -e '^endpoint' -e '^SLACK' -e '^FROM_C1' $(DEPTH_DIR)/block_$$side/sta.log; \
	done
