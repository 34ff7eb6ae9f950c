Partition clock tree: hanging the SRAMs
========================================

The clock tree stage builds the register tree with the four SRAM clock pins
taken off ``clk``, and then hangs the SRAMs on that tree. This record covers
the three ways that were tried to hang them, all on the same placement
(setup slack +180.7 ps, 2,953 flip-flops).

First run: the nearest leaf net
-------------------------------

Each SRAM clock pin was joined to the leaf net whose buffer stood nearest.
All four went to one leaf in the logic, 35 to 98 um from the pins, which lie
at the foot of each SRAM's pin edge. The SRAMs were clocked 150 ps after the
flip-flops, and hold repair padded the SRAM inputs until setup was gone. From
``build/hle_bank/reports/cts.setup.rpt``::

    326.60 1269.60   clock network delay (propagated)
    ...
    u_table0_slot1.u_ram/addr_in[3] (fakeram_256x128)
    0.01   slack (MET)

Second run: one shared buffer
-----------------------------

One buffer drove all four clock pins from the tree net that switched nearest
to the flip-flops' mean arrival less 30 ps. The four pins sit on one wire of
about 65 um, and each carries 25 fF, so the SRAMs still came 53 to 149 ps
after the flip-flops (213 to 309 ps against a mean of 160 ps).

Third run: a buffer for each SRAM, moved up the tree
-----------------------------------------------------

Each SRAM now has a clock buffer of its own in the nearest row. Its input
starts on the nearest leaf net and moves up the tree one level at a time
until the SRAM is clocked no later than the flip-flops' mean arrival less
20 ps. All four ended on the root net, at 114 to 139 ps against a target of
140 ps, so the SRAMs are clocked slightly ahead of the flip-flops that feed
them. The flow prints, for example::

    flow: u_table0_slot0.u_ram clocked from clk at 139.3 ps, aiming at 139.9 ps

Hold of the shift mode is now repaired in a pass of its own, with
``scan_en`` held at 1 and a margin of 3 ps, since the functional case analysis
hides each scan flip-flop's path into the next.

Results
-------

Slack is that of the stage's own report, at the slow corner for setup and
at both corners for hold, on placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock arrival (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - Nearest leaf
     - about 327 (flip-flops 176)
     - 0.0
     - -15.3
     - 2,179
   * - Shared buffer
     - 213 to 309 (mean 160)
     - 14.6
     - 5.2
     - 2,643
   * - Buffer for each SRAM
     - 114 to 139 (mean 160)
     - 255.9
     - 9.5
     - 2,092

Open points
-----------

Of the 2,092 hold buffers, 2,089 pad scan paths. A flip-flop's path into the
next one in its chain has only its clock-to-output delay against the 8 ps hold
uncertainty, so chains that cross from one leaf cluster to another need a
buffer. Stitching the chains in the order of the tree's leaf clusters would
save most of them. It was not tried, since the chains are stitched before the
tree is built.
