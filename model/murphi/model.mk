# =============================================================================
# model.mk  Murphi checks of the slice protocol and pipeline
# =============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := protocol pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_BINS    := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

# The pipeline model idles between requests, so a deadlock there is a state
# whose every move leads back to itself.
MODEL_DEADLOCK_protocol := stuck
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model model-checker

# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

model-checker:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# -----------------------------------------------------------------------------
# Generate and compile
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-checker
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# A run longer than MODEL_SECONDS fails, because such a model must be cut down.
model: $(MODEL_BINS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  else \
	    echo "model $$name: FAIL (exit $$status, $$seconds s), see $$log"; \
	    grep -m 3 -A 2 'error trace for\|deadlock' $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
