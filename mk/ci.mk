# Continuous integration

# signoff checks of every landing
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES ?= 8
CI_STEP_LIMIT ?= 1200
CI_DIR = build/ci

.PHONY: ci mutants bank-place-checks bank-equiv
.PHONY: ci-checks ci-checks-hle_bank ci-checks-mullite_hle ci-place ci-place-checks ci-equiv
.PHONY: ci-early-hle_bank ci-early-mullite_hle ci-floorplan
.PHONY: mutants-hle_bank mutants-mullite_hle

# The SRAM Liberty copies are named by the target sram-libs, because this file
# is read before the Makefile sets SRAM_LIBS.
ci-checks-hle_bank ci-checks-mullite_hle: ci-checks-%: sram-libs
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_CORES) --out build/signoff/ci_$*

# Run both levels' checks at once, because each is bound by the single-threaded
# compiles of its own simulations rather than by the cores.
ci-checks: sram-libs
	@pids=""; \
	for level in hle_bank mullite_hle; do \
	  echo "ci: checks of $$level, log in $(CI_DIR)/checks-$$level.log"; \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(CI_CORES) --out build/signoff/ci_$$level \
	    > $(CI_DIR)/checks-$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in hle_bank mullite_hle; do \
	  grep -E '^(SIGNOFF|FAIL|ERROR)|^ +(fail|error) ' $(CI_DIR)/checks-$$level.log || { echo "ci: no verdict for $$level"; failed=1; }; \
	done; \
	exit $$failed

# check the placed partition and write its netlist
BANK_MODES = constraints/hle_bank.func.sdc constraints/hle_bank.shift.sdc
build/hle_bank/place.v: build/hle_bank/place.odb flow/place_checks.tcl $(wildcard constraints/hle_bank.*.sdc)
	@mkdir -p build/hle_bank/logs
	@echo "placement checks of hle_bank"
	DESIGN=hle_bank STAGE_IN=$< NETLIST_OUT=$@ REPORTS_DIR=build/hle_bank/reports \
	  SDC_FILES="$(BANK_MODES)" \
	  $(PNR) flow/place_checks.tcl 2>&1 | tee build/hle_bank/logs/place_checks.log
	test -s $@
ci-place: bank-place
bank-place-checks ci-place-checks: build/hle_bank/place.v

# prove the placed partition equal to its RTL
bank-equiv ci-equiv: build/hle_bank/equiv/pass.log

# constraints and taps of both levels before routing
# The top is judged on its own placement, which needs the finished
# partition's views, so that the paths into the partitions are timed too.
ci-early-hle_bank: build/hle_bank/place.odb sram-libs
	signoff run signoff/hle_bank.toml --early build/hle_bank/place.def -j $(CI_CORES) \
	  --out build/signoff/ci_hle_bank_early
ci-early-mullite_hle: build/mullite_hle/place.odb sram-libs
	signoff run signoff/mullite_hle.toml --early build/mullite_hle/place.def -j $(CI_CORES) \
	  --out build/signoff/ci_mullite_hle_early

# both levels' placements against the floorplan and scan targets, and the
# top's pin check seen failing on a moved pin
ci-floorplan: bank-check top-check pin-fault

# run every step, time it and count the results
# Each step is a make call of its own, so one failure stops no other step. A
# step written as NAME:NEEDED is counted as failed without a run when the step
# that it needs failed, rather than build the placement again.
CI_STEPS = checks place place-checks:place equiv:place-checks \
  early-hle_bank:place early-mullite_hle floorplan:place
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/result.txt
	@passed=0; failed=0; total=$(words $(CI_STEPS)); index=0; summary=""; done_steps=" "; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%%:*}; needed=$${entry#$$step}; needed=$${needed#:}; \
	  index=$$((index + 1)); \
	  log=$(CI_DIR)/$$step.log; \
	  echo "ci: [$$index/$$total] $$step started, log in $$log"; \
	  start=$$(date +%s); \
	  if [[ -n $$needed && $$done_steps != *" $$needed "* ]]; then \
	    echo "ci: $$step not run, because $$needed failed" > $$log; \
	    rc=none; \
	  else \
	    rc=0; \
	    timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory ci-$$step > $$log 2>&1 || rc=$$?; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [[ $$rc == 0 ]]; then \
	    passed=$$((passed + 1)); verdict=passed; done_steps+="$$step "; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	    if [[ $$rc == 124 ]]; then echo "ci: $$step stopped after $(CI_STEP_LIMIT) s" | tee -a $$log; fi; \
	    tail -n 25 $$log | sed 's/^/    /'; \
	  fi; \
	  echo "ci: [$$index/$$total] $$step $$verdict in $$seconds s (exit $$rc)"; \
	  summary+=$$(printf '%-20s %-7s %6d s' $$step $$verdict $$seconds)$$'\n'; \
	done; \
	echo "ci: summary"; \
	printf '%s' "$$summary" | sed 's/^/    /'; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/result.txt; \
	[[ $$failed == 0 ]]

# mutants of both levels, for once the testbench passes
mutants: mutants-hle_bank mutants-mullite_hle
mutants-hle_bank mutants-mullite_hle: mutants-%: sram-libs
	signoff run signoff/$*.toml --only mutants -j $(CI_CORES) --out build/signoff/mutants_$*
