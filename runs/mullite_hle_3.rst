Top sign-off runs: GDS, bus slew and configuration
===================================================

The first whole run of the top was stopped once LVS had failed, because the
GDS did not hold the database::

  FAIL  lvs          1 of 3 items passed
        fail gds/cells: 6 cells differ between the GDS and the database: u_bank1 (hle_bank)
        is not at its place in the GDS, ...

The GDS stage gave KLayout the partition's abstract by a relative path,
which its DEF reader takes from the DEF's folder. It missed the LEF, made
``hle_bank`` an empty macro of no size and so misplaced the three mirrored
copies. Every LEF is now given by its absolute path.

Second run
----------

The second whole run (``--record``) passed lock, placement, size,
structure, equiv, crossings, design, grid, parasitics, slack, corners,
macros, power, ir, exceptions, clocks, constrained, sdc, drc and goals. The
failures that belong to the layout were these::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 33 pins over; worst output1203/A 0.3958 ns (at most 0.32)
  FAIL  routing      4 of 12 items passed
        fail shorts: 3 shorts: net2745 to net2749 on M5 at 158.844 42.918 um, ...
  FAIL  lvs          6 of 7 items passed
        fail shorts: 2 shorts: net2745 to net2747 to net2749, net2746 to net5230

The shorts are the knots at the partitions' ``mv_victim_slot`` and
``mv_victim_table`` pins (runs/mullite_hle_1.rst). The slew failures are the
bus wires across the channel. The first run had 66 pins over with a worst of
0.58 ns, when the port buffers were BUFx6f and the hub registers drove the
wires themselves. Stronger port buffers and a BUFx12f beside each hub
register brought that to 33 pins and 0.40 ns. The worst wire still ran from a
register in the hub's west column to the east port buffer, about 220 um, and
the repairs had shrunk the port buffers to BUFx3.

Fixes
-----

* Every wire across the channel now ends at a BUFx12f at the hub's edge on
  its port's side, the port buffers are set back to BUFx10, and the repairs
  leave both ends and the wire alone.
* The shift-mode crossing entry for ``rst_n`` was removed, because sign-off
  searches no crossings in the shift mode and the entry matched nothing.
* ``ahb_htrans[0]`` is listed as an unread input with its reason.
* The equivalence checks hold the partitions' scan inputs at 0 with
  ``scan_en``, because the stitched chains feed them from the top's own flops.

A rebuilt netlist later failed scan stitching: the timing-driven placement put
a buffer behind the reset synchronizer's inverter, so the second stage was two
cells away. The nets into the second stages are now kept from the grid stage
to the clock tree.

Third run
---------

The third whole run, on the frozen RTL, passed the bus wires, equiv, rtl
and crossings, and found two new slew failures at the slow corner: a long
net in the hub (12 pins, 0.338 ns) and the ``scan_en`` tree (54 pins, 0.337
ns). The repairs now keep slew 20% under the limit, and the slew repair
lifts the case analysis on ``scan_en``, which it had left unrepaired. The
check run on the final layout (``--only slack,electrical,clocks``) passed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=0.943 setup_slack_ns=0.028797 hold_slack_ns=0.004389

Figures of the second run
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - 35.1 ps
   * - Hold slack, func FF
     - 6.3 ps
   * - Setup slack, shift SS
     - 8.29 ns
   * - Hold slack, shift FF
     - 6.3 ps
   * - Static drop (sign-off, workload power)
     - 5.37 mV, 0.77%
   * - Power of the top's own cells and SRAMs
     - 26.6 mW
   * - Router markers
     - 22

Sign-off counts the partitions' power only as their Liberty views state it,
so its drop leaves out the current that the partitions draw. The flow's own
estimate, with 20.4 mW for each partition, gave 4.6 mV (0.66%).

Flat timing across both levels, from the two runs' netlists and parasitics
(``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - 34.5
     - 16.5
   * - func FF
     - 185.6
     - 6.2
   * - shift SS
     - 8291.3
     - 16.5
   * - shift FF
     - 8606.2
     - 6.2

The checks of the bench (bench, coverage, mutants, gatesim) fail on the RTL
and the netlists, and rtl and levels failed because the mover RTL changed
after this layout's synthesis and after the partition's run.
