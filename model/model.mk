MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16
MODELS := messages pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# The verifier exits non-zero on an error, and timeout ends a run that has
# outgrown its limit, so either stops make.
$(addprefix model-,$(MODELS)): model-%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A 4 'No error found' $(MODEL_BUILD)/$*.log
