MODEL_DIR := build/formal
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS := ordering tracker

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: formal/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, it is the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a failed assertion, invariant, cover or liveness property
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@failed=0; \
	for name in $(MODELS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states="$$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$$name.log | tr -s ' \t' ' ')"; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$name pass in $$seconds s:$$states"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "$$name FAIL, ran past $(MODEL_SECONDS) s, log in $(MODEL_DIR)/$$name.log"; failed=1; \
	  else \
	    echo "$$name FAIL, log in $(MODEL_DIR)/$$name.log"; \
	    grep -m 3 -E 'Assertion failed|Invariant|violated|not hit|deadlock|undefined' $(MODEL_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
