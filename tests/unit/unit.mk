# Unit testbenches of the context, CRC, descriptor, staging, aligner, control, idle-flush, clock and reset units

UNIT_BUILD ?= build/unit
UNIT_RTL ?= rtl
UNIT_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2

UNIT_TESTS := ctx_pipe_4 ctx_pipe_16 crc32c desc_queue stage_fifo aligner ctrl idle_flush ref_timer sync reset_sync clock_gate

UNIT_CTX_SOURCES := $(UNIT_RTL)/rae_pkg.sv tests/unit/icg_model.sv tb/models/fakeram_256x128.sv \
                    $(UNIT_RTL)/rae_clock_gate.sv $(UNIT_RTL)/rae_ctx_ram.sv $(UNIT_RTL)/rae_ctx_pipe.sv \
                    tests/unit/rae_ctx_pipe_tb.sv

$(UNIT_BUILD)/ctx_pipe_4/sim: UNIT_TOP := rae_ctx_pipe_tb
$(UNIT_BUILD)/ctx_pipe_4/sim: UNIT_FLAGS := -GFWD_DEPTH=4
$(UNIT_BUILD)/ctx_pipe_4/sim: $(UNIT_CTX_SOURCES)

$(UNIT_BUILD)/ctx_pipe_16/sim: UNIT_TOP := rae_ctx_pipe_tb
$(UNIT_BUILD)/ctx_pipe_16/sim: UNIT_FLAGS := -GFWD_DEPTH=16
$(UNIT_BUILD)/ctx_pipe_16/sim: $(UNIT_CTX_SOURCES)

$(UNIT_BUILD)/crc32c/sim: UNIT_TOP := rae_crc32c_tb
$(UNIT_BUILD)/crc32c/sim: $(UNIT_RTL)/rae_pkg.sv $(UNIT_RTL)/rae_crc32c.sv tests/unit/rae_crc32c_tb.sv

$(UNIT_BUILD)/desc_queue/sim: UNIT_TOP := rae_desc_queue_tb
$(UNIT_BUILD)/desc_queue/sim: $(UNIT_RTL)/rae_pkg.sv tests/unit/icg_model.sv tb/models/fakeram_256x64.sv \
                              $(UNIT_RTL)/rae_clock_gate.sv $(UNIT_RTL)/rae_reset_sync.sv \
                              $(UNIT_RTL)/rae_desc_ram.sv $(UNIT_RTL)/rae_desc_queue.sv \
                              tests/unit/rae_desc_queue_tb.sv

# The staging FIFO and the aligner run beside their release 1.0 RTL, taken from git at build time and renamed
UNIT_RELEASE ?= a6f138f

$(UNIT_BUILD)/release/rae_%_release.sv: FORCE
	@mkdir -p $(dir $@)
	@git show $(UNIT_RELEASE):rtl/rae_$*.sv | sed -E 's/^module rae_$*( |$$)/module rae_$*_release\1/' > $@.tmp
	@grep -Eq '^module rae_$*_release( |$$)' $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(UNIT_BUILD)/stage_fifo/sim: UNIT_TOP := rae_stage_fifo_tb
$(UNIT_BUILD)/stage_fifo/sim: tests/unit/icg_model.sv tb/models/fakeram7_64x256.sv $(UNIT_RTL)/rae_clock_gate.sv \
                              $(UNIT_RTL)/rae_stage_ram.sv $(UNIT_RTL)/rae_stage_fifo.sv \
                              $(UNIT_BUILD)/release/rae_stage_fifo_release.sv tests/unit/rae_stage_fifo_tb.sv

$(UNIT_BUILD)/aligner/sim: UNIT_TOP := rae_aligner_tb
$(UNIT_BUILD)/aligner/sim: $(UNIT_RTL)/rae_pkg.sv tests/unit/icg_model.sv $(UNIT_RTL)/rae_clock_gate.sv \
                           $(UNIT_RTL)/rae_aligner.sv $(UNIT_BUILD)/release/rae_aligner_release.sv \
                           tests/unit/rae_aligner_tb.sv

$(UNIT_BUILD)/ctrl/sim: UNIT_TOP := rae_ctrl_tb
$(UNIT_BUILD)/ctrl/sim: $(UNIT_RTL)/rae_pkg.sv tests/unit/icg_model.sv $(UNIT_RTL)/rae_clock_gate.sv \
                        $(UNIT_RTL)/rae_ctrl.sv tests/unit/rae_ctrl_tb.sv

$(UNIT_BUILD)/idle_flush/sim: UNIT_TOP := rae_idle_flush_tb
$(UNIT_BUILD)/idle_flush/sim: $(UNIT_RTL)/rae_pkg.sv tests/unit/icg_model.sv $(UNIT_RTL)/rae_clock_gate.sv \
                              $(UNIT_RTL)/rae_sync.sv $(UNIT_RTL)/rae_reset_sync.sv \
                              $(UNIT_RTL)/rae_ref_timer.sv $(UNIT_RTL)/rae_idle_flush.sv \
                              tests/unit/rae_idle_flush_tb.sv

$(UNIT_BUILD)/ref_timer/sim: UNIT_TOP := rae_ref_timer_tb
$(UNIT_BUILD)/ref_timer/sim: $(UNIT_RTL)/rae_pkg.sv $(UNIT_RTL)/rae_ref_timer.sv tests/unit/rae_ref_timer_tb.sv

$(UNIT_BUILD)/sync/sim: UNIT_TOP := rae_sync_tb
$(UNIT_BUILD)/sync/sim: $(UNIT_RTL)/rae_sync.sv tests/unit/rae_sync_tb.sv

$(UNIT_BUILD)/reset_sync/sim: UNIT_TOP := rae_reset_sync_tb
$(UNIT_BUILD)/reset_sync/sim: $(UNIT_RTL)/rae_reset_sync.sv tests/unit/rae_reset_sync_tb.sv

$(UNIT_BUILD)/clock_gate/sim: UNIT_TOP := rae_clock_gate_tb
$(UNIT_BUILD)/clock_gate/sim: tests/unit/icg_model.sv $(UNIT_RTL)/rae_clock_gate.sv tests/unit/rae_clock_gate_tb.sv

UNIT_SIMS := $(foreach test,$(UNIT_TESTS),$(UNIT_BUILD)/$(test)/sim)

$(UNIT_SIMS): %/sim:
	@mkdir -p $*
	@$(UNIT_VERILATOR) $(UNIT_FLAGS) --top-module $(UNIT_TOP) -Mdir $* -o sim $^ > $*/build.log 2>&1 \
	  || { tail -n 20 $*/build.log; exit 1; }

# A bench passes only when it exits cleanly and its last result line has no failure
unit-%: $(UNIT_BUILD)/%/sim
	@$< > $(UNIT_BUILD)/$*/run.log 2>&1; \
	status=$$?; \
	line=$$(grep -E '[0-9]+ passed, [0-9]+ failed$$' $(UNIT_BUILD)/$*/run.log | tail -n 1); \
	echo "$*: $${line:-no result line} (exit $$status)"; \
	test $$status -eq 0 \
	  && ! grep -q '%Error' $(UNIT_BUILD)/$*/run.log \
	  && echo "$$line" | grep -Eq ' [1-9][0-9]* passed, 0 failed$$'

.PHONY: unit
unit:
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$test || failed=$$((failed + 1)); \
	done; \
	echo "unit: $$failed of $(words $(UNIT_TESTS)) benches failed"; \
	test $$failed -eq 0
