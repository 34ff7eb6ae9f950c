# Probes of queued updates against the SRAMs at each start

TRACK_DIR = build/probe_track
TRACK_COPY = python3 scripts/probe_track_copy.py
TRACK_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mullite_hle.json"))["files"]))') \
  $(sort $(wildcard tb/models/*.v)) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mullite_hle.json"))["bench"]["files"]))') \
  test/probe_track_check.sv

# runs of the check, and the runs that must see each fault
TRACK_RUNS = hotflow1:+test=hotflow+seed=1 hotflow2:+test=hotflow+seed=2 hotflow3:+test=hotflow+seed=3 \
  updates:+test=updates random1:+test=random+seed=1 workload:+test=workload stale:+test=stale \
  hotfill:+test=hotfill+rows=64+occupancy=75+seed=1+fills=10+watchdog_us=300
TRACK_FAULT_RUNS = hotflow3:+test=hotflow+seed=3 workload:+test=workload updates:+test=updates \
  hotfill:+test=hotfill+rows=64+occupancy=75+seed=1+fills=10+watchdog_us=300
TRACK_FAULTS = no-victim walk-victim no-clear

.PHONY: probe-track probe-track-fault
.SECONDARY: $(TRACK_FAULTS:%=$(TRACK_DIR)/fault_%/files.f) $(TRACK_FAULTS:%=$(TRACK_DIR)/fault_%/rtl/hle_mover_queue.sv)

# list the sources with $(1) as the mover queue
track_sources = printf '%s\n' $(patsubst rtl/hle_mover_queue.sv,$(1),$(TRACK_SOURCES)) > $@

$(TRACK_DIR)/current/files.f: $(TRACK_SOURCES)
	@mkdir -p $(@D)
	$(call track_sources,rtl/hle_mover_queue.sv)

$(TRACK_DIR)/%/rtl/hle_mover_queue.sv: rtl/hle_mover_queue.sv scripts/probe_track_copy.py
	@mkdir -p $(@D)
	$(TRACK_COPY) $(patsubst fault-%,%,$(subst _,-,$*)) $< $@

$(TRACK_DIR)/%/files.f: $(TRACK_DIR)/%/rtl/hle_mover_queue.sv $(TRACK_SOURCES)
	$(call track_sources,$<)

# build a copy with the check bound in and run its first run
# Later runs reuse the build.
$(TRACK_DIR)/%/built: $(TRACK_DIR)/%/files.f
	@echo "probe-track: building $*"
	$(call sim_saif,$(TRACK_DIR)/$*/sim,hle_tb,$<,+test=latency +period_ns=0.943,$(TRACK_DIR)/$*/build_run.log)
	touch $@

# run $(2) on copy $(1), one log a run, and print each run's counts
define track_runs
@for run in $(2); do \
  name=$${run%%:*}; \
  args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
  echo "probe-track: $(1), $$name:$$args"; \
  $(TRACK_DIR)/$(1)/sim/Vhle_tb $$args +period_ns=0.943 > $(TRACK_DIR)/$(1)/$$name.log 2>&1; \
  echo "$$name $$(grep -c '^BENCH PASS' $(TRACK_DIR)/$(1)/$$name.log) $$(grep '^probe-track: [0-9]* updates' $(TRACK_DIR)/$(1)/$$name.log | tail -n 1)" \
    >> $(TRACK_DIR)/$(1)/counts.txt; \
done
endef

# Every run must pass and report at least one start, none unlike the SRAMs.
probe-track: $(TRACK_DIR)/current/built
	@rm -f $(TRACK_DIR)/current/counts.txt
	$(call track_runs,current,$(TRACK_RUNS))
	@awk 'BEGIN { bad = 0 } \
	  { starts = $$4; wrong = $$(NF - 3); \
	    if ($$2 != 1 || NF < 12 || starts !~ /^[0-9]+$$/ || starts == 0 || wrong != 0) { bad = 1; print "probe-track: FAIL " $$0 } \
	    else print "probe-track: " $$1 " passed, " starts " starts checked" } \
	  END { if (NR == 0) { print "probe-track: FAIL, no run reported"; bad = 1 } exit bad }' $(TRACK_DIR)/current/counts.txt
	@echo "probe-track: PASS, every start matched the SRAMs"

# Each faulty copy must give a start unlike the SRAMs.
probe-track-fault: $(TRACK_FAULTS:%=$(TRACK_DIR)/fault_%/built)
	@failed=0; \
	for fault in $(TRACK_FAULTS); do \
	  rm -f $(TRACK_DIR)/fault_$$fault/counts.txt; \
	  $(MAKE) --no-print-directory track-fault-runs TRACK_FAULT=fault_$$fault || failed=1; \
	  if awk '{ if ($$(NF - 3) ~ /^[0-9]+$$/ && $$(NF - 3) > 0) found = 1 } END { exit !found }' $(TRACK_DIR)/fault_$$fault/counts.txt; then \
	    echo "probe-track-fault: $$fault seen: $$(awk '{ printf "%s %s unlike; ", $$1, $$(NF - 3) }' $(TRACK_DIR)/fault_$$fault/counts.txt)"; \
	  else \
	    echo "probe-track-fault: FAIL, the check saw no wrong start on $$fault"; failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ] && echo "probe-track-fault: PASS, the check failed on every fault"

.PHONY: track-fault-runs
track-fault-runs:
	$(call track_runs,$(TRACK_FAULT),$(TRACK_FAULT_RUNS))
