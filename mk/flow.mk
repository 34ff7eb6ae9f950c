# Physical flow through placement

OPENROAD ?= openroad
BANK_NETLIST ?= build/hle_bank/synth/hle_bank.v
TOP_NETLIST ?= build/mullite_hle/synth/mullite_hle.v

NETLIST_hle_bank = $(BANK_NETLIST)
NETLIST_mullite_hle = $(TOP_NETLIST)
SDC_hle_bank = constraints/hle_bank.func.sdc
SDC_mullite_hle = constraints/mullite_hle.func.sdc
CONSTRAINTS_hle_bank = $(SDC_hle_bank) constraints/hle_bank.common.sdc constraints/speed_grade.sdc
CONSTRAINTS_mullite_hle = $(SDC_mullite_hle) constraints/mullite_hle.common.sdc constraints/speed_grade.sdc

# the top reads the partition as a hardened block
BANK_VIEWS = build/hle_bank/abstract/hle_bank.lef build/hle_bank/abstract/hle_bank.lib \
  build/hle_bank/abstract/hle_bank_typical.lib build/hle_bank/abstract/hle_bank_fast.lib
BLOCK_LEFS_mullite_hle = build/hle_bank/abstract/hle_bank.lef
BLOCK_LIBS_mullite_hle = build/hle_bank/abstract/hle_bank.lib

.PHONY: bank-floorplan bank-scan bank-pdn bank-place bank-cts bank-route bank-final bank-gds
.PHONY: bank-abstract bank-views bank-image bank-picture bank-check bank-final-check
.PHONY: top-floorplan top-scan top-pdn top-place top-cts top-route top-eco top-final top-gds top-ir top-image top-picture top-check top-final-check
bank-floorplan: build/hle_bank/floorplan.odb
bank-scan: build/hle_bank/scan.odb
bank-pdn: build/hle_bank/pdn.odb
bank-place: build/hle_bank/place.odb
bank-cts: build/hle_bank/cts.odb
bank-route: build/hle_bank/route.odb
bank-final: build/hle_bank/final.odb
bank-gds: build/hle_bank/final.gds
bank-abstract bank-views: $(BANK_VIEWS)
bank-image: build/hle_bank/place.png
bank-picture: doc/images/hle_bank.png
top-floorplan: build/mullite_hle/floorplan.odb
top-scan: build/mullite_hle/scan.odb
top-pdn: build/mullite_hle/pdn.odb
top-place: build/mullite_hle/place.odb
top-cts: build/mullite_hle/cts.odb
top-route: build/mullite_hle/route.odb
top-eco: build/mullite_hle/eco.odb
top-final: build/mullite_hle/final.odb
top-gds: build/mullite_hle/final.gds
top-image: build/mullite_hle/place.png
top-picture: doc/images/mullite_hle.png

# check every stamp on each call
.PHONY: flow-recheck
flow-recheck:

# rewrite a stamp only when the hash of its inputs changes
# $(1): the inputs
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# workload activity of each level for the power reports of placement and the
# clock tree
# The activity is an order-only input, so a new run of the workload remakes
# no layout. WORKLOAD_POWER=0 leaves the reports out.
WORKLOAD_POWER ?= 1
ACTIVITY_hle_bank = $(if $(filter 1,$(WORKLOAD_POWER)),build/hle_bank/activity.tcl)
ACTIVITY_mullite_hle = $(if $(filter 1,$(WORKLOAD_POWER)),build/mullite_hle/activity.tcl)

# run one stage script of a level and keep its log
# $(1): level, $(2): script, $(3): stage, $(4): database of the stage before
define run_stage
@mkdir -p build/$(1)/logs
@echo "$(3) of $(1)"
DESIGN=$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) \
  STAGE_IN=$(4) STAGE_OUT=build/$(1)/$(3) REPORTS_DIR=build/$(1)/reports \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" ACTIVITY=$(ACTIVITY_$(1)) \
  $(PNR) $(2) 2>&1 | tee build/$(1)/logs/$(3).log
endef

FLOW_COMMON = flow/common.tcl

# partition stages
build/hle_bank/floorplan.sha256: $(BANK_NETLIST) flow-recheck
	$(call stamp,$(BANK_NETLIST) $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/bank_floorplan.tcl)
build/hle_bank/floorplan.odb: build/hle_bank/floorplan.sha256
	$(call run_stage,hle_bank,flow/bank_floorplan.tcl,floorplan,)

build/hle_bank/scan.sha256: build/hle_bank/floorplan.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/scan_swap.tcl)
build/hle_bank/scan.odb: build/hle_bank/scan.sha256
	$(call run_stage,hle_bank,flow/scan_swap.tcl,scan,build/hle_bank/floorplan.odb)

build/hle_bank/pdn.sha256: build/hle_bank/scan.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/pdn_bank.tcl)
build/hle_bank/pdn.odb: build/hle_bank/pdn.sha256
	$(call run_stage,hle_bank,flow/pdn_bank.tcl,pdn,build/hle_bank/scan.odb)

build/hle_bank/place.sha256: build/hle_bank/pdn.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/place.tcl flow/spares.tcl flow/scan_common.tcl flow/scan_stitch.tcl flow/power_report.tcl)
build/hle_bank/place.odb: build/hle_bank/place.sha256 | $(ACTIVITY_hle_bank)
	$(call run_stage,hle_bank,flow/place.tcl,place,build/hle_bank/pdn.odb)

build/hle_bank/cts.sha256: build/hle_bank/place.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/cts.tcl flow/scan_common.tcl flow/scan_restitch.tcl flow/power_report.tcl)
build/hle_bank/cts.odb: build/hle_bank/cts.sha256 | $(ACTIVITY_hle_bank)
	$(call run_stage,hle_bank,flow/cts.tcl,cts,build/hle_bank/place.odb)

build/hle_bank/route.sha256: build/hle_bank/cts.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/route.tcl)
build/hle_bank/route.odb: build/hle_bank/route.sha256
	$(call run_stage,hle_bank,flow/route.tcl,route,build/hle_bank/cts.odb)

build/hle_bank/final.sha256: build/hle_bank/route.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/finish.tcl)
build/hle_bank/final.odb: build/hle_bank/final.sha256
	$(call run_stage,hle_bank,flow/finish.tcl,final,build/hle_bank/route.odb)

# each level's final DEF and its list of placed spares, written beside the
# stages' databases
build/hle_bank/final.def build/mullite_hle/final.def: build/%/final.def: build/%/final.odb ;
build/hle_bank/place.spares build/mullite_hle/place.spares: build/%/place.spares: build/%/place.odb ;

# GDS of the partition, streamed by the open layout tool from the final DEF
# The SRAMs have no layout in the kit and stay empty cells.
BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
build/hle_bank/gds.sha256: build/hle_bank/final.odb flow-recheck
	$(call stamp,build/hle_bank/final.def flow/stream_gds.py $(BANK_LEFS) $(BANK_CELL_GDS))
build/hle_bank/final.gds: build/hle_bank/gds.sha256
	@echo "gds of hle_bank"
	klayout -zz -r flow/stream_gds.py -rd design_def=build/hle_bank/final.def -rd design_gds=$@ \
	  -rd top=hle_bank -rd platform=$(PLATFORM_DIR) -rd lefs="$(BANK_LEFS)" \
	  -rd cell_gds="$(BANK_CELL_GDS)" 2>&1 | tee build/hle_bank/logs/gds.log

# partition views for the top, from the finished partition
# Each corner is written in a session of its own, from constraints without
# the port drivers, which the timing model would count into every arc. The
# functional case analysis on scan_en is left out too, because a held pin
# gets no setup or hold check in the views and the top's shift mode times
# scan_en into the partitions.
build/hle_bank/views.sha256: build/hle_bank/final.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_hle_bank) $(FLOW_COMMON) flow/settings/hle_bank.tcl flow/views.tcl)
$(BANK_VIEWS) &: build/hle_bank/views.sha256
	@mkdir -p build/hle_bank/abstract build/hle_bank/logs
	sed -e '/^source constraints\/hle_bank.common.sdc/{r constraints/hle_bank.common.sdc' -e 'd;}' \
	  constraints/hle_bank.func.sdc | sed -e '/set_driving_cell/d' -e '/set_case_analysis .*scan_en/d' \
	  > build/hle_bank/abstract/hle_bank.views.sdc
	for corner in slow typical fast; do \
	  echo "views of hle_bank at the $$corner corner"; \
	  DESIGN=hle_bank CORNER=$$corner SDC_FILE=build/hle_bank/abstract/hle_bank.views.sdc \
	    STAGE_IN=build/hle_bank/final.odb STAGE_OUT=build/hle_bank/abstract REPORTS_DIR=build/hle_bank/reports \
	    $(PNR) flow/views.tcl 2>&1 | tee build/hle_bank/logs/views_$$corner.log; \
	done

# top stages
build/mullite_hle/floorplan.sha256: $(TOP_NETLIST) $(BANK_VIEWS) flow-recheck
	$(call stamp,$(TOP_NETLIST) $(BANK_VIEWS) $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/top_floorplan.tcl)
build/mullite_hle/floorplan.odb: build/mullite_hle/floorplan.sha256
	$(call run_stage,mullite_hle,flow/top_floorplan.tcl,floorplan,)

build/mullite_hle/scan.sha256: build/mullite_hle/floorplan.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/scan_swap.tcl)
build/mullite_hle/scan.odb: build/mullite_hle/scan.sha256
	$(call run_stage,mullite_hle,flow/scan_swap.tcl,scan,build/mullite_hle/floorplan.odb)

build/mullite_hle/pdn.sha256: build/mullite_hle/scan.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/top_common.tcl flow/pdn_top.tcl)
build/mullite_hle/pdn.odb: build/mullite_hle/pdn.sha256
	$(call run_stage,mullite_hle,flow/pdn_top.tcl,pdn,build/mullite_hle/scan.odb)

build/mullite_hle/place.sha256: build/mullite_hle/pdn.odb flow-recheck
	$(call stamp,$< $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/place.tcl flow/spares.tcl flow/scan_common.tcl flow/scan_stitch.tcl flow/power_report.tcl)
build/mullite_hle/place.odb: build/mullite_hle/place.sha256 | $(ACTIVITY_mullite_hle)
	$(call run_stage,mullite_hle,flow/place.tcl,place,build/mullite_hle/pdn.odb)

build/mullite_hle/cts.sha256: build/mullite_hle/place.odb flow-recheck
	$(call stamp,$< $(BANK_VIEWS) $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/top_common.tcl flow/top_cts.tcl flow/scan_common.tcl flow/scan_restitch.tcl flow/power_report.tcl)
build/mullite_hle/cts.odb: build/mullite_hle/cts.sha256 | $(ACTIVITY_mullite_hle)
	$(call run_stage,mullite_hle,flow/top_cts.tcl,cts,build/mullite_hle/place.odb)

build/mullite_hle/route.sha256: build/mullite_hle/cts.odb flow-recheck
	$(call stamp,$< $(BANK_VIEWS) $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/top_common.tcl flow/top_route.tcl)
build/mullite_hle/route.odb: build/mullite_hle/route.sha256
	$(call run_stage,mullite_hle,flow/top_route.tcl,route,build/mullite_hle/cts.odb)

build/mullite_hle/eco.sha256: build/mullite_hle/route.odb flow-recheck
	$(call stamp,$< $(BANK_VIEWS) $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/top_common.tcl flow/top_eco.tcl flow/power_report.tcl)
build/mullite_hle/eco.odb: build/mullite_hle/eco.sha256 | $(ACTIVITY_mullite_hle)
	$(call run_stage,mullite_hle,flow/top_eco.tcl,eco,build/mullite_hle/route.odb)

build/mullite_hle/final.sha256: build/mullite_hle/eco.odb flow-recheck
	$(call stamp,$< $(BANK_VIEWS) $(CONSTRAINTS_mullite_hle) $(FLOW_COMMON) flow/settings/mullite_hle.tcl flow/top_common.tcl flow/top_finish.tcl)
build/mullite_hle/final.odb: build/mullite_hle/final.sha256
	$(call run_stage,mullite_hle,flow/top_finish.tcl,final,build/mullite_hle/eco.odb)

# static drop estimate of the top at the power-virus activity, fed at the
# bumps, for the floorplan's grid while the workload gives no activity
build/mullite_hle/reports/ir_VDD.csv: build/mullite_hle/final.odb flow/top_ir.tcl flow/top_common.tcl flow/settings/mullite_hle.tcl
	@echo "drop estimate of mullite_hle"
	DESIGN=mullite_hle SDC_FILE=$(SDC_mullite_hle) STAGE_IN=$< REPORTS_DIR=build/mullite_hle/reports \
	  BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)" \
	  $(PNR) flow/top_ir.tcl 2>&1 | tee build/mullite_hle/logs/ir.log
top-ir: build/mullite_hle/reports/ir_VDD.csv

# GDS of the top, with the partitions' own GDS merged into their cells
# The SRAMs have no layout in the kit and stay empty cells.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BLOCK_LEFS_mullite_hle)
TOP_BLOCK_GDS = build/hle_bank/final.gds
build/mullite_hle/gds.sha256: build/mullite_hle/final.odb $(TOP_BLOCK_GDS) flow-recheck
	$(call stamp,build/mullite_hle/final.def $(TOP_BLOCK_GDS) flow/top_gds.py $(TOP_LEFS) $(BANK_CELL_GDS))
build/mullite_hle/final.gds: build/mullite_hle/gds.sha256
	@echo "gds of mullite_hle"
	klayout -zz -r flow/top_gds.py -rd design_def=build/mullite_hle/final.def -rd design_gds=$@ \
	  -rd top=mullite_hle -rd platform=$(PLATFORM_DIR) -rd lefs="$(TOP_LEFS)" \
	  -rd cell_gds="$(BANK_CELL_GDS)" -rd block_gds="$(TOP_BLOCK_GDS)" 2>&1 | tee build/mullite_hle/logs/gds.log

# layout pictures, drawn by the open tool from the DEF
build/%/place.png: build/%/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/$*/place.def IMAGE_FILE=$@ \
	  BLOCK_LEFS="$(BLOCK_LEFS_$*)" $(OPENROAD) -no_init -no_splash -exit flow/image.tcl

# picture of the finished partition for the documents, reduced to 800 pixels
build/hle_bank/final.png: build/hle_bank/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/hle_bank/final.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl
doc/images/hle_bank.png: build/hle_bank/final.png
	@mkdir -p $(@D)
	python3 -c 'import sys; from PIL import Image; image = Image.open(sys.argv[1]).convert("RGB"); \
	  image.resize((800, 800 * image.height // image.width), Image.LANCZOS).quantize(64).save(sys.argv[2], optimize=True)' $< $@

# picture of the finished top for the documents, reduced like the partition's
build/mullite_hle/final.png: build/mullite_hle/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/mullite_hle/final.def IMAGE_FILE=$@ \
	  BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" $(OPENROAD) -no_init -no_splash -exit flow/image.tcl
doc/images/mullite_hle.png: build/mullite_hle/final.png
	@mkdir -p $(@D)
	python3 -c 'import sys; from PIL import Image; image = Image.open(sys.argv[1]).convert("RGB"); \
	  image.resize((800, 800 * image.height // image.width), Image.LANCZOS).quantize(64).save(sys.argv[2], optimize=True)' $< $@

# hold the placed design to the floorplan and scan targets
# The spares are compared with the places that the place stage wrote.
SPARE_PLACES_hle_bank ?= build/hle_bank/place.spares
SPARE_PLACES_mullite_hle ?= build/mullite_hle/place.spares
bank-check: build/hle_bank/place.odb
	SPARE_PLACES=$(SPARE_PLACES_hle_bank) DESIGN=hle_bank STAGE_IN=$< SDC_FILE=$(SDC_hle_bank) REPORTS_DIR=build/hle_bank/reports \
	  $(PNR) scripts/check_floorplan.tcl
top-check: build/mullite_hle/place.odb
	SPARE_PLACES=$(SPARE_PLACES_mullite_hle) DESIGN=mullite_hle STAGE_IN=$< SDC_FILE=$(SDC_mullite_hle) REPORTS_DIR=build/mullite_hle/reports \
	  BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)" \
	  $(PNR) scripts/check_floorplan.tcl

# hold the final layouts to the same targets, because the chains are
# stitched again after the clock tree
bank-final-check: build/hle_bank/final.odb
	FINAL_LAYOUT=1 SPARE_PLACES=$(SPARE_PLACES_hle_bank) DESIGN=hle_bank STAGE_IN=$< SDC_FILE=$(SDC_hle_bank) REPORTS_DIR=build/hle_bank/reports \
	  $(PNR) scripts/check_floorplan.tcl
top-final-check: build/mullite_hle/final.odb
	FINAL_LAYOUT=1 SPARE_PLACES=$(SPARE_PLACES_mullite_hle) DESIGN=mullite_hle STAGE_IN=$< SDC_FILE=$(SDC_mullite_hle) REPORTS_DIR=build/mullite_hle/reports \
	  BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)" \
	  $(PNR) scripts/check_floorplan.tcl

# show the spare checks failing on a copy of the final partition with one
# spare moved, one resized and one removed
# The target passes only when the check fails on exactly those spares.
SPARE_FAULT_DIR = build/spare_fault
.PHONY: spare-fault
spare-fault: build/hle_bank/final.odb
	@mkdir -p $(SPARE_FAULT_DIR)
	DESIGN=hle_bank STAGE_IN=$< SDC_FILE=$(SDC_hle_bank) FAULT_OUT=$(SPARE_FAULT_DIR)/final.odb \
	  $(PNR) scripts/spare_fault.tcl > $(SPARE_FAULT_DIR)/fault.log 2>&1 || { tail -20 $(SPARE_FAULT_DIR)/fault.log; exit 1; }
	@if FINAL_LAYOUT=1 SPARE_PLACES=$(SPARE_PLACES_hle_bank) DESIGN=hle_bank STAGE_IN=$(SPARE_FAULT_DIR)/final.odb \
	  SDC_FILE=$(SDC_hle_bank) REPORTS_DIR=$(SPARE_FAULT_DIR) $(PNR) scripts/check_floorplan.tcl > $(SPARE_FAULT_DIR)/check.log 2>&1; then \
	  echo "spare-fault: the check passed the faulty layout"; exit 1; fi
	@grep 'check: FAIL' $(SPARE_FAULT_DIR)/check.log
	@grep -q 'FAIL spare_places: .*1 missing spare_c05_nand2_1, 1 resized {spare_c07_buf_0 BUFx2_ASAP7_75t_L}, 1 moved {spare_c03_inv_0' \
	  $(SPARE_FAULT_DIR)/check.log || { echo "spare-fault: the check missed a fault"; exit 1; }
	@echo "spare-fault: the check failed on the moved, resized and removed spares, as it should"

# pictures of each level's final layout with the spare clusters marked, and
# a circle of 20 um round each
SPARE_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BLOCK_LEFS_mullite_hle)
SPARE_LABEL ?= final layout
.PHONY: spare-pictures
spare-pictures: doc/images/hle_bank_spares.png doc/images/mullite_hle_spares.png
doc/images/%_spares.png: build/%/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< --lef $(SPARE_PICTURE_LEFS) --out $@ \
	  --title "$*: spare clusters (red) with 20 um circles, $(SPARE_LABEL)"
