Top power grid: static drop estimate
====================================

The workload fails on the RTL at its first AHB table write, so sign-off
measures no power and no drop yet. The grid was therefore sized with the
flow's own estimate (``make top-ir``): OpenROAD's static analysis at the
typical corner, every net toggling on 30% of the clocks, 1.1 mW for each hub
SRAM, and 20.4 mW for each partition. That is the partition's own final
netlist at the same activity (12.8 mW) with its four SRAMs at 1.9 mW. Each
rail is fed where the 16 um bump pads land on its M9 straps. The figures are
estimates, and the limit is the top's 1.9%, 13.3 mV at 0.7 V.

First grid
----------

On the clock tree stage the first grid dropped far over the limit::

  Total power      : 1.22e-01 W
  Worstcase IR drop: 9.69e-02 V
  Percentage drop  : 13.84 %

The worst cells, 88 to 97 mV, lay in the hub across the channel band
(y = 72 to 120 um). pdngen had been kept from M6 over the whole bus
corridor, the hub included, so the bus registers there were fed over M5
alone. The partitions' pins dropped 12 to 22 mV through the M8 and M9 straps,
1.6 um wide every 24 um.

Changes
-------

* The hub keeps its M6 straps in the corridor. Only the channels are kept
  free of them.
* M8 and M9 straps are 2 um wide, as wide as the rules allow, in pairs every
  6 um.
* The hub's M5 and M6 straps pair every 2.7 um, and M5 takes the 0.216 um
  strap.

The steps were compared on the placed design. Its ideal clocks doubled the
estimated power (240 mW), so those figures only rank the changes.

.. list-table::
   :header-rows: 1

   * - Grid (placed design, ideal clocks)
     - VDD (mV)
     - VSS (mV)
   * - M8, M9 every 6 um, M6 in the hub corridor
     - 47.2
     - 52.7
   * - and M5, M6 every 2.7 um
     - 39.7
     - 29.3
   * - and M7 every 5.4 um (not kept)
     - 34.5
     - 27.6
   * - M5 0.216 um wide every 2.7 um (kept)
     - 31.8
     - 23.3

Result
------

On the finished layout, with the clock tree, the kept grid gives:

.. list-table::
   :header-rows: 1

   * - Rail
     - First grid, clock tree stage
     - Kept grid, finished layout
   * - VDD
     - 96.9 mV (13.84%)
     - 4.6 mV (0.66%)
   * - VSS
     - 93.6 mV (13.37%)
     - 4.8 mV (0.69%)

The total power was 122 and 123 mW. The worst drops are now spread over the
hub and the partitions' pins at 3 to 5 mV. Sign-off's own drop check still
waits for the workload's activity.
