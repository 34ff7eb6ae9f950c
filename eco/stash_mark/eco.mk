# Stash high-water mark ECO on release 1.2's top

ECO_DIR = build/stash_mark
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/stash_mark/*.patch))

.PHONY: stash-mark-sources stash-mark-synth

# patched copies of the RTL, the reference model and the testbench
# The copies are remade only when the hash of the released files or of a
# patch changes.
ECO_BASE = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)) model/hle_model.sv
$(call hash_inputs,$(ECO_DIR)/src.sha256,$(ECO_BASE) $(ECO_PATCHES))
$(ECO_SRC)/patched: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model
	cp -r rtl tb $(ECO_SRC)/
	cp model/hle_model.sv $(ECO_SRC)/model/
	for patch in $(ECO_PATCHES); do \
	  echo "stash-mark: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@
stash-mark-sources: $(ECO_SRC)/patched

# synthesis of the patched RTL, the equivalence reference of the ECO
SYNTH_TOP_stash_mark = mullite_hle
SYNTH_BLACKBOX_stash_mark = $(SYNTH_BLACKBOX_mullite_hle)
SYNTH_MACRO_LIBS_stash_mark = $(SYNTH_MACRO_LIBS_mullite_hle)
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/stash_mark/design.json)
$(call hash_inputs,$(ECO_DIR)/synth/inputs.sha256,$(ECO_BASE) $(ECO_PATCHES) eco/stash_mark/design.json $(call SYNTH_COMMON,mullite_hle) $(SYNTH_MACRO_LIBS_mullite_hle))
$(ECO_DIR)/synth/files.f: $(ECO_DIR)/synth/inputs.sha256 $(ECO_SRC)/patched
	printf '%s\n' $(ECO_RTL) > $@
$(ECO_DIR)/synth/mullite_hle.v: $(ECO_DIR)/synth/synth.log ;
stash-mark-synth: $(ECO_DIR)/synth/mullite_hle.v
