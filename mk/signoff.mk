# Sign-off of every level

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
FLAT_DIR = build/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# sign-off outputs that flat timing reads, by default the whole runs'
FLAT_TOP_OUT ?= build/signoff/mullite_hle_stash_mark
FLAT_BLOCK_OUT ?= build/signoff/hle_bank

.PHONY: signoff flat-timing slvt-share

# the configurations signed off: the partition, and the top as release 1.3's
# ECO has changed it
# The ECO's start, release 1.2's top, is built and its hash checked on the way,
# but needs no sign-off of its own.
SIGNOFF_CONFIGS = hle_bank mullite_hle_stash_mark

# every level's layout, its GDS and the views that the top reads
SIGNOFF_BUILT = build/hle_bank/final.gds $(BANK_VIEWS) build/mullite_hle/final.gds

# run the sign-off command on each level, partition first, then the
# project's own checks
# SIGNOFF_FLAGS passes --record or --release to each level's run.
# Every step runs even when one before it failed, so that one call shows all
# that is open, and the call fails at the end if any step failed.
signoff: $(SIGNOFF_BUILT) sram-libs
	$(MAKE) --no-print-directory stash-mark
	@failed=""; \
	for level in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: whole run of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in bank-check top-check bank-final-check stash-mark-final-check stash-mark-seed-check flat-timing slvt-share scan-sim scan-capture xcheck; do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# time both levels flat, from the netlists and parasitics of their sign-off runs
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat-timing: $$mode at $$corner, log in $(FLAT_DIR)/$${mode}_$$corner.log"; \
	    MODE=$$mode CORNER=$$corner TOP_OUT=$(FLAT_TOP_OUT) BLOCK_OUT=$(FLAT_BLOCK_OUT) \
	      $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^flat: (FAIL|PASS|.* setup WNS)' $(FLAT_DIR)/$${mode}_$$corner.log || { echo "flat-timing: no result"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# share of SLVT cells in each level's final netlist
slvt-share:
	python3 scripts/slvt_share.py $(foreach level,$(SIGNOFF_CONFIGS),build/signoff/$(level)/layout/final.v)

# drop maps of each rail at both levels, from the whole runs in build/signoff
# IR_LABEL names the run in the pictures' titles.
IR_LABEL ?= of build/signoff
.PHONY: ir-maps
ir-maps:
	@for pair in hle_bank:hle_bank mullite_hle_stash_mark:mullite_hle; do \
	  python3 scripts/ir_map.py build/signoff/$${pair%%:*} doc/images/$${pair#*:}_ir --label "$(IR_LABEL)" || exit 1; \
	done
