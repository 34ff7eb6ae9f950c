# Sign-off of every level

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
FLAT_DIR = build/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# least setup slack of flat timing in ps, at every corner and in both modes
FLAT_SETUP_BAR = 20

# sign-off outputs that flat timing and the SRAM paths read, by default the
# whole runs'
FLAT_TOP_OUT ?= build/signoff/mullite_hle
FLAT_BLOCK_OUT ?= build/signoff/hle_bank

.PHONY: signoff flat-timing flat-fault sram-paths slvt-share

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
	for check in bank-check top-check bank-final-check top-final-check flat-timing sram-paths slvt-share scan-sim scan-capture xcheck probe-fields-proof write-data-proof sram-enables probe-track; do \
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
	    MODE=$$mode CORNER=$$corner SETUP_BAR=$(FLAT_SETUP_BAR) SDC_ROOT=. TOP_OUT=$(FLAT_TOP_OUT) BLOCK_OUT=$(FLAT_BLOCK_OUT) \
	      $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(flat: (FAIL|PASS|.* setup WNS|.* SRAMs, )|Error)' $(FLAT_DIR)/$${mode}_$$corner.log || { echo "flat-timing: no result"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# show flat timing failing in func at SS on a copy of the constraints whose
# clk period is cut by FLAT_FAULT_CUT ps, which leaves a positive setup slack
# under the bar
# The target passes only when the script fails on the bar.
FLAT_FAULT_DIR = build/flat_fault
FLAT_FAULT_CUT = 15
flat-fault:
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(FLAT_FAULT_DIR)/constraints
	@cp constraints/*.sdc $(FLAT_FAULT_DIR)/constraints/
	@period=$$(awk '$$1 == "set" && $$2 == "clk_period" { print $$3 }' constraints/speed_grade.sdc); \
	test -n "$$period" || { echo "flat-fault: no clk_period in constraints/speed_grade.sdc"; exit 1; }; \
	cut_period=$$((period - $(FLAT_FAULT_CUT))); \
	sed "s/^set clk_period .*/set clk_period $$cut_period/" constraints/speed_grade.sdc > $(FLAT_FAULT_DIR)/constraints/speed_grade.sdc; \
	grep -qx "set clk_period $$cut_period" $(FLAT_FAULT_DIR)/constraints/speed_grade.sdc || { echo "flat-fault: the period was not cut"; exit 1; }; \
	echo "flat-fault: clk period cut from $$period ps to $$cut_period ps in $(FLAT_FAULT_DIR)/constraints, log in $(FLAT_FAULT_DIR)/func_SS.log"
	@if MODE=func CORNER=SS SETUP_BAR=$(FLAT_SETUP_BAR) SDC_ROOT=$(FLAT_FAULT_DIR) TOP_OUT=$(FLAT_TOP_OUT) BLOCK_OUT=$(FLAT_BLOCK_OUT) \
	  $(PNR) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/func_SS.log 2>&1; then \
	  echo "flat-fault: flat timing passed the cut period"; exit 1; fi
	@grep -E '^(flat: (FAIL|.* setup WNS)|Error)' $(FLAT_FAULT_DIR)/func_SS.log
	@grep -q '^flat: FAIL in func at SS, setup WNS .* is under the bar of $(FLAT_SETUP_BAR) ps' $(FLAT_FAULT_DIR)/func_SS.log \
	  || { echo "flat-fault: flat timing did not fail on the bar of $(FLAT_SETUP_BAR) ps"; exit 1; }
	@awk '/^flat: func SS setup WNS/ { found = 1; positive = ($$6 > 0) } END { exit !(found && positive) }' $(FLAT_FAULT_DIR)/func_SS.log \
	  || { echo "flat-fault: the cut left no positive setup slack, so the bar was not what failed"; exit 1; }
	@echo "flat-fault: flat timing failed on the bar of $(FLAT_SETUP_BAR) ps with a positive slack, as it should"

# worst setup slack of the paths from and to the SRAMs of each level, in func
# at SS, from the final netlists and parasitics of the sign-off runs
# The top reads the partition's slow view, as its sign-off does.
SRAM_PATHS_DIR ?= build/sram_paths
SRAM_PATHS_OUT_hle_bank = $(FLAT_BLOCK_OUT)
SRAM_PATHS_OUT_mullite_hle = $(FLAT_TOP_OUT)
SRAM_PATHS_LIBS_mullite_hle ?= $(BLOCK_LIBS_mullite_hle)

# floors in ps, 5 ps under release 2.0's worst paths from and to the SRAMs in
# the flow's timer (clean sign-off run of commit d8ce4aa)
SRAM_PATHS_FLOORS_hle_bank = 273.9 146.8
SRAM_PATHS_FLOORS_mullite_hle = 148.0 86.6
SRAM_PATHS_SDC_ROOT ?= .

# show the SRAM path check failing at both levels on the constraints of
# flat-fault, whose clk period is 15 ps shorter
# The target passes only when the check fails at each level on a floor.
.PHONY: sram-paths-fault
sram-paths-fault: flat-fault
	@if $(SUBMAKE) sram-paths SRAM_PATHS_SDC_ROOT=$(FLAT_FAULT_DIR) SRAM_PATHS_DIR=$(FLAT_FAULT_DIR)/sram_paths > $(FLAT_FAULT_DIR)/sram_paths.log 2>&1; then \
	  cat $(FLAT_FAULT_DIR)/sram_paths.log; echo "sram-paths-fault: the check passed the cut period"; exit 1; fi
	@grep -E '^sram: FAIL' $(FLAT_FAULT_DIR)/sram_paths.log
	@test $$(grep -c '^sram: FAIL, the worst path .* under its floor' $(FLAT_FAULT_DIR)/sram_paths.log) -ge 2 \
	  || { echo "sram-paths-fault: the check did not fail on a floor at both levels"; exit 1; }
	@echo "sram-paths-fault: the SRAM path check failed on its floors at both levels, as it should"
sram-paths:
	@mkdir -p $(SRAM_PATHS_DIR)
	@failed=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    hle_bank) out=$(SRAM_PATHS_OUT_hle_bank); libs="$(SRAM_PATHS_LIBS_hle_bank)"; floors="$(SRAM_PATHS_FLOORS_hle_bank)";; \
	    mullite_hle) out=$(SRAM_PATHS_OUT_mullite_hle); libs="$(SRAM_PATHS_LIBS_mullite_hle)"; floors="$(SRAM_PATHS_FLOORS_mullite_hle)";; \
	  esac; \
	  read -r from_floor to_floor <<< "$$floors"; \
	  echo "sram-paths: $$level from $$out, log in $(SRAM_PATHS_DIR)/$$level.log"; \
	  rm -f $(SRAM_PATHS_DIR)/$$level.txt; \
	  if LEVEL=$$level LEVEL_OUT=$$out BLOCK_LIBS="$$libs" FROM_FLOOR=$$from_floor TO_FLOOR=$$to_floor SDC_ROOT=$(SRAM_PATHS_SDC_ROOT) \
	    $(PNR) scripts/sram_path_slack.tcl > $(SRAM_PATHS_DIR)/$$level.log 2>&1; then \
	    grep -E '^sram: (worst|PASS)' $(SRAM_PATHS_DIR)/$$level.log; \
	    grep '^sram-paths: ' $(SRAM_PATHS_DIR)/$$level.log > $(SRAM_PATHS_DIR)/$$level.txt || { echo "sram-paths: no result for $$level"; failed=1; }; \
	    cat $(SRAM_PATHS_DIR)/$$level.txt; \
	  else \
	    grep -E '^(sram: (worst|FAIL)|Error)' $(SRAM_PATHS_DIR)/$$level.log || tail -5 $(SRAM_PATHS_DIR)/$$level.log; \
	    echo "sram-paths: FAIL for $$level"; failed=1; \
	  fi; \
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

# wire length by layer of the bus's crossing wires in the final top
.PHONY: bus-layers
bus-layers: build/mullite_hle/final.def
	python3 scripts/bus_layers.py $<
