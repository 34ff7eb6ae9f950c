Release 2.3: the update queue
=============================

Release 2.3 mends two faults of the RTL and restores two runs of the
testbench, with release 2.2's interface, outline, floorplan, pins, supplies
and bumps. The insert rate of the plan's section Cost of updates was missed
in a partition that takes every lookup, and an assertion of the partition
failed in a legal scan shift. The hot-flow run had drifted from the stated
workload, and the workload held its updated map at 70% instead of 75%.

The hot flow at the stated workload
-----------------------------------

The hot-flow run now fills a map of 64 rows with 96 random keys of one
partition and then offers a new random key of that partition every 16
clocks, 96 of them, up to 75% of its 256 slots, with a lookup of the
partition in every clock between. The insert run is judged alone. Before,
the map had 128 rows filled to about 51%, each new key was chosen for a walk
of one step, and the bar pooled the insert run with a run of replacing
UPSERTs. On release 2.2's RTL the restored run failed for ten of twelve
seeds at 833 ps::

  hotflow: 1435 accepted in 1559 clocks less 121 writes of 96 updates, 99.791%
  ERROR ... hot-flow updates cost more than their SRAM writes (99.791%)

(seed 1 at 943 ps). The failing seeds accepted 98.346% to 99.861%, and
``req_ready`` stayed 0 for runs of up to 12 clocks while four updates were
outstanding.

Cause and mend
--------------

An update held one of the four queue entries from its acceptance until its
response, and the mover is serial: a walk of three steps is answered up to
about 60 clocks after acceptance, so two or three long walks in a row
outlasted the 64 clocks that four entries cover at one insert every 16
clocks. Three mends were built and measured on a copy before one was taken
(hot flow at 833 ps, seeds 1 to 12, and the top's synthesis and placement):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Copy
     - Seeds under 99.9%
     - Top's hub utilization
     - Notes
   * - Release 2.2 (four entries)
     - 10
     - 54.3%
     - synthesis estimate +6.5 ps
   * - Five entries
     - 1 (99.860%)
     - 56.3%, over 55.5%
     - synthesis estimate -36.1 ps, +301 um2 at placement
   * - Six entries
     - 1 (99.861%)
     - 58.2%
     - synthesis estimate -73.0 ps
   * - Four entries, a response queue of six, a count of updates not
       finished
     - 8
     - not placed
     - the response wait is short in a saturated partition
   * - Running update out of the queue, response queue of six (taken)
     - 0
     - 55.1%
     - synthesis estimate +41.7 ps, 21,653 cells (+522), 7,302
       registers (+179)

The mover now takes an update out of its queue when it starts it. The
running update's partition, map, tag and victim choice bits stand in new
registers, its key and value in the command register, the map's seed, base
and mask in the victim hash, and its value and location in the working
response. The queue of four holds only updates that wait to start, and a
response queue of ``RESPONSE_QUEUE`` = 6 holds finished updates. ``req_ready``
falls when four accepted updates have not started or six are not answered.
Built with the response queue as deep as the mover's queue, every bench run
and the twelve hot-flow seeds gave release 2.2's trace of ``req_ready``, the
bubbles, the mover's commands and the responses cycle for cycle, so the
bubbles land where they did (a run on a copy, not kept). ``make model``
passed. An update can now be accepted behind four others, and its bound is
282 clocks (plan, section Responses).

On the release's RTL the hot flow at 833 ps gave:

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Seed
     - Accepted
     - Inserts: empty slot, walks of 1, 2, 3 to a slot, stash
     - Longest run of ``req_ready`` at 0
   * - 1
     - 100.000%
     - 82, 3, 5, 1, 5
     - 1
   * - 2
     - 100.000%
     - 81, 5, 5, 4, 1
     - 1
   * - 3
     - 99.930%
     - 80, 8, 4, 1, 3
     - 1
   * - 4
     - 99.932%
     - 81, 3, 5, 1, 6
     - 2
   * - 5
     - 100.000%
     - 78, 8, 5, 1, 4
     - 1
   * - 6
     - 100.000%
     - 79, 5, 5, 0, 7
     - 1
   * - 7
     - 100.000%
     - 84, 3, 5, 2, 2
     - 1
   * - 8
     - 100.000%
     - 91, 4, 0, 1, 0
     - 1
   * - 9
     - 100.000%
     - 84, 6, 3, 1, 2
     - 1
   * - 10
     - 99.932%
     - 80, 6, 2, 2, 6
     - 1
   * - 11
     - 99.931%
     - 83, 2, 3, 3, 5
     - 2
   * - 12
     - 100.000%
     - 87, 3, 4, 0, 2
     - 1

The scan shift
--------------

A new run of the testbench, ``shift``, stops both clocks, restarts them at
10 ns in phase, raises ``scan_en`` for 60 cycles four times, each after
resets and checked traffic, and resets both domains after each shift. On
release 2.2's RTL it stopped at the first shift::

  %Error: hle_bank.sv:521: Assertion failed in hle_tb.dut.u_bank0: 'assert' failed.

The check that the write data stay stable between writes ran in shift, when
the open clock gate loads ``write_row`` at every edge. With that check held
off in shift, the trial sign-off below found the top's check of the
partitions' results failing in the shift run on the partition's routed
netlist (``hle_result.sv:264``), because a shifting netlist drives any value
at its ports. Every assertion of the RTL is now held off while ``scan_en``
is 1 or unknown. Both levels' synthesized netlists are unchanged byte for
byte, and the shift run passed on the top's RTL with the partition's routed
netlist from three random starts and from all ones (a rebuilt copy of
sign-off's simulation, before the clean run).

Other runs of the testbench
---------------------------

* The workload fills its updated map to 192 entries (75%), offering new keys
  until the map holds them, because the power-virus map fills every stash
  and inserts that walk to the stash end with FULL.
* ``reset_clk`` ends with a case that fills every stash entry of every
  partition through a map of one row, resets the ``clk`` domain, sets the
  map up again and expects every key to miss. On a copy whose reset sets
  stash entry 9's valid bit, the mutant that no run caught, it failed with
  HIT responses where MISS was expected, one for each partition when run
  alone as ``reset_stash`` of ``tb/run.sh``. It is a case of ``reset_clk`` rather
  than a run of its own, because sign-off's bench takes at most 12 runs: a
  trial with 13 failed its design check (``bench/runs: 13 runs (at most
  12)``).
* The updates run's walk search tries 512 keys a round and frees a table
  slot every eighth round. With the new RTL's timing the bench's random
  stream moved, and the search ran out at seed 1 on a full map of two rows.
  Seeds 1 to 13 at 833 ps and 1 to 11 and 13 at 943 ps then pass, and seed
  12 at 943 ps still runs out on a walk of three steps (a weakness of the
  bench, not a mismatch).
* The reference model's self-test reports the occupancy of the first FULL
  for maps of 16 to 256 rows, which the plan and the interface now state.

Trial sign-off
--------------

A ``make signoff`` of the working tree before the clean run (the queue mend,
the first assertion fix, 13 runs in each design file) failed at both levels
on the bench's run count, the updates search and the netlists' shift run,
which the changes above mended. Its layout figures: partition setup
+159.6 ps, hold +7.5 ps, 9.075 mW; top setup +41.5 ps, hold +11.9 ps,
block 65.471 mW; flat timing at SS +19.5 ps (bar +20 ps); the top's path
from an SRAM 137.1 ps (floor 148.0 ps).

Release run
-----------

A fresh clone of commit ``bb0d0b5`` with an empty build folder and an empty
home folder, ``make signoff SIGNOFF_FLAGS=--record``, ran in 4,223 s (with
CI on six cores beside it) and ended::

  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: FAILED: flat-timing sram-paths

Both levels are signed off. The partition draws 9.075 mW against its goal of
9.15 mW and the block 65.471 mW against 66.0 mW, with setup at SS of
+159.6 ps in the partition and +41.5 ps at the top against the goal of
+20 ps. The same two of the project's own checks as in release 2.2 failed,
and ``signoff/pending`` lists them::

  flat: FAIL in func at SS, setup WNS 19.5 ps is under the bar of 20 ps
  sram: FAIL, the worst path from an SRAM has 137.1 ps, under its floor of 148.0 ps

The flat timing's worst path is again a bus output
(``u_passthru.second_data_n[28]`` to ``pt_out_data[28]``). Every other own
check passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan, pins and spare cells, placed and final
     - passed at both levels; starting utilization 54.3% and 55.1%, every
       logic cell within 16.6 and 12.6 um of a spare cluster, 192 and 596
       spares
   * - Flat timing, +20 ps bar
     - failed in func at SS (+19.5 ps); passed in func at FF (+124.2 ps
       setup, +8.9 ps hold) and in shift (+3,297.9 ps at SS, hold +5.2 ps)
   * - SRAM path floors
     - partition 307.8 and 159.5 ps, passed; top 137.1 and 111.1 ps against
       148.0 and 86.6 ps, failed on the path from ``u_outer.g_sram[0]``
   * - SLVT share
     - 0 of 10,959 cells in the partition, 17 of 33,692 (0.05%) at the top
   * - Scan shift, scan capture, four-state reset
     - passed at both levels
   * - Probe-field proof, write-data proof
     - passed
   * - SRAM pins against release 2.1
     - 21 SRAMs, 218,736 SRAM clocks, 80,486 enables and 6,375 writes equal

Sign-off's own figures: mutants caught 93.3% and 95% in the partition
(survivors 19, 23 and 96, mutant 0 caught by ``reset_clk``), 100% and 95% at
the top (survivor 100); lines and branches covered 97% and 100%, 99% and
99%; drop 0.18% and 0.19% in the partition, 0.88% and 0.74% at the top. The
partition's final DEF is release 2.2's (SHA-256 ``9ba40ca6d8ef3691...``),
and the top's is ``0130dbd64e418372...``, equal to the trial's.

Release bars
------------

On that build, ``signoff run --release`` gave, in 1,572 s and 2,289 s::

  SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record checks passing (20 and 21 figures within 2% of
runs/signoff.csv as the clean run left it). ``signoff/pending`` holds only
the two project rows, which the release bars do not judge.

Hand-off
--------

``make handoff`` then wrote every hand-off view from that build in 60 s.
The chain descriptions matched the chain tracer on all 4 chains of the
partition and all 17 of the top (1,223 to 1,225 flops on the top's ``clk``
chains, 218 on ``hclk``), and the spare maps list 192 and 596 spares, every
one free.

CI
--

A fresh clone of commit ``bb0d0b5`` with an empty home folder, on 6 cores
beside the clean run, passed 8 of 8 steps in 36.5 minutes (2,189 s). The
two sign-off check steps took 996 s and 977 s, most of it in compiling
the bench's three simulations, and alone on 15 cores the partition's took
804 s with the load under three. This machine ran the clean run in 4,223 s,
where release 2.2's took 2,028 s on the machine of that time. Commit
``a4f6b79`` therefore runs both levels' checks as one step, at once, and a
fresh clone of it passed 7 of 7 steps in 1,091 s (18.2 minutes) alone on
the machine, 879 s of them in that step. It changes CI's make file alone.

Figures
-------

The figures of this run against release 2.2's are in the releases document
(section Release 2.3).

What was not run
----------------

The release does not time its layouts at 943 ps and makes no metal-only
change. The shift run was seen on the top's netlist with the partitions'
RTL only in sign-off. The DRC, LVS, equivalence and antenna limits of
earlier releases hold unchanged.
