# ============================================================================
# model.mk
# Murphi protocol model runs and fault runs
# ============================================================================

RUMUR         ?= rumur
MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS        := rbc_messages rbc_pipeline

# The message model ends every run in a self loop, so a state without any
# enabled rule is a deadlock. The pipeline model has an idle clock cycle in
# every state and checks progress with its liveness property instead.
rbc_messages_FLAGS := --deadlock-detection stuck --pack-state off
rbc_pipeline_FLAGS := --deadlock-detection off

# Deliberate protocol bugs, by FAULT value
rbc_messages_FAULTS := 1 2 3 4 5 6 7 8 9
rbc_pipeline_FAULTS := 1 2 3 4 5

fault_model  = $(patsubst %-$(lastword $(subst -, ,$1)),%,$1)
fault_number = $(lastword $(subst -, ,$1))

MODEL_RUNS       := $(addprefix model-,$(MODELS))
MODEL_FAULT_RUNS := $(foreach m,$(MODELS),$(addprefix model-fault-$(m)-,$($(m)_FAULTS)))

.PHONY: model model-faults model-tool $(MODEL_RUNS) $(MODEL_FAULT_RUNS)

model: $(MODEL_RUNS)

model-faults: $(MODEL_FAULT_RUNS)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

# Each run must report no error within the time limit.
$(MODEL_RUNS): model-%: model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $($*_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A 6 '^Status:' $(MODEL_BUILD)/$*.log | grep -v '^\s*$$'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# A fault variant that finds no counterexample fails the target.
$(MODEL_FAULT_RUNS): model-fault-%: model-tool
	@model=$(call fault_model,$*); \
	fault=$(call fault_number,$*); \
	variant=$(MODEL_BUILD)/$*; \
	sed "s/^  FAULT: *0;/  FAULT:    $$fault;/" $(MODEL_SOURCE)/$$model.m > $$variant.m; \
	grep -q "^  FAULT:    $$fault;" $$variant.m || { echo "model: no FAULT constant in $$model.m"; exit 1; }; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $($(call fault_model,$*)_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	status=0; \
	timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $$variant.log; then \
	  echo "model: $$model fault $$fault found: $$(grep -A 2 'error trace for the error' $$variant.log | tail -n 1 | sed 's/^\s*//')"; \
	else \
	  echo "model: $$model fault $$fault NOT found (exit $$status), see $$variant.log"; exit 1; \
	fi
