Top routing: the partitions' pin edges
=======================================

The top was placed on the abstract of the routed partition, given its clock
tree and routed on M2 to M7. Global routing overflowed nowhere. The first
route left 821 gcell edges over the adjusted capacity, all with free tracks,
mostly in the band of the channel across the hub, where the bus meets the
partitions' command pins. The floorplan was therefore kept.

Detailed routing did not close. The first route ended with 14 violations,
and extraction refused the layout because of two shorts::

  [WARNING DRT-9910] 14 violations are left after 12 rounds; this layout does not close.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Every violation lay at a partition's pin edge or at the corner where two
hub SRAMs abutted:

* shorts between the top nets of ``u_bank1``'s ``mv_victim_table`` and
  ``mv_victim_slot`` pins, on M5 and M6 at x = 158.83 um,
* corner spacing on M5 to the obstruction of ``u_bank2`` and ``u_bank3`` at
  x = 239.40 um, and M6 spacing to ``u_bank0``'s obstruction,
* M4 spacing at the lowest pin of each upper outer SRAM, 24 nm from the
  lower SRAM's obstruction.

Diagnosis
---------

The abstract covers M4 with one obstruction from 1.2 um inside the pin edge
to the edge, around the pins, and leaves a band of 72 nm open on M5 beside
them. The top can reach a pin only by a via onto M5 in that band, which
holds a single legal M5 track, and then by a via onto M6 to leave eastward.
On the east partitions the track grid put a second, illegal track at the
band's side, and the router's vias there touched the obstruction. Over the
partitions the router also threaded top wires through free M6 tracks of the
abstract.

The pins from ``mv_victim_slot`` to ``scan_in[0]`` (partition y 46.9 to
48.7 um) sit where the partition's own M6 wires reach 61 nm from its edge.
Their vias cannot step up to M6 at the pin, so these nets run along the
single M5 column over their neighbours' pins, and every route left shorts
there on all four partitions.

Fixes
-----

* The stacked outer SRAMs stand 1.08 um apart.
* The east partitions are moved east by 24 nm, so that an M5 track runs down
  the middle of their pin band.
* During routing, M1 to M3 over the partitions, and M6 over them outside the
  channel strip and a 0.3 um band at the pin edge, are obstructed.
* The hub's M5 straps stay 1 um clear of the pin edges.
* The clock tree keeps its wide rule off the nets into the partitions
  (``-apply_ndr half``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Route
     - Violations left
     - Shorts
   * - First floorplan, no steering
     - 14
     - 2
   * - SRAM gap, M1 to M6 obstructed over the partitions
     - 95
     - 60
   * - M4 and M5 open in a 0.3 um band at the pin edge
     - 25
     - 11
   * - M4 and M5 as the abstract has them
     - 21
     - 9
   * - East partitions on the M5 track, M6 open at the pin edge
     - 27
     - 10
   * - Clock nets into the partitions without the wide rule
     - 18
     - 8
   * - Second detailed route on the last result, seed 7
     - 9
     - 3
   * - Final layout (frozen RTL, bus edge buffers, slew margin)
     - 7
     - 1

The SRAM corner and most of the obstruction spacing at the east partitions
were cleared. The shorts at the ``mv_victim_slot`` and ``mv_victim_table``
pins stayed in every run, so they are held open in the pending list. They need the
partition to keep its own M5 and M6 wires clear of its pin edge, or a wider
pin pitch there, which is the partition's flow. The second detailed route took
25 minutes for the last 9 violations and is not part of the flow.
