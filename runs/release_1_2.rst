Release 1.2: spare cells and scan capture test
==============================================

Release 1.2 adds clusters of spare cells to both levels, a map of them to
the hand-off views, and a scan capture test of both final netlists. The
function and the constraints are those of release 1.1.

Spare cells
-----------

``flow/spares.tcl`` places the clusters after global placement, ahead of
the scan stitching, on the grids of the plan's section Spare cells. The
first build with them (sign-off runs ``t_bank12`` and ``t_top12`` of the
flow of commit ``e7b6570``, whose layouts the clean run below reproduced bit for bit in
the final DEFs) gave these flow estimates against the clean build of
release 1.1:

.. list-table:: Flow estimates
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, setup and hold WNS
     - Release 1.1
     - With spares
   * - Partition, after routing
     - +275.4, +8.4 ps
     - +272.7, +8.4 ps
   * - Top, after the extracted hold repair
     - +55.7, +14.1 ps
     - +51.1, +12.2 ps

With the spare flip-flops dont-touch outside the clock tree stage, every
repair ran without error, and the tree builder, run while they are
released, clocked them as ordinary sinks. The first try set the tie
nets dont-touch before their pins were connected, and the database refused
the connection (ODB-0373); the nets are now held once the cluster is wired.

The floorplan check on the placed and on the final layouts of the clean
run::

  check: PASS spare_counts: 12 clusters of 12 grid points (0 with extra flops): ao21 12/12, ao22 12/12, buf 12/12, dff 24/24, inv 24/24, inv4 12/12, nand2 24/24, nor2 24/24, oa21 12/12, tiehi 12/12, tielo 12/12, xor2 12/12; ...
  check: PASS spare_places: 192 spares in build/hle_bank/place.spares: 0 missing , 0 resized , 0 moved , 0 not fixed , 0 not listed , 0 lines unread
  check: PASS spare_reach: 10161 logic cells, 0 channel buffers left out, farthest input397 at 155.49 44.14, 16.61 um from c08 (at most 20.0 um)
  check: PASS spare_counts: 37 clusters of 37 grid points (2 with extra flops): ... dff 74/74, hdff 4/4, ...
  check: PASS spare_reach: 30992 logic cells, 1152 channel buffers left out, farthest load_slew7984 at 159.11 99.77, 12.68 um from c21 (at most 20.0 um)

The checks of ties, open outputs, clocks, scan enable, chains and keep-outs
passed too. ``make spare-fault`` ran the check on a copy of the final
partition with ``spare_c03_inv_0`` moved by ten sites, ``spare_c07_buf_0``
resized to a BUFx2 and ``spare_c05_nand2_1`` removed. The check failed on
exactly those::

  check: FAIL spare_counts: ... nand2 23/24 ...; 1 of the wrong cell {spare_c07_buf_0 BUFx2_ASAP7_75t_L}, 0 misnamed
  check: FAIL spare_places: 192 spares in build/hle_bank/place.spares: 1 missing spare_c05_nand2_1, 1 resized {spare_c07_buf_0 BUFx2_ASAP7_75t_L}, 1 moved {spare_c03_inv_0 93582 32940 R0}, 1 not fixed spare_c03_inv_0, ...

A second fault copy, with mistied inputs, a loaded output, a spare flip-flop
clocked behind a clock gate, one taken off ``scan_en``, a spare moved into
an SRAM's halo and two clusters removed, failed every spare check. That copy
was made by hand (``FAULT=wiring`` in ``scripts/spare_fault.tcl``) and no
target repeats it.

The clock trees now clock the spare flip-flops as well, and they came out
differently from release 1.1. The hold cells rose from 509 to 608 in the
partition and from 3,203 to 3,495 at the top. In both, the rise is on the
flip-flops' data pins (383 to 489 and 2,543 to 2,838), spread over the
wide pipeline registers, and not on the scan hops (107 to 108 and 296 to
317). Earlier trial tops of release 1.1 already spread from 3,098 to 4,097
hold cells with the partition's abstract alone changed, so this was not
pursued.

Scan capture test
-----------------

``make scan-capture`` on the final netlists of the build above::

  capture: PASS, 4 patterns: (a) 11908 of 11908 scan flops loaded as shifted in, (b) 11908 of 11908 unloaded bits equal to the second run (554 unknown in both), (c) 44 of 44 samples of 342 outputs equal (0 unknown bits)
  capture: PASS, 4 patterns: (a) 76364 of 76364 scan flops loaded as shifted in, (b) 76364 of 76364 unloaded bits equal to the second run (2810 unknown in both), (c) 84 of 84 samples of 676 outputs equal (0 unknown bits)
  capture: 15490 of 19091 scan flops captured other than a shift in at least one pattern, so a stuck SE pin shows there

It took 8.2 minutes on 4 simulator threads, nearly all of it in the top's
first run. ``make capture-fault`` tied the SE pin of one flip-flop to 1 in a
copy of each level's netlist. The scan shift test passed on both copies, and
the capture test failed on both (the top's fault run took 29 minutes beside
a sign-off run)::

  capture-fault: PASS, cmd_lk_valid$_SDFF_PP0_ with SE tied to 1 passes the shift test and fails the capture test on (b) with 2 of 11908
  capture-fault: PASS, u_passthru.pt_out_data[86]$_DFF_P_ with SE tied to 1 passes the shift test and fails the capture test on (b) with 3 of 76364 (c) with 36 of 84

About a fifth of the flip-flops (614 of 2,977 in the partition, 3,601 of
19,091 at the top) captured the same value as a shift would have in all four
patterns, mostly behind clock gates that stayed closed, so a stuck SE pin
there would not show. Flip-flops that capture SRAM read data capture an
unknown value in both runs and are not compared, because the SRAM models
drive no data while ``scan_en`` holds their enables low.

Clean sign-off of commit ``919c41c``
------------------------------------

From a fresh clone with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` took 2,746 s of wall time on 8 threads and ended::

  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every level and check passed

Its final DEFs are those of the trial build, bit for bit. ``--record`` wrote
the figures to runs/signoff.csv, so the ``record`` check is not applicable.
The run took ten minutes more than release 1.1's 2,153 s, mostly for the
scan capture test on the 2 simulator threads that ``make signoff`` gives it. The top's excepted
endpoints rose from 14,908 to 15,064 with the scan_en pins of the spare
flip-flops. The sign-off's equivalence and rtl checks needed no entry for the
spares, whose outputs drive nothing but the scan chains.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan, partition, placed and final
     - PASS, 54.2% starting utilization of 13,708 um2, chains 744 to 745
       flops, 12 spare clusters complete and in place, farthest logic cell
       16.6 um from a cluster
   * - Floorplan, top, placed and final
     - PASS, 55.3% of the hub's 15,120 um2 (target 54.0 +/- 1.5%), channels
       11.928 um with 1,349 bus buffers and no other cell, chains 435 to 436
       and 218 flops, 37 spare clusters complete and in place, farthest
       logic cell 12.7 um from a cluster
   * - Flat timing, func
     - PASS, setup +57.9 ps at SS, hold +10.4 ps at FF
   * - Flat timing, shift
     - PASS, setup +3,629 ps at SS, hold +10.4 ps at FF
   * - SLVT share
     - PASS, 0% in the partition, 0.02% at the top (7 of 32,749 cells)
   * - Scan shift simulation
     - PASS, 640 bits through each of the partition's 4 chains and the
       top's 17 chains
   * - Scan capture test
     - PASS at both levels, with the figures given above
   * - Four-state reset check
     - PASS at both levels, no control output unknown after reset

The top's utilization rose from 54.8% to 55.3% with its 596 spare cells,
0.2% from the bound of the floorplan check.

Release bars and hand-off views
-------------------------------

On the build of the clean run, ``signoff run --release`` ran at each level
in turn, partition first. Its record check compared the figures with those
that the clean run had written to runs/signoff.csv. It gave::

  SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 582 s and 1,415 s. ``make handoff`` then wrote every hand-off view from
the same build in 33 s, without rebuilding a layout. It ended::

  scandef-check: hle_bank: all 4 chains match the tracer
  scandef-check: mullite_hle: all 17 chains match the tracer
  spares: wrote build/handoff/mullite_hle.spares, 596 spares in 37 clusters, 78 flops on chains, 74 tie nets
  spares: wrote build/handoff/hle_bank.spares, 192 spares in 12 clusters, 24 flops on chains, 24 tie nets

A fresh clone of commit ``42807e9``, which adds documents to the release
commit, passed CI with an empty home folder, 8 of 8 steps in 10.9 minutes.

Before and after
----------------

Release 1.1 figures come from the clean sign-off run of commit ``9720d62``,
release 1.2 figures from the clean run above. Placed instances are counted
by ``scripts/count_instances.py`` on the final DEFs, setup at SS and hold at
FF by sign-off, and flat timing by ``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Spare cells, partition
     - none
     - 192: 24 dff, 24 nand2, 24 nor2, 24 inv, 12 each of inv4, ao22,
       ao21, oa21, xor2, buf, tielo and tiehi
   * - Spare cells, top own
     - none
     - 596: 74 dff, 4 hdff, 74 nand2, 74 nor2, 74 inv, 37 each of inv4,
       ao22, ao21, oa21, xor2, buf, tielo and tiehi
   * - Placed instances, partition (logic, spare, repair, clock)
     - 10,094 (8,026, 0, 1,890, 178)
     - 10,353 (8,016, 192, 1,974, 171)
   * - Placed instances, top own
     - 31,670 (21,430, 0, 9,860, 380)
     - 32,740 (21,457, 596, 10,295, 392)
   * - Placed instances, whole block
     - 72,046
     - 74,152
   * - Hold cells, partition, top, whole block
     - 509, 3,203, 5,239
     - 608, 3,495, 5,927
   * - Cell area, partition, top own
     - 1,843.4, 5,196.3 um2
     - 1,870.6, 5,306.1 um2
   * - Power at the power-virus load, partition, whole block
     - 8.99, 63.8 mW
     - 9.04, 64.4 mW
   * - Static drop, partition VDD and VSS
     - 0.188%, 0.189%
     - 0.191%, 0.191%
   * - Static drop, top VDD and VSS
     - 0.595%, 0.596%
     - 0.663%, 0.620%
   * - Setup at SS, func, partition, top, flat
     - +277.3, +64.2, +64.0 ps
     - +275.0, +59.3, +57.9 ps
   * - Setup at SS, shift, partition, top, flat
     - +3,247, +3,618, +3,605 ps
     - +3,254, +3,623, +3,629 ps
   * - Hold at FF, func and shift, partition, top, flat
     - +9.1, +13.8, +9.6 ps
     - +9.7, +12.2, +10.4 ps

The margins of release 1.1 hold: setup at SS at least +45 ps at the top
and flat, hold at FF at least +8 ps at each level and flat, in both modes.
The top's worst drop moved to the crossing buffers at the hub's east edge
(4.64 mV at ``channel_edge_891``), still a third of its 1.9% share.

Not checked
-----------

- The capture test leaves about a fifth of the flip-flops without an
  observed capture and every SRAM read bit unknown, as above.
- No spare has been used in a metal-only change, so the ``[frozen]`` table
  of the integration notes has not been run on this design.
- The second fault copy of the spare check is not repeated by a target.
