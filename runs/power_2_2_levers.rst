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

``make lever-activity`` runs the workload of ``make activity`` twice in the
build folder: once on a copy of the partition's RTL with ``write_row``
(made from ``scripts/power_levers/write_row.patch``), and once more with a
copy of the SRAM model whose ``rd_out`` holds its value while ``ce_in`` is
low (``scripts/power_levers/held_read_data.patch``). The locked testbench
and ``rtl/`` are not touched, and both runs end with their window closed
(8,192 clocks from 1,854.7 ns) and no failed assertion. The copy carries an
assertion that the write data equal release 2.1's row in every clock with a
write. ``scripts/lever_rates.py`` reads the toggle rates from both runs and
from release 2.1's own ``make activity`` run.

Savings
-------

Savings are in mW. The first column of savings is at the sign-off run's
activity, which decides. The second holds ``rd_out`` while ``ce_in`` is low.
There the read data's combinational fanout (1,014 cells) is propagated by
the timer from the held run's ``rd_out`` rates, and the same propagation
from the sign-off's rates gives 9.2406 mW against the annotated 9.2560 mW.
Timing is the worst slack after the swap, at SS and FF.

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
   * - XOR2xp5 and XNOR2xp5 in the compare
     - 278
     - 0.0465
     - 0.0226
     - 0.0096
     - +148.4, +4.6
   * - BUFx8 SRAM clock buffers
     - 4
     - 0.1095
     - 0.0136
     - 0.0136
     - +150.7, +5.3
   * - Compare cells and BUFx8 together
     - 282
     - 0.1560
     - 0.0362
     - 0.0232
     - +150.7, +5.3
   * - All four levers
     -
     -
     - 0.0916
     - 0.0786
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

The worst path from an SRAM stays ``rd_out`` through the key compare to
``compare_match[3]``. The x0.5 cells load the ``rd_out`` nets less than the
x2 cells, so they give the read path 10.4 ps back, and the later SRAM clock
of BUFx8 takes 13.1 ps from it and gives 16.4 ps to the write paths. Both
floors hold with both swaps, with 17.8 ps and 45.0 ps to spare. The
smallest hold slack at the swapped compare cells falls from 123.8 to
117.2 ps at SS and from 58.8 to 54.3 ps at FF.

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

No set of the four levers reaches the goal at the sign-off's activity. All
four together save 0.0916 mW and bring the partition to about 9.164 mW,
0.014 mW over the goal of 9.15 mW and 0.064 mW over the aim of 9.10 mW.
Every lever is therefore needed, and at least one more of about 0.07 mW is
needed for the aim. The largest candidates in the release 2.0 estimates
(runs/, release 2.0 power at the workload, section Levers) are the
partition's clock buffers one size down (0.053 mW then, setup +121.2 ps at
SS and hold +4.0 ps at FF) and x0.5 cells for every XOR2x2 and XNOR2x2
rather than those of the compare alone (0.047 mW then against 0.023 mW),
and neither was estimated on release 2.1. The read data floorplan is left
as it is, because most of what it would take is the model's idle output.

.. list-table::
   :header-rows: 1

   * - Set
     - Saving (mW)
     - Partition (mW)
     - Against the goal (9.15 mW)
   * - Compare cells and BUFx8
     - 0.0362
     - 9.220
     - over by 0.070
   * - With the spares
     - 0.0583
     - 9.198
     - over by 0.048
   * - With the write data held
     - 0.0916
     - 9.164
     - over by 0.014

What was run and what was not
-----------------------------

Run: both scratch workload runs, the rates, the power of every lever at TT
at both activities, and setup, hold, the SRAM paths and the slew and
capacitance checks at SS and FF after each swap of compare cells and clock
buffers. Not run: no lever was built, placed, routed or extracted, and no
sign-off check ran on any of them. The register and the spare clock gates
were costed from existing cells and the Liberty files, not placed, so their
timing, their wires and the tree that a rebuild would give are unchecked.
Shift mode was not timed. The ``rd_out`` held figures rest on the timer's
propagation through the read data's fanout, which reads 0.015 mW less than
the annotated activity. The activity leaves out glitches, and the SRAMs
draw the specification's power, so every figure is an estimate.
