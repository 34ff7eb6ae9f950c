Design review
=============

The plan was reviewed against the requirements before design work began, and
again when the mover's algorithm, the key-0 rule, the map clear and the AHB row
protocol changed. The stash mark ECO, the 1.2 GHz grade, the power work of
releases 2.1 and 2.2, the update queue of release 2.3, the walk timing of
release 2.4 and the queue and current probes of release 2.5 had reviews of
their own. Each row gives the failing
case that was shown, its severity, the fix, and the test or run that covers
it. Bench runs are named by
their plusargs (``+test=NAME``). The cases ``stale``, ``read_hold``,
``reset_release``, ``reset_update``, ``crossing_clk`` and ``crossing_both``
also run inside ``updates``, ``reset_hclk``, ``reset_clk`` and
``reset_both``, which the sign-off bench runs (runs/bench_1.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two maps hold the same 5-tuple and one copy is stashed. A probe from
       the other map matched the stash on the key alone, so LOOKUP returned
       the wrong map's value and UPSERT or DELETE changed the wrong entry.
     - high
     - Each stash entry holds the descriptor index, both command channels
       carry it, and a stash hit needs both to match.
     - ``updates`` (shared key in two maps)
   * - R2
     - An UPSERT followed by lookups on every clock. Its own free response
       slot passed before the mover finished, every later slot carried a
       lookup, and the response never came.
     - high
     - A queued mover response with no free slot behind it drops
       ``req_ready`` for one cycle. The plan gives the longest
       update-to-response time.
     - ``hotflow`` (response bound under back-to-back lookups)
   * - R3
     - All lookups to one flow with an UPSERT of that flow every 16 clocks.
       The mover waited for a free cycle, its write landed after the next
       probe, and every update was probed twice.
     - high
     - The mover watches the partitions of the requests in flight and asks
       for a bubble at once when it sees no free cycle ahead.
     - ``hotflow`` (``accept_pct_hot``)
   * - R4
     - A serial cuckoo search with one READ per step could not sustain one
       insert every 16 clocks.
     - high
     - Replaced by the walk with a reserve stash entry (second review, case
       2): each step is one SWAP whose read of the next bucket rides on the
       write, the hash unit takes one key per clock, ``PATH_MAX`` is 3, and
       a map of one row skips the walk.
     - ``workload`` (``accept_pct``), ``updates`` (full map and stash)
   * - R5
     - In a map of two rows a path revisited a slot, and executing it
       backwards overwrote a live entry.
     - high
     - Each walk step swaps one slot with the reserve entry, so no entry is
       ever out of both the tables and the stash. A walk never takes a slot
       that the same insert has written, and ends when both slots of a
       bucket were written.
     - ``updates`` (two-row map), the mover's Murphi models
   * - R6
     - Keys with equal CRC-32 collided in every map, because the seed was
       mixed in after the CRC.
     - medium
     - A layer of seeded 4-bit S-boxes comes ahead of CRC-32, at the cost of
       one pipeline stage (latency 12).
     - ``updates`` (equal-CRC keys under two seeds)
   * - R7
     - With a synchronizer on ``hresetn`` the first AHB write after reset
       got OKAY and was lost.
     - high
     - ``hresetn`` is used as it arrives, on ``hclk``, and is timed as an
       AHB input.
     - ``reset_hclk`` (write in the first cycle after reset, read back),
       ``crossing_both`` (both resets in each cycle of a crossing)
   * - R8
     - The outline could not hold two partitions, the channel and the hub,
       and the hub's SRAM columns left rows without taps.
     - high
     - The outline is sized from the bottom up, with a hub of two SRAM
       columns around a logic column of at least 14 um, and the top's
       utilization taken over the hub.
     - floorplan check in CI and in ``make signoff``, and the outline in
       the plan's section RTL freeze
   * - R9
     - The power analysis added the macro power of the requirements to the
       SRAM Liberty's own clock energy.
     - high
     - The power corner reads copies of the SRAM Liberty files without
       their power groups.
     - sign-off figure ``macro_power_mw``: 7.84 mW in the partition against
       4 x 1.9 = 7.6 mW, so about 0.06 mW a macro is still counted from
       Liberty (runs/hle_bank_5.rst)
   * - R10
     - The IR budget gave the partitions more drop than they need and the
       top too little.
     - medium
     - 2.4% at power-virus power is split as 1.9% for the top and 0.5% for
       a partition.
     - IR maps of each rail at both levels from the clean sign-off run of
       commit ``de3beff``: 0.19% in the partition and 0.60% at the top
       (doc/images)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An all-zero inner key matched the empty slots of an empty bucket, so
       LOOKUP of key 0 hit, and UPSERT of key 0 wrote a slot that still
       counted as empty and was lost to the next insert.
     - high
     - Key 0 is never compared against the tables and lives only in the
       stash, whose valid bit tells it from an empty entry.
     - ``updates`` (key 0 with each opcode)
   * - S2
     - Search READs in a saturated partition cost lookup cycles beyond the
       one clock for each SRAM write that the requirements allow (92.9% for
       an insert with one move).
     - high
     - The update's own probe returns the free slot and the first victim's
       row. Each walk step writes one slot and reads the next bucket in the
       same cycle, and the displaced entry waits in a reserve stash entry
       where every probe finds it.
     - ``hotflow`` (inserts with one move into a saturated partition)
   * - S3
     - A retired map's stash entries could not be found or removed, and hit
       in the next map that reused the descriptor index.
     - high
     - MAP_CLEAR clears a map's rows in every partition and its stash
       entries. Software must clear a map before it reuses its descriptor
       or rows.
     - ``ahb`` (retire, clear and reuse a map)
   * - S4
     - Outer and descriptor rows need two AHB writes, and a lookup between
       them could use a half-written row.
     - medium
     - Word 0 is held at the port, and the write of word 1 commits the row
       in one SRAM write.
     - ``ahb`` (lookups between the two transfers)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Inserts with one move every 16 clocks into a saturated partition. The
       previous insert's PLACE landed after the next insert's probe, so
       every probe was stale and was repeated, at one clock each. Walks of
       three steps take about 24 clocks, so a serial mover cannot take one
       insert every 16 clocks at any occupancy.
     - high
     - A probe is stale only when the mover wrote one of its buckets, its key
       or its stash hit. The sustained insert rate is stated with the
       occupancy at which it holds, and measured.
     - ``hotflow``, ``workload``, ``stale`` (a stash entry cleared while a
       later update of its key is probed)
   * - C2
     - Four updates with three-step walks accepted together: the last
       response came after more than 100 clocks, against a stated 64 for
       every update.
     - medium
     - The bounds are derived from the queue depth and the longest service
       time: 72 clocks for an update that finds the mover idle, 232 with
       three ahead.
     - ``hotflow`` and ``updates`` (measured maximum)
   * - C3
     - MAP_CLEAR reached the mover ahead of an update accepted before it, so
       the update's entry survived in rows that the next map reused.
     - medium
     - The clear takes a pipeline bubble and is ordered at edge 6. A second
       clear while one runs, or bad fields, end with ERROR.
     - ``ahb`` (clear with updates in flight)
   * - C4
     - A word-1 write alone committed a stale or reset word 0, and a word-1
       read of another row returned the held word of the last one.
     - medium
     - Word 0 is held with its address. Word 1 commits or reads only for the
       same row, and ends with ERROR otherwise.
     - ``ahb`` (unpaired word-1 accesses), ``read_hold`` (word-1 read after
       ``hresetn`` and a counter read)
   * - C5
     - A stash hit's value was taken two edges after the compare, so a SWAP
       in between returned the next victim's value.
     - medium
     - No change. The two channels never meet at the command register, so
       no SWAP can change the entry between the compare at C+1 and the
       value's register at C+2. The plan states the argument.
     - ``updates`` (lookups racing walks), mover model
   * - C6
     - STASH_WRITE in a saturated partition took a bubble, though it writes
       no SRAM. Each update's response takes a free slot, which costs one
       clock when lookups fill the pipeline.
     - medium
     - An update with SRAM writes pays for its response slot within its
       own allowance. Updates without SRAM writes (stash operations,
       NOTFOUND, FULL) still take one clock for their response and, in a
       saturated partition, one for a stash command. This is listed as a
       known limit.
     - ``hotflow`` (``accept_pct_hot``)
   * - C7
     - An UPSERT with NOMAP accepted after a walking UPSERT was answered
       first, against the stated order of update responses.
     - medium
     - Only updates that find their map are ordered. NOMAP and BADOP are
       answered at 12 clocks.
     - ``updates``
   * - C8
     - A large map clear held every later update, and with four waiting,
       every lookup.
     - medium
     - Stated in the interface. Software clears maps at quiet times.
     - ``ahb``
   * - C9
     - ``req_ready`` and ``resp_valid`` could be 1 for two clocks after
       ``rst_n`` fell, and a synchronizer reset by ``hresetn`` could refuse
       the first transfer after it.
     - low
     - ``rst_n`` now sets its synchronizer asynchronously, so the engine is
       in reset at once, and the ready flag's synchronizer has no reset.
     - ``reset_clk``, ``reset_hclk``, ``reset_release`` (first request
       taken at exactly edge 260), ``reset_update`` (``rst_n`` in each cycle
       of an update's pass), ``crossing_clk`` and ``crossing_both``
       (``rst_n`` alone and with ``hresetn`` in each cycle of a crossing)

Stash high-water mark ECO
-------------------------

The plan of the metal-only ECO of release 1.3 (section Stash high-water
marks) was reviewed twice against the requirements before its layout was
built. E1 to E5 are the first review's findings and M1 to M5 the second's.
The ECO's stage, configuration and checks left the build in release 2.0,
which has the marks in its RTL. The ECO's tests below ran in its build, which
``make signoff`` still makes on commit ``61692b8``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released testbench reads 0x0150 as an unmapped address and
       expects ERROR. With the marks mapped the read ends with OKAY, so the
       ``ahb`` run, and the gate simulation, coverage and mutants with it,
       fail.
     - high
     - The testbench patch moves the unmapped probe to 0x0160 and adds
       0x0150 and 0x015C to the read-only registers whose writes must end
       with ERROR.
     - The patched testbench's ``ahb`` run passes on the patched RTL and
       fails on the released RTL (runs/stash_mark_bench.rst).
   * - E2
     - Every spare gate, tie cell and tie net is dont-touch, and the
       database refuses to change a pin of a dont-touch instance or net, so
       the first edit of a spare was refused.
     - high
     - The ECO stage lifts dont-touch from each spare and tie net that it
       edits and sets it again on every spare and tie net before it saves.
     - The connect step's log lists each lifted and restored dont-touch,
       and the spare check of the ECO's final layout finds every spare and
       tie net dont-touch (``make stash-mark-final-check`` on commit
       ``61692b8``).
   * - E3
     - A detailed route of the whole block also moves neighbouring nets and
       clock trunks, which moved slack by up to 7 ps, against a flat hold
       margin of 10.4 ps.
     - high
     - Only the changed nets are routed, with every other net held as
       special wiring in a scratch session and the new wiring spliced back.
       A goal holds ``nets_rerouted`` to the patch's count.
     - The ECO's frozen figures and hold at FF, top and flat, against
       release 1.2's (runs/release_1_3.rst).
   * - E4
     - A cluster has one AO21, AO22 and OA21 and two flip-flops with only QN
       and no reset, so the patch needs cells from many clusters and long
       nets from x1 drivers.
     - medium
     - The plan's table counts the patch's cells by kind against the free
       spares near the anchors. The ECO stage places gates by wire length
       and puts a spare buffer or inverter pair on every net over 40 um.
     - The table in the plan, the ECO's sign-off (slew, capacitance, setup
       and hold), and the patch's own reports of its paths and nets.
   * - E5
     - No record held release 1.2's final DEF hashes, and an ECO design
       file in ``designs/`` would change a released file.
     - medium
     - ``eco/stash_mark/start.sha256`` holds both levels' hashes, the ECO
       stops on a difference, and the ECO's files live under ``eco/``
       with only its configuration in ``signoff/``.
     - The ECO's start check in ``make signoff`` on commit ``61692b8``, and
       an empty ``git diff 919c41c`` over the files of release 1.2 at that
       commit.
   * - M1
     - The patch loads existing nets (the occupancy registers' and the
       copied address's QN, the read register's D, a reset buffer). The
       first layout lost 190 ps on the counter read path, from 166 ps of
       slack to -35 ps at SS, because the copied address's flip-flop drove
       four new loads and the counter value passed an inverter and a NAND2.
     - medium
     - The counter value passes one OA21x2, the copied address bits and the
       table flag each take one load, kept beside their flip-flop, and the
       sign-off times every endpoint.
     - The ECO's sign-off and flat timing, and the patch's setup report
       (runs/release_1_3.rst).
   * - M2
     - If the read register held its value through D, the mark term, which
       depends only on the copied address, could change a read in flight
       while the ``hclk`` side samples it.
     - medium
     - None needed: the register is loaded only through its clock gate,
       while a counter or table read is taken. The plan says so.
     - ``equiv`` against the patched RTL, and the ``marks`` run.
   * - M3
     - A net that only loses a pin (a used spare's tie, the read register's
       old D net, address bit 4) would keep its old wire on the reused pin
       and short it.
     - low
     - Every net that gains or loses a pin counts as changed, loses its
       wires and is routed again.
     - The routing and LVS checks of the ECO's sign-off, and the frozen
       check's count of rerouted nets.
   * - M4
     - An occupancy read waiting when ``rst_n`` falls can end with OKAY and
       the count from before the reset, after the reset has ended, while
       the mark then reads 0.
     - low
     - The interface limits the guarantee to occupancy reads taken after
       the clear that follows the last reset.
     - The interface text, and the ``marks`` run's reads after the clear.
   * - M5
     - The plan's table pooled clusters that lie 39 to 52 um from the
       occupancy and read registers.
     - low
     - The table separates the anchors and says that the patch reaches
       further, with repeaters on long nets.
     - The table of release 1.3's plan and the ECO stage's list of each
       build on commit ``61692b8``.

1.2 GHz speed grade
-------------------

The plan of release 2.0, which implements both levels again at 833 ps in
release 1.3's outline and pins with the stash marks in the RTL, was reviewed
once against the requirements and the released project. Its S1 to S5 are
distinct from the second review's S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The floorplan check holds the hub to 54.0 +/- 1.5%, at most
       8,392 um2 of its 15,120 um2. Release 1.3 placed 55.3%, and the marks
       add 66 cells, which left about 20 um2. A register on ``mv_key``
       (104 flip-flops, about 38 um2) gives 55.62%, and a lookup stage at
       the top 55.74%, so the top's check fails in the clean run, the only
       place where it ran.
     - high
     - The plan states the hub's area budget and takes fixes that cost no
       area first (SLVT on the same footprint, placement, skew with a
       written reason), then narrow registers, then wider ones paid for by
       spare kinds that release 1.3 left unused. The top's floorplan check
       joins CI. The top placed 55.1% at 833 ps with no register added.
     - The top's floorplan check in CI and in the clean run
       (55.1% of the hub in the clean run of commit ``d8ce4aa``), and the plan's
       section Hub area budget against the placed hub.
   * - S2
     - A register on ``mv_`` would put a mover command on a partition in
       the same cycle as a lookup, which the partition interface forbids. A
       stage in edges 0 to 10 would land every bubble one cycle off, so
       each SRAM write would cost two lookup clocks, and the hot-flow run
       would measure about 91% against its bar of 99.9%.
     - high
     - None needed, because release 2.0 added no stage. The plan (section
       Adding a pipeline stage) puts any stage in edges 0 to 10, on ``mv_``
       or ``mvr_`` or in the mover's hash first into the timing table, then
       into the pipeline model, then into the RTL, and a lookup stage after
       edge 11.
     - ``hotflow`` at 833 ps (``accept_pct_hot``
       99.981% in the clean run) and ``make model``, with the
       pipeline and the latency of 12 clocks unchanged.
   * - S3
     - Both design files gave ``clk`` a ``period_ns`` of 0.943, which
       sign-off passes to every bench run. The workload on the final netlist
       would run at 943 ps, and the power check fails a workload whose main
       clock is slower than the signed-off period, at both levels.
     - high
     - ``period_ns`` and ``target_ns`` of ``clk`` are 0.833 in both design
       files, the constraints set the period once, and each configuration
       has a period goal of at most 0.833 ns. ``hclk`` stays at 2.5 ns.
     - The power check at both levels in the clean run, with the workload
       at 833 ps (9.30 mW in the partition,
       69.3 mW for the whole block).
   * - S4
     - ``make signoff`` signed off the ECO's configuration, and flat timing,
       the SLVT share, the scan shift, capture and ScanDEF checks, the
       hand-off views, the layout picture and a CI step read the ECO's
       build. With the marks in ``rtl/`` the ECO's patch no longer applies,
       so each of them would fail without its input.
     - medium
     - Every such consumer reads the top's own build, and ``make signoff``
       signs off ``hle_bank`` and ``mullite_hle``. The ECO's files and
       configuration left the tree and are kept at commit ``61692b8``.
     - ``make -n signoff handoff`` on a fresh clone, then the clean run
       (SIGNOFF PASS at both levels, every own check passing).
   * - S5
     - The integration notes publish each top pin's layer and place, and
       each ``pt_in`` bit faces its ``pt_out`` bit. With 335 ps left inside,
       a move of ``pt_in_data[k]`` by 1 um would meet the block's budget
       while the parser's wire missed, so the block would no longer drop
       into the cluster.
     - medium
     - Every top pin keeps release 1.3's name, layer, shape, edge and order
       through a committed pin list, which the floorplan check compares
       with the placed and the final top. A pin path that misses stays on
       the open list.
     - The floorplan check's ``pin_list`` in CI and in the clean run, and
       ``make pin-fault``, which passes only when the check fails on a copy
       with ``pt_in_data[7]`` moved by one track.

Review of release 2.0's changed plan
------------------------------------

The plan as changed for release 2.0 was then read once more against the
requirements alone, by a reviewer who had no part in it, for faults in the
changed budgets, the area, the power and drop at 833 ps, the mover's bubbles,
the pins and the freeze. Five faults came back.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Each SRAM counts 1.9 mW or 1.1 mW, the specification's figures at
       1.06 GHz. At 1.2 GHz they would be 2.15 mW and 1.25 mW, so the
       drop that sign-off reports leaves out about 1.0 mW in each partition
       and 0.7 mW at the top.
     - medium
     - The locked limits carry the specification's figures and sign-off
       uses them as they stand. The plan's section Power gives, as an
       estimate, each level's drop with the SRAMs' share scaled by
       1.2 / 1.06.
     - The drop of the clean run and the scaled estimate in the plan
       (1.22% on the worst rail at 1.25 times the power, 1.32% with the SRAMs scaled).
   * - T2
     - The plan said the top registers ``lkr_`` and ``mvr_`` directly and
       needs 100 to 150 ps on its side of the boundary, yet the trial had
       22 endpoints failing from the partitions' pins to the result
       register.
     - medium
     - ``mvr_valid`` enables the victim key and the other result registers
       through a fanout tree, 657 ps on the top's side after placement in
       the trial. The plan now says so. The split of 300 ps each side
       stays, since it budgets each level's own timing, and flat timing
       times the real paths.
     - Flat timing at SS and FF in both modes in the clean run
       (setup +30.7 ps at SS, hold +10.1 ps at FF).
   * - T3
     - Taking the plan's 91% for two lookup clocks per write, and the
       mover bench's 1.021 lookup clocks lost per write, one insert with
       one move every 16 clocks would accept 99.70% of the stated rate,
       below the bar of 99.9%.
     - medium
     - None. The bar is measured, not derived: the bench's hot-flow run
       drives a saturated partition with new keys to 75% and counts
       accepted requests against clocks less SRAM writes.
     - ``hotflow`` in the clean run at 833 ps (100.0% in release 2.3's).
   * - T4
     - The freeze was said to follow placed timing at 833 ps, yet the
       placed top had -51.5 ps, 6.2% of the period, above the aim of 5%.
     - low
     - The plan states the criterion that was used, timing after the
       clock tree's repair at both levels, and the placed miss with the
       paths behind it.
     - The trial record in runs/ (release 2.0, baseline and trial).
   * - T5
     - Paths from the SRAMs are timed with the kit's typical view plus a
       10% derate, which is no slow-corner figure, and the plan did not
       mark their slack as an estimate.
     - low
     - The plan marks slack on SRAM paths as an estimate and gives the
       derate as the project's margin. The kit has no slow SRAM view, so no
       run can scale it, and the limit stays listed.
     - None beyond sign-off with the derate. Listed in the README's known
       limits.

Review of release 2.1's power recovery
--------------------------------------

The plan's section Power recovery at 1.2 GHz was reviewed against the
requirements before the levers were tried (P1 to P4). Once the top's RTL held
a partition's probe fields at zero, the changed plan was read once more
against the requirements alone, by a reviewer who had no part in it (P5 to
P10), and again by another once the bus's second register held the
complement of its data (P11 to P13).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The SRAMs are timed on the kit's typical view with a 10% derate, 240 ps
       from clock to data, while a read at SS would take about 297 ps. The
       compares behind the reads showed +130.9 ps, about +74 ps real, and
       sizing them down to +20 ps would leave about -37 ps at a real slow
       corner with every report passing.
     - high
     - Power recovery holds every cell between an SRAM's outputs and the
       registers, and between the registers and an SRAM's inputs, at both
       levels. ``make sram-paths`` fails when the worst path from or to an
       SRAM falls more than 5 ps under release 2.0's in the flow's timer.
     - ``make sram-paths`` in the clean run of release 2.1: 294.4 and 175.4 ps
       from and to the SRAMs in the partition, 167.5 and 126.7 ps at the top,
       against release 2.0's 278.9, 151.8, 153.0 and 91.6 ps; ``make
       sram-paths-fault`` fails both levels on a 15 ps shorter period.
   * - P2
     - The top's room was counted from its own slack (+42.0 ps), but the flat
       timing read +30.7 ps, so a boundary path sized to +20 ps by the top's
       timing would leave about +8.7 ps flat and pass unnoticed. The
       partition's boundary cells see 300 ps budgets.
     - high
     - The top's repairs and recovery keep 30 ps in the flow's timer, which
       read 7.4 ps less than the top's sign-off. The partition's recovery
       holds its cells between the ports and the registers. The flat timing
       script fails below +20 ps.
     - Flat timing in the clean run of release 2.1 (setup +25.1 ps at SS,
       hold +7.5 ps at FF) and ``make flat-fault``, which fails the bar on a
       period 15 ps shorter (+15.7 ps on release 2.0's layouts).
   * - P3
     - The bus cannot move to M5 or M7: M4 and M6 run east-west, M7 carries
       the top's grid over the partitions, and the channel has no rows for
       repeaters.
     - medium
     - The bus stays on M4 and M6. Its crossing buffers were made smaller
       where the slew allows (BUFx2 at ``pt_in``, BUFx6f at ``pt_out``).
     - ``make bus-layers`` on the final top of release 2.1: 84% of the
       ``pt_in`` and 91% of the ``pt_out`` crossing wires on M4 and M6, and
       at most 225 and 282 ps of slew at their ends at SS against 320 ps.
   * - P4
     - A bus register at the channel's west end fails the channel rule and
       the spares' reach, and turns its input into a hold case of about 2,300
       buffers.
     - medium
     - Both bus registers stay in the hub, beside their crossing buffers at
       its edges, dealt over the same columns. The top is legalized with
       every cell but the bus's port buffers fenced into the hub, after a
       trial in which crowded cells spilled into the channel's ends.
     - The floorplan, pin and spare checks of the placed and final top in
       the clean run of release 2.1 (1,152 bus buffers and no other cell in
       the channels, reach 12.7 um); hold cells 513 and 3,280; the top's drop
       map, whose worst point is now at the hub's east edge (5.81 mV, 0.83%),
       within 1.9% but above release 2.0's 5.55 mV.
   * - P5
     - A mutant that removes the zeroing of the probe fields changes nothing
       at the block's ports, so the top-level testbench cannot kill it, and
       the claim that the partition reads the fields only with ``lk_valid``
       was stated, not checked.
     - high
     - An assertion at the top checks the zeros in every cycle. A copy with
       ``lk_key``'s gating removed fails the ``workload`` run at it.
       ``make probe-fields-proof`` proves by equivalence in both directions
       that the partition ignores the fields while ``lk_valid`` is low, and
       ``make probe-fields-fault`` shows it failing on a copy that reads
       ``lk_update`` without ``lk_valid``. The RTL freeze of release 2.1 is
       in section RTL freeze.
     - The ``workload`` run on the copy without ``lk_key``'s gating fails at
       the assertion; ``make probe-fields-proof`` in ``make signoff`` of the
       clean run; the mutant check of both levels passed with release 2.0's
       survivors.
   * - P6
     - The plan did not say whether the zeros come from registers (191 um2,
       which the hub has no room for) or gates, and its saving of one
       partition in four overstates it: a field bit toggles 0.22 times a
       clock instead of 0.5, not 0.125.
     - medium
     - The zeros come from 524 AND gates behind the shared register. The
       plan gives the toggle rate. The trial sign-off put the saving at
       0.028 mW in each partition.
     - The top's floorplan check (starting utilization 54.4%) and the power
       breakdown of the clean run: the request and its fanout fell from
       0.651 to 0.443 mW at the top, and a partition's port buffers from
       0.066 to 0.037 mW.
   * - P7
     - BUFx6f ``pt_out`` crossing buffers spread over three columns come close
       to the slew that failed with four columns of BUFx6f port buffers
       driving ``pt_in``, and a repair could size them up unseen.
     - medium
     - The ``pt_out`` register and the cells before its crossing buffer move
       beside it, so the crossing buffer drives only the wire. The recovery
       holds the crossing buffers, and the slew repair on the extracted wires
       may size them, as it did in release 2.0.
     - The electrical check of the clean run of release 2.1 (every slew
       within its limit) and the crossing wires' slew in the release
       record.
   * - P8
     - The partition had no stated recovery margin, and the direction of the
       top's 7.4 ps offset was unclear: read the other way, the flat timing
       would be 11.3 ps.
     - medium
     - The partition's recovery keeps 45 ps in the timer of the clock tree
       stage, and the plan says that the flow's timer reads less slack than
       sign-off. The top is sized on the views of the finished partition.
     - Setup at sign-off in the clean run of release 2.1: +149.3 ps in the
       partition, +32.7 ps at the top and +25.1 ps flat.
   * - P9
     - The SRAMs' own clock buffers move the SRAM clocks, which the bound on
       the data paths does not cover, and hold at the SRAM pins rests on the
       typical view too.
     - medium
     - The SRAM path check runs on the final layouts of every change. It
       failed the partition's BUFx4 SRAM clock buffers, whose 101 ps clock
       slew cost the paths from the SRAMs 17.5 ps, and those buffers went
       back to BUFx12f. Sign-off's hold at FF covers the SRAM pins with the
       derate.
     - ``make sram-paths`` on trial 9 and on the clean run of release 2.1
       (runs/, release 2.1 trials); hold at FF +4.5 ps in the partition and
       +8.5 ps at the top.
   * - P10
     - The power accounting mixed 35.9 mW of SRAMs with 37.2 mW, and the scan
       section still said the top's hold repair keeps to buffers.
     - low
     - The plan says that 1.25 mW of the 37.2 mW is the switching of the SRAMs'
       output nets, and the scan section gives the delay cells.
     - The plan's sections Power recovery at 1.2 GHz and Scan and clock
       gating.
   * - P11
     - Without the inverter, the first bus register's x1 output drives the
       hub's 80 um to the second register, and no scan flip-flop size is
       open to the repairs, so the slew repair adds a buffer there and the
       saving comes from the ``pt_out`` side alone.
     - medium
     - The plan counts the saving as the inverters' own power and their
       input nets', net of what the repair adds, and the trial record gives
       it per side.
     - The release record: 566 repair buffers, 1.14 mW, on the first bus
       registers' outputs, and the top's own cells at 23.2 mW against 26.5 mW.
   * - P12
     - The RTL freeze listed three commits and declared the freeze on a trial
       that still had the inverters.
     - medium
     - The RTL freeze names the fourth commit and moves the freeze to it, on
       the trial that has it. The testbench compares the bus's outputs with
       its inputs two clocks earlier, which kills a mutant that drops either
       inversion.
     - The RTL freeze in the plan; a copy whose second register drops the
       complement fails the ``workload`` run (pass-through
       output differs from the input two clocks before); the bench and
       mutant checks of the clean run.
   * - P13
     - The bus's 59% did not add up from the three figures given, the count
       of 1,067 inverters left 85 paths unexplained, and the 0.90 mW counted
       the switching of nets that remain.
     - low
     - The plan gives the bus's 15.6 mW with the cells between the figures,
       says inverter or buffer, and counts the saving without the driven
       nets.
     - The plan's section Power recovery at 1.2 GHz.

Review of release 2.2, the partition's SRAM nets
------------------------------------------------

The plan's section The partition's SRAM nets (release 2.2) was reviewed
against the requirements and release 2.1's routed partition with its
activity before the levers were estimated (Q1 to Q3). The changed plan was
then read against the requirements alone by a reviewer who had no part in
it (Q4 to Q9), and again by another once the idle registers and the stash's
compare cells were added to the levers (Q10 to Q13).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - All 512 read data nets drive the victim multiplexer, whose select
       sits on table 0 slot 1 about 86% of the time. With the SRAMs in
       facing pairs, 128 multiplexer nets would cross 56 um between two
       logic columns at about 14 fF each, so the floorplan's 0.16 mW falls
       to about 0.07 mW, and a west-facing SRAM in R0 puts bit k at the
       mirrored height.
     - high
     - The read data floorplan is not a lever of this release. A later one
       counts every net between the columns, places west-facing SRAMs in
       MX and holds the victim select on lookups.
     - The lever estimates record of release 2.2 (runs/), which gives the
       victim multiplexer's nets and the reason the floorplan was left.
   * - Q2
     - The SRAM model drives ``rd_out`` to X in every clock without
       ``ce_in``, and the two-state workload run makes it 0. In
       ``u_table0_slot0`` 1,972 enabled clocks give 159,290 read data
       transitions, so 78 to 81% of the 0.293 mW is the return to 0, and a
       change to when an SRAM sees ``ce_in`` could move the figure by up to
       0.23 mW with no power saved.
     - medium
     - The plan marks the read data figure as an estimate resting on the
       model's idle output. The levers are those that save power in the
       hardware, the chip enables keep release 2.1's clocks, and every
       saving is also given with ``rd_out`` held while ``ce_in`` is low.
     - The lever estimates record (read data 0.293 mW, 0.063 mW with
       ``rd_out`` held, from a workload run on a scratch copy of the model);
       ``make sram-enables`` on the release's RTL.
   * - Q3
     - Release 2.1's trial 9 used BUFx4 SRAM clock buffers and failed the
       SRAM path floors at 261.4 and 137.3 ps with 101 ps of clock slew, so
       release 2.0's 0.024 mW for them is not there to count.
     - low
     - At most BUFx8 is counted (about 0.012 mW), measured together with the
       x0.5 compare cells, which spend the same margin on the same path.
     - ``make sram-paths`` on the estimate's swaps (291.7 and 191.8 ps with
       both) and on the release's partition.
   * - Q4
     - A WRITE of key K is followed by a reset. If ``write_row`` loaded zero
       only from the clear's own state, the clear's first write of row 0
       would take K; if it loaded zero at every reset edge without a write
       behind it, the write data would change without a write.
     - high
     - The clear writes row 0 in every clock while ``rst`` is held, so
       ``write_row`` loads zero at every edge with ``rst`` high, and each
       such edge starts a write. The plan says when the clear starts.
     - ``make write-data-proof`` from reset; ``make write-data-fault`` with
       a copy without the load at reset; the ``reset_both`` and
       ``reset_clk`` runs with both assertions.
   * - Q5
     - The plan gave no figure for any lever, and the write data's saving
       ranged from 0.09 to 0.19 mW with the supply and the command
       register's loading left open.
     - medium
     - Each lever is estimated on release 2.1's final partition at TT
       (0.7 V) before it is built, with the workload's rates.
     - The lever estimates record: 0.1611 mW for the chosen set.
   * - Q6
     - "The SRAMs' clocks keep release 2.1's timing exactly" cannot hold
       with smaller SRAM clock buffers and a rebuilt tree, and the SRAM
       path floors bound only the worst slack.
     - medium
     - The plan claims the same clocks of the chip enables and ungated SRAM
       clocks, and gives the floors in ps with their reference release;
       hold at the SRAM pins is sign-off's at FF.
     - ``make sram-enables``; ``make sram-paths``; sign-off's hold at FF.
   * - Q7
     - A clock gate in each spare cluster breaks the spare rules: its pins
       are neither tied nor open, the count of 16 cells a cluster changes,
       a dont-touch gate would stop the tree builder, and a metal-only
       change that takes a spare flip-flop must open the gate as well.
     - medium
     - The lever was built with the gate in each cluster, the spare checks,
       the spare map and a step for the metal-only change, and then
       dropped: sign-off's timer takes a gate whose enable is tied low as
       closed in every mode and left the 9 scan inputs behind the gated
       flops unconstrained, and the gates saved at most 0.010 mW. The
       spares keep release 2.1's ungated clock, cells and checks.
     - Trials 1 to 1c, A and B of release 2.2 (runs/, release 2.2 trials)
       with sign-off's constrained check; the floorplan and spare checks
       of the release run.
   * - Q8
     - A bounded proof shallower than the 256 clocks of the clear would pass
       the PLACE fault copy, the masked write data hide the data between
       writes, and the first assertion was never shown failing.
     - medium
     - The write data are proved without a bound (PDR) on the partition
       alone, in every clock after a clock with ``rst`` high, both the row
       of each write and the hold between writes. Outputs, enables and
       addresses are proved against release 2.1 by sequential equivalence
       both ways. An undecided proof fails.
     - ``make write-data-proof``; ``make write-data-fault`` (the PLACE copy
       fails at 258 clocks, the copy without the reset load at 2, the
       every-command copy at the hold rule at 258, and the testbench's
       assertions fail the first and the last).
   * - Q9
     - The sections Partition interface, Power recovery at 1.2 GHz, Spare
       cells and RTL freeze still described release 2.1.
     - low
     - Each names the release 2.2 change.
     - The plan.
   * - Q10
     - ``write_row`` has no counterpart in release 2.1. From a start state
       whose command register holds a SWAP and whose ``write_row`` differs
       from its row, release 2.2 writes one row and compares another, so a
       proof from any start state cannot end equal.
     - high
     - The write data are proved on the partition alone from a clock with
       ``rst`` high, which needs the fact that ``write_row`` holds the
       command register's row whenever that register holds a write. The
       equivalence proof ties both sides' write data to zero. It was still
       undecided on ``read_compare`` and ``read_tables`` behind the SRAM
       stage's gate, which went back on the free clock.
     - ``make write-data-proof``.
   * - Q11
     - The stash's match register, gated by a probe or a held match, has no
       ``rst`` in its enable, so in a four-state run it stays X after reset,
       where release 2.1 cleared it.
     - medium
     - The enable is ``rst``, a probe or a held match.
     - The four-state reset check of the final netlists; the write-data
       proof.
   * - Q12
     - ``read_compare`` and ``read_tables`` keep their value after a probe
       with no command behind it, where release 2.1 returned them to zero,
       so the enable is not the condition under which they change.
     - medium
     - The two registers stay on the free clock, because the equivalence
       checker could not relate their held values to release 2.1's.
     - ``make write-data-proof``; the RTL of release 2.2.
   * - Q13
     - The section Spare cells still said that the spare flip-flops take the
       ungated clock and that a cluster has 16 cells, and gave no step for
       opening the gate in a metal-only change.
     - low
     - As for Q7: the section keeps release 2.1's text, and the lever
       table says why the gates were dropped.
     - As for Q7.

Review of release 2.3, the update queue
---------------------------------------

The plan's changed sections on the mover, the cost of updates and the
responses (the running update out of the queue, the response queue of six,
the two counts, the bound behind four updates, the map clear's length and the
rate statement) were read against the requirements alone by a reviewer who
had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Three walks of three steps in a row, at one insert every 16 clocks,
       start at edges 15, 47, 79 and 111, so the fourth waiting update is
       accepted at 96 and ``req_ready`` stays 0 from 97 to 111. Taking the
       running update out of the queue buys about 21 clocks of start delay,
       and nothing in the plan shows that such runs are absent up to 75%.
     - high
     - The rate is measured, not derived: the hot-flow run drives random
       keys to 75% and fails on a run of four or more cycles of
       ``req_ready`` at 0 and below 99.9%, and twelve seeds were run.
     - ``hotflow`` in the clean run, and seeds 1 to 12 at 833 ps in the
       release record.
   * - U2
     - The running registers and two more response entries are not in the
       hub's area budget, which had about 60 um2 left in release 2.0.
     - high
     - The change was synthesized and placed before it was taken: the
       running update keeps only its partition, map, tag and choice bits in
       new registers (the rest already stands in the command register, the
       victim hash and the working response), and the top placed 55.1% of
       the hub against the bound of 55.5%.
     - The floorplan check of the placed top in the clean run.
   * - U3
     - The hot flow's bar of 99.9% allows about 1.3 lost clocks, while a
       stash command, the unused bubble of a walk that ends in the stash
       and a probe sent again each cost a clock that the writes field does
       not count, and "a lookup in every other clock" reads as alternate
       clocks.
     - medium
     - The lookups fill every clock between the inserts. The plan names
       the uncounted costs and requires them to stay rare in this run,
       which the run's bar then measures.
     - ``hotflow``.
   * - U4
     - A map that fills a partition's stash leaves no reserve entry for the
       walks of another map there, so a 64-row map's inserts can end with
       FULL at 50%. The lowest FULL at 128 rows was 73.3%, not 66%.
     - medium
     - The rate statement holds for a map whose partitions' stashes are
       free for it, and the known limits give 66% and 73% for 256 and 128
       rows.
     - The model's self-test (``tb/run.sh model``), which reports the first
       FULL for each map size.
   * - U5
     - With the running update out of the queue, "when nothing is ahead of
       it" would ask the edge-6 bubble during a walk, and a map clear that
       waits only for queued updates would run under the running walk.
     - medium
     - "Ahead" includes the running update, for the edge-6 bubble and for
       the map clear's start. The bubbles land where they did: with the
       response queue as deep as the mover's queue, every bench run and
       twelve hot-flow seeds gave release 2.2's trace of ``req_ready``,
       the bubbles, the mover's commands and the responses cycle for cycle.
     - ``updates``, ``stale``, ``random``, ``ahb`` (map clears under
       traffic) and ``hotflow``.
   * - U6
     - Three NOTFOUND responses queued just ahead of an update delay its
       response slot, so "finished updates ahead add nothing" is wrong.
     - low
     - A finished update ahead adds at most its response slot, which passes
       while the later update is served. The bounds hold (about 51 clocks
       in that case against 72).
     - The bench's bound checks of 72, 232 and 282 clocks in every run.


Review of release 2.4, the mover's walk timing
----------------------------------------------

The plan's changed sections on the mover, the cost of updates, the
responses, the hub area budget and the known limits (the two-stage victim
hash, the earlier bubbles of walk steps, of a walk's last SWAP and of a
PROBE sent again, the service bound of 33 clocks and the rate statement)
were read against the requirements alone by a reviewer who had no part in
them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Five of 1,000 random 64-row fills to 75% and 47 of 100 seeds of the
       walk run fail the rate, so a run of 100 fills fails on about 39% of
       its seeds. The rate of the requirements is not met in every case.
     - high
     - None in this release: the fifth queue entry that removes the misses
       in these runs puts the hub over its budget. The miss stands in
       signoff/pending with its figures, and the plan's Known limits and the
       interface state the rate with it.
     - The fill run (``make hotfill``) and the walk run, outside and inside
       sign-off.
   * - W2
     - After a three-step walk that ends in the stash, the last SWAP's
       bubble lands before an update that arrives later is ready, and the
       bubble is lost.
     - medium
     - The last SWAP asks for its bubble only when an update whose probe has
       returned waits behind it and no map clear is pending, and that update
       is ready when the bubble lands. The arming at the walk's end asks for
       no second bubble when one is on its way. The plan says so.
     - The walk run and the fill run, which allow one clock for each walk
       that ends in the stash.
   * - W3
     - A bubble asked for 8 cycles ahead cannot see whether the landing
       cycle would have been free, so every command seems to cost a bubble
       even where lookups spread over the partitions.
     - medium
     - The plan states that a walk step's bubble is always asked for, since
       every step writes an SRAM and pays its clock, and that a first
       command's bubble is asked for only after four lookups in a row to
       its partition.
     - The workload run's rate (104.3% on release 2.4's clean run).
   * - W4
     - Under the plan's own timing the walk run's eight walks never fill the
       queue, so its 47 failing seeds must have a cost that the plan does
       not name.
     - medium
     - The known limit names the second probe of a queued update whose
       bucket a walk ahead wrote, 8 clocks of the mover and one lookup clock
       that the runs do not allow for, as seen in the traces of failing
       fills.
     - The fill and walk runs' figures in the record of release 2.4.
   * - W5
     - The section on adding a pipeline stage says the bubbles and the cycle
       model are release 1.0's, though the hash and three asking points
       changed.
     - medium
     - The section names release 2.4's change. The pipeline model takes the
       one-cycle hash of its count and passes ``make model`` (4,900,024
       states).
     - ``make model``.
   * - W6
     - The rule that ends a walk when both slots of a bucket were written
       could fire at the third step, since steps 1 and 3 write the same
       table.
     - low
     - None: the rule is tested only before a further step, and no step
       follows the third while ``PATH_MAX`` is 3, so it cannot fire there.
     - The updates run's walks of three steps.
   * - W7
     - A response queued behind another can wait about 17 clocks for a free
       slot, not 13.
     - low
     - None: the bounds keep more than 40 clocks of margin (57, 188 and 229
       against 72, 232 and 282).
     - The bench's bound checks in every run.
   * - W8
     - The fifth entry's cost is given as about 300 um2 and, in release 2.3,
       as 181 um2.
     - low
     - The plan gives the measured 287 um2 of release 2.4's placement.
     - The record of release 2.4.

Review of release 2.5, the mover's queue and current probes
-----------------------------------------------------------

The plan's changed sections on the partition's result index, the mover, the
cost of updates, the responses, the hub area budget and the known limits
(probes kept current through the walk ahead, the queue of five and the
response queue of seven, the bounds behind five updates and the map clear's
length, and the hub at 57.6%) were read against the requirements alone by a
reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan took a written victim only from a walk's later steps. An
       insert ahead that WRITEs a new key into the entry's empty victim
       slot, or a replace that WRITEs a new value into it, would leave the
       entry's victim stale, and its first SWAP would lose that key or undo
       the replace.
     - high
     - The plan was narrower than the design: every write of the victim
       slot with a key other than zero (WRITE, PLACE, a SWAP after the
       first) gives the entry the new victim. The plan states it. A copy
       that takes the victim from walk steps alone fails the check with 6
       starts unlike, and the testbench with it.
     - ``make probe-track``, ``make probe-track-fault`` (copy
       ``walk-victim``).
   * - V2
     - The floorplan check's band for the top is moved to 57.6 +/- 1.5%,
       so it passes by construction, where release 2.4 held the hub to
       54.0 +/- 1.5%.
     - high
     - Kept. The outline stays as fixed at RTL freeze from 54% starting
       utilization, with the die at its limit. The band of 1.5% is the
       project's, and the check states the repaired design's figure, so it
       still fails a placed design that drifts from it. Placement, routing
       and sign-off close at 57.5%.
     - The floorplan check of the placed top in the clean run.
   * - V3
     - Commands that fire between the entry's push at edge 6 and its
       probe's return at edge 11 write after the probe's read at edge 8.
       The plan said only that the mover holds a command for one cycle.
     - medium
     - The plan states what the entry records in that window (four bits of
       written slots, and a written victim in its victim register) and how
       the returning probe is merged with them.
     - ``make probe-track`` (starts whose probes returned after such
       writes), ``make probe-track-fault``.
   * - V4
     - With the other partitions taking every lookup, finished updates'
       responses drain one free slot about every 13 clocks, so an update
       accepted with the mover idle but five responses queued is answered
       after about 65 clocks or more, against a derivation that assumed an
       empty response queue.
     - medium
     - An update counts as ahead from its acceptance to its answer, so the
       72-clock bound is for an update with none unanswered, as the
       testbench's bound checks take it. Each finished update ahead adds at
       most 13 clocks (six ahead: 103 clocks, within 232 and 282). The plan
       and the interface say so.
     - The testbench's bound checks of 72, 232 and 282 clocks in every run.
   * - V5
     - A MAP_CLEAR written right after another is acknowledged would wait
       for the first and overrun its stated length, and "done" was not
       defined.
     - medium
     - None to the design: the mover takes a clear only when none is
       pending, so the second write is acknowledged once the first has
       ended and its length counts from there. "Done" is the update's last
       command fired. The plan and the interface state both.
     - Not run: no testbench run writes two clears back to back.
   * - V6
     - A walk that ends in the stash costs its writes, yet the walk run
       allows one more clock for it, which the requirement does not.
     - medium
     - The response of such a walk takes a later update's own slot in the
       rate runs, so the allowance was not needed: the walk run read
       100.000% or more in all 200 runs of seeds 1 to 100 at 833 and
       943 ps. The allowance stays as the runs define it.
     - The walk run, and the record of release 2.5.
   * - V7
     - The hot-flow run's inserts read 99.930% in some seeds, one lookup
       clock beyond the writes, which the run claims not to allow.
     - medium
     - The trace of seed 6 at 833 ps shows no second probe in the window.
       The clock was not traced further; release 2.4 read 99.931% with seed
       1 too. The bar stays at 99.9%, as the plan states. The first SWAP's
       own-key case stays a stale case, because telling it apart would take
       a second key compare for each entry.
     - ``hotflow``, seeds 1 to 100 in the record of release 2.5.
   * - V8
     - "First empty slot in probe order" is not defined once slots are
       taken off, and a SWAP's miss does not say which index bits it sets.
     - low
     - The plan gives the bit order (2 x table + slot), the lowest
       remaining bit first, and that a SWAP's miss gives only the empty
       slots of the bucket that it read. The check compares the chosen slot.
     - ``make probe-track``.
   * - V9
     - A registered ``req_ready`` loaded from a count before the cycle's
       acceptance could let a count pass its queue's depth.
     - low
     - The plan states that it is loaded from the counts as they will be
       after the cycle's acceptance, start and answer, as the RTL does.
     - The request stage's assertions on both counts in every run.
   * - V10
     - An AHB write of a descriptor or outer entry while an update waits in
       the queue is not covered by the stale rules.
     - low
     - The plan states that the queued update keeps what it read at its
       acceptance, as the interface's ordering rule for table writes
       requires of an update accepted before the write's bubble.
     - ``ahb`` (table writes under traffic).
   * - V11
     - The queue paragraph had the walks and the arrivals the wrong way
       round, its growth figure held only for walks that end in a slot,
       and it claimed every second probe spared.
     - low
     - Reworded, with 0.7 and 0.4 of an update a walk.
     - None needed.
   * - V12
     - 856 updates answered do not follow from an UPSERT and a DELETE every
       16 clocks, and the fill run's 100 maps differ from the 1,000 of the
       results.
     - low
     - The plan gives the workload's DELETE rule and the fill run's
       ``HOTFILL_FILLS``.
     - None needed.
