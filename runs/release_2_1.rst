Release 2.1: power recovery at 833 ps
=====================================

Release 2.1 lowers the block's power at the power-virus workload at the
1.2 GHz grade of release 2.0, with release 2.0's function, interface,
outline, pins, supplies and bumps. The trials that chose its levers are
recorded in ``release_2_1_trials.rst`` and release 2.0's power breakdown in
``power_2_0.rst``. This record holds the two clean sign-off runs, the release
bars, the hand-off and CI. CI on a fresh clone of the release commit, with
an empty home folder on 6 cores beside the clean run, passed 8 of 8 steps in
14.6 minutes.

First clean sign-off run
------------------------

A fresh clone of commit ``06f4324`` with an empty build folder and an empty
home folder, ``make signoff SIGNOFF_FLAGS=--record``, ran in 2,072 s. The
partition was open on its power goal alone, and the top failed one check::

  SIGNOFF OPEN hle_bank (not signed off): 27 passed; open: goals
  fail slew/func/SS: 53 pins over; worst u_passthru.first_data[439]$_DFF_P_/SE 0.362 ns (at most 0.32)
  SIGNOFF FAIL mullite_hle (not signed off): 27 passed; failed: electrical; open: levels

Every project check passed. The trials had run sign-off's ``power`` and
``slack`` checks only, so the slew of the scan-enable pins of the bus
registers that the clock tree stage moves had not been seen. Trials 12 to 15
of the trial record found the fix: the timing ECO stage's slew repair now
frees the ``scan_en`` tree, which every repair otherwise holds
(commit ``7b0304c``). The release bars of this build were stopped.

Release run
-----------

A fresh clone of commit ``7b0304c`` with an empty build folder and an empty
home folder, ``make signoff SIGNOFF_FLAGS=--record``, ran in 2,187 s and
ended::

  SIGNOFF OPEN hle_bank (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mullite_hle (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every level and check passed

The partition's open goal is its power, 9.256 mW against 9.15 mW, which
``signoff/pending`` lists after three attempts (below). The top's levels check
stays open while the partition's run is. Every other check passed at both
levels, the top's goals among them (65.821 mW against 66.0 mW, setup
+32.7 ps against +20 ps), and so did every project check:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan, pins and spare cells, placed and final
     - passed at both levels; starting utilization 54.2% and 54.4%, the
       top's 1,524 pins equal to release 1.3's list, 1,152 bus buffers and
       no other cell in the channels, every logic cell within 16.6 and
       12.7 um of a spare cluster
   * - Flat timing, +20 ps bar
     - setup +25.1 ps at SS and +130.6 ps at FF in func, +3,447.4 ps and
       +4,159.5 ps in shift; hold +9.7 ps at SS and +7.5 ps at FF
   * - SRAM paths, 5 ps under release 2.0's
     - partition 294.4 ps from and 175.4 ps to the SRAMs (floors 273.9 and
       146.8 ps), top 167.5 and 126.7 ps (floors 148.0 and 86.6 ps)
   * - SLVT share
     - 0 of 10,395 cells in the partition, 41 of 32,611 (0.13%) at the top
   * - Scan shift, scan capture, four-state reset
     - passed at both levels, 21 chains, no restart of the simulator
   * - Probe fields
     - the partition proven to ignore its probe fields while ``lk_valid`` is
       low

The final DEFs hash to ``a8562dbfbccb...`` (partition) and
``64e30ae03008...`` (top), the same as the working build's trial 15 and, for
the partition, trial 10's. The flow repeats exactly at its pinned thread
count, so the release rests on the trials' figures.

Release bars and hand-off
-------------------------

On that build, ``signoff run --release`` gave, in 717 s and 1,191 s,

::

    SIGNOFF FAIL hle_bank (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mullite_hle (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

because the release bars allow nothing open: the partition fails on its
listed power goal and the top on the partition's run, and every other check
passed, the record checks among them. ``make handoff`` then wrote every
hand-off view from that build in 33 s, and its chain descriptions matched
the chain tracer on all 21 chains. Both spare maps list every spare as free (192 and 596).

The partition's power goal
--------------------------

The partition draws 9.256 mW, of which 7.893 mW are its SRAMs (the
specification's 7.6 mW and 0.293 mW of their read data nets), against the
goal of 9.15 mW. Three different attempts went at its 1.36 mW of cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - Saving
     - What limits it
   * - Sizing down on paths with slack, to 45 ps in the clock tree stage
     - -0.002 mW in the first trial (8 cells resized; 4 in the release run)
     - 1,567 cells on paths from and to the SRAMs and the cells between
       the ports and the registers are held, and most of the rest are x1
   * - The clock tree on BUFx4 and BUFx8 with BUFx12f roots
     - -0.007 mW
     - the clock pins of 2,953 flip-flops, 23 clock gates and 4 SRAMs; the
       SRAMs' BUFx4 clock buffers cost their reads 17.5 ps and went back
   * - The top's zeros on the probe fields of the partitions not probed
     - -0.029 mW, in the port buffers
     - the input logic behind the port buffers is a multiplexer that the
       probe's ``lk_valid`` steers, so little of it switched before

What stays is the clock network (0.446 mW), the registers' clock pins
(0.363 mW) and the compare logic behind the SRAM reads (most of the
0.393 mW of logic), which the power recovery must leave alone.

Before and after
----------------

Release 2.0's clean run of commit ``d8ce4aa`` against this one. Groups are
the sign-off's. The instances by kind come from
``scripts/power_breakdown.py`` on each run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (``d8ce4aa``)
     - Release 2.1 (``7b0304c``)
   * - Power at the workload, block
     - 69.297 mW
     - 65.821 mW (goal 66.0 mW)
   * - Partition, clock, registers, combinational, SRAMs
     - 9.296 mW: 0.453, 0.399, 0.549, 7.894 mW
     - 9.256 mW: 0.446, 0.399, 0.518, 7.893 mW (goal 9.15 mW)
   * - Top's own cells, clock, registers, combinational
     - 26.536 mW: 3.396, 8.000, 15.140 mW
     - 23.215 mW: 3.323, 8.129, 11.763 mW
   * - Top's SRAMs and partitions
     - 42.761 mW
     - 42.606 mW
   * - Leakage, partition, top's own
     - 0.017, 0.052 mW
     - 0.017, 0.045 mW
   * - Setup WNS at SS, partition, top, flat
     - +130.9, +42.0, +30.7 ps
     - +149.3, +32.7, +25.1 ps
   * - Highest ``clk`` frequency at SS, partition, top, flat
     - 1.424, 1.264, 1.246 GHz
     - 1.463, 1.250, 1.238 GHz
   * - Hold at FF, partition, top, flat (func and shift alike)
     - +10.1, +12.8, +10.1 ps
     - +4.5, +8.5, +7.5 ps
   * - Worst path from, to the SRAMs, partition (flow's timer)
     - 278.9, 151.8 ps
     - 294.4, 175.4 ps
   * - Worst path from, to the SRAMs, top (flow's timer)
     - 153.0, 91.6 ps
     - 167.5, 126.7 ps
   * - SLVT share, partition, top
     - 0%, 0.69% (227 cells)
     - 0%, 0.13% (41 cells)
   * - Partition's cells: logic, repair, port, hold, clock, spare, registers
     - 5,076, 585, 772, 515, 191, 192, 2,953
     - 5,069, 584, 772, 513, 307, 192, 2,953
   * - Top's cells: logic, repair, port, crossing, hold, clock, spare,
       registers
     - 14,627, 3,874, 1,504, 1,152, 3,470, 580, 596, 7,123
     - 13,744, 4,694, 1,517, 1,152, 3,280, 473, 596, 7,123
   * - Placed instances, partition, top, whole block
     - 10,285, 32,949, 74,089
     - 10,391, 32,602, 74,166
   * - Cell area, partition, top
     - 1,864.8, 5,323.5 um2
     - 1,867.2, 5,079.3 um2
   * - Starting utilization, partition, top
     - 54.2%, 55.1%
     - 54.2%, 54.4%
   * - Drop, partition VDD and VSS, top VDD and VSS
     - 0.19%, 0.20%, 0.79%, 0.78%
     - 0.18%, 0.19%, 0.83%, 0.77%
   * - Drop on the worst rail at 1.25 times the power
     - 1.22%
     - 1.26%
   * - Clock skew and insertion delay, partition, top
     - 25.9 and 184.5 ps, 32.0 and 307.7 ps
     - 15.3 and 195.9 ps, 32.0 and 310.2 ps
   * - Latency, ``accept_pct``, ``accept_pct_hot``
     - 12, 106.3, 99.98%
     - 12, 106.3, 99.98%
   * - Lines and branches covered, mutants (all, control)
     - 97%/100% and 99%/99%; 93%/90% and 97%/95%
     - the same

The top's own cells lost 3.32 mW: the bus's crossing buffers 2.35 mW, its
port buffers 0.80 mW, the hold cells 0.30 mW (delay cells, 3,280 against
3,470) and the logic 0.81 mW (the inverters behind the bus registers and the
request fanout, 0.651 to 0.443 mW with the probe fields held). Repair
buffers rose by 0.89 mW: 566 of them, drawing 1.14 mW, sit on the first bus
registers' outputs, which drive the hub's width now that no inverter does.
The registers' group rose by 0.13 mW.

The top's worst drop moved to the hub's east edge, among the ``pt_out``
crossing buffers and the registers beside them: 5.81 mV (0.83%) on VDD at
``channel_edge_879`` against 5.55 mV at the channel's west end in release
2.0. It stays within the top's 1.9%, and the hierarchy's sum at 1.25 times
the power is 1.26% against 3%. The bus's crossing wires run 90,205 um
(``pt_in``) and 93,138 um (``pt_out``), 84% and 91% of it on M4 and M6, with
at most 225 ps (``pt_in``) and 282 ps (``pt_out``) of slew at their ends at SS
against 320 ps (``make bus-layers`` and the router's timer on the final
top).

Not run or left open: the partition's power goal, the top's levels check
behind it, the drop with the SRAMs' power scaled to 1.2 GHz, and a timing
run of the 2.1 layouts at 943 ps.
