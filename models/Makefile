# Protocol models of the row fetcher

RUMUR ?= rumur
CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
BUILD ?= ../build/models
MODELS := fetch_messages fetch_pipeline

.PHONY: model clean $(addprefix run-,$(MODELS))
.SECONDARY:

model: $(addprefix run-,$(MODELS))

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run one checker; an error, a time-out or a missing summary fails
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@echo "$*: running, limit $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	echo "$*: exit $$rc after $$((end - start)) s"; \
	if [ $$rc -ne 0 ]; then grep -m1 -A2 "error trace for" $(BUILD)/$*.log; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)
