Release 2.1 trials: power recovery at 833 ps
============================================

These runs took release 2.0's layouts of both levels to lower power at the
power-virus workload. Each one rebuilt the levels whose inputs changed with
the flow of its commit, and ran the sign-off command's ``power`` and
``slack`` checks (``--only power,slack``) on the result. The record of
release 2.0's power (release 2.0 power at the workload) chose the levers.
Every figure below is from these partial runs, on this machine, unless it
names another run.

Two things bend the top's power figure in a partial run. The top counts each
partition with the power of the partition's last whole run, which was
release 2.0's 9.296 mW until the release run, so the table also gives the
block with the partition's own trial figure. And the flow's timer reads some
paths several ps apart from sign-off's, so the flow's slack is given beside
sign-off's where it decided something.

.. list-table:: Trials, sign-off figures at the power-virus workload (block with the partition's own trial figure in brackets)
   :header-rows: 1
   :widths: 8 40 12 12 14 14

   * - Trial
     - Change
     - Partition (mW)
     - Block (mW)
     - Top setup SS (ps)
     - Top hold FF (ps)
   * - 2.0
     - Clean sign-off run of commit ``d8ce4aa``
     - 9.296
     - 69.297
     - +42.0
     - +12.8
   * - 1
     - First ``pt_in`` registers at the hub's west edge without crossing
       buffers, ``pt_out`` crossing buffers BUFx8 and port buffers BUFx2,
       sizing recovery (partition 45 ps off the SRAM paths and ports, top
       30 ps on the extracted wires)
     - 9.293
     - not run
     - +21.2
     - +11.4
   * - 2
     - ``pt_in`` crossing buffers back as BUFx4 beside their registers, the
       top's hold repair on delay cells, both trees on BUFx4 and BUFx8 with
       BUFx12f roots, BUFx8 SRAM clock buffers, the port nets held
     - 9.272
     - 66.624 (66.53)
     - +27.1
     - +11.3
   * - 3
     - ``pt_in`` crossing buffers BUFx2, ``pt_out`` BUFx6f, the crossing
       cells held in the top's recovery, the partition's SRAM clock buffers
       BUFx4
     - 9.266
     - 65.987 (65.87)
     - +32.2
     - +12.5
   * - 4
     - The ``pt_out`` register and the cells before its crossing buffer moved
       beside it, the top's SRAM clock buffers BUFx4
     - 9.266
     - 65.291 (65.17)
     - +1.4
     - +10.7
   * - 5
     - The top's tree back on BUFx12f and BUFx16f, 30 ps of setup margin in
       its repairs
     - 9.266
     - 65.818 (65.70)
     - +28.5
     - +9.8
   * - 6
     - RTL: a partition's probe fields held at zero unless probed
     - 9.238
     - 65.641 (65.41)
     - +17.2
     - +12.6
   * - 7
     - RTL: the mover queue's entry decode; setup repair on the top's
       extracted wires
     - 9.238
     - not run
     - -66.4 (flow)
     - 
   * - 8
     - The top legalized with its cells fenced into the hub
     - 9.238
     - 65.786 (65.55)
     - +34.3
     - +12.2
   * - 9
     - ``pt_out`` port buffers BUFx4f
     - 9.238
     - 65.969 (65.74)
     - +26.4
     - +11.3
   * - 10
     - The partition's SRAM clock buffers back to BUFx12f
     - 9.256
     - 66.386 (66.23)
     - +36.0
     - +9.6
   * - 11
     - RTL: the bus's second register holds the complement
     - 9.256
     - 65.986 (65.83)
     - +32.7
     - +8.2
   * - 12
     - The ``scan_en`` tree freed for the slew repairs of the clock tree and
       timing ECO stages
     - 9.256
     - 66.244 (66.08)
     - -16.6
     - +12.4
   * - 13
     - The bus registers put at the hub's edges in placement
     - 9.256
     - 66.377 (66.22)
     - +37.6
     - +11.3
   * - 14
     - The crossing buffers beside their registers
     - 9.256
     - 66.134 (65.97)
     - +27.1
     - +10.8
   * - 15
     - Trial 11's flow, the ``scan_en`` tree freed in the timing ECO stage's
       slew repair
     - 9.256
     - 65.981 (65.82)
     - +32.7
     - +8.5

Bus
---

Release 2.0's bus drew 14.4 mW of the top's 26.5 mW: 6.1 mW in 1,152
BUFx12f crossing buffers, 5.2 mW in its port buffers and 3.1 mW in its
registers. Trial 1 took the ``pt_in`` crossing buffers out and moved the
first register to the hub's west edge. The hold of those registers at FF
then fell to -2.1 ps in the flow, with the crossing wire held against
buffers, so the hold repair put a buffer on the port net instead. That hid
the port buffer from the search for the crossing wires, and the next repair
buffered the crossing wire (four ``load_slew`` buffers, one BUFx16f) and
sized the port buffer down to a BUFx2::

  pt_in_data[234] (in) -> hold10004 BUFx4 -> input206 BUFx2 -> load_slew10795 BUFx16f
    -> load_slew10819 BUFx2 -> ... -> u_passthru.first_data[234]/D     slack +21.2 ps

Trial 2 gave each ``pt_in`` wire a small crossing buffer again, beside its
register, and holds the port nets in every repair.

Trial 2's recovery on the extracted wires sized 390 cells up to meet its
margin, among them ``pt_out`` crossing buffers (to BUFx16f, BUFx10 and
others), and the route stage's repair added 268 ``load_slew`` buffers. Trial
3 holds the crossing cells in the recovery. It passed the top's sign-off at
+32.2 ps, but flat timing read +2.8 ps on the ``pt_out`` paths::

  pt_out_side[14]: QN 59.7  rebuffer 31.8  INVx2 24.4  channel_edge BUFx6f 41.8
    wire and port buffer 148.3 ps, launched 31 ps after the flat mean arrival

Trial 4 moved the ``pt_out`` register and the cells before its crossing
buffer beside that buffer, so the hub's width lies between the two bus
registers, which have a whole clock. The ``pt_out`` paths then read +34 ps in
the flow.

Clock tree and request port
---------------------------

Trial 4's top tree without BUFx12f and BUFx16f raised the top's insertion
delay by about 40 ps. The request port's registers, clocked 37 ps before the
flops' mean, kept +1.4 ps::

  req_opcode[3] (in, 425 ps after the mean arrival 328.7 ps) ... 7 cells
    -> u_request.open_updates[2]/D, clocked at 292.1 ps     slack +1.4 ps

Trial 5 restored the top's tree and raised the top's setup margin in the
repairs from 10 to 30 ps, and the top met +28.5 ps. The partition keeps the
smaller tree, which took its clock network from 0.453 to 0.422 mW with
setup at SS +137.2 ps.

Probe fields
------------

In release 2.0 a probe's fields reached all four partitions, and their input
logic (453 cells, 0.088 mW in each partition) switched in the three that it
was not for. Trial 6 holds them at zero there. The partition's port buffers
fell from 0.066 to 0.037 mW and the partition from 9.266 to 9.238 mW. The
524 AND gates draw 0.134 mW at the top, with the switching of the nets into
the partitions.

Hub edges
---------

Trial 7 brought no lever, yet the top failed by 66 ps in the flow. The
registers and buffers crowded at the hub's edges had been legalized into the
channel's end rows: a ``first_data`` register at x 25 um and a repair buffer
145 um from any spare cluster. Trial 8 legalizes the top with every cell but
the bus's port buffers fenced into the hub, and the final layout passed every
floorplan and spare check. Its flat timing still read +11.1 ps on the
``pt_out`` paths, launched 57 ps after the flat mean arrival::

  pt_out_data[498]: QN 76.4  INVx1 27.2  channel_edge BUFx6f 28.6
    wire and port buffer BUFx2 141.3 ps                         slack +11.1 ps

Sized in place in the flat timing, BUFx4f port buffers gave +24.7 ps, BUFx6f
+28.8 ps, BUFx3 +21.5 ps, and BUFx8 crossing buffers with BUFx2 port buffers
+8.5 ps.

Trial 9 gave the ``pt_out`` ports BUFx4f buffers, and flat timing read +23.2
ps at SS. ``make sram-paths`` then failed the partition: the worst path from
an SRAM had 261.4 ps against a floor of 273.9 ps, and the worst path to one
137.3 ps against 146.8 ps. The partition's BUFx4 SRAM clock buffers gave the
clock pins 101 ps of slew::

  u_table1_slot0.u_ram/clk slew 101.4 ps, clk to rd_out[125] 239.8 ps
    ... compare_match[2]/D                                      slack 261.4 ps

With BUFx12f there again and the partition's smaller tree kept, a partition
run gave 294.4 ps from and 175.4 ps to the SRAMs. Trial 10 rebuilt the top
on that partition's views. Its own cells drew 0.42 mW more than trial 9's:
the ``pt_in`` port buffers' switching rose from 2.27 to 2.73 mW with wires of
about the same length (90,776 um), and the top's clock tree from 3.40 to
3.67 mW with 82 more buffers. The block passed 66.0 mW in trials 3 to 9 and
missed it in trial 10, so the levers so far leave no margin for the spread
between layouts.

Trial 10's netlist had an inverter behind each bus register, because the
kit's scan flip-flop has an inverted output only: 1,067 inverters, drawing
0.90 mW, one of them in every ``pt_out`` path (27 ps of trial 8's). From
commit ``c0174da`` the second bus register holds the complement of its data, so
no inverter is needed.

Trial 11 took the inverters out. Its first run stopped in placement,
because the second register now drives its crossing wire, which the
placement holds against repairs, straight from the output that the next
flop's scan input shares, and the stitching could not join a held net. The
placement now frees those wires while it stitches. The top's own cells drew
23.22 mW against trial 10's 23.62 mW, flat timing read +25.0 ps at SS and
+7.6 ps of hold at FF, and ``make sram-paths`` passed at both levels (from
and to the SRAMs: 294.4 and 175.4 ps in the partition, 167.5 and 126.8 ps at
the top).

The first clean run of release 2.1, of commit ``06f4324`` with trial 11's
flow, reproduced trial 11's layouts (the partition's final DEF hash equal to
the working build's) and block power (65.827 mW). Every project check passed,
and the partition was open on its power goal alone, but the top failed
sign-off's electrical check::

  fail slew/func/SS: 53 pins over; worst u_passthru.first_data[439]$_DFF_P_/SE 0.362 ns (at most 0.32)

The clock tree stage had moved the bus registers after the placement had
built the ``scan_en`` tree for their placed spots, and every repair holds
that tree. Trial 12 freed the tree in the slew repairs of the clock tree and
timing ECO stages. The buffers that it added at the crowded west edge moved
the registers from their crossing buffers, and the hold repair put delay
cells on long wires there (``hold14975``, an HB1xp67 driving 13.1 fF with
246 ps of slew), so the ``pt_in`` paths missed setup by 16.6 ps. Trial 13
put the registers at the hub's edges in placement, before the tree: the top
met +37.6 ps and every electrical item, but the crossing buffers, dropped in
after the registers, were pushed inward, and the crossing wires' switching
rose by 0.25 mW. The buffers on the first registers' outputs, which drive
the hub's width now that no inverter does, drew 1.39 mW (574 of them,
mostly BUFx2). Trial 14 put each crossing buffer beside its register and met
66.0 mW by 0.03 mW. Trial 15 keeps trial 11's flow and frees the tree in the
timing ECO stage's slew repair alone, which touches only the nets over the
limit after routing. Its layout equals trial 11's up to that stage (setup
+41.1 ps and hold +3.0 ps in the flow before the repairs), every electrical
item passed, flat timing read +25.1 ps at SS and +7.5 ps of hold at FF, and
the block drew 65.82 mW. The second clean run rests on this flow.
