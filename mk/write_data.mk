# Write data of the partition's SRAMs against release 2.1

WRITE_DIR = build/write_data
WRITE_FAULT_DIR = build/write_data_fault
WRITE_COPY = python3 scripts/write_data_copy.py
WRITE_RELEASE = tests/cases/hle_bank_release_2_1.sv
WRITE_RELEASE_STASH = tests/cases/hle_bank_stash_release_2_1.sv

.PHONY: write-data-proof write-data-fault sram-enables sram-enables-fault

# partition sources and synthesis inputs
# They are read here, because the Makefile sets its own lists after its
# includes, too late for the prerequisites below.
WRITE_BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hle_bank.json"))["files"]))')
WRITE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
WRITE_SYNTH_INPUTS = $(WRITE_BANK_RTL) designs/hle_bank.json tools/synth.tcl tools/tools.mk \
  constraints/hle_bank.synth.sdc constraints/hle_bank.func.sdc constraints/hle_bank.common.sdc constraints/speed_grade.sdc $(WRITE_MACRO_LIBS)

# synthesize every copy as the partition
WRITE_COPIES = $(WRITE_DIR)/release $(WRITE_DIR)/current $(WRITE_FAULT_DIR)/extra_enable
$(foreach copy,$(WRITE_COPIES:build/%=%),$(eval SYNTH_TOP_$(copy) = hle_bank))
$(foreach copy,$(WRITE_COPIES:build/%=%),$(eval SYNTH_MACRO_LIBS_$(copy) = $(WRITE_MACRO_LIBS)))

# SRAM wrapper whose macro takes zero as its write data
WRITE_WRAPPER = $(WRITE_DIR)/rtl/hle_sram_256x128.sv
$(WRITE_WRAPPER): rtl/hle_sram_256x128.sv scripts/write_data_copy.py
	@mkdir -p $(@D)
	$(WRITE_COPY) tie $< $@

# list the partition sources with the tied wrapper and $(1) as hle_bank.sv
tied_bank_sources = printf '%s\n' $(patsubst rtl/hle_bank.sv,$(1),$(WRITE_BANK_RTL:rtl/hle_sram_256x128.sv=$(WRITE_WRAPPER))) > $@

# release 2.1's partition, with its own stash, and the partition as it is
$(WRITE_DIR)/release/synth/files.f: $(WRITE_RELEASE) $(WRITE_RELEASE_STASH) $(WRITE_WRAPPER) $(WRITE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call tied_bank_sources,$(WRITE_RELEASE))
	sed -i 's|^rtl/hle_bank_stash.sv$$|$(WRITE_RELEASE_STASH)|' $@

$(WRITE_DIR)/current/synth/files.f: $(WRITE_WRAPPER) $(WRITE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call tied_bank_sources,rtl/hle_bank.sv)

# partition copies with one fault each
WRITE_FAULTS = place no-reset every
$(foreach fault,$(WRITE_FAULTS) extra-enable,$(eval $(WRITE_FAULT_DIR)/$(subst -,_,$(fault))/rtl/hle_bank.sv: WRITE_FAULT = $(fault)))
$(WRITE_FAULT_DIR)/%/rtl/hle_bank.sv: rtl/hle_bank.sv scripts/write_data_copy.py
	@mkdir -p $(@D)
	$(WRITE_COPY) $(WRITE_FAULT) $< $@

$(WRITE_FAULT_DIR)/extra_enable/synth/files.f: $(WRITE_FAULT_DIR)/extra_enable/rtl/hle_bank.sv $(WRITE_WRAPPER) $(WRITE_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call tied_bank_sources,$<)

# Prove the netlist of one copy a replacement for the RTL of the other, both
# ways, because the checker proves one way only (every start state of the
# netlist acts as some start state of the RTL).
# The checker takes the SRAMs' read data as free inputs shared by both
# designs and compares the SRAMs' input pins, so the proof holds for any
# SRAM contents. The write data are zero on both sides, because write_row
# has no partner in release 2.1; the formal proof below covers them.
# $(1): folder, $(2) and $(3): the copies' folders
define write_proofs
@echo "write-data: netlist of $(notdir $(3)) against the RTL of $(notdir $(2)), in $(1)/equiv_$(notdir $(3))"
$(call equiv_rtl,$(1)/equiv_$(notdir $(3)),hle_bank,$(2)/synth/files.f,$(3)/synth,$(WRITE_MACRO_LIBS))
@echo "write-data: netlist of $(notdir $(2)) against the RTL of $(notdir $(3)), in $(1)/equiv_$(notdir $(2))"
$(call equiv_rtl,$(1)/equiv_$(notdir $(2)),hle_bank,$(3)/synth/files.f,$(2)/synth,$(WRITE_MACRO_LIBS))
endef

# report each proof's verdict and time, and fail unless all are $(2)
# $(1): the proofs' folders, $(2): verdict, $(3): target
define write_verdicts
@failed=0; \
for proof in $(1); do \
  verdict=$$(cat $$proof/verdict 2>/dev/null || echo missing); \
  seconds=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["resources"]["wall_s"])' $$proof/report.json 2>/dev/null || echo unknown); \
  echo "$(3): $$proof is $$verdict, $$seconds s"; \
  [ "$$verdict" = $(2) ] || failed=1; \
done; \
[ $$failed = 0 ] || { echo "$(3): FAIL, every proof must be $(2)"; exit 1; }
endef

# Formal proof of the write data on the partition alone
# The equivalence checker left the write data undecided against release 2.1,
# because write_row has no partner there, so an open tool (SymbiYosys with
# ABC's PDR engine) proves them here instead. The harness starts from one
# clock of reset and leaves every later input free, further resets included.
# The SRAMs are stubs with free read data and scan_en is 0. PDR proves
# without a bound, and a time-out fails.
WRITE_FORMAL_SECONDS ?= 600
WRITE_FORMAL_HARNESS = test/write_data_formal.sv test/write_data_check.sv test/write_data_sram_stub.sv tb/models/icg_cells.v

# write the job for $< as hle_bank.sv
# The checker is read alone first, because the partition is read without its
# own assertions: the reader lacks their SVA, and they assume the channel
# rules that the proof leaves free. The clock gates are turned into enables,
# and a latch left over would mean a gate that was not. Unused logic is
# removed first, without which the gates of the write data's cone were left
# as latches.
define write_formal_job
@mkdir -p $(@D)
@files="tb/models/icg_cells.v $(patsubst rtl/hle_bank.sv,$<,$(WRITE_BANK_RTL:rtl/hle_sram_256x128.sv=test/write_data_sram_stub.sv)) test/write_data_formal.sv"; \
{ \
  echo "[options]"; \
  echo "mode prove"; \
  echo "timeout $(WRITE_FORMAL_SECONDS)"; \
  echo; \
  echo "[engines]"; \
  echo "abc pdr"; \
  echo; \
  echo "[script]"; \
  echo "read_slang hle_pkg.sv write_data_check.sv --top write_data_check"; \
  echo "read_slang --ignore-assertions $$(for file in $$files; do printf '%s ' $$(basename $$file); done)--top write_data_formal"; \
  echo "hierarchy -top write_data_formal"; \
  echo "flatten"; \
  echo "proc"; \
  echo "opt_clean"; \
  echo "formalff -declockgate"; \
  echo "opt_clean"; \
  echo 'select -assert-none t:$$dlatch'; \
  echo "stat"; \
  echo; \
  echo "[files]"; \
  for file in rtl/hle_pkg.sv test/write_data_check.sv $$files; do realpath $$file; done | awk '!seen[$$0]++'; \
} > $@
endef

# run the job in $(1), and write its status (PASS, FAIL, TIMEOUT or ERROR)
# and, for a failure, the failed assertion and the trace's clocks
define write_formal_run
@rm -rf $(1)/run
@echo "write-data: formal proof of $(2), log in $(1)/sby.log"
@cd $$(realpath $(1)) && TMPDIR=/tmp sby -f -d run job.sby > sby.log 2>&1 || true
@status=$$(cut -d' ' -f1 $(1)/run/status 2>/dev/null || echo ERROR); \
failed=$$(grep -o -m 1 'failed assertion .* step [0-9]*' $(1)/sby.log || true); \
seconds=$$(grep -o -m 1 'Elapsed clock time .*(\([0-9]*\))' $(1)/sby.log | grep -o '[0-9]*)$$' | tr -d ')' || true); \
step=$${failed##* step }; \
echo "$$status $$failed" > $(1)/status; \
echo "write-data: $(2) is $$status in $${seconds:-unknown} s$${failed:+, $$failed, a trace of $$((step + 1)) clocks}"
endef

$(WRITE_DIR)/formal/job.sby: rtl/hle_bank.sv $(WRITE_BANK_RTL) $(WRITE_FORMAL_HARNESS) mk/write_data.mk
	$(write_formal_job)

$(WRITE_FAULT_DIR)/%/formal/job.sby: $(WRITE_FAULT_DIR)/%/rtl/hle_bank.sv $(WRITE_BANK_RTL) $(WRITE_FORMAL_HARNESS) mk/write_data.mk
	$(write_formal_job)

# Pass only when the formal proof passes and both equivalence proofs end
# equal, so an undecided proof fails.
write-data-proof: $(WRITE_DIR)/pass.log
$(WRITE_DIR)/pass.log: $(WRITE_DIR)/formal/job.sby $(WRITE_DIR)/release/synth/synth.log $(WRITE_DIR)/current/synth/synth.log tools/equiv.yaml
	@rm -f $@
	$(call write_formal_run,$(WRITE_DIR)/formal,the partition)
	@grep -q '^PASS' $(WRITE_DIR)/formal/status || { echo "write-data-proof: FAIL, the formal proof of the write data did not pass"; exit 1; }
	$(call write_proofs,$(WRITE_DIR),$(WRITE_DIR)/release,$(WRITE_DIR)/current)
	$(call write_verdicts,$(WRITE_DIR)/equiv_current $(WRITE_DIR)/equiv_release,equal,write-data-proof)
	@echo "write-data-proof: PASS, every write takes release 2.1's row and the write data hold between writes, and outputs, SRAM enables, write enables and addresses match release 2.1 in every clock" | tee $@

# testbench of the partition on a copy of the RTL, built as the bench script
# builds it, with hle_bank.sv swapped for the copy
WRITE_BENCH_RTL := rtl/hle_pkg.sv $(filter-out rtl/hle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
WRITE_BENCH_FILES = $(sort $(wildcard tb/models/*.v)) model/hle_model.sv tb/hle_tb_pkg.sv tb/hle_tb.sv
WRITE_BENCH_PERIOD = 0.943
WRITE_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("designs/hle_bank.json"))["bench"]["plusargs"]))')

# build the bench with $< as hle_bank.sv
define write_bench
@mkdir -p $(@D)
@echo "write-data: building the bench with $<, log in $(@D)/build.log"
verilator --binary --timing --assert -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module hle_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(@D) \
  $(patsubst rtl/hle_bank.sv,$<,$(WRITE_BENCH_RTL)) $(WRITE_BENCH_FILES) > $(@D)/build.log 2>&1 || \
  { tail -30 $(@D)/build.log; echo "write-data: build of the bench failed"; exit 1; }
endef

$(WRITE_FAULT_DIR)/bench_as_is/sim/Vhle_tb: rtl/hle_bank.sv $(WRITE_BENCH_RTL) $(WRITE_BENCH_FILES)
	$(write_bench)

$(WRITE_FAULT_DIR)/%/sim/Vhle_tb: $(WRITE_FAULT_DIR)/%/rtl/hle_bank.sv $(WRITE_BENCH_RTL) $(WRITE_BENCH_FILES)
	$(write_bench)

# run the bench's cases in $(1) until one fails, and copy the failing
# case's log to $(1)/failed.log
define write_bench_runs
@rm -f $(1)/failed.log
@for run in $(WRITE_BENCH_RUNS); do \
  name=$$(echo $${run#+test=} | tr -c 'a-z0-9\n' '_'); \
  $(1)/sim/Vhle_tb $${run//,/ } +period_ns=$(WRITE_BENCH_PERIOD) > $(1)/$$name.log 2>&1 || true; \
  last=$$(grep -v '^- ' $(1)/$$name.log | grep -v '^\s*$$' | tail -n 1); \
  echo "write-data: $${run//,/ } in $(1): $$last"; \
  if [ "$$last" != "BENCH PASS" ]; then cp $(1)/$$name.log $(1)/failed.log; break; fi; \
done
endef

# Fail unless the bench failed the copy in $(1) at the partition's assertion
# whose statement, from the reported line to its semicolon, holds the text
# $(2).
define write_bench_assertion
@test -e $(1)/failed.log || \
  { echo "write-data-fault: FAIL, every bench case passed $(1)"; exit 1; }
@grep -m 2 '%Error' $(1)/failed.log
@grep -q -F '%Error: $(1)/rtl/hle_bank.sv:' $(1)/failed.log && \
  line=$$(grep -m 1 -o -E 'hle_bank.sv:[0-9]+: Assertion failed in hle_tb.dut.u_bank' $(1)/failed.log | cut -d: -f2) && \
  [ -n "$$line" ] || { echo "write-data-fault: FAIL, the bench failed $(1) but not at an assertion of the partition"; exit 1; }; \
awk -v first=$$line 'NR >= first { print; if (/;[ \t]*$$/) exit }' $(1)/rtl/hle_bank.sv > $(1)/assertion.txt; \
cat $(1)/assertion.txt; \
grep -q -F '$(2)' $(1)/assertion.txt || \
  { echo "write-data-fault: FAIL, the assertion at line $$line is not the one on $(2)"; exit 1; }
endef

# Fail unless the formal proof in $(1) failed at the assertion $(2).
define write_formal_failed
@grep -q "^FAIL failed assertion .*\.$(2) at " $(1)/status || \
  { echo "write-data-fault: FAIL, the formal proof of $(1) is not a failure at $(2): $$(cat $(1)/status)"; exit 1; }
endef

# Pass only when the formal proof fails on each faulty copy at its assertion,
# the bench passes the RTL as it is and fails the copies without the PLACE
# load and with a load at every command at their assertions, and the
# equivalence proof finds a difference both ways at the extra chip enable.
write-data-fault: $(foreach fault,$(WRITE_FAULTS),$(WRITE_FAULT_DIR)/$(subst -,_,$(fault))/formal/job.sby) \
  $(WRITE_FAULT_DIR)/bench_as_is/sim/Vhle_tb $(WRITE_FAULT_DIR)/place/sim/Vhle_tb $(WRITE_FAULT_DIR)/every/sim/Vhle_tb \
  $(WRITE_DIR)/release/synth/synth.log $(WRITE_FAULT_DIR)/extra_enable/synth/synth.log tools/equiv.yaml
	$(call write_formal_run,$(WRITE_FAULT_DIR)/place/formal,the copy without the PLACE load)
	$(call write_formal_failed,$(WRITE_FAULT_DIR)/place/formal,write_row_as_release)
	$(call write_formal_run,$(WRITE_FAULT_DIR)/no_reset/formal,the copy without the zero load at reset)
	$(call write_formal_failed,$(WRITE_FAULT_DIR)/no_reset/formal,write_row_as_release)
	$(call write_formal_run,$(WRITE_FAULT_DIR)/every/formal,the copy that loads with every command)
	$(call write_formal_failed,$(WRITE_FAULT_DIR)/every/formal,held_without_write)
	@echo "write-data-fault: the formal proof failed on each copy at its assertion"
	$(call write_bench_runs,$(WRITE_FAULT_DIR)/bench_as_is)
	@test ! -e $(WRITE_FAULT_DIR)/bench_as_is/failed.log || \
	  { echo "write-data-fault: FAIL, the bench fails the RTL as it is, so it shows nothing of the faults"; exit 1; }
	$(call write_bench_runs,$(WRITE_FAULT_DIR)/place)
	$(call write_bench_assertion,$(WRITE_FAULT_DIR)/place,sram_wdata ==)
	$(call write_bench_runs,$(WRITE_FAULT_DIR)/every)
	$(call write_bench_assertion,$(WRITE_FAULT_DIR)/every,$$stable(sram_wdata))
	@echo "write-data-fault: the bench failed both copies at their assertions"
	$(call write_proofs,$(WRITE_FAULT_DIR),$(WRITE_DIR)/release,$(WRITE_FAULT_DIR)/extra_enable)
	$(call write_verdicts,$(WRITE_FAULT_DIR)/equiv_extra_enable $(WRITE_FAULT_DIR)/equiv_release,different,write-data-fault)
	@for proof in equiv_extra_enable equiv_release; do \
	  python3 -c 'import json, sys; \
	    points = [d["golden"] for d in json.load(open(sys.argv[1]))["comparison"]["differences"]]; \
	    print("write-data-fault: " + sys.argv[2] + " differs at " + ", ".join(points)); \
	    sys.exit(0 if points and all(point.startswith("u_table0_slot0.u_ram.ce_in") for point in points) else 1)' \
	    $(WRITE_FAULT_DIR)/$$proof/report.json $$proof || \
	    { echo "write-data-fault: FAIL, $$proof differs elsewhere than at table 0 slot 0's chip enable"; exit 1; }; \
	done
	@echo "write-data-fault: PASS, the formal proof, the bench and the equivalence proof all failed on their faults"

# SRAM pins in the workload run of make activity, release 2.1 against now
# The 21 SRAMs are the four partitions' 16 and the top's five.
ENABLES_DIR = build/sram_enables
ENABLES_SRAMS = 21
ENABLES_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mullite_hle.json"))["files"]))') \
  $(sort $(wildcard tb/models/*.v)) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mullite_hle.json"))["bench"]["files"]))') \
  test/activity_window.sv test/sram_watch.sv

# list the run's sources with $(1) as hle_bank.sv
enables_sources = printf '%s\n' $(patsubst rtl/hle_bank.sv,$(1),$(ENABLES_SOURCES)) > $@

$(ENABLES_DIR)/release/files.f: $(WRITE_RELEASE) $(WRITE_RELEASE_STASH) $(ENABLES_SOURCES)
	@mkdir -p $(@D)
	$(call enables_sources,$(WRITE_RELEASE))
	sed -i 's|^rtl/hle_bank_stash.sv$$|$(WRITE_RELEASE_STASH)|' $@

$(ENABLES_DIR)/current/files.f: $(ENABLES_SOURCES)
	@mkdir -p $(@D)
	$(call enables_sources,rtl/hle_bank.sv)

# partition whose table 0 slot 0 is enabled one clock more
$(ENABLES_DIR)/extra_enable/rtl/hle_bank.sv: rtl/hle_bank.sv scripts/write_data_copy.py
	@mkdir -p $(@D)
	$(WRITE_COPY) extra-enable $< $@

$(ENABLES_DIR)/extra_enable/files.f: $(ENABLES_DIR)/extra_enable/rtl/hle_bank.sv $(ENABLES_SOURCES)
	$(call enables_sources,$<)

# run the workload with the SRAM traces
$(ENABLES_DIR)/%/workload.log: $(ENABLES_DIR)/%/files.f
	@echo "sram-enables: workload run of $* with $(ACTIVITY_PLUSARGS)"
	@rm -rf $(ENABLES_DIR)/$*/trace
	@mkdir -p $(ENABLES_DIR)/$*/trace
	$(call sim_saif,$(ENABLES_DIR)/$*/sim,hle_tb,$<,$(ACTIVITY_PLUSARGS) +activity_file=$(ENABLES_DIR)/$*/workload.saif +sram_trace_dir=$(ENABLES_DIR)/$*/trace,$@.part) || \
	  { tail -20 $@.part; echo "sram-enables: the workload run of $* failed"; exit 1; }
	mv $@.part $@

# compare every SRAM's pins clock by clock
sram-enables: $(ENABLES_DIR)/release/workload.log $(ENABLES_DIR)/current/workload.log scripts/sram_enables.py
	python3 scripts/sram_enables.py --srams $(ENABLES_SRAMS) \
	  --reference $(ENABLES_DIR)/release/trace $(ENABLES_DIR)/release/workload.log \
	  --candidate $(ENABLES_DIR)/current/trace $(ENABLES_DIR)/current/workload.log | tee $(ENABLES_DIR)/compare.log

# show the comparison failing on the copy with one extra enable
# The target passes only when the comparison finds exactly table 0 slot 0 of
# each partition enabled in one clock more.
sram-enables-fault: $(ENABLES_DIR)/release/workload.log $(ENABLES_DIR)/extra_enable/workload.log scripts/sram_enables.py
	@if python3 scripts/sram_enables.py --srams $(ENABLES_SRAMS) \
	  --reference $(ENABLES_DIR)/release/trace $(ENABLES_DIR)/release/workload.log \
	  --candidate $(ENABLES_DIR)/extra_enable/trace $(ENABLES_DIR)/extra_enable/workload.log > $(ENABLES_DIR)/fault.log; then \
	  cat $(ENABLES_DIR)/fault.log; echo "sram-enables-fault: the comparison passed the extra enable"; exit 1; fi
	@grep -E 'differ|FAIL|reference ce' $(ENABLES_DIR)/fault.log
	@grep -q 'FAIL, 4 SRAM clocks differ' $(ENABLES_DIR)/fault.log && \
	  [ $$(grep -c 'u_table0_slot0: .* 1 clocks differ' $(ENABLES_DIR)/fault.log) = 4 ] || \
	  { echo "sram-enables-fault: the comparison failed for another reason"; exit 1; }
	@echo "sram-enables-fault: the comparison found the extra enable of table 0 slot 0 in each partition"
	@grep -v '^activity: dump ends' $(ENABLES_DIR)/current/workload.log > $(ENABLES_DIR)/cut_short.log
	@if python3 scripts/sram_enables.py --srams $(ENABLES_SRAMS) \
	  --reference $(ENABLES_DIR)/release/trace $(ENABLES_DIR)/release/workload.log \
	  --candidate $(ENABLES_DIR)/current/trace $(ENABLES_DIR)/cut_short.log > $(ENABLES_DIR)/cut_short.compare.log; then \
	  cat $(ENABLES_DIR)/cut_short.compare.log; echo "sram-enables-fault: the comparison passed a run without the window's end"; exit 1; fi
	@cat $(ENABLES_DIR)/cut_short.compare.log
	@grep -q 'does not reach the end of the measuring window' $(ENABLES_DIR)/cut_short.compare.log || \
	  { echo "sram-enables-fault: the comparison failed the cut run for another reason"; exit 1; }
	@echo "sram-enables-fault: PASS, the comparison failed on the extra enable and on a run cut short"
