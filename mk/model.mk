# Model check of the mover

MODEL_DIR = build/model
MODEL_NAMES = mover_msgs mover_pipe
MODEL_THREADS = 2
MODEL_TIME_LIMIT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model

$(MODEL_DIR):
	mkdir -p $@

# generate each verifier
$(MODEL_DIR)/%.c: model/murphi/%.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

# compile it for any x86-64, never for this host alone
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# run every model, then fail on any error, deadlock or time-out
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model: checking $$name (log in $$log)"; \
	  rc=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1 || rc=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $$log | tail -n 1 | sed 's/^[[:space:]]*//' || true); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model: $$name FAILED, stopped after $(MODEL_TIME_LIMIT) s"; \
	    failed=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$summary" ]; then \
	    echo "model: $$name FAILED (exit $$rc)"; \
	    grep -E -i 'error|deadlock|liveness|failed' $$log | grep -v -E 'states explored|constraints proved' | head -n 5 || true; \
	    failed=1; \
	  else \
	    echo "model: $$name passed, $$summary"; \
	  fi; \
	done; \
	exit $$failed
