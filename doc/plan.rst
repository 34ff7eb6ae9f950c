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
     - 12
     - Stash entries in each partition (8 to 15 allowed).
   * - ``PATH_MAX``
     - 3
     - Longest cuckoo walk of an insert, in steps.
   * - ``MOVER_QUEUE``
     - 4
     - Updates accepted and not yet answered.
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
while the partition writes zero to every row of its SRAMs.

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
       slot or the stash entry; row is the row of that table.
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
     - Result of PROBE and SWAP, with the fields of ``lkr_``.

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
channels never meet), so every lookup sees the SRAMs and the stash in the same
state.

The mover
---------

The mover takes the entries of its queue in order. The top tells it, for each
cycle, which partition the ``lk_`` channel addresses, and the mover sends its
command to a partition only in a cycle in which that partition takes no
lookup. When it sees no free cycle for its partition among the requests in
flight, it asks for one bubble, which drops ``req_ready`` for one cycle.

Before an update starts, the mover checks that its probe is still current. If
the mover has written to that partition (SRAM or stash) at or after the edge at
which the probe read its SRAMs, it sends PROBE and uses that result.

The steps of an update are in the interface document. A walk step is one
SWAP, whose read returns the next victim. The mover hashes the victim's key
with the map's seed in a pipelined hash unit to find its row in the other
table. The final step of a walk that finds an empty slot is one PLACE.
