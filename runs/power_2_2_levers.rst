Release 2.2 lever estimates
===========================

Release 2.1's partition draws 9.256 mW at the power-virus workload against
its goal of 9.15 mW, and release 2.2 must take at least 0.106 mW from it,
about 0.156 mW to reach the aim of 9.10 mW. Each lever of the plan (section
The partition's SRAM nets (release 2.2)) was estimated on a copy of release
2.1's final partition before anything was built. Every figure below comes
from ``make power-levers LEVERS_BASE=<release 2.1 build folder>`` on the
clean sign-off run of commit ``7b0304c`` (logs and tables in
``build/levers``), with the toggle rates of ``make lever-activity``, unless
its row names another run.

Method
------

``scripts/power_levers.tcl`` reads a copy of the final partition with the
sign-off run's TT parasitics and the activity of its workload run on every
pin, and sums the power of every instance as the sign-off does, adding the
specification's 1.9 mW for each SRAM. Cells are swapped in place, so every
wire stays as it was and no repair, placement or extraction runs again.
Setup and hold are then read at SS and FF with those corners' extracted
parasitics and the partition's constraints, and the SRAM paths with the
search of ``make sram-paths``. Before any swap the run gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run
     - This run
   * - Partition power (mW)
     - 9.256
     - 9.2560 (internal 0.7944, switching 0.8449, leakage 0.0167)
   * - Setup at SS (ps)
     - +149.3
     - +148.4
   * - Hold at FF (ps)
     - +4.5
     - +4.6
   * - Worst path from an SRAM at SS (ps, floor 273.9)
     - 294.4 (``make sram-paths``)
     - 294.4
   * - Worst path to an SRAM at SS (ps, floor 146.8)
     - 175.4 (``make sram-paths``)
     - 175.4

The power matches to the last digit. The timer of the flow reads 0.9 ps less
setup slack at SS than the sign-off's timer, as ``make sram-paths`` does.

``make lever-activity`` runs the workload of ``make activity`` three times
in the build folder, on copies of release 2.1's partition RTL taken from
commit ``7b0304c``. The ``write`` run has ``write_row`` (made from
``scripts/power_levers/write_row.patch``). The ``held`` run adds a copy of
the SRAM model whose ``rd_out`` holds its value while ``ce_in`` is low
(``scripts/power_levers/held_read_data.patch``). The ``idle`` run adds the
idle registers' clock gates of the plan to the ``write`` copy
(``scripts/power_levers/idle_registers.patch`` and ``idle_stash.patch``).
The locked testbench and ``rtl/`` are not touched, and all three runs end
with their window closed (8,192 clocks from 1,854.7 ns) and no error. The
copies carry an assertion that the write data equal release 2.1's row in
every clock with a write. ``scripts/lever_rates.py`` reads the toggle rates
from the three runs and from release 2.1's own ``make activity`` run.

Savings
-------

Savings are in mW. The first column of savings is at the sign-off run's
activity, which decides. The second holds ``rd_out`` while ``ce_in`` is low.
There the read data's combinational fanout (1,014 cells) is propagated by
the timer from the held run's ``rd_out`` rates, and the same propagation
from the sign-off's rates gives 9.2406 mW against the annotated 9.2560 mW.
Timing is the worst slack after the swap, at SS and FF. The 1,431 XOR2 and
XNOR2 cells are every such x1 and x2 cell of the partition but the 12
spares, which stay as they are for ECOs. 278 of them are the SRAM key
compare and 1,153 the stash's compare of its stored keys and maps, which
draw 0.0553 mW at both activities.

.. list-table::
   :header-rows: 1

   * - Lever
     - Cells
     - Power now
     - Saving, sign-off activity
     - Saving, ``rd_out`` held
     - Setup SS, hold FF (ps)
   * - Write data held in ``write_row``
     - 190 cells driving the 130 ``wd_in`` nets, 128 SDFHx1 and one ICGx2 added
     - 0.0580
     - 0.0333
     - 0.0333
     - not swapped, see below
   * - Spare flip-flops gated, one ICGx1 a cluster
     - 24 SDFHx1, 12 ICGx1 added
     - 0.0362
     - 0.0221
     - 0.0221
     - no functional path changes
   * - Idle registers gated, see below
     - 41 SDFHx1, 3 ICGx2 added
     - 0.0643
     - 0.0585
     - 0.0585
     - not swapped, see below
   * - XOR2xp5 and XNOR2xp5 in the SRAM key compare
     - 278
     - 0.0465
     - 0.0226
     - 0.0096
     - +148.4, +4.6
   * - XOR2xp5 and XNOR2xp5 in both compares (every XOR2 and XNOR2)
     - 1,431
     - 0.1019
     - 0.0472
     - 0.0342
     - +148.4, +4.6
   * - BUFx8 SRAM clock buffers
     - 4
     - 0.1095
     - 0.0136
     - 0.0136
     - +150.7, +5.3
   * - Key compare cells and BUFx8 together
     - 282
     - 0.1560
     - 0.0362
     - 0.0232
     - +150.7, +5.3
   * - Both compares' cells and BUFx8 together
     - 1,435
     - 0.2114
     - 0.0608
     - 0.0478
     - +150.7, +5.3
   * - All five levers, x0.5 cells in both compares
     -
     -
     - 0.1747
     - 0.1617
     -

SRAM paths at SS after the swaps, in ps, as ``make sram-paths`` reports
them:

.. list-table::
   :header-rows: 1

   * - Swap
     - From an SRAM (floor 273.9)
     - To an SRAM (floor 146.8)
     - Slew and capacitance violations
     - Hold at SS
   * - None
     - 294.4
     - 175.4
     - 0 and 0
     - +16.3
   * - XOR2xp5 and XNOR2xp5
     - 304.8
     - 175.4
     - 0 and 0
     - +16.3
   * - BUFx8
     - 281.3
     - 191.8
     - 0 and 0
     - +18.1
   * - Both
     - 291.7
     - 191.8
     - 0 and 0
     - +18.1
   * - XOR2xp5 and XNOR2xp5 in both compares
     - 304.8
     - 175.4
     - 0 and 0
     - +16.3
   * - Both compares and BUFx8
     - 291.7
     - 191.8
     - 0 and 0
     - +18.1

The worst path from an SRAM stays ``rd_out`` through the key compare to
``compare_match[3]``. The x0.5 cells load the ``rd_out`` nets less than the
x2 cells, so they give the read path 10.4 ps back, and the later SRAM clock
of BUFx8 takes 13.1 ps from it and gives 16.4 ps to the write paths. Both
floors hold with both swaps, with 17.8 ps and 45.0 ps to spare. The
smallest hold slack at the swapped compare cells falls from 123.8 to
117.2 ps at SS and from 58.8 to 54.3 ps at FF.

The stash's compare is off the SRAM paths, so the x0.5 cells there leave
every figure above as it was. Slew and capacitance stay clean at SS and FF
with all 1,431 cells swapped. On the stash's paths (the worst path through
any of its 1,153 compare cells):

.. list-table::
   :header-rows: 1

   * - Swap
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - None
     - +195.1
     - +93.3
     - +48.3
   * - XOR2xp5 and XNOR2xp5 in both compares
     - +201.3
     - +86.6
     - +42.6
   * - Both compares and BUFx8
     - +202.2
     - +86.4
     - +42.2

The x0.5 cells load the stored keys' nets less, so setup gains 6.2 ps, and
hold at FF keeps 42.6 ps against the partition's worst of +4.6 ps elsewhere.

Write data held
---------------

The netlist has 130 write data nets, not 128. Bits 19 and 22 of ``wd_in``
(value bits) are each split by the repair: ``wd_in[19]`` of
``u_table1_slot1`` hangs on a NOR2x1 of its own, and ``wd_in[22]`` of
``u_table1_slot1`` on the NOR2x2 that also drives a BUFx12f for the other
three SRAMs. The 190 cells between the registers and the ``wd_in`` pins
(104 AND2x2 for the key, the value's NOR and OR gates, the zero-key logic
and the repair buffers) draw 0.0580 mW. In the write run the write data
toggle 0.0081 times a clock against 0.0447 in release 2.1's run, and those
cells would draw 0.0124 mW at that rate. The sign-off's activity gives the
``wd_in`` pins 0.0399 toggles a clock, so the new rate is taken from the
write run as it stands.

The register's own cost is 0.0132 mW: 128 SDFHx1 clocked 0.042 times a
clock (0.0096 mW), one ICGx2 (0.0006 mW) and its share of a gated tree like
the cmd register's (0.0005 mW), and the data pins' load on the ``mv_key``
and ``mv_value`` nets, 0.49 fF of pin and about 1 fF of wire each at 0.042
toggles a clock (0.0025 mW). The register's figures come from the cmd
register's own 128 flip-flops, clock gate and tree at ``write_row``'s rates.
The gates of the cone leave the ``cmd_key`` nets, which saves 0.0009 mW.
``write_row`` drives the cone in place of ``cmd_key`` and is not swapped
into the layout, so its timing was not read. In this run the worst path to
the write data pins has 175.4 ps at SS and hold 53.5 ps at FF, and the
worst paths from the ``mv_key`` and ``mv_value`` pins have 313.9 ps of
setup at SS and 7.5 ps of hold at FF. ``write_row`` starts from a flop with
less load than ``cmd_key``'s, and its data pins join the nets of those
paths.

Spares
------

The 24 spare flip-flops draw 0.0362 mW, almost all of it on their clock
pins, and 0.0001 mW with their clock stopped. ICGx1 is the smallest clock
gate of the kit, and two flip-flops are far within its drive. Twelve of
them, enable tied low and test enable on ``scan_en``, draw 0.0054 mW on
their clock pins at the leaves' slew, and each takes 1.2 fF more of its
leaf net than the two flip-flop clock pins it replaces (0.0087 mW for all
twelve). The spares sit on 10 leaf nets with a worst clock slew of 25.6 ps
at SS. No functional path starts or ends at a spare, so no slack was read.

Idle registers
--------------

Four groups of registers take the free clock though they seldom change.
Each group was costed with its clock pins at the rate of its gate's gated
clock in the ``idle`` run, where the gate's enable is exactly the condition
of the plan. The three new gates are ICGx2, the cell of ``hle_icg``, each
one instance on nets of its own with its clock pin at every clock and the
leaf's slew, as the spares' gates were. ``read_compare`` and
``read_tables`` join the SRAM stage's existing gate, so they add none.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Gated clock (toggles a clock)
     - Now
     - Gated
     - Gate
     - Nets
     - Saving
   * - ``clear_address``
     - 8
     - 0
     - 0.0121
     - 0.0001
     - 0.0005
     - -0.0010
     - 0.0126
   * - ``u_stash`` ``entry_valid``
     - 15
     - 0
     - 0.0223
     - 0.0000
     - 0.0005
     - -0.0030
     - 0.0248
   * - ``u_stash`` ``match_q``
     - 15
     - 0.469
     - 0.0226
     - 0.0053
     - 0.0011
     - -0.0013
     - 0.0175
   * - ``read_compare``, ``read_tables``
     - 3
     - 0.469
     - 0.0073
     - 0.0041
     -
     - -0.0004
     - 0.0036
   * - Total
     - 41
     -
     - 0.0643
     - 0.0095
     - 0.0021
     - -0.0057
     - 0.0585

Power is in mW and the same at both activities. The column of nets is the
leaf nets' change of load (the flip-flops' clock pins off, the gate's clock
pin on) plus the gated net, which carries the clock pins and their share of
the leaf's wire (0.23 to 0.69 fF a pin, from the leaf drivers' switching
power) at the gated rate.

The rates were read as follows:

* ``clear_address`` loads while ``rst`` is high or the clear goes on. In the
  window of both release 2.1's run and the ``idle`` run ``rst`` and
  ``clear_active`` never toggle, so the gated clock stops.
* ``entry_valid`` loads on ``rst`` or a stash write, invalidate or map
  clear. The stash is full (15 entries) before the window, and ``write``,
  ``invalidate`` and ``clear_map`` of ``u_stash`` never toggle in it, so the
  gated clock stops here too.
* ``match_q`` loads on a probe or while it is not zero. No probe matches a
  stash entry, because the keys differ by one bit, so ``match_q`` never
  toggles, and the gate opens with each probe: 3,844 toggles of the gated
  clock in 8,192 clocks, 1,922 loads.
* ``read_compare`` and ``read_tables`` load with ``result``, the enable of
  ``read_gclk``, which toggles 3,844 times in both runs.

The enable logic of the new gates (an OR of four commands, the OR of
``match_q`` with the probe, and ``rst`` with ``clear_active``) was not
costed beyond the gates' enable pins. Two of the three enables never change
in the window. The gates were not placed, so the timing of the gated nets
and of the enables was not read.

Read data and the model's idle output
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off activity
     - ``rd_out`` held
   * - ``rd_out`` toggles a clock
     - 0.151 (0.163 in release 2.1's run)
     - 0.033 (held run)
   * - Read data power (switching of the SRAMs' ``rd_out`` nets, mW)
     - 0.2926
     - 0.0634
   * - Partition (mW)
     - 9.2560
     - 8.9319 (9.2560 less 0.3241)
   * - Victim multiplexer, 394 AO32 and AO221 cells on ``rd_out`` (mW)
     - 0.0771
     - 0.0260
   * - 128 multiplexer nets at 14 fF each (mW)
     - 0.089
     - 0.029

The SRAM model drives ``rd_out`` to X in every clock without ``ce_in``, and
the two-state workload run makes that X a 0. About 79% of the read data's
switching is that return to 0 (0.163 against 0.033 toggles a clock). The
read data figure of every release therefore rests on the model's idle
output, and it is an estimate. With ``rd_out`` held, the partition would
draw about 8.93 mW, under its goal with no lever at all, while the figure
that the sign-off takes stays at 9.256 mW.

A floorplan with the SRAMs in facing pairs would shorten the read data nets
but stretch the victim multiplexer, which joins all four SRAMs' read data,
between two logic columns about 56 um apart. Its 128 output nets would
cross at about 14 fF each, 0.089 mW at the sign-off's activity and
0.029 mW with ``rd_out`` held, taken from the mean activity of the 394
multiplexer cells' outputs. Most of what such a floorplan takes from the
read data is the idle return to 0, so it would lower the figure rather than
the power, and the plan leaves the read data floorplan as it is.

The top's SRAMs
---------------

In release 2.1's workload run the write data of all five SRAMs at the top
(four in ``u_outer``, one in ``u_descriptor``) toggle 0.00004 times a clock
on average and at most 0.00012 times a clock (one toggle in 8,192 clocks),
no ``we_in`` toggles in the window, and the lookup's outer key toggles
0.125 times a clock. The write data take the AHB-Lite transfer data only and
do not follow a lookup's key, so there is nothing to take there.

Chosen set
----------

The goal of 9.15 mW needs 0.106 mW and the aim of about 9.10 mW about
0.156 mW. Every set that reaches the aim needs the write data, the idle
registers and the x0.5 cells, which leaves the choice between the spares
and BUFx8. With the x0.5 cells in both compares and the spares, the set
saves 0.1611 mW and brings the partition to about 9.095 mW. With BUFx8 in
place of the spares it reaches 9.103 mW, and with the x0.5 cells in the key
compare alone and every other lever 9.106 mW. The set chosen is write
data, spares, idle registers and x0.5 cells in both compares. It leaves the
SRAMs' clock buffers and every SRAM path as in release 2.1, with 30.9 ps
above the from-SRAM floor, and keeps BUFx8 in reserve for a further
0.0136 mW.

.. list-table::
   :header-rows: 1

   * - Set
     - Saving, sign-off activity (mW)
     - Partition (mW)
     - Against the goal (9.15 mW)
     - Saving, ``rd_out`` held (mW)
     - Partition, ``rd_out`` held (mW)
   * - Idle registers
     - 0.0585
     - 9.198
     - over by 0.048
     - 0.0585
     - 8.873
   * - With x0.5 cells in both compares
     - 0.1057
     - 9.150
     - over by 0.0003
     - 0.0927
     - 8.839
   * - With the write data held
     - 0.1390
     - 9.117
     - under by 0.033
     - 0.1260
     - 8.806
   * - With the spares (chosen)
     - 0.1611
     - 9.095
     - under by 0.055
     - 0.1481
     - 8.784
   * - With BUFx8 as well (all five)
     - 0.1747
     - 9.081
     - under by 0.069
     - 0.1617
     - 8.770

The partition figures subtract each saving from 9.2560 mW and from
8.9319 mW. The savings add because the levers share no cell, except that
the x0.5 compare cells and BUFx8 meet on the SRAM read path, which is why
those two are taken from their joint swap.

What was built
--------------

The layout trials of release 2.2 (runs/, release 2.2 trials) built the
chosen set with these differences. The spare clock gates were dropped,
because sign-off's timer takes a gate with its enable tied low as closed in
every mode and left the scan inputs behind the gated flops unconstrained;
beside the other levers they cost 0.012 mW (trials A and B). The x0.5 cells
are open to the layout's repairs alone, because synthesis given them built a
deeper compare behind the SRAMs. ``read_compare`` and ``read_tables`` stay
on the free clock, because the equivalence checker could not relate their
held values to release 2.1's. BUFx8 failed the floor from the SRAMs by
1.0 ps with the x0.5 cells in (trial 2). The built partition draws
9.088 mW at sign-off's activity (trial E), 0.168 mW under release 2.1,
against the 0.139 mW estimated above for the write data, the idle
registers and the x0.5 cells. The rebuilt tree and synthesis account for
the difference (the clock network alone moved from 0.400 to 0.463 mW
between trials).

What was run and what was not
-----------------------------

Run: the three scratch workload runs, the rates, the power of every lever
at TT at both activities, and setup, hold, the SRAM paths, the stash's
paths and the slew and capacitance checks at SS and FF after each swap of
compare cells and clock buffers. The ``write`` and ``held`` runs were
taken from the first estimate's build folder, whose inputs hash the same,
and the ``idle`` run is new. Not run: no lever was built, placed, routed
or extracted, and no sign-off check ran on any of them. The register and
all new clock gates were costed from existing cells and the Liberty files,
not placed, so their timing, their wires and the tree that a rebuild would
give are unchecked.
Shift mode was not timed. The ``rd_out`` held figures rest on the timer's
propagation through the read data's fanout, which reads 0.015 mW less than
the annotated activity. The activity leaves out glitches, and the SRAMs
draw the specification's power, so every figure is an estimate.
