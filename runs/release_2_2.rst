Release 2.2: the partition's SRAM nets at 833 ps
================================================

Release 2.2 brings the partition under its power goal at the 1.2 GHz grade,
with release 2.1's function, interface, outline, floorplan, pins, supplies
and bumps. The lever estimates are in ``power_2_2_levers.rst`` and the
layout trials in ``release_2_2_trials.rst``. This record holds the clean
sign-off run, the release bars, the hand-off and CI.

Release run
-----------

A fresh clone of commit ``fc9a2de`` with an empty build folder and an empty
home folder, ``make signoff SIGNOFF_FLAGS=--record``, ran in 2,028 s and
ended::

  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: FAILED: flat-timing sram-paths

Both levels are signed off. The partition draws 9.088 mW against its goal of
9.15 mW and the block 65.601 mW against 66.0 mW, with setup at SS of
+159.6 ps in the partition and +48.4 ps at the top against the goal of
+20 ps. Two of the project's own checks failed, both on the top's clock
tree, and ``signoff/pending`` lists them after three attempts
(``release_2_2_trials.rst``, top trials E to H)::

  flat: FAIL in func at SS, setup WNS 6.2 ps is under the bar of 20 ps
  sram: FAIL, the worst path from an SRAM has 134.7 ps, under its floor of 148.0 ps

Every other own check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan, pins and spare cells, placed and final
     - passed at both levels; starting utilization 54.3% and 54.3%, the
       top's 1,524 pins equal to release 1.3's list, 1,152 bus buffers and
       no other cell in the channels, every logic cell within 16.6 and
       12.5 um of a spare cluster, 192 and 596 spares
   * - Flat timing, +20 ps bar
     - failed in func at SS (+6.2 ps, ``pt_out_side[14]``); passed in func
       at FF (+113.2 ps setup, +3.4 ps hold) and in shift (+3,512.5 ps at
       SS, hold +3.4 ps at FF)
   * - SRAM path floors
     - partition 307.8 and 159.5 ps against 273.9 and 146.8 ps, passed;
       top 134.7 and 97.5 ps against 148.0 and 86.6 ps, failed on the path
       from ``u_outer.g_sram[0]``
   * - SLVT share
     - 0 of 10,959 cells in the partition, 162 of 32,791 (0.49%) at the top
   * - Scan shift
     - 640 bits through each of 4 and 17 chains
   * - Scan capture
     - 8 patterns in the partition and 4 at the top, 0 restarts
   * - Four-state reset
     - no control output unknown after reset at either level
   * - Probe-field proof
     - passed both ways
   * - Write-data proof
     - the formal proof of the write data and the equivalence proof with
       release 2.1 passed
   * - SRAM pins against release 2.1
     - 21 SRAMs, 218,799 SRAM clocks, 80,300 enables and 6,446 writes equal

Release bars
------------

On that build, ``signoff run --release`` gave, in 662 s and 1,245 s::

  SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record checks passing (20 and 21 figures within 2% of
runs/signoff.csv as the clean run left it). The pending row of the
partition's mutant 0 is a project key, which the release bars do not
judge.

Hand-off
--------

``make handoff`` then wrote every hand-off view from that build in 35 s.
The chain descriptions matched the chain tracer on all 4 chains of the
partition and all 17 of the top, and the spare maps list 192 and 596
spares, every one free. The final DEFs' SHA-256 are ``9ba40ca6d8ef3691...``
(partition) and ``8f33704e4c82b290...`` (top), equal to trial E's and top
trial F's.

CI
--

A fresh clone of commit ``fc9a2de`` with an empty home folder, on 6 cores
beside the clean run, passed 8 of 8 steps in 13.6 minutes.

Figures
-------

The figures of this run against release 2.1's are in the releases document
(section Release 2.2).

What was not run
----------------

The release does not time its layouts at 943 ps, makes no metal-only
change, and runs no workload with ``rd_out`` held on its own layout. The
DRC, LVS, equivalence and antenna limits of earlier releases hold
unchanged.
