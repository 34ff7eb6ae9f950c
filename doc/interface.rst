Interface
=========

Mullite-HLE answers map lookups and updates from the filter cores of one
filter cluster. A request names a map by a 32-bit outer key and an entry in
that map by a 104-bit inner key (a 5-tuple). The engine finds the map's
descriptor through an outer cuckoo table, hashes the inner key with the map's
seed, probes one of four inner-bank partitions and returns the entry's 24-bit
value. Updates are carried out by the displacement mover. The control plane
writes the outer table and the descriptors over AHB-Lite, and reads the
counters.

This document gives everything that is visible at the ports and registers.
You can write a testbench or a reference model from it alone.

Ports
-----

All ports are synchronous to ``clk`` except the AHB-Lite group and
``hresetn``, which are synchronous to ``hclk``, and ``rst_n``, which is
asynchronous.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Engine clock, 833 ps.
   * - ``rst_n``
     - in
     - Engine reset, active low, asynchronous. It takes effect at once and
       is released through two stages, at the second rising edge of ``clk``
       after it rises.
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk``. It may stop while no
       AHB transfer is in flight.
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, asserted and released on rising edges of
       ``hclk``. It is used without a synchronizer. ``ahb_hreadyout`` is 1
       from the first rising edge of ``hclk`` at which ``hresetn`` is low.
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains. Chains 0 to 15 are on ``clk``, chain 16 is on ``hclk``.

.. list-table:: Request and response (``clk``)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``req_valid``
     - in
     - A request is offered.
   * - ``req_ready``
     - out
     - The engine takes the request in this cycle if ``req_valid`` is 1.
       Registered, and forced to 0 as soon as ``rst_n`` falls.
   * - ``req_opcode[3:0]``
     - in
     - Operation (see Opcodes).
   * - ``req_outer_key[31:0]``
     - in
     - Names the map.
   * - ``req_inner_key[103:0]``
     - in
     - The entry's key within the map.
   * - ``req_value[23:0]``
     - in
     - Value for UPSERT.
   * - ``req_tag[11:0]``
     - in
     - Returned with the response.
   * - ``resp_valid``
     - out
     - A response is presented for one cycle. There is no ready, and the
       filter core must take every response. Registered, and forced to 0 as
       soon as ``rst_n`` falls.
   * - ``resp_tag[11:0]``
     - out
     - The request's tag.
   * - ``resp_status[3:0]``
     - out
     - Outcome (see Status codes).
   * - ``resp_value[23:0]``
     - out
     - See Response fields.
   * - ``resp_map[7:0]``
     - out
     - Descriptor index of the map that the outer key named, 0 when the
       status is NOMAP or BADOP.
   * - ``resp_where[15:0]``
     - out
     - Where the entry is (see Response fields).

.. list-table:: Pass-through bus (``clk``)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``pt_in_data[511:0]``, ``pt_in_side[63:0]``
     - in
     - Parser-to-action data and sideband, west edge.
   * - ``pt_out_data[511:0]``, ``pt_out_side[63:0]``
     - out
     - The same bits exactly two ``clk`` edges later, east edge. The two
       registers have no enable and no reset.

.. list-table:: AHB-Lite slave (``hclk``)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - AHB-Lite slave inputs. Only word transfers (``ahb_hsize`` = 2) are
       supported.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs. ERROR responses take the two cycles that
       AHB-Lite defines.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Code
     - Name
     - Action
   * - 1
     - LOOKUP
     - Return the entry's value.
   * - 2
     - UPSERT
     - Insert the entry, or replace the value of a key that is present.
   * - 3
     - DELETE
     - Remove the entry.
   * - others
     - (error)
     - No table is read or changed. The response has status BADOP.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Meaning
   * - 0
     - HIT
     - LOOKUP found the key.
   * - 1
     - MISS
     - The map exists and does not hold the key (LOOKUP).
   * - 2
     - NOMAP
     - No valid outer entry holds the outer key, or its descriptor is not
       enabled (opcodes 1 to 3).
   * - 3
     - INSERTED
     - UPSERT stored a new key.
   * - 4
     - REPLACED
     - UPSERT found the key and replaced its value.
   * - 5
     - DELETED
     - DELETE found the key and removed it.
   * - 6
     - NOTFOUND
     - DELETE did not find the key.
   * - 7
     - FULL
     - UPSERT of a new key found no room. Nothing was changed.
   * - 8
     - BADOP
     - The opcode is not 1, 2 or 3.

Response fields
---------------

``resp_value`` holds the stored value for HIT, the value before the change for
REPLACED and DELETED, the new value for INSERTED, and 0 otherwise.

``resp_where`` has these fields. Bits that the table does not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - [15:14]
     - Partition (0 to 3). 0 for NOMAP and BADOP.
   * - [13:12]
     - Store: 0 table 0, 1 table 1, 2 stash, 3 none. None for MISS, NOMAP,
       NOTFOUND, FULL and BADOP.
   * - [11:0], store is a table
     - [11:9] writes, [8] slot, [7:0] row.
   * - [11:0], store is the stash
     - [11:8] stash entry, [2:0] writes.
   * - [11:0], store is none
     - [2:0] writes, which is 0 for these statuses.

*Writes* is the number of SRAM row writes that the update made in the
partition, from 0 to ``PATH_MAX`` + 1. It is 0 for LOOKUP. A testbench uses it
to count the clocks that updates may take from lookups. Stash writes are not
SRAM writes.

For HIT, REPLACED and DELETED the location is where the key was found. For
INSERTED it is where the new key was stored, which stays true after the
displacements of the same update.

Tables and hashing
------------------

Outer table
~~~~~~~~~~~

The outer table has two tables of 256 buckets, with two slots in each bucket.
Slot *s* of table *t* is SRAM number 2 *t* + *s*. A row holds a valid bit, the
outer key and an 8-bit descriptor index. The rows of an outer key are

* ``h = crc32(outer_key, 32)``
* row in table 0 = ``h[7:0]``, row in table 1 = ``h[15:8]``

The engine compares all four slots and takes the first valid match in the
order table 0 slot 0, table 0 slot 1, table 1 slot 0, table 1 slot 1. Software
places outer entries and must never store one outer key twice.

``crc32(d, n)`` is the CRC with polynomial 0x04C11DB7 over the *n* bits of
*d*, most significant bit first, starting from 0xFFFFFFFF, with no final
inversion and no bit reflection::

    c = 0xFFFFFFFF
    for i = n-1 down to 0:
        feedback = c[31] ^ d[i]
        c = (c << 1) & 0xFFFFFFFF
        if feedback: c = c ^ 0x04C11DB7
    return c

Descriptors
~~~~~~~~~~~

A descriptor holds the enable bit, the base row (8 bits), the size as log2 of
the rows (0 to 8; values above 8 act as 8) and a 32-bit seed. A map owns rows
``base`` to ``base + 2^size - 1`` in every partition and in both tables. Maps'
row ranges must not overlap, and ``base + 2^size`` must not exceed 256.

Inner hash
~~~~~~~~~~

The seed keys a layer of 4-bit S-boxes ahead of CRC-32. Nibble *i* of the key
(bits ``4i+3`` to ``4i``, *i* = 0 to 25) becomes
``SBOX[key_nibble(i) ^ seed_nibble(i mod 8)]``, where ``seed_nibble(j)`` is
bits ``4j+3`` to ``4j`` of the seed and ``SBOX`` is
``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (index 0 to F). The 104 result bits stand
in the same positions, and

* ``h = crc32(sboxed_key, 104)``
* partition = ``h[1:0]``
* ``mask = 2^size - 1``
* row in table 0 = ``(base + (h[15:8] & mask)) mod 256``
* row in table 1 = ``(base + (h[23:16] & mask)) mod 256``
* bits ``h[27:24]`` choose the displaced slots of an insert (see Updates)

Both buckets of a key lie in the same partition.

Inner tables and stash
~~~~~~~~~~~~~~~~~~~~~~

Each partition holds two tables of 256 buckets of two slots, one SRAM of
256 x 128 for each slot. A row holds the 104-bit key in bits [127:24] and the
value in bits [23:0]. A row whose key is zero is empty.

Each partition also holds a stash of ``STASH_DEPTH`` entries, each with a
valid bit, a descriptor index, a key and a value. A stash entry hits only when
it is valid and both its descriptor index and its key match.

The inner key 0 is legal. Because a zero key marks an empty slot, key 0 is
never compared against the tables and never stored in them: it lives in the
stash alone.

A probe compares the four slots of the key's two buckets and the whole stash,
and takes the first hit in the order table 0 slot 0, table 0 slot 1, table 1
slot 0, table 1 slot 1, then the stash from entry 0 up.

Updates
-------

The mover carries out UPSERT and DELETE one at a time, in the order in which
they were accepted. Each one starts from a probe of its key.

DELETE of a key that is found clears it, with one SRAM write for a table slot
(the key and value become zero) or none for a stash entry. Otherwise the
status is NOTFOUND and nothing changes.

UPSERT of a key that is found replaces the value in place, with one SRAM write
for a table slot. For a new key:

#. Key 0 goes to the lowest free stash entry, or the status is FULL.
#. If one of the four slots is empty, the key goes to the first empty one in
   probe order. One write.
#. If the stash has no free entry, the status is FULL and nothing changes.
#. If the map has one row (size 0), the key goes to the lowest free stash
   entry.
#. Otherwise the mover displaces entries along a cuckoo path, as below.

The displacement takes the lowest free stash entry as a reserve. In step 1 the
victim is slot ``h[25]`` of the key's bucket in table ``h[24]``. In each step
the mover writes the entry that it carries into the victim's slot and, at the
same clock edge, moves the victim into the reserve entry, where every probe
finds it. It then reads the victim's other bucket, in the other table. If that
bucket has an empty slot, the first one takes the victim and the reserve is
freed at the same clock edge, and the insert is done. Otherwise the victim
becomes the carried entry of the next step. The victim of step *k* is slot
``h[24 + k]`` of the bucket (``h`` of the inserted key), or the other slot if
that one was already written by this insert. The walk ends after
``PATH_MAX`` steps (3), or when both slots of the bucket were written by this
insert. The last victim then stays in the reserve entry, which becomes an
ordinary stash entry.

No entry is ever absent from both the tables and the stash, so a lookup never
misses a live entry. The writes of an insert are one for each step, plus one
when the walk ends in an empty slot.

Because the walks that end in the stash share a partition's 15 entries, an
insert of a random key can end with FULL from about 66% of a map's table
slots at 256 rows, 73% at 128 rows, 76% at 64 rows, 82% at 32 rows and 90%
at 16 rows, and sooner where another map of the partition has filled its
stash. One insert every 16 clocks, with a lookup on every other clock to
the same partition, is sustained with random keys up to 75% of the slots of
a map of up to 64 rows and up to about the first FULL in larger maps, where
the partition's stash is free for the map.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - LOOKUP and an update of the same key
     - A LOOKUP accepted after the update's response sees its effect. One
       accepted between the update's acceptance and its response returns the
       old or the new value, and either location.
   * - Two updates of one key
     - Done in acceptance order. The second sees the first.
   * - Updates of different keys
     - Done in acceptance order. A lookup of a key that the mover displaces
       always hits.
   * - Responses
     - A LOOKUP, and every request whose status is NOMAP or BADOP, is
       answered exactly 12 clocks after acceptance. An UPSERT or DELETE that
       finds its map is answered later, in a cycle that carries no other
       response, and in acceptance order among such updates. The order of
       these two kinds of response is otherwise free.
   * - AHB table write and traffic
     - The write takes one pipeline bubble. Requests accepted before the
       bubble read the old row, requests after it the new row.
   * - AHB map clear and traffic
     - The clear takes one pipeline bubble. Updates accepted before the
       bubble are done before the clear, and updates accepted after it are
       done after the clear. Lookups of the map during the clear return the
       old entry or MISS.

An update accepted while the mover is idle, with no earlier update still
unanswered, is answered within 72 clocks. With up to three updates ahead of
it (accepted and not yet answered) the bound is 232 clocks, with more 282
clocks, and a map clear ahead adds its own length. The plan derives them.

Reset
-----

``rst_n`` resets the ``clk`` domain. It must stay low for at least 4 ``clk``
cycles. The reset takes effect as soon as ``rst_n`` falls, and ends at the
second rising edge of ``clk`` after it rises. From then on the engine writes
zero to every row of all 21 SRAMs for 256 cycles. ``req_ready`` is 0 from the
reset's effect to the end of the clear, and every register is cleared at the
first rising edge of ``clk`` in reset. Every
request in flight is dropped without a response, the stash, the counters and
the mover are cleared, and the pass-through registers keep shifting. AHB
transfers that need the ``clk`` domain end with ERROR in this time, and
``ahb_hreadyout`` is never held low waiting for it. A word-0 write and a
word-1 read of the held row are answered at the port, so they end with OKAY
in this time too. ``resp_valid`` is 0 during the reset and the clear.
``rst_n`` leaves both held words as they are.

If you number the rising edges of ``clk`` from the first one after ``rst_n``
rises, the reset ends at edge 2, the clear takes the 256 cycles that follow,
and ``req_ready`` is 1 from edge 259 on. A request that is offered during the
clear is therefore accepted at edge 260. This count holds when ``rst_n``
rises outside the setup and hold window of edge 1. Otherwise the synchronizer
can add one edge.

An AHB transfer that is waiting for the ``clk`` domain when ``rst_n`` falls
ends with OKAY if the ``clk`` domain's acknowledge was already high at a
rising edge of ``hclk`` before the first rising edge of ``clk`` in the reset.
Otherwise it ends with ERROR. Either way its data phase ends within 6
``hclk`` cycles after ``rst_n`` falls. A counter read that ends with OKAY
returns the count from before the reset. A table row written by such a
transfer is zero after the clear, like every other row, whatever the
response was.

``hresetn`` resets the ``hclk`` domain. It must stay low for at least 4
``hclk`` cycles. A transfer in flight is abandoned on both sides of the
crossing. A write that was already passed to the ``clk`` domain may or may
not take effect. The engine keeps running, and an AHB transfer in the first
cycle after ``hresetn`` is released is carried out.

When both resets fall in the same ``hclk`` cycle, a transfer in flight is
abandoned, and a table row that it wrote is zero after the clear. A transfer
in the first cycle after ``hresetn`` is released is carried out. One that
needs the ``clk`` domain ends with ERROR until the clear is done, because
the domain's ready flag has reached the ``hclk`` side within the 4 cycles of
``hresetn``.

Register map
------------

Addresses are byte addresses. Only word transfers are supported. A transfer
to an address not listed, a write to a read-only register, or a transfer of
another size ends with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Address
     - Access
     - Register
   * - 0x0000
     - R
     - ID, 0x4D484C45.
   * - 0x0004
     - R
     - STATUS. [0] the ``clk`` domain is out of reset and its clear is
       done. [1] a map clear is in progress.
   * - 0x0008
     - W
     - MAP_CLEAR. [7:0] descriptor index, [15:8] base row, [19:16] size.
       Clears the rows ``base`` to ``base + 2^size - 1`` of both tables in
       every partition, and every stash entry with that descriptor index.
       Ends with ERROR while STATUS[1] is 1, or when size is above 8 or
       ``base + 2^size`` is above 256. [31:20] are ignored. A read ends with
       OKAY and returns 0.
   * - 0x0100 to 0x0124
     - R
     - Counters, 32 bits, wrapping: lookups, hits, key misses, map misses,
       updates, deletes, moved entries, stash inserts, failed updates, error
       opcodes.
   * - 0x0140 to 0x014C
     - R
     - Stash occupancy of partitions 0 to 3.
   * - 0x0150 to 0x015C
     - R
     - Stash high-water mark of partitions 0 to 3. [3:0] the highest
       occupancy that the partition's stash has held since the ``clk``
       domain's reset, [31:4] zero.
   * - 0x4000 to 0x5FFF
     - R/W
     - Outer table. Address = 0x4000 + SRAM x 0x800 + row x 8 + word x 4.
       Word 0: outer key. Word 1: [8] valid, [7:0] descriptor index. Other
       bits are ignored and read as 0.
   * - 0x6000 to 0x67FF
     - R/W
     - Descriptors. Address = 0x6000 + index x 8 + word x 4. Word 0: seed.
       Word 1: [12] enable, [11:8] size, [7:0] base. Other bits are ignored
       and read as 0.

A table row is written in two transfers. Word 0 is held at the port together
with its address, and the write of word 1 commits the whole row in one SRAM
write. The word-1 write ends with ERROR, and changes nothing, unless the held
word 0 is of the same row of the same table. The held word is used once. A
word-1 write that ends with ERROR leaves the held word 0 in place.
Lookups between the two transfers of a write see the old row.

A row is read with word 0 first, which reads the whole row and holds word 1.
A read of word 1 returns the held word if the last word-0 read was of the same
row, and ends with ERROR otherwise. ``hresetn`` clears both held words.

Counters count responses: lookups (LOOKUP responses), hits (HIT), key misses
(MISS), map misses (NOMAP), updates (UPSERT responses), deletes (DELETE
responses), moved entries (the entries displaced by inserts), stash inserts
(entries placed in a stash by an insert), failed updates (FULL) and error
opcodes (BADOP).

A stash high-water mark is cleared by the ``clk`` domain's reset and by
nothing else. Deletes, moves and map clears lower the occupancy, never the
mark. The mark takes the occupancy register's value one ``clk`` cycle after
that value first exceeds it, so it lags the occupancy at 0x0140 to 0x014C by
exactly one cycle. Because two AHB transfers are always more than one ``clk``
cycle apart, a read of a mark never returns less than an occupancy that an
earlier read of the same partition's occupancy returned after the clear that
follows the last reset (from STATUS[0] reading 1). An occupancy read that was
waiting when ``rst_n`` fell can still end with OKAY and the count from before
the reset, which the cleared mark does not hold. The occupancy counts every
valid stash entry, including the entry that holds a cuckoo walk's displaced
key while the walk runs, so a walk that ends in a table slot can leave a
mark one above every occupancy that a read returned. The stash holds 15
entries, so a mark of 15 means that the stash was full. Like the other
counters, the marks are read-only, so a write ends with ERROR, and a read
ends with ERROR from the reset until STATUS[0] reads 1 after the clear.

The MAP_CLEAR write is acknowledged once the clear is registered. The clear
then takes one write of each row of the map's range in each partition, and one
stash sweep in each, and STATUS[1] is 1 until it is done. The clear ends at
most 12 x 2^size + 270 clocks after its acknowledge (3,342 for 256 rows),
and STATUS[1] reads 0 within three ``hclk`` cycles after that. Updates wait
behind it, so ``req_ready`` stays 0 while five updates wait. A MAP_CLEAR
written while another clear is in progress is acknowledged once that one has
ended. Software must
clear a map before it reuses its descriptor or its rows.

Change history
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Release
     - Change at the ports and registers
   * - 1.0
     - First release, with ``clk`` at 943 ps. Reads of 0x0150 to 0x015C end
       with ERROR as unmapped addresses.
   * - 1.1, 1.2
     - None.
   * - 1.3
     - The stash high-water marks at 0x0150 to 0x015C.
   * - 1.3.1
     - None.
   * - 2.0
     - ``clk`` at 833 ps (1.2 GHz). No change of ports, registers or
       latency.
   * - 2.1, 2.2
     - None.
   * - 2.3
     - ``req_ready`` falls only when four accepted updates have not
       started or six are not answered, where it fell at four unanswered.
       An update can be accepted behind four others (bound 282 clocks).
       No change of ports, registers or latency.
   * - 2.4
     - None.
   * - 2.5
     - ``req_ready`` falls only when five accepted updates have not
       started or seven are not answered. An update can be accepted behind
       five others, within the same bound of 282 clocks. No change of ports,
       registers or latency.
