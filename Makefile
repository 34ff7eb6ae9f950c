# Mullite-HLE build

SHELL = bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LEVELS = hle_bank mullite_hle

.PHONY: all rtl-lint bench hotfill synth synth-bank synth-top sram-libs signoff-early signoff-ci
all: synth

include tools/tools.mk
-include mk/*.mk

# file lists from the design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
BANK_RTL = $(call design_files,hle_bank)
TOP_RTL = $(call design_files,mullite_hle)

# lint both levels
# Package constants that one level leaves unused are no fault, so that
# warning is off.
LINT_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/icg_cells.v
LINT_FLAGS = --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM
rtl-lint:
	@echo "lint of hle_bank"
	verilator $(LINT_FLAGS) --top-module hle_bank $(LINT_MODELS) $(BANK_RTL)
	@echo "lint of mullite_hle"
	verilator $(LINT_FLAGS) --top-module mullite_hle $(LINT_MODELS) $(TOP_RTL)

# run every bench case
bench:
	test -x tb/run.sh || { echo "tb/run.sh is missing"; exit 1; }
	tb/run.sh

# random fills of one partition at one insert every 16 clocks, outside CI
hotfill:
	test -x tb/run.sh || { echo "tb/run.sh is missing"; exit 1; }
	tb/run.sh hotfill

# the partition is hardened, so the top sees it as a macro
SYNTH_BLACKBOX_mullite_hle = hle_bank
SYNTH_MACRO_LIBS_hle_bank = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_MACRO_LIBS_mullite_hle = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis inputs
# Each stamp holds the hash of its level's inputs and is rewritten only when
# that hash changes, so make follows their content rather than their dates.
hash_inputs = $(shell mkdir -p $(dir $(1)) && { sha256sum $(2) 2>&1 || true; } > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); })
SYNTH_COMMON = tools/synth.tcl tools/tools.mk designs/$(1).json $(wildcard constraints/$(1).synth.sdc) constraints/$(1).func.sdc constraints/$(1).common.sdc constraints/speed_grade.sdc
$(call hash_inputs,build/hle_bank/synth/inputs.sha256,$(BANK_RTL) $(call SYNTH_COMMON,hle_bank) $(SYNTH_MACRO_LIBS_hle_bank))
$(call hash_inputs,build/mullite_hle/synth/inputs.sha256,$(TOP_RTL) $(call SYNTH_COMMON,mullite_hle) $(SYNTH_MACRO_LIBS_mullite_hle))

.PRECIOUS: build/%/synth/files.f build/%/synth/synth.log
build/%/synth/files.f: build/%/synth/inputs.sha256
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$*.json > $@

synth: synth-bank synth-top
synth-bank: build/hle_bank/synth/hle_bank.v
synth-top: build/mullite_hle/synth/mullite_hle.v
build/hle_bank/synth/hle_bank.v: build/hle_bank/synth/synth.log ;
build/mullite_hle/synth/mullite_hle.v: build/mullite_hle/synth/synth.log ;

# SRAM Liberty without power groups, for the power corner
SRAM_LIBS = build/lib/fakeram_256x64.lib build/lib/fakeram_256x128.lib
sram-libs: $(SRAM_LIBS)
build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/liberty_without_power.py
	@mkdir -p $(@D)
	python3 scripts/liberty_without_power.py $< $@

# constraints of each level before routing
# The partition is judged on its placed DEF and the top on its netlist, with
# the partition's views.
EARLY_hle_bank ?= build/hle_bank/place.def
EARLY_mullite_hle ?= build/mullite_hle/synth/mullite_hle.v
signoff-early: build/hle_bank/place.odb build/mullite_hle/synth/mullite_hle.v $(BANK_VIEWS) $(SRAM_LIBS)
	signoff run signoff/hle_bank.toml --early $(EARLY_hle_bank) --out build/signoff/hle_bank.early
	signoff run signoff/mullite_hle.toml --early $(EARLY_mullite_hle) --out build/signoff/mullite_hle.early

# checks that CI runs on every landing
signoff-ci: $(SRAM_LIBS)
	signoff run signoff/hle_bank.toml --only lock,design,bench --out build/signoff/hle_bank.ci
	signoff run signoff/mullite_hle.toml --only lock,design,bench --out build/signoff/mullite_hle.ci

