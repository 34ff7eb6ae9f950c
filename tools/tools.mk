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

# equivalence
EQUIV = eqcheck --threads $(EQUIV_THREADS)

# synthesize one level
# The file list is remade only when the hash of the level's inputs changes,
# so a touched but unchanged source costs no run.
build/%/synth/synth.log: build/%/synth/files.f
	@echo "synthesis of $*"
	$(SYNTH) $(SYNTH_SCRIPT) top=$* \
	  files=build/$*/synth/files.f \
	  sdc=constraints/$*.func.sdc \
	  out=build/$*/synth \
	  threads=$(SYNTH_THREADS) \
	  blackbox="$(SYNTH_BLACKBOX_$*)" \
	  macro_libs="$(SYNTH_MACRO_LIBS_$*)" 2>&1 | tee $@.part
	mv $@.part $@
	touch build/$*/synth/$*.v
