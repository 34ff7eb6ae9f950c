Testbench cases for the top's mutant survivors and reset crossings
==================================================================

The CI run on the frozen RTL (runs/mullite_hle_4.rst, section Mutant
survivors) left five mutants that no bench run caught. The bench now has a
directed case for each of the three that a port can observe, and a stated,
exact check for the reset release. The other two cannot be observed at any
port, and the reasons are given below. The bench also resets the ``clk``
domain, alone and together with ``hresetn``, in each cycle of an AHB
crossing, as ``reset_hclk`` already did for ``hresetn`` alone.

Every new case runs inside a run that ``designs/mullite_hle.json`` already
lists, so that the sign-off bench and mutant checks see it. Each case is also
a run of its own in ``tb/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Survivor
     - Case (own run)
     - Inside run
     - Result on the mutant, applied by hand to a copy of the RTL
   * - 0
     - ``stale``
     - ``updates``
     - fails, 19 errors (``updates``: 20)
   * - 98
     - ``reset_release``
     - ``reset_clk``
     - fails, 3 errors (``reset_clk``: 3)
   * - 111
     - ``read_hold``
     - ``reset_hclk``
     - fails, 1 error (``reset_hclk``: 1)
   * - 99
     - ``reset_update``
     - ``reset_clk``
     - passes, the mutant is not observable
   * - 11
     - none
     - none
     - not observable, no test

Stale rule (survivor 0)
-----------------------

The mutant ties bit 1 of the registered stash entry to 0 where the mover's
queue records which stash entries were written while an update's probe was in
flight. A write to entry 2 then marks entry 0, and so on. Only a probe that
read the stash before the write landed, and whose result reaches the queue
after the mark, goes through these bits.

``stale_case`` fills the four slots of a one-row map and up to eight stash
entries in the partition whose stash is emptiest. For three entries whose
index has bit 1 set, and one without, it deletes the entry's key and sends a
second UPSERT or DELETE of the same key 1 to 8 clocks later, with lookups of
unmapped outer keys in between. These keep the partition free, so the
delete's STASH_CLEAR goes out at once. The second update must see the key
gone (INSERTED or NOTFOUND).

On the mutant, entries 2, 3 and 6 failed at gaps of 2 to 7 clocks, and entry
0 never failed::

  ERROR at 603.992 ns, clk 641: response tag 013 [REPLACED value 1ace3b map 13 where 2200] does not match:
    op 2 tag 013 ... expected [INSERTED value 9f3e26 map 13 where 2200]

Reset release (survivor 98)
---------------------------

The mutant releases the engine reset one edge early. The bench accepted the
first request at edge 259 or 260 after ``rst_n`` rose, so it passed. The
interface now states the count (the reset ends at edge 2, 256 clear cycles
follow, ``req_ready`` is 1 from edge 259, and an offered request is taken at
edge 260), and ``check_first_accept`` requires exactly edge 260. The run
``reset_release`` offers a request on every clock through resets of 4 to 6
cycles::

  ERROR at 1333.874 ns, clk 1414: held request taken at edge 259 after rst_n rose, expected edge 260

Read hold (survivor 111)
------------------------

The mutant sets the read hold at the end of any crossing read, not only of a
table read. A counter read then revives a word that ``hresetn`` cleared, as
long as the held address is still that of the last word-0 read.
``read_hold_case`` reads word 0 of a descriptor, pulses ``hresetn``, reads a
counter and then word 1 of that row, which must end with ERROR::

  ERROR at 394.584 ns, clk 418: word-1 read after hresetn and a counter read at 66bc gave OKAY, expected ERROR

Reset in an update's pass (survivor 99)
---------------------------------------

``reset_update_case`` accepts an UPSERT or a DELETE and lets ``rst_n`` fall
0.2 ns after each edge from 0 to 16 after its acceptance. This covers its
probe at edge 6, its partition pass, its probe result at edge 11 and the
mover's first command. The update must never be answered. After the clear,
the map is written again and a lookup of the key must MISS, and every counter
and stash occupancy must be zero. The case passes on the clean RTL and on the
mutant.

The mutant resets ``s6_update`` to 1 instead of 0. The two designs differ
only in the cycle after a clock edge with ``rst`` high, in which
``s6_valid``, ``s6_mapped`` and ``lk_valid`` are 0. The readers of
``s6_update`` are these:

* ``enq_valid`` and the ``enqueued`` check take ``s6_mapped & s6_update``.
* The partitions load ``lk_update`` into ``cmd_update`` only with their
  ``lk_valid`` bit.
* The result delay line carries it beside ``s6_valid`` and ``s6_mapped``
  into ``s11_update``. That is used with ``s11_mapped`` (``prb_valid``) or
  through ``pipe_answer``, which needs ``s11_valid``, and the line's clock
  gate enable is ``line_mapped[10] & line_update[10]``.

So no port sees the difference. The sign-off proof of this mutant stopped
undecided at its 20-second limit, and it stays a survivor in the count.

Zero-key row value (survivor 11)
--------------------------------

The mutant writes value 0x000020 instead of 0 into a row that a WRITE with a
zero key clears, which the mover sends only for a DELETE of a table slot. The
clear at reset and CLEAR_ROW write the all-zero row through ``zero_row`` and
are not changed. No port can observe the value:

* A key compare needs a nonzero probe key (``read_compare``), so a row with a
  zero key never matches, and a slot's value reaches ``lkr_value`` only
  through a match.
* Empty slots are found from the key bits alone.
* The victim row of an update's probe or of a SWAP is used only when its
  bucket has no empty slot. A cleared row is an empty slot, and a DELETE in
  one of the buckets marks a waiting probe stale, so it is probed again.
* The stash takes ``cmd_value``, not the written value.
* The AHB port reads no inner-table row, and the partition's ``scan_out`` is
  0 in the RTL.
* An insert into the slot later overwrites the whole row.

No test was written for it. It stays a survivor in the sign-off count.

Resets in each cycle of a crossing
----------------------------------

``crossing_clk_case`` (run ``crossing_clk``, inside ``reset_clk``) measures a
crossing descriptor write (27.5 ns) and then, for each ``clk`` offset from 0
to 32 after the transfer starts, lets ``rst_n`` fall for its minimum 4
cycles. It does this once during a word-1 write and once during a read of the
lookup counter. Before each cut, a known number of unmapped lookups sets the
counter. The checks follow the interface's reset section:

* The transfer ends with ERROR or OKAY, with ERROR if ``rst_n`` fell before
  its address phase, and within 6 ``hclk`` cycles (15 ns) of ``rst_n``
  falling.
* Once an offset gives OKAY, every later offset does too.
* An OKAY counter read returns the count from before the reset.
* After the clear the row reads zero, and so does the counter.

``crossing_both_case`` (run ``crossing_both``, inside ``reset_both``) lets
``hresetn`` fall at each ``hclk`` offset from 0 to 13, with ``rst_n`` falling
at the next ``clk`` edge, each for its minimum length. The transfer must be
abandoned unless it ended first. A counter read in the first cycle after
``hresetn`` must end with ERROR after one address cycle, then ID and STATUS
are read, and the row and the counter must be zero after the clear.

From ``tb/run.sh`` (Verilator, seed 1, ``hclk`` phase 0.833 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sweep
     - Write
     - Counter read
   * - ``rst_n`` alone, 33 offsets
     - 21 ERROR, 12 OKAY
     - 12 ERROR, 21 OKAY
   * - Both resets, 14 offsets
     - 11 abandoned, 3 OKAY
     - 8 abandoned, 6 OKAY

The latest end of a transfer was 13.1 ns after ``rst_n`` fell, against the
15 ns bound. The checks were tried on broken copies of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Broken copy
     - Report
   * - Wait state of the ``hclk`` side without its ready check
     - ``crossing_clk``: "transfer ended 265.5 ns after rst_n fell", an OKAY
       after ``rst_n`` fell ahead of the address phase, and rows not zero
   * - Held read data cleared by the ``clk`` reset
     - ``crossing_clk``: "cut counter read gave 0, the count before the
       reset is 3"
   * - ``xfer_req`` not cleared by ``hresetn``
     - ``crossing_both``: reads time out
   * - Counters not cleared by the ``clk`` reset
     - ``reset_update``: "counter 0 reads x, expected 1"

The check that an ERROR never follows an OKAY at a later offset was not seen
to fail. With the stage-6 control registers left out of the reset,
``reset_update`` failed only on the RTL's own assertions, and its own checks
passed.

Mutant counts
-------------

``signoff run signoff/mullite_hle.toml --only mutants -j 4`` on the RTL and
the bench of this change (``build/signoff/mutants_top``), against the
CI run of runs/mullite_hle_4.rst:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - After
   * - All modules (bar 26 of 30)
     - 28 of 30
     - 29 of 30
   * - Control logic (bar 14 of 20)
     - 17 of 20
     - 19 of 20

Mutants 0, 98 and 111 were caught by ``test=updates``, ``test=reset_clk`` and
``test=reset_hclk``. Survivors 11 and 99 remain. ``--only bench`` passed all
ten listed runs (``build/signoff/bench_top``) in 2.1 s of simulation.
``tb/run.sh`` passed all sixteen runs.

Not run
-------

* The six new named runs are not in ``designs/mullite_hle.json``, so
  sign-off runs their cases only inside the four listed runs.
* Gate-level simulation, coverage and the whole sign-off were not run on
  this bench.
* No equivalence proof was run for survivors 11 and 99. Their reasoning
  above is not a proof.
* The crossing sweeps ran with one ``hclk`` phase per run. The stated
  release count assumes that ``rst_n`` rises outside the synchronizer's
  setup and hold window, and the simulation models no metastability.

Partition mutant 0 at 833 ps
----------------------------

The partition's mutant 0 makes a ``clk`` reset set the stash's valid bits
(``rtl/hle_bank_stash.sv`` line 60, ``entry_valid[i] <= 1'b1``). The run
``reset_both`` catches it at 943 ps under seeds 1 and 2, and at 833 ps
under seeds 2, 3, 4, 6 and 7, but not under seed 1 (the run as listed) or
seed 5. The mutant was applied to a scratch copy of the RTL, which was built
as ``tb/run.sh`` builds the bench, with a passive trace of every partition's
stash commands bound in. It was run with sign-off's start state
(``+verilator+seed+1 +verilator+rand+reset+1``):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Result
     - First error
   * - seed 1, 943 ps
     - BENCH FAIL, 7 errors
     - 6157.319 ns, UPSERT of key 0 in map 3 answered REPLACED
   * - seed 1, 833 ps
     - BENCH PASS
     - none
   * - seed 2, 943 ps
     - BENCH FAIL, 2 errors
     - 5912.139 ns, UPSERT of key 0 in map 1 answered REPLACED
   * - seed 2, 833 ps
     - BENCH FAIL, 5 errors
     - 2114.571 ns, UPSERT of key 0 in map 1 answered REPLACED

The mutant is caught by the response check. A probe that meets a revived
entry answers from it, so an UPSERT gives REPLACED for INSERTED, a DELETE
gives DELETED for NOTFOUND, and a LOOKUP gives HIT for MISS. The register
check at the end of that phase then finds counter 7 (stash inserts) short,
and at 943 ps under seed 1 the hit and key-miss counters off too::

  ERROR at 6157.319 ns, clk 6530: response tag 3fa [REPLACED value 4f8da9 map 3 where e000] does not match:
    op 2 tag 3fa outer 620f98b2 key 00000000000000000000000000 accepted at clk 6513, expected [INSERTED value d1cd06 map 3 where e000]
  ERROR at 7032.084 ns, clk 7457: counter 7 reads 0, expected 2

The stash's map, key and value registers have no reset, so the mutant
revives every entry with what it last held. At the first reset they hold
the start state (map 255 under sign-off's start, map 0 under the plain start
of ``tb/run.sh``), which no test map uses. Each of the four phases of
``reset_both`` then creates maps 1, 2 and 3 again with new hash seeds. Key 0
is entry 0 of every traffic pool and always goes to a stash, while the other
pool keys are new 104-bit draws. Only key 0 can therefore meet a revived
entry. It must have been written into a partition's stash in one phase, hash
to the same partition again in a later phase, and be looked up or updated
there before the mover writes over the entry. The mover's own copy of the
valid bits is cleared, so it fills that stash from entry 0 up.

The period changes which partitions key 0 goes to. The testbench drives the
request fields from its main random stream on every ``clk`` edge without an
offered request, and each map's descriptor and outer row are written over
AHB, which takes a fixed time in ``hclk`` cycles. At 833 ps the programming
of one map spans 84 idle edges, against 77 at 943 ps. Map 1 of the first
phase is drawn at the same edge after the clear at both periods and gets the
same seed (``9c730788`` under seed 1), but every later seed, pool key and
request differs. The partition of key 0 under seed 1, for maps 1, 2 and 3:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - 833 ps
     - 943 ps
   * - 0
     - 0, 1, 0
     - 0, 1, 1
   * - 1
     - 1, 0, 1
     - 1, 2, 2
   * - 2
     - 0, 1, 1
     - 2, 3, 3
   * - 3
     - 2, 0, 1
     - 1, 2, 3

At 943 ps, key 0 of map 3 goes to partition 3 in phases 2 and 3, and key 0
of map 1 to partition 1 in phases 1 and 3. The trace shows the probes of
phase 3 matching the revived entry 0 of those partitions at 6148.8 ns and
6590.2 ns, 658 and 1,126 edges after the release. At 833 ps key 0 returns
to a partition that still holds it from an earlier phase only twice, both
times in partition 1. Map 2's entry from phase 0 is revived in phase 2, but
no request of map 2's key 0 comes in that phase, and map 3's key 0 is
written over entry 0 at 4016.3 ns. Map 3's entry from phase 2 is revived in
phase 3, but no request of map 3's key 0 comes in that phase. Maps 1 and 2
also return to partition 0 in phases 2 and 3, but another map's key 0 had
written over their entries in the phase between (at 2172.9 ns and
3838.0 ns). Every other request of key 0 reaches a partition that holds no
entry of that map's key 0, so it misses as the model expects.

The length of the resets and the order of ``clk`` and ``hclk`` edges at the
release are not the cause. In every run the trace shows all 15 valid bits
set at each release, and revived entries still valid at their first probe,
well after the 256 clear cycles. Seed 2 at 833 ps gives map 1's key 0 to
partition 2 in phases 0 to 2, so it catches the mutant in phase 1 at
2107.9 ns and again in phase 2, and map 3's key 0 catches it in phase 3.
This is why the partition's bench list carries ``+test=reset_both
+seed=2``. Any seed or period can still lose the catch, because it rests on
where the hash seeds send key 0.

The trace covered the stash commands and the testbench's map seeds only.
Sign-off's mutated netlist was not traced. Its run under seed 2 at 833 ps
gives the same first four errors as the scratch copy, from 2114.571 ns, but
not the copy's fifth, at 5993.852 ns in phase 3, which was not looked
into.

Partition mutant 0 after the stash clock gates
----------------------------------------------

Release 2.2 puts the stash's valid bits behind their own clock gate. The
draw still picks their reset as mutant 0 (``rtl/hle_bank_stash.sv`` line 71,
``entry_valid[i] <= 1'b0``), but where release 2.1's mutant set all fifteen
valid bits, the inverted constant in the new mutated netlist drives one
register only. Its set term is ``cmd_entry == 4'h9``, the entry of mutant
109 (``g_entry[9].load``). A ``clk`` reset therefore sets entry 9's valid
bit in every partition and clears the other fourteen. Every listed run
passes on it::

  0,all,survived,,"rtl/hle_bank_stash.sv:71: bit 0 of a constant inverted in 'entry_valid[i] <= 1'b0;', in the logic of u_stash.entry_valid"

The mutant was applied by hand to a scratch copy of the RTL
(``entry_valid[i] <= (i == 9)``), built as ``tb/run.sh`` builds the bench
with ``--x-initial unique`` added, and with a passive trace bound into the
stash. The trace prints every write of entry 9, every probe that matches it,
and the highest entry written in each partition before each ``clk`` reset.
Every run used sign-off's start state and 833 ps. The eleven listed runs
pass on the copy, as they do in sign-off's check.

A revived entry shows only when a probe after the reset carries the map and
key that the entry held before it. The mover fills each stash from entry 0
up, so entry 9 is written only while entries 0 to 8 are valid. The tests
fall into two groups, and neither meets that condition:

* ``reset_clk``, ``reset_both`` and ``reset_release`` reuse a key across a
  reset (key 0 of maps 1, 2 and 3), but their traffic maps are half full.
  No stash got past entry 5 in the traced runs, and none of the seeds
  tried wrote entry 9. Entry 9 therefore
  comes back with the start state (map 255 and an all-ones key under
  sign-off's start), which no test map uses.
* ``marks`` writes entry 9 in partitions 1 and 2 with keys of map 1, and
  its ``rst_n`` pulse revives both. After the reset it creates map 1 again
  with a new hash seed and sends only new keys, all to partition 3, so no
  probe reaches the revived entries. This does not depend on the seed.
  ``workload``, ``updates`` and ``random`` write entry 9 under some seeds,
  but reset ``clk`` only at power-up, before any write.

Seed 2 of ``reset_both`` no longer catches the mutant although its random
stream is unchanged. As in release 2.1, key 0 of map 1 goes to partition 2
in phases 0 to 2 and is stored in entry 0 (at 442 ns in phase 0). Entry 0
is now cleared by the reset, so the UPSERT at 2114 ns in phase 1 is
answered INSERTED, where release 2.1's mutant answered REPLACED. No entry
above 3 is written in this run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 28 36

   * - Run
     - Seeds
     - Highest entry written before a ``clk`` reset
     - Result on the copy
   * - ``reset_both``
     - 1 to 60
     - 4
     - all pass, entry 9 never written
   * - ``reset_clk``
     - 1 to 60
     - 5
     - all pass, entry 9 never written
   * - ``reset_release``
     - 1 to 150
     - 5 (seeds 1 to 40 traced)
     - all pass, entry 9 never written
   * - ``marks``
     - 1 to 12
     - 14
     - all pass, entry 9 revived in partitions 1 and 2, never probed
   * - ``random``
     - 1 to 12
     - no reset after power-up
     - all pass, entry 9 written under seeds 2, 6 and 8
   * - the other eleven named runs
     - 1
     - none, or no reset after power-up
     - all pass, entry 9 written in ``workload`` and ``updates``

Sign-off's own mutated bench (``+signoff_mutant=0``) gave the same result
for ``reset_both`` seeds 1 to 3, ``reset_clk`` seeds 2 and 3,
``reset_release``, ``marks`` seeds 1 and 2 and ``updates``. With mutant 12
on, the same bench failed ``reset_both`` seed 2, as the draw's table says.

No run of the existing tests under another seed catches the mutant, so the
partition's bench list was left as it was and the bench time did not
change. ``signoff run signoff/hle_bank.toml --only lock,design,bench,mutants``
on that list (``build/so_mut``) passed the bench and the mutant bars, with
mutant 0 a survivor again::

  PASS  mutants      2 of 2 items passed, 338 s
  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  note: survivor 0 (all): rtl/hle_bank_stash.sv:71: bit 0 of a constant inverted in 'entry_valid[i] <= 1'b0;', in the logic of u_stash.entry_valid

The other survivors are 20, 24 and 96. Catching mutant 0 needs a
testbench case that, after a ``clk`` reset, probes a key that stood in a
stash entry above 8 before the reset, in a map that still sends the key to
that partition. ``marks`` comes closest, and that is a change to the
testbench, which is not part of this work.

Not run
~~~~~~~

* The other named runs were run under seed 1 only. Under it they write no
  stash entry before any ``clk`` reset, or reset ``clk`` only at power-up.
* A ``+period_ns`` of its own in a listed run was not tried, because the
  testbench would read it ahead of sign-off's and run the test off the
  design's clock.

Partition mutant 0 with the stash-after-reset case
--------------------------------------------------

Release 2.3 adds the case that the section above names. ``reset_clk`` ends
by resetting the ``clk`` domain, filling every stash entry of every partition
through a map of one row (four keys to its bucket's slots and fifteen to the
stash), resetting it again, setting the same map up with the same outer key,
descriptor and seed, and looking up each of the 76 keys, which must miss.
On the scratch copy with ``entry_valid[i] <= (i == 9)``, the case run alone
as ``tb/run.sh reset_stash`` answered HIT for entry 9's key in each
partition (``response tag 059 [HIT value 4a89b7 map 9 where 2900] does not
match ... expected [MISS ...]``), and ``reset_clk`` failed the same way. On
the RTL both pass. The case is part of ``reset_clk`` rather than a run of
its own, because the sign-off bench takes at most 12 runs. In release 2.3's
clean sign-off run the draw caught the mutant::

  0,all,caught,test=reset_clk,"rtl/hle_bank_stash.sv:71: bit 0 of a constant inverted in 'entry_valid[i] <= 1'b0;', in the logic of u_stash.entry_valid"

and the partition's bars read 93.3% (28 of 30) and 95% (19 of 20), with
survivors 19, 23 and 96.
