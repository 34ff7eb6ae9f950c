# Hand-off views for chip integration

HANDOFF_DIR = build/handoff

HANDOFF_TOP = build/mullite_hle
HANDOFF_VIEWS = $(HANDOFF_DIR)/views/mullite_hle.lef $(HANDOFF_DIR)/views/mullite_hle.lib \
  $(HANDOFF_DIR)/views/mullite_hle_typical.lib $(HANDOFF_DIR)/views/mullite_hle_fast.lib \
  $(foreach corner,slow typical fast,$(HANDOFF_DIR)/mullite_hle.$(corner).spef)
HANDOFF_SPEF = $(foreach corner,slow typical fast,$(HANDOFF_DIR)/hle_bank.$(corner).spef)

.PHONY: handoff scandef-check

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_DIR)/mullite_hle.gds \
  $(HANDOFF_DIR)/mullite_hle.v $(HANDOFF_DIR)/hle_bank.v $(HANDOFF_DIR)/mullite_hle.pg.v $(HANDOFF_DIR)/hle_bank.pg.v \
  $(HANDOFF_DIR)/mullite_hle.func.sdc $(HANDOFF_DIR)/mullite_hle.shift.sdc \
  $(HANDOFF_DIR)/mullite_hle.scandef $(HANDOFF_DIR)/hle_bank.scandef scandef-check \
  $(HANDOFF_DIR)/mullite_hle.spares $(HANDOFF_DIR)/hle_bank.spares
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/views
	@echo "handoff: views in $(HANDOFF_DIR)"

# layout with the partitions and cells merged
$(HANDOFF_DIR)/mullite_hle.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# netlists of both levels, without taps and fill, and with supply pins
$(HANDOFF_DIR)/%.v: build/%/final.def flow/write_netlist.tcl flow/settings/%.tcl
	@mkdir -p $(@D)
	DESIGN=$* DEF_FILE=$< NETLIST_OUT=$@ BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	  $(PNR) flow/write_netlist.tcl > $(@D)/$*.netlist.log 2>&1 || { tail -20 $(@D)/$*.netlist.log; exit 1; }
$(HANDOFF_DIR)/%.pg.v: build/%/final.def flow/write_netlist.tcl flow/settings/%.tcl
	@mkdir -p $(@D)
	DESIGN=$* DEF_FILE=$< NETLIST_OUT=$@ SUPPLY_PINS=1 BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	  $(PNR) flow/write_netlist.tcl > $(@D)/$*.pg.netlist.log 2>&1 || { tail -20 $(@D)/$*.pg.netlist.log; exit 1; }

# scan chains of both levels in ScanDEF, traced through each final layout
# The cells' functions come from the slow corner's Liberty, since every corner
# has the same. The top's chains are traced on through the partition's layout.
SCANDEF_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
  $(SYNTH_MACRO_LIBS_hle_bank) $(SYNTH_MACRO_LIBS_mullite_hle)
SCANDEF_BLOCKS_mullite_hle = build/hle_bank/final.def
$(HANDOFF_DIR)/%.scandef: build/%/final.def scripts/write_scandef.py
	@mkdir -p $(@D)
	python3 scripts/write_scandef.py $< $(addprefix --block ,$(SCANDEF_BLOCKS_$*)) --liberty $(SCANDEF_LIBS) \
	  --out $@ | tee $(@D)/$*.scandef.log
$(HANDOFF_DIR)/mullite_hle.scandef $(HANDOFF_DIR)/mullite_hle.spares: $(SCANDEF_BLOCKS_mullite_hle)

# spare cells of both levels, with their places, chains and tie nets
# Each map fails when a spare that the place stage listed is gone.
$(HANDOFF_DIR)/%.spares: build/%/final.def build/%/place.spares scripts/write_spare_map.py scripts/write_scandef.py
	@mkdir -p $(@D)
	python3 scripts/write_spare_map.py $< --placed build/$*/place.spares $(addprefix --block ,$(SCANDEF_BLOCKS_$*)) \
	  --liberty $(SCANDEF_LIBS) --out $@ | tee $(@D)/$*.spares.log

# compare each level's chains with the chain tracer's
# Both levels are compared on every call, and the call fails if either differs.
scandef-check: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).scandef build/netlist_checks/$(level)/chains.txt)
	@failed=""; \
	for level in $(LEVELS); do \
	  python3 scripts/check_scandef.py $(HANDOFF_DIR)/$$level.scandef build/netlist_checks/$$level/chains.txt \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "scandef-check: FAILED:$$failed"; exit 1; fi

# constraints of each mode, written by the timer from the extracted top
# The port delays refer to the clock tree's mean arrival, which the timer
# resolves to a reference pin, so the file needs no helper of its own.
$(HANDOFF_DIR)/mullite_hle.%.sdc: constraints/mullite_hle.%.sdc constraints/mullite_hle.common.sdc constraints/speed_grade.sdc \
  $(HANDOFF_TOP)/final.odb $(HANDOFF_DIR)/mullite_hle.slow.spef flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	DESIGN=mullite_hle STAGE_IN=$(HANDOFF_TOP)/final.odb SPEF_FILE=$(HANDOFF_DIR)/mullite_hle.slow.spef \
	  SDC_FILE=$< SDC_OUT=$@ BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)" \
	  $(PNR) flow/handoff_sdc.tcl > $(@D)/mullite_hle.$*.sdc.log 2>&1 || { tail -20 $(@D)/mullite_hle.$*.sdc.log; exit 1; }

# parasitics of the partition at each corner, from its views' extraction
$(HANDOFF_DIR)/hle_bank.%.spef: $(BANK_VIEWS)
	@mkdir -p $(@D)
	cp build/hle_bank/views.$*.spef $@

# abstract, timing views and parasitics of the top at each corner
# Each corner is written in a session of its own, from constraints without
# the port drivers, which the timing model would count into every arc, and
# without the case analysis on scan_en, so that the views keep its checks.
# Each reads the partition's view of the same corner.
$(HANDOFF_VIEWS) &: $(HANDOFF_TOP)/final.odb flow/views.tcl $(CONSTRAINTS_mullite_hle)
	@mkdir -p $(HANDOFF_DIR)/views build/mullite_hle/logs
	sed -e '/^source constraints\/mullite_hle.common.sdc/{r constraints/mullite_hle.common.sdc' -e 'd;}' \
	  constraints/mullite_hle.func.sdc | sed -e '/set_driving_cell/d' -e '/set_case_analysis .*scan_en/d' \
	  > $(HANDOFF_DIR)/views/mullite_hle.views.sdc
	for corner in slow typical fast; do \
	  echo "views of mullite_hle at the $$corner corner"; \
	  block_lib=build/hle_bank/abstract/hle_bank$$( [ $$corner = slow ] || echo _$$corner ).lib; \
	  DESIGN=mullite_hle CORNER=$$corner SDC_FILE=$(HANDOFF_DIR)/views/mullite_hle.views.sdc \
	    BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$$block_lib" \
	    STAGE_IN=$(HANDOFF_TOP)/final.odb STAGE_OUT=$(HANDOFF_DIR)/views REPORTS_DIR=build/mullite_hle/reports \
	    $(PNR) flow/views.tcl > build/mullite_hle/logs/handoff_$$corner.log 2>&1 \
	    || { tail -20 build/mullite_hle/logs/handoff_$$corner.log; exit 1; }; \
	  mv $(HANDOFF_DIR)/views.$$corner.spef $(HANDOFF_DIR)/mullite_hle.$$corner.spef; \
	done
