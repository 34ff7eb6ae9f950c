# Sign-off of every level

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
FLAT_DIR = build/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# sign-off outputs that flat timing reads, by default the whole runs'
FLAT_TOP_OUT ?= build/signoff/mullite_hle
FLAT_BLOCK_OUT ?= build/signoff/hle_bank

.PHONY: signoff flat-timing slvt-share

# the configurations signed off
SIGNOFF_CONFIGS = $(LEVELS)
SUBMAKE = $(MAKE) --no-print-directory

# every level's layout, its GDS and the views that the top reads
SIGNOFF_BUILT = build/hle_bank/final.gds $(BANK_VIEWS) build/mullite_hle/final.gds

# run the sign-off command on each level, partition first, then the
# project's own checks
# The checks are called through SUBMAKE rather than by name, because make
# carries out a line that names it even under -n, and make -n signoff is
# meant to show the run, not start it.
# SIGNOFF_FLAGS passes --record or --release to each level's run.
# Every step runs even when one before it failed, so that one call shows all
# that is open, and the call fails at the end if any step failed.
signoff: $(SIGNOFF_BUILT) sram-libs
	@failed=""; \
	for level in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: whole run of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in bank-check top-check bank-final-check top-final-check flat-timing slvt-share scan-sim scan-capture xcheck; do \
	  echo "signoff: $$check"; \
	  $(SUBMAKE) $$check || failed="$$failed $$check"; \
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
	@for level in $(LEVELS); do \
	  python3 scripts/ir_map.py build/signoff/$$level doc/images/$${level}_ir --label "$(IR_LABEL)" || exit 1; \
	done
