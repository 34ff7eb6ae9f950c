Partition supply: the M6 strip
===============================

The partition's supply pins are its M6 straps, and none runs in the 20 um
strip along the south edge, which the top keeps for its bus. The cells in
the strip draw their current up M5 to the first M6 strap at y = 22.1 um.
Sign-off could not measure the drop (its workload fails on the RTL, see the
record of the first sign-off runs), so the grid was judged with
OpenROAD's static analysis (``analyze_power_grid``) on the final DEF, at
the typical corner, with its default activity and the SRAMs' Liberty power.
Those figures compare grids with each other. They are not sign-off's, whose
power comes from the workload with 1.9 mW for each SRAM.

Cause
-----

With M5 straps every 5.4 um, the strip dropped 8 times as much as the rest
of the core, and the worst node was the group of four SRAM clock buffers,
which stood in four adjacent rows at the corner of the logic nearest the
SRAMs' clock pins (82.6, 4.6 um)::

    sram_clock_buffer_0 82.6200 4.5900   11.09 mV
    sram_clock_buffer_2 82.6200 4.5900   11.09 mV

Fix
---

The M5 straps of the core now run every 2.7 um, which halves the resistance
up to the M6 straps. The four SRAM clock buffers are spread 5.4 um apart in
the first rows above the strip, next to an M6 strap. The walk up the tree
that feeds them still clocks each SRAM ahead of the flip-flops (128 to
152 ps against a mean of 177 ps).

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop, strip (mV)
     - Worst VDD drop, rest (mV)
     - Worst VSS drop (mV)
   * - M5 every 5.4 um, buffers stacked
     - 11.09
     - 1.36
     - 10.68
   * - M5 every 2.7 um, buffers stacked
     - 5.63
     - 0.69
     - 5.29
   * - M5 every 2.7 um, buffers spread
     - 1.78
     - 0.93
     - 1.72

The limit is 0.5% of 0.7 V, or 3.5 mV. The denser straps cost setup
nothing that matters (route stage +264.8 ps against +279.1 ps) and left the
route clean. The third whole sign-off run on this layout passed every layout
and timing check again, with setup +263.1 ps at SS and hold +8.5 ps at FF.

A fourth whole run on the same layout, with the failing checks listed in
``signoff/pending``, ended with::

    SIGNOFF OPEN hle_bank (not signed off): 22 passed; open: bench, coverage,
    mutants, gatesim, power, ir

Open points
-----------

The drop at the workload's power is not known until the bench passes and
sign-off's ir check runs.

A synthesized SLVT cell that repair no longer removed needed SLVT fillers
next to it, so the fill now lists the SLVT fillers too.
