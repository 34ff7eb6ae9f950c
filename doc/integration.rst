Integration
===========

Mullite-HLE is delivered as one hardened block, ``mullite_hle``, with the four
inner-bank partitions already merged into its layout. You place it once in
each filter cluster, between the parser and the action stage, with its long
side east-west. This note gives what you need to connect, time, power and
program it. The ports and registers themselves are in the interface document.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``mullite_hle.gds``
     - Layout with the partitions and the kit's cells merged. The SRAMs are
       the kit's abstract macros and carry no layout of their own.
   * - ``mullite_hle.lef``
     - Abstract for the chip's floorplan and router: outline, pins, and
       obstructions on M1 to M7. M8 and M9 carry the block's grid.
   * - ``mullite_hle_{slow,typical,fast}.lib``
     - Timing views at SS, TT and FF, each written in its own session.
   * - ``mullite_hle.v``
     - Final netlist, with the partitions as ``hle_bank`` instances, and
       ``hle_bank.v`` for them.
   * - ``mullite_hle_{slow,fast}.spef``
     - Extracted parasitics.
   * - ``mullite_hle.func.sdc``, ``mullite_hle.shift.sdc``
     - The block's constraints by mode.

Placement and pins
------------------

The request and response ports are on the north edge, the AHB-Lite, scan,
clock and reset ports on the south edge at the middle of the block, the
pass-through inputs on the west edge and its outputs on the east edge, both
beside the channel that runs east-west through the middle of the block. Keep
the filter cores north of the block, the control plane's AHB-Lite fabric
south of it, and the parser and action stages on its west and east sides.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 1.06 GHz
     - Engine and pass-through bus. The block's tree balances its own
       registers, its SRAMs and the partitions.
   * - ``hclk``
     - 400 MHz
     - AHB-Lite. Asynchronous to ``clk``.

``rst_n`` may be asserted and released at any time, because it is
synchronized inside, and must stay low for at least 4 ``clk`` cycles.
``hresetn`` must be asserted and released on ``hclk`` edges, as AHB-Lite
requires, and stay low for at least 4 ``hclk`` cycles. Either reset can be
applied alone. After ``rst_n`` the engine clears its tables for 256 clocks and
holds ``req_ready`` low until that is done.

Timing at the ports
-------------------

The block was closed with these delays outside it, counted from the mean clock
arrival at its port registers, with 28 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``req_*``, ``resp_*``
     - 425 ps
     - 425 ps
   * - ``pt_*``
     - 470 ps
     - 470 ps
   * - ``ahb_*``, ``hresetn`` (on ``hclk``)
     - 1,000 ps
     - 1,000 ps

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output
to drive 5 fF. The pass-through bus has exactly two registers inside the block,
so its latency is two clocks.

Power
-----

VDD and VSS enter from the bump array at a 48 um pitch, with the bumps
alternating between the two rails. The block's grid runs on M7, M8 and M9 and
expects a bump on each of its points listed in
``build/mullite_hle/reports/bumps.txt``. Its static drop is held to 1.9% of the
supply at the power-virus load, which leaves 0.5% for the partitions, and 3%
for the whole block at 1.25 times that power.

Test
----

In scan shift, drive ``scan_en`` to 1 and run both clocks at 10 ns. There are
17 chains. Chains 0 to 15 are on ``clk``, and chain 16 on ``hclk``. The SRAMs
are idle while ``scan_en`` is 1. In functional operation ``scan_en`` must be 0.

Software
--------

#. After ``rst_n``, poll STATUS until bit 0 reads 1 before any table or
   counter access. Such accesses end with ERROR until then.
#. Write each descriptor and each outer-table row as word 0 followed by
   word 1 of the same row. The row changes at the write of word 1.
#. Place every outer key with the outer hash of the interface document, in an
   empty slot of one of its two buckets.
#. Before you reuse a descriptor index or a row range, stop updates to the old
   map, write MAP_CLEAR with its index, base and size, and wait until STATUS
   bit 1 reads 0.
