# Team tool commands

# threads
SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# place and route, taking OpenROAD scripts
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# simulation
SIM = poppy sim

# simulation of a routed netlist from the kit's cell models
# The models' specify blocks hold only zero delays and timing checks, so
# they are left out. Its helper threads are capped too, because a
# two-thread run without --build-threads kept over six cores busy.
SIM_THREADS ?= 2
SIM_NETLIST = $(SIM) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# the simulator's note when it starts a run again without its threads
SIM_RESTART = starting anew

# build a testbench with its activity dumped as SAIF, and run it
# SAIF needs the names with a leading underscore traced. Arrays of up to 64
# entries are traced, which keeps the mover's stash copy (4 by 15 entries)
# and leaves out the SRAM models' 256 rows.
# $(1): build folder, $(2): top, $(3): file list, $(4): plusargs, $(5): log
define sim_saif
poppy verilate --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(SIM_THREADS) \
  --trace-saif --trace-underscore --trace-max-array 64 --top-module $(2) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(1) -f $(3) > $(1).build.log 2>&1 || \
  { tail -30 $(1).build.log; echo "simulator: build of $(2) failed, see $(1).build.log"; exit 1; }
$(1)/V$(2) $(4) > $(5) 2>&1
endef

# equivalence
EQUIV = eqcheck

# synthesize one level
# The file list is remade only when the hash of the level's inputs changes,
# so a touched but unchanged source costs no run. A build folder whose name
# is not its top's (an ECO's) names the top in SYNTH_TOP_folder.
synth_top = $(or $(SYNTH_TOP_$(1)),$(1))
build/%/synth/synth.log: build/%/synth/files.f
	@echo "synthesis of $*"
	$(SYNTH) $(SYNTH_SCRIPT) top=$(call synth_top,$*) \
	  files=build/$*/synth/files.f \
	  sdc=$(firstword $(wildcard constraints/$(call synth_top,$*).synth.sdc) constraints/$(call synth_top,$*).func.sdc) \
	  out=build/$*/synth \
	  threads=$(SYNTH_THREADS) \
	  blackbox="$(SYNTH_BLACKBOX_$*)" \
	  macro_libs="$(SYNTH_MACRO_LIBS_$*)" 2>&1 | tee $@.part
	mv $@.part $@
	touch build/$*/synth/$(call synth_top,$*).v

# prove a placed netlist equal to its RTL
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/. The scan
# outputs come off both sides, because the RTL ties them to zero until the
# chains are stitched in the layout. A design with several clocks needs the
# control rule off, which leaves glitches and crossings unchecked.
EQUIV_BUDGET ?= 600
EQUIV_CELL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)
build/%/equiv/pass.log: build/%/place.v build/%/synth/synth.log tools/equiv.yaml tools/tools.mk
	@echo "equivalence of the placed $* with its RTL"
	rm -rf build/$*/equiv
	mkdir -p build/$*/equiv/in
	$(SYNTH) ref --top $* $(EQUIV_CELL_LIBS:%=--lib %) $(SYNTH_MACRO_LIBS_$*:%=--lib %) \
	  --remove-port scan_out --findings build/$*/equiv/in/ref.findings \
	  -o build/$*/equiv/in/ref.v $$(cat build/$*/synth/files.f)
	perl -0pe 's/,\s*scan_out\)/)/; s/\boutput(\s+\[[^]]*\])?\s+scan_out;/wire$$1 scan_out;/' \
	  build/$*/place.v > build/$*/equiv/in/net.v
	cp -r build/$*/synth/stages build/$*/equiv/in/stages
	clocks=$$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$*.json); \
	libs=$$(for lib in $(EQUIV_CELL_LIBS) $(SYNTH_MACRO_LIBS_$*); do printf "'%s', " $$lib; done); \
	sed -e "s|@TOP@|$*|g" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$$clocks|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv.yaml > build/$*/equiv/job.yaml; \
	if [[ $$clocks == *,* ]]; then echo "control_rule: off" >> build/$*/equiv/job.yaml; fi
	cd $$(realpath build/$*/equiv) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	mv build/$*/equiv/run.log $@

# prove a synthesized netlist equal to an RTL reference
# The checker's answer goes into FOLDER/verdict as equal, different or
# undecided, and the recipe goes on after a difference, so that a fault check
# can read it. Exit 1 is the checker's proven difference. A spent budget, a
# hang past it or any other exit is undecided.
# $(1): folder, $(2): top, $(3): reference file list, $(4): synthesis folder
# of the netlist, $(5): macro libraries
EQUIV_RTL_BUDGET ?= 300
define equiv_rtl
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH) ref --top $(2) --threads $(SYNTH_THREADS) $(EQUIV_CELL_LIBS:%=--lib %) $(5:%=--lib %) \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $$(cat $(3)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
cp $(4)/$(2).v $(1)/in/net.v
cp -r $(4)/stages $(1)/in/stages
clocks=$$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(2).json); \
libs=$$(for lib in $(EQUIV_CELL_LIBS) $(5); do printf "'%s', " $$lib; done); \
sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$$clocks|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_RTL_BUDGET)|" tools/equiv.yaml > $(1)/job.yaml; \
if [[ $$clocks == *,* ]]; then echo "control_rule: off" >> $(1)/job.yaml; fi
cd $$(realpath $(1)) && status=0 && { timeout -k 30 $$(( $(EQUIV_RTL_BUDGET) + 60 )) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
  case $$status in 0) echo equal;; 1) echo different;; *) echo undecided;; esac > verdict && \
  echo "equivalence: exit $$status, $$(cat verdict), log in $(1)/run.log"
endef
