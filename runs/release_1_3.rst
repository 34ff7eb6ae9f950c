Release 1.3: stash high-water marks by a metal-only ECO
=======================================================

Release 1.3 adds a stash high-water mark for each partition at 0x0150 to
0x015C (Interface, section Register map). Release 1.2's base layers are
taken as made, so the marks are built at the top from release 1.2's spare
cells and joined with metal and vias alone. The partitions, the RTL under
``rtl/``, the testbench under ``tb/``, the constraints and the flow are
release 1.2's, so ``make`` rebuilds release 1.2's layouts exactly, and the
ECO (``eco/stash_mark``) is a stage on the rebuilt top.

Capture test
------------

Before the ECO, the scan capture test was made to finish with margin
(runs/capture_time.rst). The forces that set the second run's state were
compiled into both runs, and a force on a net inside the flip-flop model
slows the whole simulation. Compiled into the second run alone, the top's
first run takes 2.5 to 2.8 s where it had taken minutes and twice reached
its 1,800 s time-out. The time-out is now 60 s a run.

The patch
---------

``eco/stash_mark/plan_patch.py`` writes the marks' logic in the spare kinds
(the plan's section Stash high-water marks) and places each gate on a free
spare. The gate list is written from the RTL patch by hand in those kinds,
since synthesis does not map to a fixed set of placed spares. The patched
RTL's own synthesis is the ECO's ``files.synth``, against which ``equiv``
proves the final netlist. The first equivalence check of the connected layout against the
patched RTL's synthesis (``signoff run --only equiv``) passed in 37 s, with
the 16 spare flip-flops paired with the RTL's mark registers by the check
itself.

Routing the changed nets with every other net held met three faults:

- The router stopped with DRT-0073 on ``spare_c16_nand2_0/Y``, whose pin the
  held wires of other nets shut in. The stage now writes such a spare to a
  blocked list and plans again without it. In the clean run's plan no spare
  was blocked.
- Obstructions over the partitions, added to keep the patch off them, lay
  under the top's own held wires there and gave 13,666 markers between held
  wires and obstructions. The partitions' abstract already blocks their
  layers, so the obstructions were dropped.
- Six end-of-line markers on M2 stayed between two patch nets at NAND2 pins.
  ``finish_route`` mends them, and the stage fails if a marker remains.

The first routed layout lost 190 ps on the counter read path, from
+165.6 ps to -35.0 ps at SS in the router's timer::

  u_ahb_bridge.copy_addr[0]$_DFF_P_/QN    4 10.35 fF  137.62  118.44   (release 1.2: 1 0.55 fF, 60.04)
  _30536_/Y (AO32x1)                        5.12 fF          60.37   (release 1.2: 0.64 fF, 34.44)
  spare_c25_inv_0/Y (INVx2)                                  27.12
  spare_c22_nand2_0/Y (NAND2x1)                              56.88
  -35.00   slack (VIOLATED)

The copied address's flip-flop drove four new loads, and the counter value
passed an inverter and a NAND2 on its way to the read register. Now the
counter value passes one OA21x2 (an OR2 with B tied high), and each copied
address bit and the table flag take one new load, an inverter kept beside
the flip-flop by the placement's weights. The path then has +63.6 ps.

The first whole sign-off of the ECO listed the layers M1 to M7 and V1 to V6
under ``[frozen] layers``, read as the layers that may change. The command
holds the layers listed there, and failed each of the 13 with the ECO's new
vias and wires::

  FAIL  frozen       4 of 17 items passed, 91 s
          fail layer/M1: 258 changes: _03407_ (VIA12 new at 189.351 38.835), ...

The table now lists the layers that must stay as released, the top's supply
layers M8, M9, V7 and V8, and the frozen check passed with the same layout.

The clean run
-------------

A fresh clone of commit ``cb33fb1`` with an empty build folder and an empty
home folder ran ``make signoff SIGNOFF_FLAGS=--record`` in 1,955 s. It built
the partition and release 1.2's top with the released files, checked the
start, applied the ECO, signed off the partition and the ECO's top, and ran
every own check::

  build/mullite_hle/final.def: OK
  build/hle_bank/final.def: OK
  plan_patch: 178 spares from 26 clusters, 18 repeaters, 264 nets changed
  eco: 596 spares and 74 tie nets are dont-touch
  eco: held 34811 nets as 869330 special shapes
  eco: routed 258 nets, wrote build/stash_mark/scratch.def
  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle_stash_mark: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: every level and check passed

.. list-table:: Final DEF hashes (SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - SHA-256
   * - ``build/hle_bank/final.def``
     - ``d23613ba42b615cf5db189c2fd983b8abc107aa113fa70a814e357f972e88cdf``
   * - ``build/mullite_hle/final.def`` (the start)
     - ``81bed5739bac682605836880ac4d60a1221271db49b47eaee4bcc7d4a1479be1``
   * - ``build/stash_mark/final.def`` (release 1.3's top)
     - ``da56262525dd6e819a698237f2bd0b54ee400a549cbc4b53343f5fea8aabb3d6``

The partition's and the start's hashes equal those of release 1.2's clean
runs, recorded in ``eco/stash_mark/start.sha256``, and the ECO's final DEF
equals the one of the working build in which the stage was developed.
``git diff 919c41c -- rtl tb constraints flow designs signoff/hle_bank.toml
signoff/mullite_hle.toml`` is empty. With one recorded hash changed by hand
in a working copy, the start check stopped the ECO::

  sha256sum: WARNING: 1 computed checksum did NOT match
  stash-mark: the start differs from release 1.2's final layout; the ECO stops

The frozen check compared the ECO's final DEF with the start::

  PASS  frozen       8 of 8 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 264 (goal at most 264)

``base_layers``, ``pins``, ``pin_order`` and ``outline`` had 0 changes, and
so had M8, M9, V7 and V8. ``equiv`` against the patched RTL's synthesis and
``rtl`` against the patched RTL passed with no new ``[[allow]]``,
``[[retimed]]`` or ``[[inserted]]`` entry. The bench, gate simulation,
coverage (99.2% of lines, 98.9% of branches) and mutants (29 of 30, 19 of
20 in control logic) ran on the patched copy (runs/stash_mark_bench.rst).

The own checks::

  check: PASS spare_used: 178 spares in build/stash_mark/eco/spares_used.txt: 0 missing, tie cells or no spares , 0 of another cell than listed , 0 lines unread
  check: PASS spare_used_pins: 539 pins listed, 0 off their listed net , 0 pins on a net without exactly one driver , 0 outputs without a load
  check: PASS spare_dont_touch: 596 spares and 74 tie nets, 0 not dont-touch
  flat: func SS setup WNS 55.1 ps, TNS 0.0 ps, hold WNS 28.6 ps, TNS 0.0 ps
  flat: func FF setup WNS 224.9 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
  flat: shift FF setup WNS 4245.1 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
  slvt: PASS build/signoff/mullite_hle_stash_mark/layout/final.v: 7 SLVT of 32749 cells, 0.02% (limit 25%)
  scan: PASS, 640 bits through each of 17 chains
  capture: mullite_hle, first run ended with exit 0 after 2.6 s and 0 restarts of the simulator
  capture: PASS, 4 patterns: (a) 76364 of 76364 scan flops loaded as shifted in, (b) 76364 of 76364 unloaded bits equal to the second run (2810 unknown in both), (c) 84 of 84 samples of 676 outputs equal (0 unknown bits)
  capture: mullite_hle, second run ended with exit 0 after 3.1 s and 0 restarts of the simulator
  xcheck: PASS, no control output unknown after reset

``make eco-spare-fault`` on the same ECO layout (in the working build, whose
final DEF has the same hash) rewired a free inverter's input to a patch net
and moved a used flip-flop, and the check failed on both::

  check: FAIL spare_places: ... 1 moved {spare_c18_dff_0 (used) 188730 81000 MY}, 1 not fixed spare_c18_dff_0, ...
  check: FAIL spare_ties: 1 inputs off their cluster's tie net or ties reaching other cells {spare_c14_inv_1/A on eco_stash_rst_mark0, spare not in the used list}

The floorplan checks of both placed levels and of the final partition passed
as in release 1.2. The used spare flip-flops capture their functional D in
the capture test, like every other flip-flop, and its figures equal release
1.2's.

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
     - +63.6 ps, ``u_ahb_bridge.copy_addr[0]`` to ``u_ahb_bridge.xfer_rdata[3]``
       through the OA21x2 at its D (the counter read path, +165.6 ps in
       release 1.2)
   * - Worst hold through the patch, FF
     - +45.6 ps, a mark flip-flop through its own hold term
   * - Highest slew on a patch net, SS
     - 211 ps, ``eco_stash_ng3_3`` (an AO21x1 driving 5 pins)
   * - Highest load on a patch net
     - 18.3 fF, ``eco_stash_rst_mark0`` (a BUFx4)

The sign-off command found no slew, capacitance or fanout fault. Its worst
setup path at the top is the mover's ``head_index[1]`` to ``plan_count[3]``,
as in release 1.2, at +55.3 ps against +59.3 ps. The path's cells and
wires are unchanged, and the difference comes from the coupling of new wires
beside held ones: ``_24591_/Y`` carries 5.07 fF against 4.49 fF, and a
clock buffer on the launch branch 13.86 fF against 13.21 fF.

Release bars
------------

``signoff run --release`` on the clean build, one level at a time::

  SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (591 s)
  SIGNOFF PASS mullite_hle_stash_mark: 31 passed; not applicable: antenna, rebuilt, faults            (1,157 s)

The record check compared each level's figures with the rows that the clean
run wrote to runs/signoff.csv. ``make handoff`` on the same build then wrote
every view from the ECO's layout in 33 s without rebuilding a layout::

  scandef-check: hle_bank: all 4 chains match the tracer
  scandef-check: mullite_hle: all 17 chains match the tracer
  spares: 178 used, free ao21 20, ao22 19, buf 19, dff 58, hdff 4, inv 57, inv4 20, nand2 47, nor2 46, oa21 17, xor2 37

CI on a fresh clone of commit ``2843429`` (the release commit and the
picture rule), with an empty home folder and 6 cores while the clean run
used the others, passed 9 of 9 steps in 19.4 minutes, the ECO's
configuration (lock, design, bench, mutants, coverage) in 435 s of them.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (``919c41c``)
     - Release 1.3 (``cb33fb1``)
   * - Top spares used, free (gates and flip-flops)
     - 0, 522
     - 178, 344
   * - Free by kind: dff, hdff, nand2, nor2, inv, inv4, ao22, ao21, oa21,
       xor2, buf
     - 74, 4, 74, 74, 74, 37, 37, 37, 37, 37, 37
     - 58, 4, 47, 46, 57, 20, 19, 20, 17, 37, 19
   * - Nets rerouted at the top
     - 
     - 264
   * - Setup at SS: partition, top, flat
     - +275.0, +59.3, +57.9 ps
     - +275.0, +55.3, +55.1 ps
   * - Hold at FF: partition, top, flat
     - +9.7, +12.2, +10.4 ps
     - +9.7, +12.2, +10.4 ps
   * - Power at the power-virus load, whole block
     - 64.4 mW
     - 64.3 mW
   * - Static drop: partition, top VDD, top VSS
     - 0.19%, 0.66%, 0.62%
     - 0.19%, 0.66%, 0.62%
   * - Placed instances: partition, top own, whole block
     - 10,353, 32,740, 74,152
     - 10,353, 32,740, 74,152
   * - Top mutants, all and control; coverage, lines and branches
     - 97%, 95%; 99%, 99%
     - 96.7%, 95%; 99.2%, 98.9%

The power figure comes from the workload run of the patched testbench, which
also reads the marks, so its activity window differs from release 1.2's.

Not run
-------

- The hand-off views were not read by any tool beyond their own checks.
- No metal-only change of the partition was made or tried.
- The ECO stage's timing reports come from the router's timer, not from the
  sign-off command, which times every path but not by the patch's nets.
- DRC ran on 160 of the top's 800 windows, LVS traced metal to cell pins,
  and the SRAMs and antenna rules remain as in release 1.2.
