# Proof that the partition reads its probe fields only with lk_valid

PROBE_DIR = build/probe_fields
PROBE_FAULT_DIR = build/probe_fields_fault
PROBE_COPY = python3 scripts/probe_fields_copy.py

.PHONY: probe-fields-proof probe-fields-fault

# partition sources and synthesis inputs
# They are read here, because the Makefile sets its own lists after its
# includes, too late for the prerequisites below.
PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hle_bank.json"))["files"]))')
PROBE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PROBE_SYNTH_INPUTS = $(PROBE_RTL) designs/hle_bank.json tools/synth.tcl tools/tools.mk \
  constraints/hle_bank.synth.sdc constraints/hle_bank.func.sdc constraints/hle_bank.common.sdc constraints/speed_grade.sdc $(PROBE_MACRO_LIBS)

# synthesize every copy as the partition
PROBE_COPIES = $(PROBE_DIR)/reference $(PROBE_DIR)/gated $(PROBE_FAULT_DIR)/reference $(PROBE_FAULT_DIR)/gated
$(foreach copy,$(PROBE_COPIES:build/%=%),$(eval SYNTH_TOP_$(copy) = hle_bank))
$(foreach copy,$(PROBE_COPIES:build/%=%),$(eval SYNTH_MACRO_LIBS_$(copy) = $(PROBE_MACRO_LIBS)))

# list the partition sources with hle_bank.sv swapped for $(1)
bank_sources_with = printf '%s\n' $(patsubst rtl/hle_bank.sv,$(1),$(PROBE_RTL)) > $@

# partition as it is, and its gated copy
$(PROBE_DIR)/reference/synth/files.f: $(PROBE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call bank_sources_with,rtl/hle_bank.sv)

$(PROBE_DIR)/gated/rtl/hle_bank.sv: rtl/hle_bank.sv scripts/probe_fields_copy.py
	@mkdir -p $(@D)
	$(PROBE_COPY) gate $< $@

$(PROBE_DIR)/gated/synth/files.f: $(PROBE_DIR)/gated/rtl/hle_bank.sv $(PROBE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call bank_sources_with,$<)

# faulty partition, and its gated copy
$(PROBE_FAULT_DIR)/reference/rtl/hle_bank.sv: rtl/hle_bank.sv scripts/probe_fields_copy.py
	@mkdir -p $(@D)
	$(PROBE_COPY) fault $< $@

$(PROBE_FAULT_DIR)/reference/synth/files.f: $(PROBE_FAULT_DIR)/reference/rtl/hle_bank.sv $(PROBE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call bank_sources_with,$<)

$(PROBE_FAULT_DIR)/gated/rtl/hle_bank.sv: $(PROBE_FAULT_DIR)/reference/rtl/hle_bank.sv scripts/probe_fields_copy.py
	@mkdir -p $(@D)
	$(PROBE_COPY) gate $< $@

$(PROBE_FAULT_DIR)/gated/synth/files.f: $(PROBE_FAULT_DIR)/gated/rtl/hle_bank.sv $(PROBE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call bank_sources_with,$<)

# Prove each copy's netlist a replacement for the other copy's RTL.
# The checker proves one way only (every start state of the netlist acts as
# some start state of the RTL), so both ways are run. The second proof holds
# the partition's own netlist to the gated RTL, which cannot see the fields
# while lk_valid is low.
# $(1): folder
define probe_proofs
@echo "probe-fields: netlist of the gated copy against the partition RTL, in $(1)/equiv_reference"
$(call equiv_rtl,$(1)/equiv_reference,hle_bank,$(1)/reference/synth/files.f,$(1)/gated/synth,$(PROBE_MACRO_LIBS))
@echo "probe-fields: netlist of the partition against the gated RTL, in $(1)/equiv_gated"
$(call equiv_rtl,$(1)/equiv_gated,hle_bank,$(1)/gated/synth/files.f,$(1)/reference/synth,$(PROBE_MACRO_LIBS))
endef

# Pass only when both proofs end equal, so an undecided proof fails.
probe-fields-proof: $(PROBE_DIR)/pass.log
$(PROBE_DIR)/pass.log: $(PROBE_DIR)/reference/synth/synth.log $(PROBE_DIR)/gated/synth/synth.log tools/equiv.yaml
	@rm -f $@
	$(call probe_proofs,$(PROBE_DIR))
	@for proof in equiv_reference equiv_gated; do \
	  verdict=$$(cat $(PROBE_DIR)/$$proof/verdict); \
	  if [ "$$verdict" != equal ]; then echo "probe-fields-proof: FAIL, $$proof is $$verdict"; exit 1; fi; \
	done
	@echo "probe-fields-proof: PASS, no lk_ field but lk_valid reaches the results while lk_valid is low" | tee $@

# Pass only when both proofs find a difference on the faulty copy.
probe-fields-fault: $(PROBE_FAULT_DIR)/reference/synth/synth.log $(PROBE_FAULT_DIR)/gated/synth/synth.log tools/equiv.yaml
	$(call probe_proofs,$(PROBE_FAULT_DIR))
	@for proof in equiv_reference equiv_gated; do \
	  verdict=$$(cat $(PROBE_FAULT_DIR)/$$proof/verdict); \
	  if [ "$$verdict" != different ]; then echo "probe-fields-fault: FAIL, $$proof on the faulty copy is $$verdict"; exit 1; fi; \
	done
	@echo "probe-fields-fault: PASS, both proofs failed on cmd_update taking lk_update without lk_valid"
