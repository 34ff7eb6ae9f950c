Partition routing: layer adjustments
=====================================

The partition routes on M2 to M6. Its four SRAMs block M1 to M4 over their
whole area, and their pins face the 4.3 um gaps between them, so the pins of
three SRAMs reach the logic over the neighbouring SRAMs on M6. The M6 strip
along the south edge is an obstruction, so none of these wires enters it.

Choice of the adjustments
-------------------------

Four sets of global-route adjustments were compared on the clock tree
stage's database, each by one global route. An edge over the adjusted
capacity still had free tracks in every case, so none of them overflowed.

.. list-table::
   :header-rows: 1

   * - Set (M2, M3, M4, M5, M6)
     - Edges over the adjusted capacity
     - Setup WNS on the routes (ps)
   * - 0.5, 0.3, 0.3, 0.2, 0.2
     - 12, by 12 tracks
     - 243.4
   * - 0.3 on every layer
     - 249, by 261 tracks
     - 243.9
   * - 0.6, 0.45, 0.2, 0.15, 0.15
     - 24, by 24 tracks
     - 244.8
   * - none
     - 0
     - 244.5

The first set is kept. It leaves half of M2 to the detailed router for pin
access, and the detailed route was clean after its sixth pass.

Result
------

Repair on the global routes found 88 hold endpoints and added 340 buffers.
Figures are from the stage's own reports.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Global route
     - 243.4
     - 7.1
   * - After repair
     - 269.2
     - 10.2
   * - Detailed route, extracted
     - 279.1
     - 9.4

The routed block has 125,224 um of signal wire (33,912 um of it on M6) and
116,360 vias, with no router violation.
