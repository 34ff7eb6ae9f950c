Plan
====

Mullite-HLE is the hash-of-maps lookup engine of one filter cluster. This
plan is its specification for the design: the units, the pipeline, the
interfaces between the top ``mullite_hle`` and its four inner-bank partitions
``hle_bank`` (``u_bank0`` to ``u_bank3``), the mover, the clocks, the
floorplan and the power grid. What is visible at the block's ports is in the
interface document.

Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``STASH_DEPTH``
     - 15
     - Stash entries in each partition (8 to 15 allowed). Set to 15 because
       the first synthesis of a partition gave 7,614 cells at 12 entries,
       far below the estimate of 22,000, and the deepest stash comes
       nearest.
   * - ``PATH_MAX``
     - 3
     - Longest cuckoo walk of an insert, in steps.
   * - ``MOVER_QUEUE``
     - 5
     - Updates accepted and not yet started by the mover. Every accepted
       UPSERT and DELETE counts, NOMAP included, until it is started or
       answered.
   * - ``RESPONSE_QUEUE``
     - 7
     - Updates accepted and not yet answered, NOMAP included, and the depth
       of the mover's response queue.
   * - ``SCAN_CHAINS``
     - 17
     - Top-level scan chains (16 on ``clk``, one on ``hclk``).

They stand in the package ``hle_pkg`` so that the top and the partition agree.

Lookup pipeline
---------------

The numbers are the ``clk`` edges after the edge at which the request is
accepted (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Where
     - Work
   * - 0
     - top
     - Request register.
   * - 1
     - top
     - Outer hash, rows of the outer tables.
   * - 2
     - top
     - The four outer SRAMs take the two rows.
   * - 3
     - top
     - Outer key compare, descriptor index.
   * - 4
     - top
     - The descriptor SRAM takes the index.
   * - 5
     - top
     - Seeded S-box layer over the inner key.
   * - 6
     - top
     - CRC-32, partition, rows 0 and 1. This register drives the ``lk_``
       ports.
   * - 7
     - partition
     - Command register at the pins.
   * - 8
     - partition
     - The four SRAMs take rows 0 and 1. Stash compare registered.
   * - 9
     - partition
     - Four key compares registered.
   * - 10
     - partition
     - Hit select with the stash. Result register at the ``lkr_`` pins.
   * - 11
     - top
     - Result register.
   * - 12
     - top
     - Response register.

Requests whose outer key misses, and BADOP requests, probe no partition. They
keep their slot and are answered at edge 12 like a lookup. An UPSERT or DELETE
that finds its map probes its partition like a lookup and is entered in the
mover's queue at edge 6, and its probe result joins it at edge 11.

Partition interface
-------------------

Every input is registered at the partition's pins (command register, edge C),
the SRAMs take the rows at C+1, the key compares are registered at C+2 and the
results at the pins at C+3. The ``lk_`` and ``mv_`` commands are never valid
in the same cycle, and none is valid in the 256 cycles after ``rst`` falls,
while the partition writes zero to every row of its SRAMs. The top drives a
partition's ``lk_`` fields other than ``lk_valid`` with the probe only in a
cycle in which that partition's ``lk_valid`` is high, and with zeros in every
other cycle (section Power recovery at 1.2 GHz). The partition reads them only
with ``lk_valid``, so the zeros change nothing in its function. ``make
probe-fields-proof`` proves this by equivalence in both directions between
the partition and a copy whose ``lk_`` fields are gated with ``lk_valid`` at
its pins, and ``make probe-fields-fault`` shows the proof failing on a copy
that reads ``lk_update`` without ``lk_valid``.

The four SRAMs share their write data, which come from the register
``write_row``. It is loaded at edge C only for a command that writes the
SRAMs at C+1, and at every edge at which ``rst`` is high, so the write data
change only at an edge that starts a write (section The partition's SRAM
nets (release 2.2)).

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst``
     - in
     - Clock and synchronous reset (already synchronized at the top).
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan.
   * - ``lk_valid``
     - in
     - Probe command.
   * - ``lk_update``
     - in
     - The probe is an update's: also return the victim row on ``lkr_``.
   * - ``lk_victim_table``, ``lk_victim_slot``
     - in
     - Slot whose row is returned as the victim (``h[24]``, ``h[25]``).
   * - ``lk_map[7:0]``, ``lk_key[103:0]``
     - in
     - Descriptor index and key.
   * - ``lk_row0[7:0]``, ``lk_row1[7:0]``
     - in
     - Rows in tables 0 and 1.
   * - ``lkr_valid``, ``lkr_hit``
     - out
     - Probe result, and whether the key was found.
   * - ``lkr_store[1:0]``, ``lkr_index[3:0]``, ``lkr_row[7:0]``
     - out
     - Where it was found: store 0 table 0, 1 table 1, 2 stash; index is the
       slot or the stash entry; row is the row of that table. On a miss the
       index holds the empty slots of the four, bit 2 x table + slot.
   * - ``lkr_value[23:0]``
     - out
     - The value found.
   * - ``lkr_free``, ``lkr_free_table``, ``lkr_free_slot``
     - out
     - First empty slot of the four in probe order, if any.
   * - ``lkr_victim_key[103:0]``, ``lkr_victim_value[23:0]``
     - out
     - Row of the victim slot, for an update's probe.
   * - ``mv_valid``, ``mv_op[2:0]``
     - in
     - Mover command.
   * - ``mv_map[7:0]``, ``mv_key[103:0]``, ``mv_value[23:0]``
     - in
     - Descriptor index, key and value of the entry to probe or write.
   * - ``mv_row0[7:0]``, ``mv_row1[7:0]``
     - in
     - Rows in tables 0 and 1.
   * - ``mv_table``, ``mv_slot``
     - in
     - Slot to write (table, slot; the row is that table's row).
   * - ``mv_victim_table``, ``mv_victim_slot``
     - in
     - Slot whose row is returned as the victim (PROBE, SWAP).
   * - ``mv_entry[3:0]``
     - in
     - Stash entry.
   * - ``mv_stash_key[103:0]``, ``mv_stash_value[23:0]``
     - in
     - Entry written to the stash by SWAP (the victim, known to the mover).
   * - ``mvr_valid``, ``mvr_hit``, ``mvr_store[1:0]``, ``mvr_index[3:0]``,
       ``mvr_row[7:0]``, ``mvr_value[23:0]``, ``mvr_free``,
       ``mvr_free_table``, ``mvr_free_slot``, ``mvr_victim_key[103:0]``,
       ``mvr_victim_value[23:0]``
     - out
     - Result of PROBE and SWAP, with the fields of ``lkr_``. A SWAP's
       miss gives only the empty slots of the bucket that it read.

.. list-table:: Mover operations (``mv_op``)
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Action
   * - 0
     - PROBE
     - The probe of ``lk_`` with ``lk_update`` set, on ``mv_key``,
       ``mv_map``, ``mv_row0`` and ``mv_row1``. Result on ``mvr_``.
   * - 1
     - WRITE
     - Slot (``mv_table``, row, ``mv_slot``) takes ``mv_key`` and
       ``mv_value``. A zero key clears the slot.
   * - 2
     - SWAP
     - WRITE, and at the same edge stash entry ``mv_entry`` takes
       ``mv_map``, ``mv_stash_key``, ``mv_stash_value`` and becomes valid.
       The bucket of the other table at its row is read: ``mvr_free`` and
       ``mvr_free_slot`` tell its first empty slot, and the victim is its
       slot ``mv_victim_slot``.
   * - 3
     - PLACE
     - WRITE, and at the same edge stash entry ``mv_entry`` becomes invalid.
   * - 4
     - STASH_WRITE
     - Stash entry ``mv_entry`` takes ``mv_map``, ``mv_key`` and
       ``mv_value`` and becomes valid. No SRAM access.
   * - 5
     - STASH_CLEAR
     - Stash entry ``mv_entry`` becomes invalid. No SRAM access.
   * - 6
     - CLEAR_ROW
     - All four SRAMs write zero: table 0 at ``mv_row0``, table 1 at
       ``mv_row1``.
   * - 7
     - CLEAR_MAP
     - Every stash entry whose descriptor index is ``mv_map`` becomes
       invalid. No SRAM access.

Stash writes take effect at edge C+1, the edge at which the SRAMs of the same
command write. A lookup whose SRAM read is at that edge is impossible (the two
channels never meet on the SRAMs), so every lookup sees the SRAMs and the
stash in the same state. The stash compare is registered at C+1 and the hit's
value is taken at C+2. A command that changes a valid entry's key or value
(SWAP, or STASH_WRITE on the same key) cannot land at C+1, because it would
have met the lookup at the command register.

The mover
---------

The mover takes the entries of its queue in order. When it starts an update,
it takes the update out of the queue and keeps what it still needs until the
response (partition, map, tag, value, the descriptor's seed, base and size,
the slot choice bits and the two rows) in its running registers, so the
update that runs holds no queue entry. An update starts when the mover loads
its first command after a current probe, or answers it at once (NOTFOUND,
FULL). A PROBE sent again for a stale entry is not a start. The top tells it, for each
cycle, which partition the ``lk_`` channel addresses, and the mover sends its
command to a partition only in a cycle in which that partition takes no
lookup. When it sees no free cycle for its partition among the requests in
flight, it asks for one bubble, which drops ``req_ready`` for one cycle.

Before an update starts, the mover checks that its probe is still current. An
update's queue entry is made at edge 6, before its probe reads the SRAMs at
edge 8. The entry keeps what the probe returned: the hit and where, the empty
slots of its two buckets as four bits in probe order (bit 2 x table + slot),
and the victim, the row of the slot that its choice bits name. It then
follows every later command of the mover to its partition. A slot that the
mover writes in one of its buckets is taken off its empty slots, and a write
of its victim slot with a key other than zero (a WRITE, a PLACE, or a SWAP
after a walk's first) gives it the new victim from the command, which the
mover holds for the cycle after it fires. From edge 6 until the probe returns,
the entry records the slots written in its buckets (four bits) and takes a
written victim into its victim register, and the returning probe's empty
slots lose the recorded ones while a recorded victim stands over the
probe's. The mover starts an update in the first empty slot that remains,
lowest bit first. The entry is marked stale only when the mover, while the
entry waits, sends a command to its partition that

* writes the slot in which its probe found the key,
* writes its victim slot as the first SWAP of a walk, whose key may be the
  entry's own,
* deletes a key in one of its buckets,
* writes a slot or a stash entry with its descriptor index and key, or writes
  or clears the stash entry in which its probe found the key, or
* is a CLEAR_ROW or CLEAR_MAP.

A stale entry is probed again with PROBE before it is carried out. The free
stash entry is never taken from a probe, because the mover keeps a copy of
every stash's valid bits and is the only writer. An AHB write of an outer
entry or descriptor does not stale a queued update, which keeps the rows
and seed read at its acceptance, as an update accepted before the write's
bubble should (interface, section Ordering). ``make probe-track`` binds a
check into eight testbench runs that compares, at each start from a table
probe, the empty slots, the first empty slot, the victim and the hit slot
with the SRAMs, and ``make probe-track-fault`` shows it failing on copies
that keep the probe's victim, take a victim from walk steps alone, or keep
the probe's empty slots.

A MAP_CLEAR takes a pipeline bubble like an AHB table access. When the bubble
reaches edge 6, the clear is entered in the mover behind the updates queued at
that moment, and updates that arrive later wait until it is done.

The steps of an update are in the interface document. A walk step is one
SWAP, whose read returns the next victim. The mover hashes the victim's key
with the map's seed in a pipelined hash unit to find its row in the other
table. The final step of a walk that finds an empty slot is one PLACE.

Cost of updates
~~~~~~~~~~~~~~~

Every mover command that uses the SRAMs takes one cycle of its partition's
lookup channel. Where lookups are spread over the partitions, the mover's
commands cost no lookup slot, but a response takes a bubble under the
response rule (section Responses) when no later update's slot is free for it.
The workload run, with an UPSERT every 16 clocks and, 8 clocks after each, a
DELETE while its map holds more keys than its target, counts 291 cycles of
``req_ready`` at 0 in its window of 8,192 clocks for 856 updates answered (833 ps, seed 1, release 2.5's RTL; 319 for 836 on release 2.4's),
and does not tell the kinds of bubble apart.
In a partition that takes a lookup on every clock, each such command costs
one bubble, that is one clock. The commands of an update are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Update
     - Commands
     - SRAM writes
   * - Replace or delete in a table
     - WRITE
     - 1
   * - Replace, delete or insert in the stash
     - STASH_WRITE or STASH_CLEAR
     - 0
   * - Insert into an empty slot
     - WRITE
     - 1
   * - Insert with a walk of *k* steps ending in an empty slot
     - *k* SWAP, one PLACE
     - *k* + 1
   * - Insert with a walk of *k* steps ending in the stash
     - *k* SWAP
     - *k*

Each command that reads (SWAP) is also a write, so in a saturated partition an
update costs exactly one clock for each SRAM write, as long as its probe is
current. The update's probe itself rides in the request's own slot. A probe
goes stale only in the cases of section The mover, which a fill with random
keys meets rarely. The extra PROBE then costs one clock in a saturated
partition.

The walk's latency is set by the round trip from the mover to a partition and
back (five clocks) and by the mover's hash of the victim key (two), so a walk's
next SWAP is ready 7 clocks after the last one fired. In a saturated
partition every command waits for a bubble, which lands 8 clocks after it is
asked for. Inside a walk the mover asks for the next step's bubble in the
cycle before the SWAP fires, which it knows to be free because the SWAP
fires in its own bubble, so each step takes 7 clocks (8 where that cycle was
not known to be free). The last SWAP of a walk asks for one bubble as it
fires when an update whose probe has returned waits behind it and no map
clear is pending. The final PLACE takes that bubble, or, when the walk ends
in the stash, the first command of that update, which is ready for it: a
direct command two cycles after the last result and a walk's first SWAP
three. A PROBE sent again asks for the bubble of the update's first command
in the same way. The bubble of a walk step is asked for whatever the other
partitions take, because every step writes an SRAM and so pays its own
clock, while the bubble of an update's first command is asked for only
after four lookups in a row to its partition. The mover asks
for the bubble of an update's first command as soon as the update is queued
at edge 6, when nothing is ahead of it (no running update, no map clear and
an empty queue), so that the bubble lands at edge 15. Otherwise it asks for
the bubble of the update that it starts next, which is the head of the
queue, once the last command of the running one is known, that is when the
PLACE or a direct command is loaded or when the walk ends in the stash,
unless a bubble that the update can take is already on its way.

The queue must absorb runs of long walks. A walk of three steps that ends in
a slot holds the mover for about 27 clocks from its first SWAP to the next
update's first command (7 + 7 + 8 to the PLACE, and 5 until the next
update's bubble lands), and one that ends in the stash for about 22.
Such walks are slower than arrivals at one insert every 16 clocks, so a run
of them grows the queue by about 0.7 of an update for each walk that ends in
a slot and 0.4 for each that ends in the stash. Five waiting updates cover
80 clocks of that growth, and a probe kept current spares the 8 clocks of a
second probe where the walk ahead wrote the update's buckets outside the
stale cases. The running update holds no queue entry, and a finished update
waits for its response slot in the response queue of seven entries, so the
five entries of the mover's queue hold only updates that wait to start. The
fifth entry and the tracking of the probes take about 350 um2 at placement,
and the top places 57.5% of the hub (section Hub area budget), where four
entries without tracking placed 55.3%.

One insert every 16 clocks is sustained with random keys up to 75% of a
map's slots in maps of up to 64 rows, and in larger maps up to about the
occupancy at which FULL can begin, as long as the partition's stash is free
for the map. An insert can end with FULL below 75% in the larger maps,
because the walks that end in the stash share a partition's 15 entries, and
so do the maps of one partition: a map whose inserts filled a stash leaves
no reserve entry for the walks of another. The reference model's self-test
fills 50 maps of each size with random keys, and the first FULL came at
66.4% to 75.5% of the slots at 256 rows, 73.3% to 83.1% at 128 rows, 76.1%
to 91.7% at 64 rows, 82.0% to 101.0% at 32 rows and 90.2% to 116.4% at
16 rows (the stash adds 60 keys to the tables' slots).

Three runs of the testbench measure the rate, each with a request on every
clock to one partition and a new random key of it on every 16th clock, an
insert that finds ``req_ready`` at 0 being offered until it is taken. Each
fails below 99.9% of one request a clock less one an SRAM write, counted in
the writes field of ``resp_where``, and on any run of four or more cycles of
``req_ready`` at 0, which no set of bubbles makes.

* The hot-flow run fills a map of 64 rows with 96 random keys, then offers
  96 more, from 37.5% to 75% of its 256 slots, with a lookup in each of the
  clocks between. It allows no cost beside the writes.
* The walk run, at the end of the hot-flow run, deletes keys of the same map
  down to about 65% and then offers eight inserts whose walks the testbench
  chose with the reference model: 3 steps ending in the stash, 3, 3 ending
  in the stash, 3, 2, 1, 2 and 2. It allows one clock for each update that
  makes no SRAM write, each stash command, each NOTFOUND or FULL and each
  walk that ends in the stash.
* The fill run (``make hotfill``) fills maps from empty after a reset, with
  the walk run's allowances, 100 maps each of 64 rows to 75%, 128 rows to
  69% and 256 rows to 63%, or as many as ``HOTFILL_FILLS`` gives.

On release 2.5's RTL, fill runs of 1,000 maps of each size at 833 ps and at
943 ps all passed at 100.000% or more, with ``req_ready`` at 0 for one cycle at
most, and so did the hot-flow run with its walk run for seeds 1 to 100 at
both periods (lowest 99.930% for the inserts, 100.000% for the walk run).
The record of release 2.5 in runs/ has these runs and the earlier
releases' figures.

Responses
~~~~~~~~~

A LOOKUP, and every request that probes no partition, is answered exactly at
edge 12. An update's own edge-12 slot carries no response, so it is free for a
queued mover response. The response queue holds ``RESPONSE_QUEUE`` entries,
and a queued response takes the first free edge-12 slot. When a response is queued
and every stage from 0 to 11 holds a request that will be answered, the top
drops ``req_ready`` for one cycle, so that a free slot reaches the response
register at most 12 clocks later.

The longest time from an update's acceptance to its response follows from
the mover's service time. An update's probe result reaches the mover at edge
11. In a saturated partition its service takes at most 33 clocks without a
second probe: up to 8 for the first bubble, two more SWAPs at most 8 clocks
apart (a round trip of 5 and a hash of 2, with the next bubble asked for
before or as the SWAP leaves), 8 for the bubble of the final PLACE, which the
last SWAP asks for as it leaves, and 1 to push the response. A second probe
adds 8, because the PROBE asks for the bubble of the first command as it
leaves. The response then waits at most 13 clocks for a free slot. With the
mover idle at acceptance the bound is 11 + 33 + 13 = 57 clocks, stated as
72 in the interface. With three updates ahead, each probed twice, it is
11 + 4 x 41 + 13 = 188 clocks, stated as 232. Because the running update
holds no queue entry, an update can be accepted behind five (one running
and four waiting), and then the bound is 11 + 6 x 41 + 13 = 270 clocks,
stated as 282. An update counts as ahead of another from its acceptance to
its answer, so the first bound is for an update accepted with none
unanswered. An update ahead that has finished waits only for a response
slot. Where the mover finishes updates faster than the free slots pass, as
when the other partitions take every lookup, the queued responses take one
free slot each at most 13 clocks apart, so each finished update ahead adds
at most 13 clocks, less than one that the mover still has to serve: with
six ahead, all finished, the last is answered within 12 + 7 x 13 = 103
clocks. A MAP_CLEAR ahead adds its own length.

A map clear starts once the updates ahead of it are done, that is once the
last command of each has fired, the running one included, at most six of
41 clocks. The mover takes a clear only when no other is pending, so the
AHB write of a second clear waits until the first has ended, and its length
counts from its own acknowledge. It then sends one CLEAR_ROW for each row of its range and one
CLEAR_MAP, each to all four partitions, one partition a cycle. In a partition
that takes a lookup on every clock, a command waits for a bubble, which the
mover asks for once the other three partitions have taken it, so each of the
2^size + 1 commands takes at most 3 + 1 + 8 = 12 clocks. With the cycles that
start and end it, the clear ends at most 6 x 41 + 12 x (2^size + 1) + 3
clocks after its acknowledge, 12 x 2^size + 261, stated as
12 x 2^size + 270 (3,342 clocks for a range of 256 rows). Where no partition is saturated, each command takes
four clocks.

``req_ready`` is registered. It is 0 during the reset and the table clear,
for one cycle when the mover asks for a bubble, for one cycle under the
response rule above, for one cycle for each AHB table access, while the count
of accepted updates that the mover has not started equals ``MOVER_QUEUE``,
and while the count of accepted updates not yet answered equals
``RESPONSE_QUEUE``. Every accepted UPSERT and DELETE counts in both, NOMAP
included, so an update that gets NOMAP counts until its answer at edge 12.
The register is loaded from each count as it will be after the cycle's
acceptance, start and answer, so no count passes its queue's depth.

Adding a pipeline stage
~~~~~~~~~~~~~~~~~~~~~~~

The mover asks for a bubble a fixed number of cycles ahead, from constants
built on the lookup pipeline's depths (``RESULT_LATENCY``, ``PROBE_LATENCY``
and ``HASH_LATENCY`` in ``hle_mover``, and the leads derived from them). The
mover's pipeline model (Model check of the mover, section Pipeline model) is
built on the same latencies. A stage in edges 0 to 10, on the ``mv_`` or
``mvr_`` channels or in the mover's hash would move every bubble one cycle
off the slot that it was asked for, so each SRAM write would cost two lookup
clocks, and the hot-flow run would measure about 91% against its bar of
99.9%. A register on ``mv_`` would also put a mover command on a partition
in the same cycle as a lookup, which the partition interface forbids.

Such a stage therefore goes first into the lookup pipeline table above, then
into the pipeline model, checked with ``make model``, and only then into the
RTL with the constants derived again. The hot-flow run and the mover's own bench
judge the result. A stage that only the lookup path needs goes after edge 11,
where no bubble depends on it, and adds one clock of latency. Release 2.0
added no stage, so the latency of 12 clocks is release 1.0's. Release 2.4
took one stage out of the mover's hash (``HASH_LATENCY`` from 3 to 2) and
moved three of the points at which the mover asks for a bubble. The
pipeline model takes the shorter hash and passes ``make model``, and the
hot-flow, walk and fill runs judge the bubbles.

Clocks and resets
-----------------

``clk`` clocks the whole engine, its five SRAMs, the four partitions and the
pass-through registers. ``hclk`` clocks the AHB-Lite slave alone. The two are
asynchronous.

Release 2.0 is the block's 1.2 GHz speed grade. ``clk`` has a period of
833 ps at SS (0.63 V, 100 C, 5% OCV) at both levels, with 28 ps of setup and
8 ps of hold uncertainty. Releases 1.0 to 1.3.1 ran it at 943 ps (1.06 GHz),
which stays the longest period that the specification allows. ``hclk`` keeps
2.5 ns, and both clocks run at 10 ns in the shift mode. The period is set
once, as ``clk_period`` in ``constraints/speed_grade.sdc``, which the
functional mode of each level reads. The design files give ``clk`` 0.833 ns
as its period and target, so that the workload runs at the signed-off
period, and each sign-off configuration has a goal of at most 0.833 ns and
records the highest frequency at SS that the setup slack leaves
(``fmax_ss_ghz``).

``rst_n`` sets the two flip-flops of the reset synchronizer asynchronously,
and is released through them into the active-high synchronous reset ``rst``
of the top's ``clk`` logic and of the partitions. The engine is therefore in
reset from the moment ``rst_n`` falls, even before its synchronizer would
have flushed. These two flip-flops are the only ones with an asynchronous
set, and they are the only flip-flops that stay off the scan chains.
``hresetn`` is used as it arrives, because it is asserted and released on
``hclk`` edges and timed as an AHB input. Both minimum lengths are 4 cycles of
their own clock. For ``rst_n`` that covers the two synchronizer stages with
margin. For ``hresetn`` it covers the return of the handshake's acknowledge
through its two-stage synchronizer. The ``clk`` reset ends at the second edge
after ``rst_n`` rises and the clear takes the next 256 cycles. Because
``req_ready`` is registered behind the clear flag, the first request is
accepted at the 260th edge after ``rst_n`` rises.

AHB crossing
~~~~~~~~~~~~

Accesses to the tables and the counters, and MAP_CLEAR, cross to ``clk``
through one four-phase request and acknowledge handshake. The ``hclk`` side
holds the address, the write data and the kind of access in a register, raises
the request, and holds ``ahb_hreadyout`` low. The request is synchronized into
``clk`` by two stages. The ``clk`` side takes the held register, performs the
access (a table access waits for its bubble to reach the SRAM stage), loads the
read data into a held register and raises the acknowledge, which is
synchronized back into ``hclk``. The ``hclk`` side then completes the
transfer, drops the request, and takes no new crossing until the acknowledge
has fallen.

The ``clk`` domain also sends its ready flag (out of reset and clear done)
through a two-stage synchronizer. While that flag is 0 on the ``hclk`` side, a
transfer that needs the crossing ends with ERROR, and a transfer that waits
for an acknowledge ends with ERROR when the flag falls. A ``clk`` reset clears
the acknowledge and the ready flag at the same edge, and both pass through
equal synchronizers. A transfer whose acknowledge was already high at an
``hclk`` edge therefore ends with OKAY, and any other ends with ERROR. When
``hresetn`` falls in the same ``hclk`` cycle, the ``hclk`` side abandons the
transfer instead. In both cases the clear then zeroes every row that the
transfer may have written.

Scan and clock gating
---------------------

Every flip-flop becomes a scan flip-flop after the floorplan. The partition
has four chains, and the top has 17: chains 0 to 15 run through the top's own
``clk`` flip-flops and then through chain ``c`` of partition ``p``
(``4p + c``), and chain 16 holds the ``hclk`` flip-flops. No chain mixes
clocks, and none ends on the first stage of a synchronizer. While
``scan_en`` is 1, the SRAM chip enables are forced low by their wrappers and
every clock gate passes the clock through its test enable. In the ``shift``
mode ``clk`` and ``hclk`` run at 10 ns.

The ``func`` mode holds ``scan_en`` at 0. The ``shift`` mode leaves it free,
so that one mode times the shift paths, the capture paths at 10 ns and the
tree of ``scan_en`` to every scan flip-flop, clock gate and SRAM enable. It is
budgeted there like an input, from the mean arrival of each clock that it
reaches, ``clk`` and at the top also ``hclk``. The specification's port
budget allows a minimum delay of at most 0 and a maximum of at least 300 ps.

.. list-table:: Budget of scan_en in the shift mode
   :header-rows: 1
   :widths: 16 20 12 28 24

   * - Level
     - Outside, maximum
     - Minimum
     - Left inside
     - Own tree, latest at SS
   * - Top
     - 5,000 ps
     - 0
     - 10,000 - 5,000 - 28 = 4,972 ps
     - 1,048 ps (755 ps to the partitions' pins)
   * - Partition
     - 6,000 ps
     - 0
     - 3,972 ps
     - 633 ps

The chip distributes ``scan_en`` across the DPU, which takes far longer than
the block's own tree, so half of the shift cycle is left outside. The top's
tree adds its delay before a partition's pin, so the partition's maximum is
the top's 5,000 ps plus 1,000 ps for that tree. A minimum of 0 at the
partition's pin is met at the top, because the top's tree only adds delay and
the partitions' registers are clocked at about the top's mean. Inside each
level the flip-flops nearest the pin are clocked up to about 30 ps after the
mean, later than their short branch of the tree brings ``scan_en``. The
shift-mode hold repairs of every stage therefore free ``scan_en`` with this
minimum of 0. They used to hold it at 1, which also stopped the clock at every
clock gate in the timer and left the hops behind the gates unrepaired. The
tree figures are from the run recorded as Scan enable timed in shift mode.

The chains are first stitched by placement, so that the clock tree sees
them, and stitched again once the tree is built. The second stitching orders
each clock's flip-flops leaf by leaf, where a leaf is the cell that drives the
flip-flop's clock pin. Inside a leaf it takes the nearest flip-flop next. From
a leaf it moves to the nearest leaf whose flip-flops are clocked no more than
1 ps later at the fast corner, and to the nearest leaf of all only when no
such leaf is left. The order is then cut into chains of equal length, each
synchronizer's first stage is put just ahead of its second, and each chain
takes the piece that costs it the least wire, in the same direction.

The reason is hold. A scan flip-flop's path into the next one is its own
clock-to-output delay, about 14 ps more than the hold time and the 8 ps
uncertainty need when both share a leaf. Between leaves the difference of
their clock arrivals comes off that, so a hop to a later leaf needs a hold
buffer once the difference passes a few ps. Stitched by placement alone,
2,099 of the partition's 2,949 hops crossed leaves, and 1,768 of its 2,712
hold buffers in release 1.0 sat on scan inputs. Stitched along the tree in
the clean sign-off run of release 1.1, 131 hops cross leaves, two of them to
a later leaf, and the chains are 9% shorter in the partition and 24% at the
top.

The partition's hold repair may also use the kit's delay cells (``HB1xp67``
to ``HB4xp67``), which the flow otherwise keeps out. One delay cell then
stands where two or three buffers stood on the paths that need the most
delay. From release 2.1 the top's hold repair uses them too. It adds about
as many delay cells as it added buffers, at less than half of a BUFx2's
internal energy each.

Clock gates are integrated clock-gating cells behind the ``hle_icg``
wrapper. They gate the stash entries, the wide pipeline registers that are
loaded only with a valid request, and the AHB hold registers. The pass-through
registers are never gated.

Power
-----

The partition's grid runs from the M1 rails to straps on M5 and M6, with its
supply pins on M6. The top's grid runs on M7, M8 and M9 over the whole die and
joins the partitions' M6 pins. It is fed at the bumps of a 48 um array, which
alternate between VDD and VSS, so each rail has a bump every 68 um.

The limit of 3% drop at 1.25 times the power-virus power is 2.4% at that
power, because static drop is linear in power. It is split as 1.9% for the top
(from the bumps to the partitions' pins and the top's cells) and 0.5% inside a
partition. The SRAMs count 1.1 mW (256 x 64) and 1.9 mW (256 x 128) each, and
the power corner reads copies of their Liberty files without power groups, so
that this power is not counted twice.

The top's drop is highest where the bus's own buffers stand close together,
because each of them switches a wire of about 140 um across the channel on
every clock of the power-virus load. The sixth sign-off run showed four such
spots in the channel band (y 90 to 102 um), each 26 to 32 um from the nearest
bump of either rail, no farther than the rest of the hub. Away from the band
the hub's cells dropped at most 2.7 mV.

.. list-table::
   :header-rows: 1

   * - Spot
     - Cells
     - Power
     - Drop, VDD and VSS
   * - Hub's east edge
     - 576 BUFx12f crossing buffers (``pt_out``)
     - 3.3 mW
     - 6.0 and 5.3 mV
   * - West end of the channel
     - 576 BUFx6f port buffers (``pt_in``)
     - 2.7 mW
     - 5.5 and 5.3 mV
   * - Hub's west edge
     - 576 BUFx12f crossing buffers (``pt_in``)
     - 1.8 mW
     - 3.7 and 3.9 mV
   * - East end of the channel
     - 576 BUFx6f port buffers (``pt_out``)
     - 1.3 mW
     - 3.1 and 3.5 mV

Each spot was caused by the cells' density, not by a gap in the grid. The
crossing buffers stood in one block about 19 um wide at the hub's edge, and
the port buffers filled the rows beside their pins, so the worst 12 um square
at the hub's east edge drew 12 W/mm2 and the packed rows at the west end
18 W/mm2. At the east edge the
current also runs about 8 um along the M6 straps from the hub's last M7
strap, which accounts for about 1.5 mV of the 6.0 mV by an estimate from the
straps' currents. The ``pt_out`` crossing buffers are therefore dealt in
turn over three columns, one M7 strap pitch (10.8 um) apart, and the port
buffers are spread evenly over every row of ends 30 um long. The ``pt_in``
crossing buffers keep one column, because each column further in lengthens
the wires that the BUFx6f port buffers drive across the channel, and with
four columns they reached 0.34 ns of slew against 0.32 ns. No strap or via
was added, because the grid under the spots is the hub's own and the drop
elsewhere on it is less than half. With the spread cells the worst drop is
4.2 mV (0.60%) at the hub's east edge, against 6.0 mV before (record of the
top's drop hot spots in runs/). The remaining spots stand within about 1 mV
of the hub's own worst away from the band, which is not worth a further
change against the top's 1.9%. You can redraw the maps of
a sign-off run with ``make ir-maps``.

The partition's worst drop lies in the strip along its channel-side edge,
where it has no M6 straps because the top's bus crosses on M6 there. The
current of the cells in the strip runs up to 20 um along the M5 straps to the
first M6 strap, so the strip's east corner drops 1.3 mV against at most
0.9 mV elsewhere in the partition. That is 0.19% against the partition's
0.5%, and denser M5 straps in the strip would take routing tracks from the
corner where the command pins enter, so the spot is left as it is.

.. list-table:: Static drop at the power-virus power at 833 ps, clean sign-off run of commit ``7b0304c``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - VDD
     - VSS
     - Limit
   * - Top ``mullite_hle``
     - 0.83% (5.81 mV)
     - 0.77% (5.42 mV)
     - 1.9%
   * - Partition ``hle_bank``
     - 0.18% (1.27 mV)
     - 0.19% (1.31 mV)
     - 0.5%
   * - Sum across the hierarchy
     - 1.01%
     - 0.96%
     - 2.4%
   * - Sum at 1.25 times the power
     - 1.26%
     - 1.20%
     - 3%

Release 2.1's worst point is a ``pt_out`` crossing buffer at the hub's east
edge, where the bus's second registers now stand beside their crossing
buffers. Release 2.0's clean run (commit ``d8ce4aa``) dropped 0.79% and
0.78% at the top and 0.19% and 0.20% in a partition.

Every figure is an estimate in part, because the SRAMs' power is the
specification's figure rather than a characterized one, and the activity is
that of the power-virus workload in the RTL simulation. The specification
gives 1.9 mW and 1.1 mW for each SRAM at 1.06 GHz, and sign-off uses them as
they stand at 833 ps. Scaled by 1.2 / 1.06, the SRAMs' 37.2 mW of release
2.0's 69.3 mW would become 42.1 mW, and the partition's 7.9 mW of 9.3 mW
would become 8.9 mW. Taking the drop in proportion to each level's power,
the estimate is 0.85% and 0.83% at the top, 0.21% and 0.22% in a partition,
and 1.32% on the worst rail at 1.25 times the power, against 3%. The
release 1.0 run at 943 ps gave 0.78% and 0.79% across the hierarchy
(commit ``de3beff``), and the rise follows the higher clock and the power
that release 1.2's spares and release 1.3's marks add.


Power recovery at 1.2 GHz
-------------------------

Release 2.1 lowers the block's power at the power-virus workload at 833 ps,
with release 2.0's function, interface, outline, pins, supplies and bumps.
Sign-off charges each SRAM the specification's fixed figure, so only the
cells and wires can give power back: 32.1 mW of release 2.0's 69.3 mW, of
which the top's own cells draw 26.5 mW and each partition's 1.41 mW. The
targets are a tenth of that, at most 66.0 mW for the block and 9.15 mW for a
partition. The 37.2 mW of the SRAMs are the specification's 35.9 mW
(16 x 1.9 and 5 x 1.1) and 1.25 mW that the timer charges to their output
pins for switching the read data nets. Setup at SS keeps at least +20 ps at each level and in the flat
timing, for the next metal-only change, and hold stays at least 0.

Release 2.0's power breaks down by group, unit and cell role in the run
record of its power (runs/, release 2.0 power at the workload). At the top,
the bus's cells draw 15.6 mW, 59% of the own cells' power: 6.1 mW in its
1,152 BUFx12f crossing buffers, 5.2 mW in its port buffers, 3.1 mW in its
registers and the rest in the inverters, repair and hold buffers between
them.
In a partition the clock tree draws 0.45 mW, its registers 0.40 mW and the
compare logic most of the rest. A probe's fields reach all four partitions,
and their input logic (453 cells, 0.088 mW in each) switches in the three
that the probe is not for. The levers follow from that, cheapest first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lever
     - Change
   * - Bus
     - Each bus register stands beside its crossing buffer at the hub's
       edge, so the hub's width lies on the path between the two registers,
       which has a whole clock. A ``pt_in`` crossing buffer then drives only
       its register (BUFx2), a ``pt_out`` crossing buffer is a BUFx6f, and a
       ``pt_out`` port buffer, which drives only its pin, a BUFx2.
   * - Sizing
     - After the clock tree's repair in the partition and on the extracted
       wires of the top's timing ECO stage, cells on paths with slack are
       sized down to a margin. Cells on paths from and to SRAM pins are held,
       and so are the partition's cells between its ports and its registers.
   * - Hold
     - The top's hold repair uses the kit's delay cells, which take about
       as many cells as buffers at less than half the internal energy.
   * - Clock tree
     - The partition's tree keeps to BUFx4 and BUFx8, with BUFx12f at the
       roots and behind each clock gate. Each of the top's SRAMs, whose
       clock pins stand next to their buffers, gets a BUFx4. In release 2.1
       the partition's SRAMs keep their BUFx12f, because a BUFx4 there
       slowed their reads.
   * - RTL
     - The second bus register holds the complement of its data. The kit's
       scan flip-flop has only an inverted output, so release 2.0's netlist
       put an inverter or a buffer behind each bus register (1,067 of them
       inverters, drawing 0.90 mW with the nets they drive in trial 10 of
       runs/, release 2.1 trials), and one stood in each ``pt_out`` path.
       With the complement held, the second register's output drives its
       crossing buffer beside it, and the first register's output drives the
       hub's width to the second register through what the slew repair adds,
       since no scan flip-flop size is open to the repairs. The saving is
       the inverters' own power and that of their input nets.
   * - RTL
     - The top holds a partition's probe fields at zero unless it probes
       that partition (section Partition interface). With one lookup per
       clock spread evenly over the partitions, a field bit on a partition's
       pins then toggles 0.22 times a clock instead of 0.5. The 524 AND gates
       sit behind the shared register, whose fanout they take over.

Release 2.1's clean sign-off run (commit ``7b0304c``) gave 65.821 mW for the
block and 9.256 mW for a partition. The top's own cells fell from 26.5 to
23.2 mW: the bus's crossing buffers by 2.35 mW, its port buffers by
0.80 mW, the logic by 0.81 mW and the hold cells by 0.30 mW, while the repair
buffers rose by 0.89 mW, most of them on the first bus registers' outputs,
which drive the hub's width now that no inverter does. The partition's goal
stays open after three attempts (sizing, its clock tree, and the zeros on the
probe fields, 0.04 mW in all), because its clock network, its registers'
clock pins and the compare logic behind the SRAM reads hold the rest. Release 2.2 takes
it up with the levers of the next section.

Three things bound the levers. The SRAMs are timed on the kit's typical
view with a 10% derate, while the kit's cells are about 1.36 times slower at
SS than at typical, so an SRAM read is about 57 ps slower at SS than the
timer sees. Paths from and to SRAM pins therefore keep their slack, and
their worst slack at each level may fall by at most 5 ps (``make
sram-paths``). The top times the partitions through their abstracts and
read 11.3 ps more slack than the flat timing in release 2.0, so the top's
repairs and recovery keep 30 ps in the flow's timer, which read 7.4 ps less
slack than the top's sign-off in release 2.0, and the flat timing script
fails below +20 ps (``make flat-fault`` shows it). The flat timing takes
the port budgets from the register nearest the mean clock arrival of both
levels, which lies earlier than the top's own, so the bus's ``pt_out`` paths
read up to about 28 ps worse flat, and from release 2.2 the top's timing
ECO stage holds them 20 ps tighter while it repairs and recovers. In the
ASAP7 stack M4 and M6 run east-west and M5
and M7 north-south, M7 to M9 carry the top's grid, and the channel has no
rows between its ends, so the bus stays on M4 and M6 and both its registers
stay in the hub. The registers and buffers at the hub's edges are dealt over
columns as the crossing buffers were, so the drop at the channel's ends does
not come back.

The partition's recovery keeps 45 ps in the timer of the clock tree stage,
because its global routes read up to 15 ps less. The top is sized on the
views of the finished partition. The SRAMs' own clock buffers move their
clocks, so the worst slack of the SRAM paths is measured after every change
of them.

A lever is judged by the flow's power report with the workload's activity
after placement and after the clock tree (``build/LEVEL/reports``), and the
sign-off figure decides. You can break a sign-off run's power down with
``scripts/power_breakdown.py``.

The partition's SRAM nets (release 2.2)
---------------------------------------

Release 2.2 brings the partition under its power goal with savings that the
hardware would make too, and keeps release 2.1's function, interface,
outline, floorplan, pins, supplies and bumps. Release 2.1's clean sign-off
run (commit ``7b0304c``) gave 9.256 mW for a partition: 7.6 mW for the SRAMs
at the specification's figure, 0.293 mW for switching their read data nets
and 1.363 mW for the cells. The goal of 9.15 mW needs 0.106 mW more, and the
aim is about 9.10 mW, because a rebuilt tree and new repairs move the figure
by about 0.02 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Lever
     - Change
   * - Write data held
     - The four SRAMs share 128 write data nets, each with about 12 fF of
       wire and four 5 fF ``wd_in`` pins. In release 2.1 they came straight
       from the command register and followed every command's key, though
       the SRAMs take them only on a write. A register of the row to write
       (``write_row``, behind a clock gate of its own) now drives them and
       changes only at an edge that starts a write.
   * - Spare flip-flops
     - Each spare cluster's two flip-flops would take their clock through a
       clock gate of the cluster's own, whose enable is tied low and whose
       test enable is ``scan_en``. This lever was tried and dropped:
       sign-off's timer takes a gate whose enable is tied low as closed in
       every mode, so the scan hops out of the gated flops are timed in no
       mode, and the gates saved at most 0.010 mW (runs/, release 2.2
       trials). The spare flip-flops keep release 2.1's ungated clock.
   * - Compare cells
     - The partition's repairs may use the kit's XOR2xp5 and XNOR2xp5,
       which take less energy a transition than the x1 and x2 cells, in the
       SRAM key compare and in the stash's compare alike. The bar on x0.5
       cells is lifted for these two cells in the partition's layout alone.
       Synthesis keeps it, because with them it built a deeper compare
       behind the SRAMs, under the SRAM path floor.
   * - Idle registers
     - Three groups of the partition's registers are clocked in every
       clock though they change in few: the clear's row counter
       (``clear_address``), the stash's valid bits and its registered
       match. Each is moved behind a clock gate whose enable is exactly the
       condition under which the register can change, so no port and no
       SRAM pin sees a difference.
   * - SRAM clock buffers
     - BUFx8 instead of BUFx12f, if the SRAM path floors hold with the
       x0.5 compare cells in. They did not in release 2.2 (runs/, release
       2.2 trials). Release 2.5's partition takes them, because its path
       from an SRAM had 58.7 ps above the floor, and they brought it from
       9.160 to 9.144 mW (runs/, record of release 2.5).

Every SRAM write takes exactly the row that release 2.1's RTL gives it.
The clear after reset starts at the first edge at which ``rst`` is high:
from then on the SRAMs write row 0 in every clock while ``rst`` is held,
and then rows 1 to 255. At edge C ``write_row`` takes zero when the SRAMs
write zero in the next clock (``rst`` high, the clear going on, or
CLEAR_ROW), takes ``mv_key`` and
``mv_value`` when the command taken is a WRITE, SWAP or PLACE of the mover
channel, and keeps its value otherwise. The SRAMs get ``write_row`` with its
value field zeroed when its key is zero, as before. A write thus gets zero
for the clear and for CLEAR_ROW, the key and value for a slot write, and a
zero value with a zero key, and ``wd_in`` changes only at an edge that
starts a write. The chip enables, write enables and addresses keep
release 2.1's logic, so they are asserted in exactly the same clocks, and
the SRAMs' clocks stay ungated. An SRAM enabled more often would hold its
read data, which would lower the sign-off figure while spending more power.
``make sram-enables`` compares every SRAM's chip enable, write enable and
address, clock by clock, and the write data at every write, between the
workload runs of release 2.1's RTL and this one. The BUFx8 clock buffers
move the SRAMs' clock edges by picoseconds, which the SRAM path floors and
sign-off's hold at FF bound.

Two assertions in the partition's RTL hold this in every simulation: the
write data equal release 2.1's row in every clock in which an SRAM writes,
and they do not change in a clock in which none does. Both are off while
``rst`` is high.

``make write-data-proof`` proves these two rules formally on the partition
alone, without a bound, in every clock after a first clock with ``rst``
high. Every later input is free, further resets included, ``scan_en`` is 0
and the SRAMs may hold any contents. Release 2.1's row is formed from the
partition's own command register and clear state, as release 2.1's RTL
forms it. The target then proves by sequential equivalence, in both
directions and with no assumption on the inputs, that the partition and
release 2.1's partition give the same outputs, chip enables, write enables
and addresses in every clock. Each side's write data are tied to zero for
that proof, because ``write_row`` has no counterpart in release 2.1 and the
equivalence checker cannot decide its value: that needs the fact that
``write_row`` holds the command register's row whenever the register holds a
write, which the formal proof covers. Together the two proofs show that
every SRAM write takes release 2.1's row in the same clock as in release
2.1. A proof that fails, runs out of time or ends undecided fails the
target.

``make write-data-fault`` shows the formal proof failing on a copy that
misses the load for PLACE, on a copy without the zero load at reset, and on
a copy that loads ``write_row`` with every command as well, which breaks
only the rule that the data hold between writes. The testbench fails the
first and the last of these at the RTL's own assertions, and the
equivalence proof fails, both ways, on a copy that enables table 0 slot 0
in one clock more.

The top's five SRAMs take their write data from the AHB-Lite transfer
register, which changes only with an AHB transfer, and zero during the
clear. No lookup's key reaches them, so they are left as they are.

The read data nets are not a lever. The SRAM model drives ``rd_out`` to X
in every clock without ``ce_in``, as the kit's model does, and the
two-state workload run turns that X into 0. Most of the read data's
switching is that return to 0, which an SRAM whose output holds its last
read would not spend, so the read data figure of every release rests on the
model's idle output and is an estimate. A floorplan that shortens these
nets would mostly lower the figure rather than the power, and it would
stretch the victim multiplexer, which joins all four SRAMs' read data,
across the macros. Each saving is therefore also reported with ``rd_out``
held while ``ce_in`` is low, from one workload run on a scratch copy of the
model.

The idle registers take their clocks as follows. ``clear_address`` loads
while ``rst`` is high or the clear goes on. A stash entry's valid bit loads
when ``rst`` is high or the command is a stash write, an invalidate or a
map clear. The stash's match register loads while ``rst`` is high, on a
probe, and in every clock in which it holds a match, so that it returns to
zero in the same clock as before, and a four-state run clears it at reset.
The equivalence proof against release 2.1's partition compares every output
and every SRAM enable and address, so it covers these changes too.
``read_compare`` and ``read_tables`` of the SRAM stage were moved behind the
stage's gate as well at first. Their only readers load in the clock after a
result, so they could hold an old value in any other clock, but the
equivalence checker found no relation between those values and release
2.1's and ended undecided both ways, so they stay on the free clock (about
0.004 mW).

Synthesis times the SRAMs on their typical view, so it sees more time
behind them than the layout may spend, and it trades that time for area.
In the trials the key compare behind the SRAMs then came out deeper or
shallower with small changes of the RTL, and twice under its floor. The
partition's synthesis therefore reads constraints of its own, which hold
every path from an SRAM to 530 ps from the clock. This leaves the floor
after layout (307.8 ps against 273.9 ps in trial E) and tightens nothing
that sign-off times.

The x0.5 compare cells and the BUFx8 clock buffers spend the same margin
on the same worst path, from ``rd_out`` through the key compare to the
compare register. Its floor in the flow's timer is 273.9 ps (release 2.0's
278.9 ps less 5 ps), and release 2.1 had 294.4 ps, 20.5 ps above it. The
two levers are measured alone and together by ``make sram-paths``, which
also holds the paths into the SRAMs to 146.8 ps (release 2.0's 151.8 ps
less 5 ps; release 2.1 had 175.4 ps).

Release 2.2's clean sign-off run (commit ``fc9a2de``) gave 9.088 mW for a
partition and 65.601 mW for the block. The held write data toggle 0.0092
times a clock at the SRAMs' pins against 0.0399 in release 2.1. The
partition's own tree came out with 29 ps of skew against 15 ps, and the
top, which starts each partition early by the latest clock arrival of its
view, now clocks its own flops about 23 ps after the partitions'. That left
the flat timing at +6.2 ps and the top's worst path from an SRAM at
134.7 ps, under the project's bar and floor (runs/, release 2.2 trials).

Floorplan
---------

The die is about 2:1 with its long side east-west. The four partitions stand
in two pairs, with the hub of the top between the pairs and a routing channel
between the north and the south partitions.

The 1.2 GHz grade is a drop-in for the cluster. Release 2.0 keeps the die
and the core of each level, the top's pins, the supplies and the bumps of
release 1.3, and only the clock period changes. The outlines derived below
were fixed at the first RTL freeze and stand for every release.

.. list-table:: Partition placement
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Orientation
     - Place
   * - ``u_bank0``
     - R0
     - North-west, pins facing east
   * - ``u_bank1``
     - MX
     - South-west, pins facing east
   * - ``u_bank2``
     - MY
     - North-east, pins facing west
   * - ``u_bank3``
     - R180
     - South-east, pins facing west

Partition outline
~~~~~~~~~~~~~~~~~

The partition's four SRAMs stand side by side, flush with its outer (west)
edge, with their pins facing the logic and 4.32 um gaps without rows between
them. The partition's height is the SRAMs' 84 um plus 4 um of routing space,
so 88.02 um (326 rows). Its 777 signal pins lie on M4 along the east edge, in
the order ``lk_``, ``mv_``, control, ``lkr_``, ``mvr_`` from the channel side.
M6 carries none of the partition's own wires or straps in a strip 20 um wide
along the channel-side edge, where the pass-through bus crosses.

The core is sized at 54% starting utilization, which is the area of cells,
taps and macros after scan insertion and before the clock tree, over the core.
At the first placement this was 5,618 um2 of SRAMs and 1,789 um2 of cells, so
7,407 / 0.54 = 13,717 um2, or 155.7 um at 88.02 um of height. With a margin of
1.08 um the partition is 156.816 x 88.02 um.

Pin band
~~~~~~~~

The top reaches each of the partition's M4 pins from the hub side and steps
up to M5 and M6 beside the pin to fan out over the hub's SRAM columns. The
partition therefore keeps its own wiring out of a band along its pin edge.
Its router may use neither M5 nor M6 there, and M4 only on the pins' own
tracks. The band must hold the following for the top:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Need
     - Width (nm)
   * - Two M5 tracks, so that neighbouring pins can alternate their vias
     - 96
   * - One more M5 pitch for the unknown phase of the top's grid over a
       mirrored partition
     - 48
   * - Half the M6 landing of an M5-to-M6 via
     - 40
   * - M6 corner spacing to the partition's wiring behind the band
     - 40
   * - Total
     - 224

The band is 0.48 um wide, about twice that total, and lies in the 1.08 um
margin east of the core, so no cell gives way to it. The partition's wires
keep the wide-metal spacing of 72 nm from the band, so its abstract shows
0.55 um open on M5 and 0.59 um on M6.

The 777 pins take 777 of the 896 slots at a 96 nm pitch, every second M4
track. The M6 tracks run at 64 nm, so the M5 jog from a pin up to its M6
track can reach toward its neighbour's, and two M5 tracks let the router
alternate neighbouring pins. The band holds ten. The pins therefore stay on
M4 at their present pitch. Before the band, the partition's own M5 and M6
wires came within 61 nm of the pin edge, and the top's router left three
shorts at those pins.

Top outline
~~~~~~~~~~~

The hub holds the five SRAMs in two columns, with their pins facing a central
logic column. The four outer-table SRAMs stand at the north end, beside the
request pins. The hub's width follows from 54% utilization over its own area,
which is the top's placement area: (3,511 um2 of SRAMs plus about 4,600 um2 of
cells) / 0.54 over the core height of 187.9 um gives 80.46 um. The die is then

* width: 2 x 2.052 um of margin + 2 x 156.816 um + 80.46 um = 398.196 um
* height: 2 x 2.16 um of margin + 2 x 88.02 um + an 11.88 um channel =
  192.24 um

which is 2.07:1. The channel between the pairs is 11.93 um after track
alignment, within the 12 um limit. It holds only the pass-through bus's port
buffers, at its two ends, and its wires.

Hub area budget
~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from 54% starting utilization, and the
floorplan check held each level to 54.0 +/- 1.5% until release 2.4, whose top
placed 55.3% of the hub's 15,120 um2. Release 2.5's mover queue of five
entries and its probe tracking add about 350 um2 inside the same outline,
and the top places 57.5% (about 8,690 um2; 57.6% before its pt_in port
buffers were made smaller for power), which placement, routing and
sign-off close. The check now holds the top to 57.6 +/- 1.5% and the
partition, which places 54.4%, to 54.0 +/- 1.5%. A register on ``mv_key``
alone is 104 flip-flops, about 38 um2, and a lookup stage at the top takes
over 150, so a timing fix at the top spends area only
when nothing else serves. Fixes are taken in this order:

#. SLVT on the same footprint, within the limit of 25% of cells,
#. placement,
#. clock skew at the path's registers, with its reason written beside it,
#. a narrow register, and
#. a wider register, paid for by spare kinds that release 1.3's change left
   unused (``xor2`` and ``hdff``), as long as every logic cell keeps a
   cluster within 20 um.

Release 2.0 needed nothing beyond the flow's own repair after the clock tree,
which sizes, buffers and chooses SLVT where it helps.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a fault found after the
base layers are made can be mended by a change of metal and vias alone. Each
cluster holds 16 LVT cells of the kit:

.. list-table:: Cells of a spare cluster
   :header-rows: 1
   :widths: 12 26 8 10 44

   * - Kind
     - Cell
     - Count
     - Inputs
     - Use
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D low
     - An added or retimed register, scanned like the others
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
     - Most small fixes are a gate or two of these
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - low
     -
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - low
     - Polarity, and the select of the multiplexer
   * - ``inv4``
     - ``INVx4_ASAP7_75t_L``
     - 1
     - low
     - A stronger driver for a longer wire
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - high
     - With an inverter on its select, the two-to-one multiplexer
   * - ``ao21``, ``oa21``
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
     - high
     - A term added to an enable or a condition
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - low
     - A compare or parity bit
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - low
     - A repeater for a net that a change lengthens
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     -
     - Hold the cluster's inputs

The kit has no multiplexer cell, so the AO22 and an inverter stand in for
one. The gates are of the drive that synthesis mostly chose (x1 and x2), and
the flip-flop is the one that the flow swaps every register to, so that a
spare taken by a change is scanned and timed like any other. Every input
but a flip-flop's clock, scan enable and scan input is tied to the cluster's
own tie cells, NAND2, AO22, AO21 and OA21 inputs high and the rest low, so
that a change cuts one wire from a tie. Each tie then drives 12 to 14 pins,
within the fanout limit of 24. Outputs stay open, but for the flip-flops'
QN, which carry the scan chains.

The spare flip-flops are clocked by the ungated clock of their domain,
taken from the clock port ahead of the tree, so the tree builder treats
them as ordinary sinks, and they sit on the scan chains with their SE on
``scan_en``. At the top the two clusters nearest the AHB-Lite slave's
flip-flops hold two more flip-flops each (kind ``hdff``), clocked by
``hclk`` and on its chain 16. The chains stay 4 in the partition and 17 at
the top, balanced and ordered by the rule of the scan section.

The clusters stand at the centres of a grid of equal cells over the rows
where the level's logic stands:

.. list-table:: Spare grids
   :header-rows: 1
   :widths: 14 34 12 20 20

   * - Level
     - Region (um)
     - Grid
     - Pitch (um)
     - Farthest point (um)
   * - Partition
     - x 82.08 to 155.20, y 0 to 88.02, east of the SRAMs' halo
     - 3 x 4
     - 24.37 x 22.01
     - 16.4
   * - Top
     - x 161.89 to 236.30, y 2.16 to 190.08, the hub between the
       partitions' halos
     - 4 x 13
     - 18.60 x 14.46
     - 11.8

No point of a grid cell is farther from its centre than half the cell's
diagonal, the last column, which is within the 20 um allowed from a logic
cell to its nearest cluster. A grid point on an SRAM or its halo gets no cluster. This
leaves out 15 of the top's 52 points, along the two SRAM columns, and the
logic between the columns is then served by the clusters beside them. The
partition has 12 clusters (192 cells) and the top 37 (596 cells), each about
2% of the level's placed instances. In release 2.0 every spare is free, 1,364
in the whole block. No cluster falls in a channel, in the pin
band, in an SRAM's halo or in a partition's keep-out.

The spares are added after global placement and ahead of the scan stitching,
legalized with the other cells and then held FIRM, so no later legalization
moves them. The gates, the tie cells and the tie nets are dont-touch from the
start, so no repair sizes, buffers or removes them. A dont-touch flip-flop
stops the tree builder, which reconnects every clock pin, so the spare
flip-flops are dont-touch except while the tree is built and the chains are
stitched again. The flow's dont-use list also bars every scan flip-flop size
from the repairs. The floorplan check counts the spares by kind on the placed
and on the final layout, compares each with the place that the place stage
listed, and measures the largest distance from a logic cell to the nearest
cluster's centre. It also requires every spare's inputs on its cluster's ties
and its outputs open, but for the flip-flops' QN on the chains.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``e006181``. From then on an RTL change needs a
reason from a report, a review or a failing test. One such change followed:
commit ``430d3dd`` sets the reset synchronizer asynchronously, because the
gate simulation of the sign-off command, which starts from random states,
failed in the cycles before the synchronizer had flushed. Releases 1.0 to
1.3.1 keep that RTL, and release 1.3 added the stash high-water marks to
release 1.2's layout as a metal-only change (section Stash high-water
marks).

Release 2.0 implements both levels again at 833 ps. Its RTL freeze is at
commit ``2d6d3a5``, which takes the marks into ``rtl/``. It was declared
once the timing at SS after the clock tree's repair met 833 ps at both
levels. The placed top alone missed the aim of 5% of the period: its
-51.5 ps after the placement repair is 6.2% of 833 ps, on a request port
path and on the fanout of ``mvr_valid``, both of which the repair after the
clock tree met. The trial that decided it ran the released flow with only
the period changed. Setup WNS at SS in the flow's timer:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Stage
     - Partition
     - Top
   * - Global placement
     - +190.1 ps
     - -52.8 ps, 30 failing endpoints
   * - Placement, after repair
     - +138.7 ps
     - -51.5 ps, 7 failing endpoints
   * - Clock tree, before its repair
     -
     - -96.2 ps, 118 failing endpoints
   * - Clock tree, after repair
     - +124.7 ps
     - +7.1 ps (hold +7.0 ps)
   * - Routing, router's estimate
     - +122.6 ps
     - +34.6 ps after the timing ECO stage of the routed top

Before the clock tree's repair, 90 of the top's failing endpoints were the
bus's outputs, with 43% of their delay in wire, and 22 were paths from the
partitions' pins to the result register. The flow's repair met every one,
and so did the mover's ``head_index`` to ``plan_count`` path, which was
expected to miss by about 55 ps. No RTL change beyond the marks was needed.

Release 2.1 changes the top's RTL in four commits. Commit ``b07a628``
holds a partition's probe fields at zero unless it probes that partition,
and commit ``5ef505b`` asserts it. Commit ``0a3263e`` decodes the stash entry
number in the mover queue's touched check instead of indexing 15 bits with
it, which removes a synthesis warning and changes nothing where the old RTL
was defined. Commit ``c0174da`` makes the bus's second register hold the
complement of its data, after trial 10 showed the inverters behind the bus
registers. Release 2.1's RTL freeze is at commit ``c0174da``, declared once
trial 11 of release 2.1 (runs/, release 2.1 trials) met setup at both levels
after the clock tree's repair in the flow's timer and at sign-off. The
partition's RTL is release 2.0's.

Release 2.2 changes the partition's RTL in four commits and leaves the
top's as it is. Commit ``4626528`` holds the SRAMs' write data in
``write_row``, with the two assertions on them. Commit ``9015517`` moves the
idle registers behind clock gates, commit ``6867a28`` adds ``rst`` to the
stash match register's enable, and commit ``4f2226d`` puts ``read_compare``
and ``read_tables`` back on the free clock (section The partition's SRAM
nets (release 2.2)). Release 2.2's RTL freeze is at commit ``4f2226d``,
declared once trial E of release 2.2 (runs/, release 2.2 trials) met setup,
hold and the SRAM path floors in the partition at sign-off with 9.088 mW,
and the write-data proof passed on it.

The outline derived above from the measured areas at 54% starting
utilization was fixed at the first freeze, and releases 2.0 and 2.1 keep it:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Partition ``hle_bank``
     - 156.816
     - 88.02
     - 13,803
   * - Top ``mullite_hle`` (die)
     - 398.196
     - 192.24
     - 76,549
   * - Top placement area (hub)
     - 80.46
     - 187.92
     - 15,120

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``req_*``, ``resp_*``
     - North, over the hub
   * - ``ahb_*``, ``scan_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - South, at the hub
   * - ``pt_in_*``
     - West, beside the channel
   * - ``pt_out_*``
     - East, beside the channel

The cluster's wires to the filter cores, the parser and the action stage are
laid to the top's pins, so every pin keeps its name, layer, shape, place,
edge and order from release 1.3. ``tests/cases/mullite_hle.pins`` lists
the 1,524 signal ports as release 1.3's final top layout placed them (DEF
SHA-256 ``410595b0...``), written by ``scripts/write_pin_list.py``. The
floorplan check compares the placed and the final top with the list (check
``pin_list``), and ``make pin-fault`` shows it failing on a copy of the
placed top with ``pt_in_data[7]`` moved by one track. A pin path that misses
its budget is listed in ``signoff/pending`` and is never met by moving the
pin.

Budgets
-------

.. list-table:: Port budgets at 833 ps
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Outside
     - Left inside
   * - Request input to the first register
     - 425 ps
     - 833 - 425 - 28 = 380 ps
   * - Last register to the response output
     - 425 ps
     - 380 ps
   * - Pass-through bus, each side
     - 470 ps
     - 833 - 470 - 28 = 335 ps
   * - Top register to partition register, each side of the boundary
     - 300 ps
     - 833 - 300 - 28 = 505 ps

The budgets outside keep their values in picoseconds from release 1.0, so
every path inside has 110 ps less than at 943 ps. The bus's 335 ps take it
from its west pins across a partition on M6 to its first register in the
hub. An SRAM read takes about 240 ps of a stage (218 ps from clock to data
in the kit's typical view, plus the 10% derate), which leaves about 565 ps
for the logic behind it.

The partition's inputs and outputs are budgeted at 300 ps each. The top drives
``lk_valid`` from a register, the other ``lk_`` fields through one AND gate
with it after a register (from release 2.1), and ``mv_valid`` through one
gate after a register. It selects ``lkr_`` by partition through a four-way
multiplexer, and ORs the ``mvr_`` fields of the four partitions, each under
its ``mvr_valid``, before its registers, so those paths need about 100 to
150 ps on its side. ``mvr_valid`` is the exception: it also enables the
104-bit victim key and the other result registers through a tree of fanout
buffers. In the trial at 833 ps that path took 657 ps on the top's
side after placement (13 cells, 11% of it wire), missed by 30.4 ps there and
by 65.0 ps once the clock tree was built, and was met by the repair after
the clock tree.
The split stays at 300 ps on each side at 833 ps, and the partition, which
registers at its pins, keeps 505 ps on each side. The split only budgets each
level's own timing. Flat timing across the hierarchy times the real paths
through the boundary and is the check.

Slack on a path that starts or ends at an SRAM is an estimate, because the
kit's SRAM view is typical only. The 10% derate stands in for the missing
slow view. It is the project's margin, not a slow-corner figure.

Every input is driven by ``BUFx4_ASAP7_75t_L`` in the constraints. Outputs
carry 5 fF at the top and 3 fF at the partition. The chains' scan ports have
300 ps on each side in both modes, on ``clk`` for chains 0 to 15 and on
``hclk`` for chain 16. ``scan_en`` has its own budget, in the section Scan and
clock gating. The crossings between ``clk`` and ``hclk``, and ``rst_n`` into its
synchronizer, are bounded to one ``clk`` period with a maximum delay that
ignores clock latency, and have no hold check.

Flip-flops and clock buffers are LVT. Synthesis may use SLVT in logic where
timing needs it, and fails if SLVT exceeds 25% of the cells.

Size
----

The specification estimates each partition at about 22,000 cells and the
top at about 17,000 cells of its own, the pass-through registers included.
With four partitions that makes the whole block's about 105,000 placed
instances, beside its 21 SRAMs. The stash depth moves the partition's size
most, and it is set to 15, the deepest allowed.

Placed instances are counted from a level's final DEF by
``scripts/count_instances.py``, which sorts the components into these kinds:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Components
   * - logic
     - Cells of the synthesized netlist under their synthesis names, with the
       flip-flops swapped for scan flip-flops.
   * - repair
     - Buffers and gates that the flow adds: timing, slew and hold repair,
       port buffers, tie cells, the bus's crossing buffers and the scan-out
       buffers.
   * - spare
     - The spare cells and their tie cells (section Spare cells).
   * - clock
     - Clock tree buffers and the SRAMs' own clock buffers.
   * - sram, partition
     - The SRAM macros and, at the top, the hardened partitions.
   * - tap, filler
     - Tap and end cells, and filler cells.

A placed instance is a cell of the first four kinds. SRAMs are counted apart,
as the specification's 21 macros, and taps and fillers are left out. The
table gives the count with taps as well. The whole block is the top's own
count plus four times the partition's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top's own
     - Whole block
   * - Estimate
     - 22,000
     - 17,000
     - 105,000
   * - Synthesized cells
     - 8,258
     - 21,711
     - 54,743
   * - Logic after placement and repair
     - 8,016
     - 21,457
     - 53,521
   * - Spare
     - 192
     - 596
     - 1,364
   * - Repair
     - 1,974
     - 10,295
     - 18,191
   * - Of these, hold cells
     - 608
     - 3,495
     - 5,927
   * - Clock
     - 171
     - 392
     - 1,076
   * - Placed instances
     - 10,353
     - 32,740
     - 74,152
   * - Placed instances with taps
     - 11,333
     - 34,829
     - 80,161
   * - SRAMs
     - 4
     - 5
     - 21
   * - Fillers
     - 159,240
     - 168,947
     - 805,907

The synthesized cells are those of each level's synthesis summary, without
macros, on the inputs of commit ``3d93e42``, which later commits leave
unchanged. The other figures come from the final DEFs of both levels in the
clean sign-off run of commit ``919c41c`` (record of release 1.2 in runs/).
You can redo them with::

  python3 scripts/count_instances.py build/mullite_hle/final.def build/hle_bank/final.def --modules

No cell was added to reach a size, and no function was cut to save one.
Repair removes the buffers of synthesis and remaps a few gates, so the logic
after placement is a little below the synthesized count. Hold cells (the
instances named ``hold*``, counted with ``--hold``) were the largest share of
the repair cells in release 1.0, with 2,712 in the partition and 9,084 at the
top. Most padded scan hops between leaves of the clock tree. With the chains
stitched along the tree (section Scan and clock gating) they were 509 and
3,203 in release 1.1, and the placed instances of the whole block fell from
86,338 to 72,046. Release 1.2 adds 1,364 spare cells, and its clock trees,
which clock the spare flip-flops too, came out with 608 and 3,495 hold
cells.

The partition comes out well below its estimate because its tables live in
the four SRAMs. Its logic is the stash, a few wide pipeline registers with
the four 104-bit key compares, and the hit select. The stash dominates. With
``--modules`` the script credits each unnamed cell to the module whose
registers or outputs it drives, and in release 1.1 it found 5,242 of the
partition's 8,026 logic cells (65%) and 2,099 of its 2,953 flip-flops in ``u_stash``, besides
254 repair cells. Every stash entry holds 136 bits of descriptor index, key
and value and compares 112 of them on every probe, which is about 350 logic
cells an entry. At that rate a partition of 22,000 cells would need some 40
entries more than the 15 allowed. The pipeline registers and key compares
(1,911 logic cells) and ``u_select`` (413) make up the rest.

The top's own logic is above its estimate, and the mover accounts for most
of it: 10,016 of the 21,561 logic cells of the fifth run and 3,025 of the 7,107 flip-flops,
in its queue entries and in its copy of every partition's stash map indices
and valid bits (4 x 15 x 9 = 540 flip-flops, which also grow with the stash
depth). The
pass-through bus adds 1,152 flip-flops in synthesis, and in placement a port
buffer on each of its 1,152 pins and a crossing buffer on each of its 1,152
wires across the channel.

Stash high-water marks
----------------------

Each partition has a stash high-water mark, read at 0x0150 to 0x015C
(interface, section Register map). The four marks are 4-bit registers in
``hle_counters``, cleared by the ``clk`` reset. A mark takes the partition's
stash occupancy at the edge after the occupancy first exceeds it, so it
holds the highest occupancy since the reset, one cycle behind. Deletes,
moves and map clears lower the occupancy, never the mark. The AHB-Lite
decode maps the four words as read-only counter words 20 to 23, after the
occupancy words. Firmware that polls the occupancy can miss a stash that
fills and drains between two polls, and one read of a mark shows it.

Release 1.3 built the marks at the top of release 1.2's layout as a
metal-only change. Its RTL, model and testbench changes were patches that
make applied to a copy. A plan placed the gates on free spare cells, only
the changed nets were routed and spliced into the held wiring, and the build
checked the SHA-256 sums of release 1.2's final DEFs at the start and, from
release 1.3.1 on, ran the plan under three hash seeds. Release 2.0 applies
the three patches to ``rtl/``, the reference model and the testbench as they
were and builds the marks like any other logic. Release 1.3.1 is still built
that way by ``make signoff`` on commit ``61692b8``, and the runs of both
releases are recorded in runs/.

Known limits
------------

These follow from the design and are stated so that a user or a test can
allow for them.

* An update that makes no SRAM write (a stash insert, a stash replace or
  delete, NOTFOUND or FULL) still takes one response slot, and in a saturated
  partition a stash command takes one bubble. Each costs one lookup clock that
  the writes field does not count.
* An update whose probe went stale (section The mover) is probed again,
  which in a saturated partition costs one lookup clock that the writes
  field does not count. A delete stales every queued probe of its buckets.
* A walk that ends in the stash early, which needs ``PATH_MAX`` above 3, has
  one bubble asked for that no command uses when no update waits behind it,
  and so does an update queued in a saturated partition whose probe, or
  second probe, then shows nothing to write (NOTFOUND, FULL).
* The mover is serial, so above 75% of a map's slots, where walks lengthen,
  runs of long walks can outgrow the five waiting entries and hold
  ``req_ready`` at 0 for whole cycles. An insert can end with FULL from about
  66% of the slots in a map of 256 rows and 73% in one of 128 rows, and
  sooner where another map of the partition filled its stash.
* A map clear holds every later update until it is done.
* The rule that ends a walk when both slots of a bucket were written by the
  same insert cannot fire while ``PATH_MAX`` is 3, because the walk alternates
  between the tables. It is kept for a deeper walk.
