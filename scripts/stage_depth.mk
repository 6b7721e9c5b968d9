# Aligner, staging FIFO and egress: a wireless depth estimate of the release 1.0 RTL and of the current one

STAGE_DEPTH_DIR := $(BUILD)/stage_depth
STAGE_DEPTH_BASE ?= a6f138f
STAGE_DEPTH_UNITS := rtl/rae_aligner.sv rtl/rae_stage_fifo.sv

.PHONY: stage-depth

$(STAGE_DEPTH_DIR)/base/rtl/%.sv: FORCE
	@mkdir -p $(dir $@)
	@git show $(STAGE_DEPTH_BASE):rtl/$*.sv > $@

stage-depth: $(patsubst rtl/%,$(STAGE_DEPTH_DIR)/base/rtl/%,$(STAGE_DEPTH_UNITS))
	@for side in base current; do \
	  rtl=$$([ $$side = base ] && echo "$^" || echo "$(STAGE_DEPTH_UNITS)"); \
	  mkdir -p $(STAGE_DEPTH_DIR)/$$side; \
	  DEPTH_DIR=$(STAGE_DEPTH_DIR)/$$side DEPTH_RTL="$$rtl" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	    yosys -c scripts/stage_depth.tcl > $(STAGE_DEPTH_DIR)/$$side/synth.log 2>&1 || { tail -n 5 $(STAGE_DEPTH_DIR)/$$side/synth.log; exit 1; }; \
	  DEPTH_DIR=$(STAGE_DEPTH_DIR)/$$side PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -exit scripts/stage_depth_sta.tcl > $(STAGE_DEPTH_DIR)/$$side/sta.log 2>&1 || { tail -n 5 $(STAGE_DEPTH_DIR)/$$side/sta.log; exit 1; }; \
	  cells=$$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(STAGE_DEPTH_DIR)/$$side/stat.txt | awk '{print $$1}'); \
	  area=$$(grep 'Chip area' $(STAGE_DEPTH_DIR)/$$side/stat.txt | awk '{printf "%.1f", $$NF}'); \
	  echo "$$side ($$([ $$side = base ] && echo $(STAGE_DEPTH_BASE) || echo working tree)): $$cells cells, $$area um2"; \
	  grep -e '^endpoint' -e '^SLACK' $(STAGE_DEPTH_DIR)/$$side/sta.log; \
	done
