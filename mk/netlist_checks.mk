# Scan shift and reset checks of the final netlists

CHECK_DIR = build/netlist_checks
FINAL_DEF_hle_bank ?= build/hle_bank/final.def
FINAL_DEF_mullite_hle ?= build/mullite_hle/final.def

.PHONY: scan-sim xcheck scan-capture capture-fault

# cell models under the kit's LVT and SLVT names
# The kit models its RVT cells alone, which have the same functions. Modules
# that tb/models defines are left out. Every flop output gets 10 ps, because
# in a netlist without delays a flop behind a deeper branch of the clock tree
# could otherwise take the value that its neighbour has just launched.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
PROJECT_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/icg_cells.v
CELL_MODELS = $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v
$(CELL_MODELS) &: $(KIT_CELL_MODELS) $(PROJECT_MODELS) mk/netlist_checks.mk
	@mkdir -p $(CHECK_DIR)/cells
	test -n "$(KIT_CELL_MODELS)" || { echo "netlist-checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	skip="$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(PROJECT_MODELS) | tr '\n' ' ')"; \
	for flavor in L SL; do \
	  echo "netlist-checks: cell models for _$$flavor, without $$skip"; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	    -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #(0.01) (\2, int_fwire_I\2);/' $(KIT_CELL_MODELS) | \
	  awk -v skip="$$skip" 'BEGIN { split(skip, names, " "); for (i in names) drop[names[i]] = 1 } \
	    /^module / { name = $$2; sub(/\(.*/, "", name); skipping = (name in drop) } \
	    !skipping { print } /^endmodule/ { skipping = 0 }' > $(CHECK_DIR)/cells/asap7_$$flavor.v; \
	done

# netlist of each final layout, without taps and fill
# The rules take the DEF files as they are and never remake a layout or the
# partition's views, which the flow's own targets build.
define write_netlist
@mkdir -p $(@D)
@echo "netlist-checks: netlist of $(1) from $<"
DESIGN=$(1) DEF_FILE=$< NETLIST_OUT=$@ BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
  $(PNR) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
endef
$(CHECK_DIR)/%/final.v: PNR_THREADS = 2
$(CHECK_DIR)/hle_bank/final.v: $(FINAL_DEF_hle_bank) flow/write_netlist.tcl flow/settings/hle_bank.tcl
	$(call write_netlist,hle_bank)
$(CHECK_DIR)/mullite_hle/final.v: $(FINAL_DEF_mullite_hle) flow/write_netlist.tcl flow/settings/mullite_hle.tcl
	$(call write_netlist,mullite_hle)

# length and inversion of every chain, and the order of its flops, traced
# through the netlist
# The top's chains are traced through the partition's own netlist, which its
# simulation also runs.
TRACE = python3 scripts/scan_chains.py
$(CHECK_DIR)/hle_bank/chains.txt $(CHECK_DIR)/hle_bank/chain_order.txt &: $(CHECK_DIR)/hle_bank/final.v $(CELL_MODELS) scripts/scan_chains.py
	@echo "netlist-checks: tracing the scan chains of hle_bank"
	$(TRACE) $< --top hle_bank --cells $(CELL_MODELS) $(PROJECT_MODELS) \
	  --out $(@D)/chains.txt --order $(@D)/chain_order.txt | tee $(@D)/chains.log
$(CHECK_DIR)/mullite_hle/chains.txt $(CHECK_DIR)/mullite_hle/chain_order.txt &: $(CHECK_DIR)/mullite_hle/final.v \
  $(CHECK_DIR)/hle_bank/final.v $(CHECK_DIR)/hle_bank/chains.txt $(CELL_MODELS) scripts/scan_chains.py
	@echo "netlist-checks: tracing the scan chains of mullite_hle"
	$(TRACE) $< --top mullite_hle --cells $(CELL_MODELS) $(PROJECT_MODELS) \
	  --block $(CHECK_DIR)/hle_bank/final.v=$(CHECK_DIR)/hle_bank/chains.txt \
	  --out $(@D)/chains.txt --order $(@D)/chain_order.txt | tee $(@D)/chains.log

# files of each level's netlist simulation
SIM_FILES_hle_bank = $(CELL_MODELS) $(PROJECT_MODELS) $(CHECK_DIR)/hle_bank/final.v
SIM_FILES_mullite_hle = $(SIM_FILES_hle_bank) $(CHECK_DIR)/mullite_hle/final.v
SIM_DEFINES_mullite_hle = +define+TOP_LEVEL

# run one netlist simulation and keep its log
# A run passes only when the simulator exits 0 and the testbench has printed
# its PASS line, so a crash or an early end fails.
# $(1): level, $(2): testbench, $(3): prefix of the testbench's lines, $(4): plusargs
define run_netlist_sim
@echo "$(3): $(1), log in $(@D)/$(3).log"
$(SIM_NETLIST) --top $(2) $(SIM_DEFINES_$(1)) $(SIM_FILES_$(1)) tb/$(2).sv $(4) 2>&1 | \
  tee $(@D)/$(3).log | grep --line-buffered -E "^$(3):|FATAL|[Ee]rror"
grep -q "^$(3): PASS" $(@D)/$(3).log
touch $@
endef

$(CHECK_DIR)/hle_bank/scan-sim.pass: $(SIM_FILES_hle_bank) $(CHECK_DIR)/hle_bank/chains.txt tb/scan_tb.sv tools/tools.mk
	$(call run_netlist_sim,hle_bank,scan_tb,scan,+chains=$(CHECK_DIR)/hle_bank/chains.txt)
$(CHECK_DIR)/mullite_hle/scan-sim.pass: $(SIM_FILES_mullite_hle) $(CHECK_DIR)/mullite_hle/chains.txt tb/scan_tb.sv tools/tools.mk
	$(call run_netlist_sim,mullite_hle,scan_tb,scan,+chains=$(CHECK_DIR)/mullite_hle/chains.txt)

$(CHECK_DIR)/hle_bank/xcheck.pass: $(SIM_FILES_hle_bank) tb/xcheck_tb.sv tools/tools.mk
	$(call run_netlist_sim,hle_bank,xcheck_tb,xcheck,)
$(CHECK_DIR)/mullite_hle/xcheck.pass: $(SIM_FILES_mullite_hle) tb/xcheck_tb.sv tools/tools.mk
	$(call run_netlist_sim,mullite_hle,xcheck_tb,xcheck,)

# run a check on each level, partition first
# Every level runs even when one before it failed, and the call fails at the
# end if any did.
scan-sim xcheck:
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "$@: $$level"; \
	  $(MAKE) --no-print-directory $(CHECK_DIR)/$$level/$@.pass || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAILED:$$failed"; exit 1; fi; \
	echo "$@: every level passed"

# scan capture test of each level
# The first run loads every chain, lowers scan_en, pulses the capture clocks
# (clk, then hclk at the top), unloads, and keeps the state after each load.
# The second run sets that state with every scan enable pin forced to 0 and
# captures again. Both must exit 0 and print their PASS lines, so a crash, a
# time-out or an early end fails.
CAPTURE_PATTERNS ?= 4
CAPTURE_SEED ?= 1

# patterns of each level
# The partition runs eight, because with four a stuck scan enable on the
# flop that make capture-fault chose in a trial layout of release 2.2 showed
# in no pattern.
CAPTURE_PATTERNS_hle_bank ?= 8
CAPTURE_PATTERNS_mullite_hle ?= $(CAPTURE_PATTERNS)

# time-out of each run in seconds
# Every run of either level took under 4 s on 2 threads. 60 s leaves a wide
# margin for a busy machine, and still stops within a minute a run that has
# slowed down the way the first run did while the second run's forces were
# compiled into it.
CAPTURE_TIMEOUT ?= 60

CAPTURE_BLOCKS_mullite_hle = --block $(CHECK_DIR)/hle_bank/final.v

# flop list, patterns and state access
# $(1): level, $(2): netlist, $(3): output folder
define write_capture_bench
@echo "capture: test data of $(1) in $(3)"
python3 scripts/capture_bench.py $(2) --top $(1) $(CAPTURE_BLOCKS_$(1)) --cells $(CELL_MODELS) $(PROJECT_MODELS) \
  --chains $(CHECK_DIR)/$(1)/chains.txt --order $(CHECK_DIR)/$(1)/chain_order.txt \
  --patterns $(CAPTURE_PATTERNS_$(1)) --seed $(CAPTURE_SEED) --out $(3)
endef

# one run of one level, with its wall time and every restart that the
# simulator notes
# A restart does not fail the run, but the simulator goes on without its
# threads after it, so the count shows why a run came near its time-out.
# $(1): level, $(2): simulation files, $(3): folder, $(4): first or second,
# $(5): load or capture, $(6): defines of the run
define capture_run
{ echo "capture: $(1), $(4) run, log in $(3)/$(5).log"; \
  start=$$EPOCHREALTIME; \
  status=0; \
  timeout $(CAPTURE_TIMEOUT) $(SIM_NETLIST) --top scan_capture_tb $(SIM_DEFINES_$(1)) $(6) +incdir+$(3) $(2) \
    test/scan_capture_tb.sv +run=$(5) +state=$(3) 2>&1 | tee $(3)/$(5).log | \
    grep --line-buffered -E "^capture:|FATAL|[Ee]rror|$(SIM_RESTART)" | \
    sed -u "/$(SIM_RESTART)/s/^/capture: $(1), $(4) run, /" || status=$$?; \
  if [ $$status = 124 ]; then echo "capture: $(1), $(4) run stopped by the time-out of $(CAPTURE_TIMEOUT) s"; fi; \
  echo "capture: $(1), $(4) run ended with exit $$status after" \
    "$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }') s and" \
    "$$(grep -c "$(SIM_RESTART)" $(3)/$(5).log) restarts of the simulator"; \
  [ $$status = 0 ]; }
endef

# both runs of one level
# The state-setting forces are compiled into the second run alone.
# $(1): level, $(2): simulation files, $(3): folder of the test data and runs
define run_capture
rm -f $(3)/*.txt && \
$(call capture_run,$(1),$(2),$(3),first,load,) && \
grep -q "^capture: load PASS" $(3)/load.log && \
$(call capture_run,$(1),$(2),$(3),second,capture,+define+CAPTURE_SECOND_RUN) && \
grep -q "^capture: PASS" $(3)/capture.log
endef

CAPTURE_DATA_INPUTS = $(CELL_MODELS) $(PROJECT_MODELS) scripts/capture_bench.py scripts/scan_chains.py mk/netlist_checks.mk
$(CHECK_DIR)/hle_bank/capture/capture_data.svh $(CHECK_DIR)/hle_bank/capture/capture_access.svh \
  $(CHECK_DIR)/hle_bank/capture/capture_set.svh &: \
  $(CHECK_DIR)/hle_bank/final.v $(CHECK_DIR)/hle_bank/chains.txt $(CHECK_DIR)/hle_bank/chain_order.txt $(CAPTURE_DATA_INPUTS)
	$(call write_capture_bench,hle_bank,$<,$(@D))
$(CHECK_DIR)/mullite_hle/capture/capture_data.svh $(CHECK_DIR)/mullite_hle/capture/capture_access.svh \
  $(CHECK_DIR)/mullite_hle/capture/capture_set.svh &: \
  $(CHECK_DIR)/mullite_hle/final.v $(CHECK_DIR)/hle_bank/final.v $(CHECK_DIR)/mullite_hle/chains.txt \
  $(CHECK_DIR)/mullite_hle/chain_order.txt $(CAPTURE_DATA_INPUTS)
	$(call write_capture_bench,mullite_hle,$<,$(@D))

$(CHECK_DIR)/hle_bank/capture.pass: $(SIM_FILES_hle_bank) $(CHECK_DIR)/hle_bank/capture/capture_data.svh \
  test/scan_capture_tb.sv tools/tools.mk
	$(call run_capture,hle_bank,$(SIM_FILES_hle_bank),$(CHECK_DIR)/hle_bank/capture)
	touch $@
$(CHECK_DIR)/mullite_hle/capture.pass: $(SIM_FILES_mullite_hle) $(CHECK_DIR)/mullite_hle/capture/capture_data.svh \
  test/scan_capture_tb.sv tools/tools.mk
	$(call run_capture,mullite_hle,$(SIM_FILES_mullite_hle),$(CHECK_DIR)/mullite_hle/capture)
	touch $@

# run the capture test on each level, partition first
# The summary counts the simulator's restarts in the logs that stand after
# the call, which are those of the runs behind each level's result.
scan-capture:
	@failed=""; \
	restarts=0; \
	for level in $(LEVELS); do \
	  echo "$@: $$level"; \
	  $(MAKE) --no-print-directory $(CHECK_DIR)/$$level/capture.pass || failed="$$failed $$level"; \
	  for log in load capture; do \
	    count=$$(grep -c "$(SIM_RESTART)" $(CHECK_DIR)/$$level/capture/$$log.log 2>/dev/null || true); \
	    restarts=$$((restarts + $${count:-0})); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAILED:$$failed, $$restarts restarts of the simulator"; exit 1; fi; \
	echo "$@: every level passed, $$restarts restarts of the simulator"

# show that the capture test finds a stuck scan enable pin
# A copy of one level's netlist gets one flop's SE pin tied to 1. The shift
# test must still pass on it, and the capture test must fail on (b) or (c)
# after its first run has passed.
CAPTURE_FAULT_LEVEL ?= hle_bank
FAULT_DIR = $(CHECK_DIR)/capture_fault/$(CAPTURE_FAULT_LEVEL)
FAULT_NETLIST = $(FAULT_DIR)/final.v
FAULT_FILES = $(patsubst $(CHECK_DIR)/$(CAPTURE_FAULT_LEVEL)/final.v,$(FAULT_NETLIST),$(SIM_FILES_$(CAPTURE_FAULT_LEVEL)))
capture-fault: $(SIM_FILES_$(CAPTURE_FAULT_LEVEL)) $(CHECK_DIR)/$(CAPTURE_FAULT_LEVEL)/chains.txt \
  $(CHECK_DIR)/$(CAPTURE_FAULT_LEVEL)/chain_order.txt scripts/tie_scan_enable.py scripts/capture_bench.py
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/capture
	python3 scripts/tie_scan_enable.py $(CHECK_DIR)/$(CAPTURE_FAULT_LEVEL)/final.v --top $(CAPTURE_FAULT_LEVEL) \
	  $(CAPTURE_BLOCKS_$(CAPTURE_FAULT_LEVEL)) --cells $(CELL_MODELS) $(PROJECT_MODELS) \
	  --order $(CHECK_DIR)/$(CAPTURE_FAULT_LEVEL)/chain_order.txt --out $(FAULT_NETLIST) | tee $(FAULT_DIR)/fault.log
	$(call write_capture_bench,$(CAPTURE_FAULT_LEVEL),$(FAULT_NETLIST),$(FAULT_DIR)/capture)
	@echo "capture-fault: shift test on the copy, log in $(FAULT_DIR)/scan.log"
	timeout $(CAPTURE_TIMEOUT) $(SIM_NETLIST) --top scan_tb $(SIM_DEFINES_$(CAPTURE_FAULT_LEVEL)) $(FAULT_FILES) tb/scan_tb.sv \
	  +chains=$(CHECK_DIR)/$(CAPTURE_FAULT_LEVEL)/chains.txt 2>&1 | tee $(FAULT_DIR)/scan.log | grep --line-buffered -E "^scan:|FATAL|[Ee]rror"
	grep -q "^scan: PASS" $(FAULT_DIR)/scan.log
	@echo "capture-fault: capture test on the copy, which must fail"
	if { $(call run_capture,$(CAPTURE_FAULT_LEVEL),$(FAULT_FILES),$(FAULT_DIR)/capture); }; then \
	  echo "capture-fault: FAIL, the capture test passed on the copy"; exit 1; fi
	@grep -q "^capture: load PASS" $(FAULT_DIR)/capture/load.log || \
	  { echo "capture-fault: FAIL, the first run did not pass, so the fault was not seen by the capture"; exit 1; }
	@grep -qE "^capture: FAIL, \((b|c)\)" $(FAULT_DIR)/capture/capture.log || \
	  { echo "capture-fault: FAIL, the second run did not fail on (b) or (c)"; exit 1; }
	@echo "capture-fault: PASS, $$(sed -n 's/^capture-fault: SE of \(\S*\) .*/\1/p' $(FAULT_DIR)/fault.log) with SE tied to 1" \
	  "passes the shift test and fails the capture test on" \
	  "$$(sed -n 's/^capture: FAIL, \(([bc])\) \([0-9]* of [0-9]*\).*/\1 with \2/p' $(FAULT_DIR)/capture/capture.log | paste -sd ' ')"
