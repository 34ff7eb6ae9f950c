Release 2.0: clean sign-off at 833 ps
=======================================

Release 2.0 is the 1.2 GHz speed grade of both levels, with release 1.3's
stash high-water marks in the RTL. The baseline at 943 ps and the trial at
833 ps that decided it are recorded in ``release_2_0_trial.rst``. This record
holds the build's structure before the first long run, the two clean
sign-off runs, the release bars, the hand-off and CI.

The build without the ECO
-------------------------

The ECO stage, its configuration and its checks left ``make signoff``,
``make handoff`` and CI (commit ``612a00b``), and every consumer reads the
top's own build again. On a fresh clone with an empty build folder,
``make -n signoff handoff`` lists the flow of both levels, the sign-off runs
of ``hle_bank`` and ``mullite_hle``, the project's checks and the hand-off
views, all from ``build/hle_bank`` and ``build/mullite_hle``::

  signoff run signoff/$level.toml -j 8  --out build/signoff/$level || failed="$failed $level"; \
  for check in bank-check top-check bank-final-check top-final-check flat-timing slvt-share scan-sim scan-capture xcheck; do \
  ... STAGE_IN=build/mullite_hle/final.odb STAGE_OUT=build/handoff/views ... flow/views.tcl
  cp build/mullite_hle/final.gds build/handoff/mullite_hle.gds

Two faults of the make rules showed on the way. ``make -n signoff`` started
the project's checks for real, because make carries out a recipe line that
names ``$(MAKE)`` even under ``-n``; the checks are now called through a
variable of their own. The same call stopped at the hand-off's first
netlist, because the final DEF and the placed-spare list had no rule of their
own, only their stage's database; each now has an empty rule on that
database (commit ``6770aa5``).

First clean sign-off run
------------------------

A fresh clone of commit ``fadef54`` with an empty build folder and an empty
home folder, ``make signoff SIGNOFF_FLAGS=--record``, ran in 2,247 s and ended::

  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every level and check passed

Its release bars on the same build passed too (``hle_bank`` 29 passed in
738 s, ``mullite_hle`` 30 passed in 1,291 s, record checks passing), and
``make handoff`` wrote every view in 35 s. The build is the trial's: both
final DEFs have the trial run's hashes (partition ``d2ba91e656a8...``, top
``498dd7f0ad94...``).

The partition's mutant check passed with 27 of 30 (at least 85%), one fewer
than at 943 ps. Mutant 0 changes ``rtl/hle_bank_stash.sv:60`` so that a
``clk`` reset sets each stash entry's valid bit instead of clearing it::

  at 943 ps (baseline): 0,all,caught,test=reset_both,"rtl/hle_bank_stash.sv:60: bit 0 of a constant inverted in 'entry_valid[i] <= 1'b0;' ..."
  at 833 ps (clean run): 0,all,survived,,"rtl/hle_bank_stash.sv:60: bit 0 of a constant inverted in 'entry_valid[i] <= 1'b0;' ..."

The draw is the same at both periods. Sign-off runs the testbench at the
design file's period, so the cases' timing against the resets moves with
it. A scratch copy of the RTL with the mutant, built with the locked
testbench as ``tb/run.sh`` builds it and run with sign-off's random start,
showed the cause::

  0.943 +test=reset_both -> BENCH FAIL        0.833 +test=reset_both -> BENCH PASS
  0.943 +test=reset_clk  -> BENCH FAIL        0.833 +test=reset_clk  -> BENCH PASS
  0.833 +test=reset_both, seeds 2, 3, 4, 6, 7 -> BENCH FAIL; seed 5 -> BENCH PASS
  ERROR at 2114.571 ns, clk 2539: response tag 14c [REPLACED value 505965 map 1 where a000] does not match:
    op 2 tag 14c ... accepted at clk 2523, expected [INSERTED value afbce7 map 1 where a000]

With seed 1 at 833 ps, no lookup after the resets reaches a stash entry that
the mutant leaves valid. The other runs of the locked testbench
(``reset_update``, ``reset_release``, ``stale``) pass on the mutant at both
periods.

The better test
---------------

Commit ``91ca255`` adds the locked testbench's ``reset_both`` run under seed
2 to the partition's bench list in ``designs/hle_bank.json``. The testbench
and the mutant draw are unchanged. On the RTL at 833 ps::

  signoff run signoff/hle_bank.toml --only lock,design,bench,mutants,coverage -j 8
  PASS  bench        14 of 14 items passed, 240 s
  PASS  mutants      2 of 2 items passed, 260 s
  0,all,caught,"test=reset_both,seed=2","rtl/hle_bank_stash.sv:60: bit 0 of a constant inverted in 'entry_valid[i] <= 1'b0 ..."

The survivors are then release 1.3.1's (20, 24, 95 and 108), and the open
list stays empty. Because the bench list is an input of sign-off, release
2.0 rests on a second clean run of that commit.

Release run
-----------

A clean run of ``91ca255`` passed at both levels with every own check in
2,230 s, with the first run's layouts and figures but the partition's mutant
share, and its release bars passed too (668 s and 1,233 s, record checks
passing). Commit ``d8ce4aa`` then moved the top's pin list from
``flow/settings/`` to ``tests/cases/``, which only the floorplan check reads,
so release 2.0 rests on a third clean run, of that commit.

A fresh clone of commit ``d8ce4aa`` with an empty build folder and an empty
home folder, ``make signoff SIGNOFF_FLAGS=--record``, ran in 2,108 s and ended::

  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every level and check passed

Both final DEFs have the first run's hashes (partition
``d2ba91e656a8389f...``, top ``498dd7f0ad94ab0e...``), every figure of both
reports equals the second run's but the simulation times, and the first
run's but the partition's mutant share (93.3% against 90.0%), and the record
written to ``runs/signoff.csv`` is the first run's. The partition's survivors are 20,
24, 95 and 108. The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and spare checks, placed partition and top
     - every check passed; utilization 54.2% and 55.1% of the hub; ``pin_list`` 1,524 ports, 0 differing
   * - Floorplan and spare checks, final partition and top
     - every check passed; spare reach 16.61 um and 12.63 um; ``pin_list`` 0 differing
   * - Flat timing, func at SS and FF
     - setup +30.7 ps and +128.6 ps, hold +28.7 ps and +10.1 ps, TNS 0
   * - Flat timing, shift at SS and FF
     - setup +3,467.0 ps and +4,148.7 ps, hold +28.7 ps and +10.1 ps
   * - SLVT share
     - partition 0 of 10,289 cells, top 227 of 32,958 (0.69%)
   * - Scan shift
     - every chain of both levels closes and holds every scan flop once (4 and 17 chains)
   * - Scan capture
     - partition 11,908 of 11,908 bits, top 76,428 of 76,428, 0 restarts of the simulator; 658 and 3,622 flops capture what a shift would in all four patterns
   * - Four-state reset
     - no control output unknown after reset at either level; ``req_ready`` first 1 after 250 clocks

On the same build::

  signoff run signoff/hle_bank.toml -j 8 --release      (683 s)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/mullite_hle.toml -j 8 --release   (1,212 s)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote every view in 33 s without rebuilding a
layout::

  scandef-check: hle_bank: all 4 chains match the tracer
  scandef-check: mullite_hle: all 17 chains match the tracer
  spares: wrote build/handoff/mullite_hle.spares, 596 spares in 37 clusters, 78 flops on chains, 74 tie nets
  spares: wrote build/handoff/hle_bank.spares, 192 spares in 12 clusters, 24 flops on chains, 24 tie nets
  handoff: views in build/handoff

The drop maps and the spare pictures were drawn from this build, the layout
pictures too (``make doc/images/hle_bank.png doc/images/mullite_hle.png
ir-maps spare-pictures``).

CI
--

A fresh clone of ``fadef54`` with an empty home folder, run by ``.ci/run``
on 6 cores beside the clean run, passed 8 of 8 steps in 15.8 minutes::

  checks-hle_bank      passed     403 s
  checks-mullite_hle   passed     435 s
  place                passed       5 s
  place-checks         passed       1 s
  equiv                passed       2 s
  early-hle_bank       passed      21 s
  early-mullite_hle    passed      80 s
  floorplan            passed       2 s
  8 passed, 0 failed

A fresh clone of ``4baa1e0`` (documents and CI's package list added)
passed 8 of 8 steps in 14.9 minutes the same way, and one of the release
commit ``91ca255`` 8 of 8 in 16.0 minutes. A fresh clone of the release
commit ``d8ce4aa`` passed 8 of 8 in 13.6 minutes (``checks-hle_bank`` 341 s,
``checks-mullite_hle`` 370 s, the rest as above), its floorplan step reading
the pin list from ``tests/cases/``.

The floorplan step checked both placed levels (the top's ``pin_list``:
1,524 signal ports, 0 differing) and ran ``make pin-fault``::

  check: FAIL pin_list: ... 1 differing {pt_in_data[7] box 0 71744 70 71776, listed 0 71808 70 71840}, ...
  pin-fault: the check failed on the moved pt_in_data[7], as it should

Not run
-------

- No RTL change beyond the marks was made, so no new stage met the mover's
  bubbles; ``make model`` was run once on the unchanged models and passed
  (``mover_msgs`` 4,290,700 states in 62 s, ``mover_pipe`` 4,997,464
  states in 153 s).
- The SRAM powers are the specification's figures at 1.06 GHz, used as they
  stand; the plan gives the drop with them scaled by 1.2 / 1.06 as an
  estimate (1.32% on the worst rail at 1.25 times the power).
- No timing run of the 833 ps layouts at 943 ps.
- The kit's DRC deck ran on a sample of windows; LVS traced metal and vias
  only; the top's equivalence rests partly on random cycles (46 of 24,191
  compare points); the kit has no antenna rules; the SRAMs have no layout.
