# Murphi protocol models, run outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_NAMES := ctx_pipe record_framing
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace full --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when its checker ends on its own and reports no error.
# The result file keeps the state count and the checker's run time.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.checker
	rm -f $@
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: not finished within $(MODEL_TIME_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$*.log | head -n 300; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	grep -E '^\s*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(MODEL_BUILD)/$*.log | sed -e 's/^\s*/$* /' > $@.partial
	test -s $@.partial
	mv $@.partial $@
	cat $@
