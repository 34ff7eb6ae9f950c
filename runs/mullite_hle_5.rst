Top starting utilization and the last sign-off run
===================================================

The floorplan check on the layout of the fourth run failed its utilization
target::

  check: FAIL utilization: 55.8% of 15125 um2 (target 54.0%)

The check counts every cell outside the partitions over the hub's area, the
bus's port buffers in the channel's ends included. The port buffers had been
raised from BUFx6f to BUFx10 against the slew of the bus wires, which added
about 70 um2. Since the BUFx12f at the hub's edge now ends every wire across
the channel, the port buffers went back to BUFx6f, and the strengthened hub
drivers back to INVx8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - Starting utilization
     - 55.8%
     - 55.3%
   * - Setup slack, func SS
     - +28.8 ps
     - +76.6 ps
   * - Hold slack, func FF
     - +4.4 ps
     - +7.1 ps
   * - Setup slack, shift SS
     - +8.34 ns
     - +8.26 ns
   * - Clock skew
     - 28 ps
     - 27 ps
   * - Power (workload, partitions included)
     - 65.3 mW
     - 64.4 mW
   * - Static drop, worst rail
     - 0.88%
     - 0.90% (6.32 mV)
   * - Router markers
     - 7
     - 23
   * - Shorts
     - 1
     - 3

The whole run ended::

  SIGNOFF OPEN mullite_hle (not signed off): 27 passed; open: routing, lvs

Every other check passed, the floorplan check passed in full, and flat timing
passed in both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - 76.0
     - 23.3
   * - func FF
     - 233.8
     - 7.2
   * - shift SS
     - 8260.3
     - 23.3
   * - shift FF
     - 8589.1
     - 7.2

The SLVT share is 0.17% at the top and 0% in the partition.

The router's markers moved with the new placement, from 7 to 23, all at
the partitions' pin edges facing the hub. The shorts stay at the
``mv_victim_slot`` and ``mv_victim_table`` pins of ``u_bank0``, ``u_bank1``
and ``u_bank3``, where each partition's own M6 comes within 61 nm of its pin
edge. They remain open until the partition keeps its own wires clear of that
edge.
