# Workload activity for the power reports

ACTIVITY_DIR = build/activity
ACTIVITY_SEED = 1
ACTIVITY_MIN_SHARE = 95

.PHONY: activity
activity: build/hle_bank/activity.tcl build/mullite_hle/activity.tcl

# the workload run of the top-level testbench at the speed grade's clock
# The run ends when the testbench's measuring window closes.
ACTIVITY_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "clk_period" { print $$3 / 1000 }' constraints/speed_grade.sdc)
ACTIVITY_PLUSARGS = $(shell python3 -c 'import json, sys; \
  print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=workload"))' \
  designs/mullite_hle.json) +seed=$(ACTIVITY_SEED) +period_ns=$(ACTIVITY_PERIOD_NS)
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)
ACTIVITY_SOURCES = $(call design_files,mullite_hle) $(sort $(wildcard tb/models/*.v)) \
  $(call bench_files,mullite_hle) test/activity_window.sv

# rewrite the stamp only when a source, the plusargs or the commands change
$(ACTIVITY_DIR)/inputs.sha256: flow-recheck
	@mkdir -p $(@D)
	@{ sha256sum $(ACTIVITY_SOURCES) designs/mullite_hle.json tools/tools.mk; echo "plusargs $(ACTIVITY_PLUSARGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi

# run the workload and keep its dump only when the window closed cleanly
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_DIR)/inputs.sha256
	@echo "activity: workload run with $(ACTIVITY_PLUSARGS)"
	printf '%s\n' $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/files.f
	$(call sim_saif,$(ACTIVITY_DIR)/sim,hle_tb,$(ACTIVITY_DIR)/files.f,$(ACTIVITY_PLUSARGS) +activity_file=$@.part,$(ACTIVITY_DIR)/workload.log)
	grep -E '^(FIGURE window|activity:)' $(ACTIVITY_DIR)/workload.log || true
	@if grep -qE '^(ERROR|BENCH FAIL)' $(ACTIVITY_DIR)/workload.log || ! grep -q '^activity: dump ends' $(ACTIVITY_DIR)/workload.log; then \
	  tail -20 $(ACTIVITY_DIR)/workload.log; echo "activity: the workload run failed before its window closed"; exit 1; fi
	mv $@.part $@

# activity of one level, mapped onto its synthesized netlist
# $(1): level, $(2): its instance in the run, $(3): further options
define level_activity
@mkdir -p build/$(1)/logs
@echo "activity of $(1) from $(2)"
python3 scripts/workload_activity.py --saif $(ACTIVITY_DIR)/workload.saif --log $(ACTIVITY_DIR)/workload.log \
  --scope $(2) $(3) --netlist $(NETLIST_$(1)) --design designs/$(1).json --sources $(ACTIVITY_DIR)/files.f \
  --min-share $(ACTIVITY_MIN_SHARE) --out $@.part --unmatched build/$(1)/activity.unmatched 2>&1 | tee build/$(1)/logs/activity.log
mv $@.part $@
endef

build/hle_bank/activity.sha256: $(ACTIVITY_DIR)/workload.saif $(NETLIST_hle_bank) flow-recheck
	$(call stamp,$(ACTIVITY_DIR)/workload.saif $(NETLIST_hle_bank) designs/hle_bank.json scripts/workload_activity.py)
build/hle_bank/activity.tcl: build/hle_bank/activity.sha256
	$(call level_activity,hle_bank,hle_tb.dut.u_bank0)

# The partitions are macros in the top's netlist, so their insides are left
# out and only their outputs are taken from the run.
build/mullite_hle/activity.sha256: $(ACTIVITY_DIR)/workload.saif $(NETLIST_mullite_hle) flow-recheck
	$(call stamp,$(ACTIVITY_DIR)/workload.saif $(NETLIST_mullite_hle) designs/mullite_hle.json scripts/workload_activity.py)
build/mullite_hle/activity.tcl: build/mullite_hle/activity.sha256
	$(call level_activity,mullite_hle,hle_tb.dut,--exclude 'u_bank*')

# show the matched-share check failing on the partition's netlist read against
# the top's scope of the run
# The target passes only when the check fails on the share of matched flops.
.PHONY: activity-fault
activity-fault: $(ACTIVITY_DIR)/workload.saif $(NETLIST_hle_bank)
	@mkdir -p $(ACTIVITY_DIR)/fault
	@if python3 scripts/workload_activity.py --saif $(ACTIVITY_DIR)/workload.saif --log $(ACTIVITY_DIR)/workload.log \
	  --scope hle_tb.dut --exclude 'u_bank*' --netlist $(NETLIST_hle_bank) --design designs/hle_bank.json \
	  --sources $(ACTIVITY_DIR)/files.f --min-share $(ACTIVITY_MIN_SHARE) --out $(ACTIVITY_DIR)/fault/activity.tcl \
	  > $(ACTIVITY_DIR)/fault/check.log 2>&1; then \
	  cat $(ACTIVITY_DIR)/fault/check.log; echo "activity-fault: the check passed a run of the wrong scope"; exit 1; fi
	@cat $(ACTIVITY_DIR)/fault/check.log
	@grep -q 'FAIL matched share of flops' $(ACTIVITY_DIR)/fault/check.log || \
	  { echo "activity-fault: the check failed for another reason"; exit 1; }
	@test ! -e $(ACTIVITY_DIR)/fault/activity.tcl || { echo "activity-fault: the check wrote an activity file"; exit 1; }
	@echo "activity-fault: the check failed on the wrong scope, as it should"

# Lever estimates of release 2.2 on release 2.1's partition
# LEVERS_BASE is a build folder of release 2.1 after its sign-off run, read
# but never written. The scratch copies of the partition's RTL and of the
# SRAM model are made from the patches in scripts/power_levers and stay in
# LEVERS_DIR.
LEVERS_BASE ?= build
LEVERS_DIR = build/levers
LEVERS_BASE_SIGNOFF = $(LEVERS_BASE)/signoff/hle_bank

# take release 2.1's partition RTL, which the patches are made against
LEVERS_RELEASE = 7b0304c
$(LEVERS_DIR)/release/%.sv:
	@mkdir -p $(@D)
	git show $(LEVERS_RELEASE):rtl/$*.sv > $@

# copy the partition's RTL with the write data held in write_row
$(LEVERS_DIR)/write/hle_bank.sv: $(LEVERS_DIR)/release/hle_bank.sv scripts/power_levers/write_row.patch
	@mkdir -p $(@D)
	patch --quiet -o - $< scripts/power_levers/write_row.patch > $@

# copy it again with the idle registers behind clock gates
$(LEVERS_DIR)/idle/hle_bank.sv: $(LEVERS_DIR)/write/hle_bank.sv scripts/power_levers/idle_registers.patch
	@mkdir -p $(@D)
	patch --quiet -o - $< scripts/power_levers/idle_registers.patch > $@
$(LEVERS_DIR)/idle/hle_bank_stash.sv: $(LEVERS_DIR)/release/hle_bank_stash.sv scripts/power_levers/idle_stash.patch
	@mkdir -p $(@D)
	patch --quiet -o - $< scripts/power_levers/idle_stash.patch > $@

# copy the SRAM model with rd_out held while ce_in is low
$(LEVERS_DIR)/held/fakeram_256x128.v: tb/models/fakeram_256x128.v scripts/power_levers/held_read_data.patch
	@mkdir -p $(@D)
	patch --quiet -o - tb/models/fakeram_256x128.v scripts/power_levers/held_read_data.patch > $@

# workload runs of the scratch copies, made by the activity recipe with its
# folder and sources set on the call
LEVERS_SOURCES_write = $(patsubst rtl/hle_bank.sv,$(LEVERS_DIR)/write/hle_bank.sv,$(ACTIVITY_SOURCES))
LEVERS_SOURCES_held = $(patsubst tb/models/fakeram_256x128.v,$(LEVERS_DIR)/held/fakeram_256x128.v,$(LEVERS_SOURCES_write))
LEVERS_SOURCES_idle = $(patsubst rtl/hle_bank.sv,$(LEVERS_DIR)/idle/hle_bank.sv,\
  $(patsubst rtl/hle_bank_stash.sv,$(LEVERS_DIR)/idle/hle_bank_stash.sv,$(ACTIVITY_SOURCES)))
.PHONY: lever-activity
lever-activity: $(LEVERS_DIR)/write/hle_bank.sv $(LEVERS_DIR)/held/fakeram_256x128.v \
  $(LEVERS_DIR)/idle/hle_bank.sv $(LEVERS_DIR)/idle/hle_bank_stash.sv
	@for run in write held idle; do \
	  case $$run in \
	    write) sources="$(LEVERS_SOURCES_write)";; \
	    held) sources="$(LEVERS_SOURCES_held)";; \
	    idle) sources="$(LEVERS_SOURCES_idle)";; \
	  esac; \
	  echo "lever-activity: workload run $$run, in $(LEVERS_DIR)/$$run/activity"; \
	  $(MAKE) --no-print-directory ACTIVITY_DIR=$(LEVERS_DIR)/$$run/activity ACTIVITY_SOURCES="$$sources" \
	    $(LEVERS_DIR)/$$run/activity/workload.saif || exit 1; \
	done

# estimate every lever on a copy of release 2.1's final partition
# TT gives the power at the sign-off run's activity and with rd_out held,
# SS and FF the timing after each swap.
LEVERS_RUN = $(LEVERS_BASE_SIGNOFF)
LEVERS_SPARE_GATE = ICGx1_ASAP7_75t_L
LEVERS_IDLE_GATE = ICGx2_ASAP7_75t_L
LEVERS_CORNERS ?= TT SS FF
$(LEVERS_DIR)/base/final.odb: $(LEVERS_BASE)/hle_bank/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(LEVERS_DIR)/rates.tcl: scripts/lever_rates.py lever-activity
	python3 scripts/lever_rates.py --out $@ \
	  --run base $(LEVERS_BASE)/activity/workload.saif $(LEVERS_BASE)/activity/workload.log \
	  --run write $(LEVERS_DIR)/write/activity/workload.saif $(LEVERS_DIR)/write/activity/workload.log \
	  --run held $(LEVERS_DIR)/held/activity/workload.saif $(LEVERS_DIR)/held/activity/workload.log \
	  --run idle $(LEVERS_DIR)/idle/activity/workload.saif $(LEVERS_DIR)/idle/activity/workload.log \
	  | tee $(LEVERS_DIR)/rates.log

.PHONY: power-levers
power-levers: $(LEVERS_DIR)/base/final.odb $(LEVERS_DIR)/rates.tcl build/lib/fakeram_256x128.lib
	@for corner in $(LEVERS_CORNERS); do \
	  case $$corner in \
	    TT) sram_lib=build/lib/fakeram_256x128.lib;; \
	    *) sram_lib=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib;; \
	  esac; \
	  echo "power-levers: $$corner, log in $(LEVERS_DIR)/levers_$$corner.log"; \
	  CORNER=$$corner ODB=$(LEVERS_DIR)/base/final.odb SPEF=$(LEVERS_RUN)/parasitics/$$corner.spef \
	    SDC_ROOT=. PORT_SDC=$(LEVERS_RUN)/power/ports.sdc \
	    ACTIVITY=$(LEVERS_RUN)/activity/activity.tcl RATES=$(LEVERS_DIR)/rates.tcl SRAM_LIB=$$sram_lib \
	    SPARE_GATE=$(LEVERS_SPARE_GATE) IDLE_GATE=$(LEVERS_IDLE_GATE) OUT_DIR=$(LEVERS_DIR) \
	    $(PNR) scripts/power_levers.tcl > $(LEVERS_DIR)/levers_$$corner.log 2>&1 || \
	    { grep -E '^(levers|Error)' $(LEVERS_DIR)/levers_$$corner.log | tail -5; echo "power-levers: FAIL at $$corner"; exit 1; }; \
	  grep '^levers: ' $(LEVERS_DIR)/levers_$$corner.log; \
	done
