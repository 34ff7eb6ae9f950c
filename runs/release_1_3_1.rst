Release 1.3.1: the stash mark ECO's plan independent of the hash seed
=====================================================================

Release 1.3.1 builds release 1.3's change, the stash high-water marks at
0x0150 to 0x015C by a metal-only ECO on release 1.2's top, with a plan that
follows from its inputs alone. The RTL, model and testbench patches under
``eco/stash_mark``, the released RTL, testbench, constraints, flow and
partition configuration are release 1.3's. The ECO's layout changes once, to
the plan's fixed result.

The finding
-----------

A second clean ``make signoff`` of release 1.3's documents commit
``ac72af8``, on another machine, passed sign-off at both levels with the
start's final DEFs equal to release 1.2's, but its ECO came out differently
from release 1.3's record: its first route found ``spare_c16_nand2_0/Y`` shut
in and planned again, and the final layout used 173 spares, rerouted 255
nets and had +57.3 ps of setup slack at SS (flat +57.1 ps), final DEF
``3b29770e1e0797d945bc0ada2ff0932a7c6549d48497442912d78eddd83d61b2``,
against the record's 178 spares, 264 nets and ``da562625...``.

``eco/stash_mark/plan_patch.py`` summed wire lengths over Python sets of
signal names in the annealing's accept test
(``sum(weighted(s) for s in touched)``, with ``touched`` the union of two
sets). A set's order follows the interpreter's string hash seed, which is
drawn anew for every process, so the float sums differed in their last bits
and the annealing took other moves from the same ``Random(1)``. Release
1.3's plan, run on this build's ``anchors.txt`` with an empty blocked list
under three seeds, wrote three assignments::

  PYTHONHASHSEED=0: plan_patch: 176 spares from 25 clusters, 17 repeaters, 263 nets changed
  PYTHONHASHSEED=1: plan_patch: 179 spares from 25 clusters, 18 repeaters, 265 nets changed
  PYTHONHASHSEED=2: plan_patch: 172 spares from 24 clusters, 14 repeaters, 256 nets changed

With the goal ``nets_rerouted`` at most 264, a clean build of release 1.3
could fail its own sign-off by chance (seed 1 gives 265), and no two builds
needed to give the same layout.

The fix
-------

- Every sum and choice in the plan runs in a fixed order: the annealing's
  touched signals and the total over every signal are sorted lists, and the
  repeater pass and the summary take the same sorted list. Sets remain only
  for membership tests. ``make`` does not set ``PYTHONHASHSEED``, so the
  checks below run with the interpreter's own random seed as well as with
  fixed ones.
- ``eco/stash_mark/seed_check.sh`` runs the plan under the seeds 0, 1 and 2
  side by side and fails unless the gate list, the used-spare list, the net
  list and the patch netlist are byte-identical.
  ``make stash-mark-seed-check`` (in ``make signoff``) runs it on the
  build's anchors and blocked list, compares the lists with those that the
  ECO's layout was built from, and checks that the committed copy of the
  inputs (``eco/stash_mark/test``) equals the build's.
  ``make stash-mark-plan-check`` runs it on that copy without a layout and
  compares the lists with the SHA-256 sums in
  ``eco/stash_mark/test/lists.sha256``; CI runs it as the step
  ``stash-mark-plan``.
- ``make stash-mark-seed-fault`` writes a copy of the plan whose touched
  signals are a set again and shows the check failing on it::

    seed-check: FAIL, spares_used.txt differs between PYTHONHASHSEED=0 and PYTHONHASHSEED=1
    seed-check: FAIL, nets.txt differs between PYTHONHASHSEED=0 and PYTHONHASHSEED=1
    ...
    stash-mark-seed-fault: the check failed on a plan that sums over a set, as it should

  The check also failed on a sum changed by hand in a copy of
  ``lists.sha256``, on the lists of release 1.3's working build given as the
  layout's lists, and on a plan script that stops.

The fixed plan, under the seeds 0, 1 and 2 on the same anchors::

  seed-check: PYTHONHASHSEED=0: 186 spares from 25 clusters, 23 repeaters, 270 nets changed
  seed-check: PYTHONHASHSEED=1: 186 spares from 25 clusters, 23 repeaters, 270 nets changed
  seed-check: PYTHONHASHSEED=2: 186 spares from 25 clusters, 23 repeaters, 270 nets changed
  seed-check: PASS, 3 hash seeds wrote byte-identical lists
  seed-check:   3a8d60623942673e4626527eca4ff36f18df88fadeb5338b08b6b18f01780c46  patch.txt
  seed-check:   479d5483a2de2d15a37153698e92817ab75d87830c3769cf9ffeaffd0cf52c28  spares_used.txt
  seed-check:   809da70d2fd453393209b4845b3d77142a7d7215e8aabca82a99aa1f0268157c  nets.txt
  seed-check:   1712cfe23592560377e7246df143cb671d3e2e165bae8e8720cfc3be6427f115  patch.v

Its weighted wire length after annealing is 5,514 um, within the spread of
release 1.3's three seeds (5,243 to 5,516 um). The annealing's schedule, its
weights and its random seed are release 1.3's; only the order of the sums
changed. The ``nets_rerouted`` goal of ``signoff/mullite_hle_stash_mark.toml``
is now 270, the plan's count of changed nets.

Two builds of the ECO stage
---------------------------

In the working build (release 1.2's start, hashes as recorded), the ECO
stage's outputs were removed and ``make stash-mark`` run twice, under
``PYTHONHASHSEED`` 1 and 2, 76 s and 72 s at 8 router threads. Both wrote
the same lists, the same blocked list (empty) and the same layouts::

  d93354c33faa8b34ad0611015afbce490ef54ac2982332d2a113bb18c785e642  build/stash_mark/connected.def
  410595b05b4e2e5c520c4e3b6f111091c980e3cd0bbbf79b83a0113233186fc3  build/stash_mark/final.def

The clean run below, whose interpreter drew its own seed, wrote the same
final DEF.

The other scripts
-----------------

The project's other Python scripts were read for sums, choices or outputs
that follow the order of a set or of a dict of strings: the ECO's splice
and picture, the spare map, the spare pictures, the scan chain tracer, the
ScanDEF writer and check, the capture test's generator and fault copy, the
instance count, the drop maps, the SLVT share and the SRAM Liberty copy.
None was found. Their sets serve membership tests, counts, comparisons and
sorted listings; a chain's clock is taken from a set only once the set is
shown to hold one element; dicts keep the order in which the files list
their entries. The floorplan and spare checks are Tcl, whose hash tables
take no per-process seed.

Each script was then run twice on the working build, with make's own
command lines, under ``PYTHONHASHSEED`` 1 and 2, with the pictures written
to a scratch folder: the splice, both ScanDEF writers, both chain tracers,
both spare maps, the capture test's generator at both levels and for the
fault copy, the fault copy itself, the drop maps of both levels, the ECO's
picture, the SLVT share, both spare pictures and both SRAM Liberty copies
(18 commands), and the ScanDEF check and the instance count by hand. Every
output file and the printed output were byte-identical between the two
seeds.

The clean run
-------------

A fresh clone of commit ``61692b8`` with an empty build folder and an empty
home folder ran ``make signoff SIGNOFF_FLAGS=--record`` in 2,005 s. It built
the partition and release 1.2's top with the released files, checked the
start, applied the ECO, signed off the partition and the ECO's top, and ran
every own check::

  build/mullite_hle/final.def: OK
  build/hle_bank/final.def: OK
  plan_patch: 0 spares left out, because the router cannot reach a pin
  plan_patch: 186 spares from 25 clusters, 23 repeaters, 270 nets changed
  eco: 596 spares and 74 tie nets are dont-touch
  eco: held 34813 nets as 869460 special shapes
  eco: routed 264 nets, wrote build/stash_mark/scratch.def
  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle_stash_mark: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: every level and check passed

The route reached every pin at its first try, so the blocked list stayed
empty. Of the 270 changed nets, six are tie-high nets of clusters whose every
tied input the patch took, which keep only their tie cell and no wire; the
router routed the other 264.

.. list-table:: Final DEF hashes (SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - SHA-256
   * - ``build/hle_bank/final.def``
     - ``d23613ba42b615cf5db189c2fd983b8abc107aa113fa70a814e357f972e88cdf``
   * - ``build/mullite_hle/final.def`` (the start)
     - ``81bed5739bac682605836880ac4d60a1221271db49b47eaee4bcc7d4a1479be1``
   * - ``build/stash_mark/final.def`` (release 1.3.1's top)
     - ``410595b05b4e2e5c520c4e3b6f111091c980e3cd0bbbf79b83a0113233186fc3``

The partition's and the start's hashes equal release 1.2's, recorded in
``eco/stash_mark/start.sha256``. The ECO's final DEF equals that of the two
builds of the working build under ``PYTHONHASHSEED`` 1 and 2 above, so three
builds, one of them with the interpreter's own seed, gave one layout.
``git diff 919c41c -- rtl tb constraints flow designs
signoff/hle_bank.toml signoff/mullite_hle.toml`` and ``git diff cb33fb1 --
eco/stash_mark/rtl.patch eco/stash_mark/model.patch
eco/stash_mark/tb.patch`` are empty.

The frozen check compared the ECO's final DEF with the start::

  PASS  frozen       8 of 8 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 270 (goal at most 270)

``base_layers``, ``pins``, ``pin_order`` and ``outline`` had 0 changes, and
so had M8, M9, V7 and V8. ``equiv`` against the patched RTL's synthesis and
``rtl`` against the patched RTL passed with no new ``[[allow]]``,
``[[retimed]]`` or ``[[inserted]]`` entry. The bench, gate simulation,
coverage (99.2% of lines, 98.9% of branches) and mutants (29 of 30, 19 of
20 in control logic) gave release 1.3's figures.

The own checks::

  check: PASS spare_used: 186 spares in build/stash_mark/eco/spares_used.txt: 0 missing, tie cells or no spares , 0 of another cell than listed , 0 lines unread
  check: PASS spare_used_pins: 555 pins listed, 0 off their listed net , 0 pins on a net without exactly one driver , 0 outputs without a load
  check: PASS spare_dont_touch: 596 spares and 74 tie nets, 0 not dont-touch
  check: spares used 186 (ao21 17, ao22 18, buf 20, dff 16, hdff 0, inv 25, inv4 15, nand2 27, nor2 28, oa21 20, xor2 0), free 336 (ao21 20, ao22 19, buf 17, dff 58, hdff 4, inv 49, inv4 22, nand2 47, nor2 46, oa21 17, xor2 37)
  seed-check: PASS, 3 hash seeds wrote byte-identical lists, equal to build/stash_mark/eco
  stash-mark-seed-check: eco/stash_mark/test/anchors.txt equals this build's anchors.txt
  stash-mark-seed-check: eco/stash_mark/test/blocked.txt equals this build's blocked.txt
  flat: func SS setup WNS 55.1 ps, TNS 0.0 ps, hold WNS 28.6 ps, TNS 0.0 ps
  flat: func FF setup WNS 222.1 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
  flat: shift SS setup WNS 3628.6 ps, TNS 0.0 ps, hold WNS 28.6 ps, TNS 0.0 ps
  flat: shift FF setup WNS 4247.5 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
  slvt: PASS build/signoff/mullite_hle_stash_mark/layout/final.v: 7 SLVT of 32749 cells, 0.02% (limit 25%)
  scan: PASS, 640 bits through each of 17 chains
  capture: mullite_hle, first run ended with exit 0 after 2.6 s and 0 restarts of the simulator
  capture: PASS, 4 patterns: (a) 76364 of 76364 scan flops loaded as shifted in, (b) 76364 of 76364 unloaded bits equal to the second run (2810 unknown in both), (c) 84 of 84 samples of 676 outputs equal (0 unknown bits)
  capture: mullite_hle, second run ended with exit 0 after 3.1 s and 0 restarts of the simulator
  xcheck: PASS, no control output unknown after reset

The floorplan checks of both placed levels and of the final partition, the
partition's scan shift and capture tests passed with release 1.3's
figures. At the top, 15,488 of 19,091 scan flip-flops captured other than a
shift in at least one pattern (15,489 in release 1.3's run). The committed copy of the plan's inputs in ``eco/stash_mark/test``
equals this build's, so CI's plan check runs on release 1.3.1's inputs.

Paths and wires of the patch
----------------------------

The ECO stage times its layout with the router's timer on its own extraction
(``build/stash_mark/reports``), which is not the sign-off command's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Worst setup through the patch, SS
     - +78.4 ps, ``u_ahb_bridge.copy_addr[2]`` to ``u_ahb_bridge.xfer_rdata[3]``
       through ``spare_c26_oa21_0`` at its D (the counter read path;
       +165.6 ps in release 1.2, +63.6 ps in release 1.3's record)
   * - Worst hold through the patch, FF
     - +42.3 ps, ``spare_c08_dff_1`` through its own hold term
   * - Highest slew on a patch net, SS
     - 203 ps, ``eco_stash_sel0`` (a NOR2x1 driving 4 pins)
   * - Highest load on a patch net
     - 16.9 fF, ``eco_stash_sel0``
   * - Whole top, router's timer
     - setup +48.0 ps, hold +12.4 ps (release 1.3's record: +48.0, +12.2)

The sign-off command found no slew, capacitance or fanout fault. Its worst
setup path at the top is the mover's ``head_index[1]`` to ``plan_count[3]``,
as in releases 1.2 and 1.3, at +55.3 ps; its worst hold at FF +12.2 ps.

Release bars
------------

``signoff run --release`` on the clean build, one level at a time::

  SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (596 s)
  SIGNOFF PASS mullite_hle_stash_mark: 31 passed; not applicable: antenna, rebuilt, faults            (1,195 s)

The record check compared each level's figures with the rows that the clean
run wrote to runs/signoff.csv (19 and 20 items passed). ``make handoff`` on
the same build then wrote every view from the ECO's layout in 33 s without
rebuilding a layout::

  scandef-check: hle_bank: all 4 chains match the tracer
  scandef-check: mullite_hle: all 17 chains match the tracer
  spares: 186 used, free ao21 20, ao22 19, buf 17, dff 58, hdff 4, inv 49, inv4 22, nand2 47, nor2 46, oa21 17, xor2 37

CI on a fresh clone of commit ``6080058`` (the release commit and the seed
check's plans run side by side), with an empty home folder and 6 cores
while the clean run used the others, passed 10 of 10 steps in 19.2 minutes;
the new step ``stash-mark-plan`` took 18 s.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (``919c41c``)
     - Release 1.3 (``cb33fb1``, its record)
     - Release 1.3.1 (``61692b8``)
   * - Top spares used, free (gates and flip-flops)
     - 0, 522
     - 178, 344
     - 186, 336
   * - Free by kind: dff, hdff, nand2, nor2, inv, inv4, ao22, ao21, oa21,
       xor2, buf
     - 74, 4, 74, 74, 74, 37, 37, 37, 37, 37, 37
     - 58, 4, 47, 46, 57, 20, 19, 20, 17, 37, 19
     - 58, 4, 47, 46, 49, 22, 19, 20, 17, 37, 17
   * - Repeaters (buffers, inverter pairs); clusters used
     - 
     - 18 (14, 4); 26
     - 23 (16, 7); 25
   * - Nets rerouted at the top (goal)
     - 
     - 264 (at most 264)
     - 270 (at most 270)
   * - Final DEF of the top
     - ``81bed573...``
     - ``da562625...``
     - ``410595b0...``
   * - Setup at SS: partition, top, flat
     - +275.0, +59.3, +57.9 ps
     - +275.0, +55.3, +55.1 ps
     - +275.0, +55.3, +55.1 ps
   * - Counter read path through the patch, SS, router's timer
     - +165.6 ps
     - +63.6 ps
     - +78.4 ps
   * - Hold at FF: partition, top, flat
     - +9.7, +12.2, +10.4 ps
     - +9.7, +12.2, +10.4 ps
     - +9.7, +12.2, +10.4 ps
   * - Power at the power-virus load, whole block
     - 64.4 mW
     - 64.3 mW
     - 64.3 mW
   * - Static drop: partition, top VDD, top VSS
     - 0.19%, 0.66%, 0.62%
     - 0.19%, 0.66%, 0.62%
     - 0.19%, 0.66%, 0.62%
   * - Placed instances: partition, top own, whole block
     - 10,353, 32,740, 74,152
     - 10,353, 32,740, 74,152
     - 10,353, 32,740, 74,152

Not run
-------

- No clean build of a release 1.3 commit was repeated for this record; the
  figures of its other build (173 spares, 255 nets, ``3b29770e...``) are as
  that build's run reported them. Release 1.3's plan was run under three
  seeds on this build's anchors only.
- The seed check compares three seeds. It cannot prove that no other seed
  or interpreter gives another plan; the reading of the script, in which no
  sum, choice or output follows a set's or a dict's order any more, stands
  behind it.
- The router's own repeatability rests on the pinned thread count (8) and
  on the three builds above that gave one final DEF, all on this machine.
- The hand-off views were not read by any tool beyond their own checks.
- DRC ran on 160 of the top's 800 windows, LVS traced metal to cell pins,
  and the SRAMs and antenna rules remain as in release 1.2.
