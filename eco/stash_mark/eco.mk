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

# the start: release 1.2's final layouts, rebuilt by the released flow
# Both DEFs must have the hashes that a clean build of release 1.2 wrote, or
# the ECO stops.
$(ECO_DIR)/start.ok: build/mullite_hle/final.odb build/hle_bank/final.gds eco/stash_mark/start.sha256
	@mkdir -p $(@D)
	@echo "stash-mark: checking that the start is release 1.2's layout"
	sha256sum -c eco/stash_mark/start.sha256 || \
	  { echo "stash-mark: the start differs from release 1.2's final layout; the ECO stops"; exit 1; }
	touch $@

# run one step of the ECO in the router and keep its log
# $(1): script, $(2): log name, $(3): settings as VAR=value words
define eco_step
@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
@echo "stash-mark: $(2), log in $(ECO_DIR)/logs/$(2).log"
$(3) $(PNR) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/$(2).log; exit 1; }
endef

# anchors and free spares of the start
$(ECO_DIR)/eco/anchors.txt: $(ECO_DIR)/start.ok eco/stash_mark/read_start.tcl
	@mkdir -p $(@D)
	$(call eco_step,eco/stash_mark/read_start.tcl,anchors,START_ODB=build/mullite_hle/final.odb ANCHORS_OUT=$@)

# first checkpoint: the gate list on the spares
# Spares that an earlier route found shut in by the held wires are left out.
$(ECO_DIR)/eco/blocked.txt:
	@mkdir -p $(@D)
	touch $@
ECO_LISTS = $(ECO_DIR)/eco/patch.txt $(ECO_DIR)/eco/spares_used.txt $(ECO_DIR)/eco/nets.txt $(ECO_DIR)/eco/patch.v
$(ECO_LISTS) &: $(ECO_DIR)/eco/anchors.txt $(ECO_DIR)/eco/blocked.txt eco/stash_mark/plan_patch.py
	python3 eco/stash_mark/plan_patch.py $< --exclude $(ECO_DIR)/eco/blocked.txt \
	  --patch $(ECO_DIR)/eco/patch.txt --used $(ECO_DIR)/eco/spares_used.txt \
	  --nets $(ECO_DIR)/eco/nets.txt --verilog $(ECO_DIR)/eco/patch.v | tee $(ECO_DIR)/eco/plan.log

# second checkpoint: the spares joined in the start
$(ECO_DIR)/connected.odb $(ECO_DIR)/connected.def &: $(ECO_LISTS) eco/stash_mark/connect.tcl
	$(call eco_step,eco/stash_mark/connect.tcl,connect,START_ODB=build/mullite_hle/final.odb \
	  PATCH=$(ECO_DIR)/eco/patch.txt NETS=$(ECO_DIR)/eco/nets.txt STAGE_OUT=$(ECO_DIR)/connected)
	grep "^eco: " $(ECO_DIR)/logs/connect.log | grep -v "dont-touch from\|dont-touch again"

# third checkpoint: the changed nets routed with every other wire held
# A spare pin that the held wires shut in stops the route. The rule then adds
# the spare to the blocked list and fails, and stash-mark-route makes the
# gate list again without it.
$(ECO_DIR)/scratch.def: $(ECO_DIR)/connected.def eco/stash_mark/route_patch.tcl flow/settings/mullite_hle.tcl
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "stash-mark: route, log in $(ECO_DIR)/logs/route.log"
	SETTINGS=flow/settings/mullite_hle.tcl BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" CONNECTED_DEF=$< \
	  NETS=$(ECO_DIR)/eco/nets.txt REPORTS_DIR=$(ECO_DIR)/reports SCRATCH_DEF=$@ \
	  $(PNR) eco/stash_mark/route_patch.tcl > $(ECO_DIR)/logs/route.log 2>&1 || \
	{ grep -o 'No access point for spare_c[0-9]*_[a-z0-9]*_[0-9]*/[A-Za-z0-9]*' $(ECO_DIR)/logs/route.log | \
	    sed 's/No access point for //; s#/# #' | tee -a $(ECO_DIR)/eco/blocked.txt; \
	  tail -n 5 $(ECO_DIR)/logs/route.log; exit 1; }
	grep "^eco: " $(ECO_DIR)/logs/route.log
$(ECO_DIR)/routed.def: $(ECO_DIR)/scratch.def eco/stash_mark/splice_routes.py
	python3 eco/stash_mark/splice_routes.py $(ECO_DIR)/connected.def $< --nets $(ECO_DIR)/eco/nets.txt --out $@

# route, leaving out shut-in spares until every pin is reached
.PHONY: stash-mark-route
stash-mark-route: $(ECO_DIR)/eco/blocked.txt
	@for try in 1 2 3 4 5 6; do \
	  before=$$(wc -l < $(ECO_DIR)/eco/blocked.txt); \
	  if $(MAKE) --no-print-directory $(ECO_DIR)/routed.def; then exit 0; fi; \
	  after=$$(wc -l < $(ECO_DIR)/eco/blocked.txt); \
	  if [[ $$after == $$before ]]; then echo "stash-mark: the route failed, not for a shut-in spare"; exit 1; fi; \
	  echo "stash-mark: try $$try left $$((after - before)) shut-in spares out, planning again"; \
	done; \
	echo "stash-mark: still shut-in spares after 6 tries"; exit 1

# final layout: extraction, the patch's timing, and the database
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def &: $(ECO_DIR)/routed.def eco/stash_mark/finish.tcl \
  flow/top_common.tcl flow/common.tcl $(BANK_VIEWS) $(CONSTRAINTS_mullite_hle)
	$(call eco_step,eco/stash_mark/finish.tcl,final,DESIGN=mullite_hle FLOW_DIR=flow ROUTED_DEF=$< \
	  SDC_FILE=$(SDC_mullite_hle) STAGE_OUT=$(ECO_DIR)/final REPORTS_DIR=$(ECO_DIR)/reports \
	  BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)")
	grep "^eco: \|^flow: " $(ECO_DIR)/logs/final.log

# GDS of the ECO's top, with the partitions' own GDS merged as before
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TOP_BLOCK_GDS) flow/top_gds.py
	@echo "stash-mark: gds, log in $(ECO_DIR)/logs/gds.log"
	klayout -zz -r flow/top_gds.py -rd design_def=$(ECO_DIR)/final.def -rd design_gds=$@ \
	  -rd top=mullite_hle -rd platform=$(PLATFORM_DIR) -rd lefs="$(TOP_LEFS)" \
	  -rd cell_gds="$(BANK_CELL_GDS)" -rd block_gds="$(TOP_BLOCK_GDS)" > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

.PHONY: stash-mark
stash-mark: stash-mark-sources stash-mark-synth
	$(MAKE) --no-print-directory stash-mark-route
	$(MAKE) --no-print-directory $(ECO_DIR)/final.gds

# picture of the hub with the used spares by group and the rerouted wires
ECO_PICTURE_LABEL ?= of build/stash_mark
ECO_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BLOCK_LEFS_mullite_hle)
.PHONY: stash-mark-picture
stash-mark-picture: doc/images/mullite_hle_eco.png
doc/images/mullite_hle_eco.png: build/stash_mark/final.def build/stash_mark/eco/spares_used.txt build/stash_mark/eco/nets.txt eco/stash_mark/eco_picture.py
	python3 eco/stash_mark/eco_picture.py $< --lef $(ECO_PICTURE_LEFS) \
	  --used $(ECO_DIR)/eco/spares_used.txt --nets $(ECO_DIR)/eco/nets.txt --out $@ \
	  --title "mullite_hle hub after the stash mark ECO: used spares by group, free spares in grey, wires of the rerouted nets by layer, $(ECO_PICTURE_LABEL)"

# the plan under three string hash seeds of the interpreter
# stash-mark-seed-check runs it on the start's anchors and the blocked list of
# this build, and also compares the lists with the ones that the ECO's layout
# was built from. stash-mark-plan-check runs it on the committed copy of
# release 1.3.1's anchors (eco/stash_mark/test), without the layout, and
# compares the lists with the sums recorded for release 1.3.1
# (eco/stash_mark/test/lists.sha256, written by sha256sum from the lists that
# stash-mark-plan-check wrote). The first also checks that the committed copy
# equals this build's anchors and blocked list.
# stash-mark-seed-fault shows the check failing on a copy of the plan whose
# placement sums over a set again.
SEED_CHECK = eco/stash_mark/seed_check.sh
.PHONY: stash-mark-seed-check stash-mark-plan-check stash-mark-seed-fault
stash-mark-seed-check: $(ECO_DIR)/eco/anchors.txt $(ECO_DIR)/eco/blocked.txt
	$(SEED_CHECK) $(ECO_DIR)/eco/anchors.txt $(ECO_DIR)/eco/blocked.txt $(ECO_DIR)/seed_check --same $(ECO_DIR)/eco
	@for list in anchors.txt blocked.txt; do \
	  if sed '/^#/d' eco/stash_mark/test/$$list | cmp -s - $(ECO_DIR)/eco/$$list; then \
	    echo "stash-mark-seed-check: eco/stash_mark/test/$$list equals this build's $$list"; \
	  else \
	    echo "stash-mark-seed-check: FAIL, eco/stash_mark/test/$$list differs from this build's $$list"; exit 1; \
	  fi; \
	done
stash-mark-plan-check:
	$(SEED_CHECK) eco/stash_mark/test/anchors.txt eco/stash_mark/test/blocked.txt $(ECO_DIR)/plan_check \
	  --expect eco/stash_mark/test/lists.sha256
stash-mark-seed-fault:
	@mkdir -p $(ECO_DIR)/seed_fault
	sed 's/touched = sorted(set(users_of\[gate.name\]) | set(users_of\[other.name\] if other else ()))/touched = set(users_of[gate.name]) | set(users_of[other.name] if other else ())/' \
	  eco/stash_mark/plan_patch.py > $(ECO_DIR)/seed_fault/plan_patch.py
	@if cmp -s eco/stash_mark/plan_patch.py $(ECO_DIR)/seed_fault/plan_patch.py; then \
	  echo "stash-mark-seed-fault: the faulty copy equals the plan"; exit 1; fi
	@if $(SEED_CHECK) eco/stash_mark/test/anchors.txt eco/stash_mark/test/blocked.txt $(ECO_DIR)/seed_fault/run \
	  --plan $(ECO_DIR)/seed_fault/plan_patch.py; then \
	  echo "stash-mark-seed-fault: the check passed a plan that sums over a set"; exit 1; fi
	@echo "stash-mark-seed-fault: the check failed on a plan that sums over a set, as it should"
