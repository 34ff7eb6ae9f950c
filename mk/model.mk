# Model check of the mover

MODEL_DIR = build/model
MODEL_NAMES = mover_msgs mover_pipe
MODEL_THREADS = 2
MODEL_TIME_LIMIT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-fault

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

# The faulty copy of the pipeline model takes no victim from a later SWAP
# or PLACE of the walk ahead, and must fail on the start assertion. It has
# a third filler, because with three keys and two fillers no update that
# misses can wait behind a walk.
MODEL_FAULT = mover_pipe_fault
MODEL_FAULT_ERROR = update started from a kept probe that differs from the tables

$(MODEL_DIR)/$(MODEL_FAULT).c: model/murphi/mover_pipe.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model-fault: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	sed -e 's/^      if !c.first & !empties then$$/      if !c.first \& !empties \& c.op = WRITE then/' \
	    -e 's/^  FILLER_MAX: 2;$$/  FILLER_MAX: 3;/' $< > $(MODEL_DIR)/$(MODEL_FAULT).m
	@test "$$(diff $< $(MODEL_DIR)/$(MODEL_FAULT).m | grep -c '^>')" -eq 2 \
	  || { echo "model-fault: $< no longer has the lines that the fault edits"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $(MODEL_DIR)/$(MODEL_FAULT).m

# run the faulty copy, then fail unless it stops on that assertion
model-fault: $(MODEL_DIR)/$(MODEL_FAULT).verifier
	@log=$(MODEL_DIR)/$(MODEL_FAULT).log; \
	echo "model-fault: checking $(MODEL_FAULT) (log in $$log)"; \
	rc=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(MODEL_FAULT).verifier > $$log 2>&1 || rc=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $$log | tail -n 1 | sed 's/^[[:space:]]*//' || true); \
	if [ $$rc -eq 124 ]; then \
	  echo "model-fault: FAILED, $(MODEL_FAULT) stopped after $(MODEL_TIME_LIMIT) s"; \
	  exit 1; \
	elif [ $$rc -ne 0 ] && grep -q 'Assertion failed: .*$(MODEL_FAULT_ERROR)' $$log; then \
	  echo "model-fault: passed, $(MODEL_FAULT) failed on \"$(MODEL_FAULT_ERROR)\", $$summary"; \
	else \
	  echo "model-fault: FAILED, $(MODEL_FAULT) did not fail on the start assertion (exit $$rc)"; \
	  grep -E -i 'error|failed' $$log | head -n 5 || true; \
	  exit 1; \
	fi
