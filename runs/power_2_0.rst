Release 2.0 power at the workload
=================================

Release 2.0 draws 69.3 mW at the power-virus workload: 37.2 mW in the four
partitions, 5.6 mW in the top's five SRAMs and 26.5 mW in the top's own
cells. A partition draws 9.30 mW, of which 7.89 mW are its four SRAMs and
1.40 mW its own cells. Every figure in this record comes from the clean
sign-off run of commit ``d8ce4aa``, the run that release 2.0 rests on
(Release 2.0: clean sign-off at 833 ps, section Release run). Its power
check wrote one power per instance to ``power/instances.tsv`` at each
level. These were computed at TT with the run's extracted parasitics and
the activity of the ``test=workload`` run (``clk`` at 0.833 ns, ``hclk`` at 2.5 ns, 9,200.9 ns
of workload, no glitch power). The SRAMs carry the specification's power,
so the totals are estimates (README, section Known limits).

Reading the figures
-------------------

``scripts/power_breakdown.py`` takes one level's sign-off folder and final
DEF, sorts every instance by group, unit and role, and fails when the
groups miss the sign-off's figures by more than 0.01 mW. You run it from
the repository root. For this record it ran from this checkout on the clean
run's build folder, as that run left it, and the limits files are those of
commit ``d8ce4aa``::

  python3 scripts/power_breakdown.py build/signoff/hle_bank build/hle_bank/final.def --rst build/power/hle_bank.rst
  power: 6949 cells without a unit of their own attributed through the nets in 6 rounds
  power: total 9.2958 mW, sign-off 9.2958 mW, difference -0.00000 mW (tolerance 0.01 mW)
  power: PASS hle_bank: 9.296 mW, the sign-off's 9.296 mW within 0.01 mW
  python3 scripts/power_breakdown.py build/signoff/mullite_hle build/mullite_hle/final.def --rst build/power/mullite_hle.rst
  power: 22325 cells without a unit of their own attributed through the nets in 6 rounds
  power: total 69.2970 mW, sign-off 69.2970 mW, difference +0.00000 mW (tolerance 0.01 mW)
  power: PASS mullite_hle: 69.297 mW, the sign-off's 69.297 mW within 0.01 mW

The groups are the sign-off's own. Its power run lists them in
``power/clocks.log``: registers are the design's registers, and the clock
network is every cell with a clock on an output pin (clock buffers, SRAM
clock buffers and clock gates). Everything else is combinational, fill and
tap cells included at no power. The registers' figure holds their clock
pins' internal power and the 24 and 78 spare flops. The sign-off's register
list also holds the SRAMs, which its figures count with the macros, so the
script does the same. The macro figure is the SRAMs' own rows (the
switching of their output nets, 0.294 mW in a partition and 0.078 mW at the
top), plus the limits' 1.9 mW for each 256x128 SRAM and 1.1 mW for each
256x64 SRAM, plus 9.296 mW for each partition from the partition's own run.
With these rules every group matched on the first try, within 0.00001 mW,
and the internal, switching and leakage sums match the sign-off's too.

Cells are given to units by name: the top's module instances (``u_mover``
and the others), and in the partition its own pipeline registers
(``cmd_*``, ``read_*`` and ``compare_*`` to compare, ``swap_*`` and
``clear_*`` to other). The bus also takes the ``channel_edge_*`` crossing
buffers and the port buffers on ``pt_*`` ports. Spares go to other. Clock
buffers, SRAM clock buffers and clock gates form one clock tree unit, which
equals the clock network group. A cell without a unit of its own (synthesis
names, repair buffers, hold cells, other port buffers, tie cells) takes the
unit most common among the named cells that it drives, followed forward
through other such cells, and otherwise that of its drivers, repeated until
nothing changes. The clock tree, the SRAMs and the partitions give no unit,
so the logic that feeds a gate's enable, an SRAM's inputs or a partition's
pins goes with its drivers. This puts the request's fanout to the
partitions into the request unit. One tie cell without connections in the
partition and 27 cells at the top stay unattributed. The 27 are port,
repair and hold buffers between the partitions' ``scan_out`` pins and the
top's ports, and together they draw less than 0.0001 mW.

Groups
------

Partition ``hle_bank``, clean sign-off run of commit ``d8ce4aa`` (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
     - Sign-off
   * - Clock network
     - 191
     - 0.200
     - 0.252
     - 0.001
     -
     - 0.453
     - 0.453
   * - Registers
     - 2,977
     - 0.372
     - 0.018
     - 0.009
     -
     - 0.399
     - 0.399
   * - Combinational cells
     - 7,117
     - 0.238
     - 0.304
     - 0.007
     -
     - 0.549
     - 0.549
   * - SRAMs
     - 4
     - 0.000
     - 0.294
     - 0.000
     - 7.600
     - 7.894
     - 7.894
   * - Total
     - 10,289
     - 0.811
     - 0.868
     - 0.017
     - 7.600
     - 9.296
     - 9.296

Top ``mullite_hle``, clean sign-off run of commit ``d8ce4aa`` (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
     - Sign-off
   * - Clock network
     - 580
     - 1.295
     - 2.099
     - 0.002
     -
     - 3.396
     - 3.396
   * - Registers
     - 7,201
     - 7.174
     - 0.806
     - 0.020
     -
     - 8.000
     - 8.000
   * - Combinational cells
     - 25,168
     - 5.150
     - 9.959
     - 0.030
     -
     - 15.140
     - 15.140
   * - SRAMs
     - 5
     - 0.000
     - 0.078
     - 0.000
     - 5.500
     - 5.578
     - 42.761 with the partitions
   * - Partitions
     - 4
     -
     -
     -
     - 37.183
     - 37.183
     -
   * - Total
     - 32,958
     - 13.619
     - 12.943
     - 0.052
     - 42.683
     - 69.297
     - 69.297

Units
-----

Clean sign-off run of commit ``d8ce4aa``, in mW. The share is of the
level's standard cells (1.402 mW in the partition, 26.536 mW at the top),
and the last column is the part that came through the nets.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Total
     - Share
     - Through nets
   * - Partition: compare
     - 2,896
     - 0.343
     - 0.249
     - 0.595
     - 42.5%
     - 0.385
   * - Partition: stash
     - 5,566
     - 0.190
     - 0.061
     - 0.261
     - 18.6%
     - 0.148
   * - Partition: select
     - 987
     - 0.028
     - 0.012
     - 0.042
     - 3.0%
     - 0.016
   * - Partition: other
     - 644
     - 0.050
     - 0.000
     - 0.051
     - 3.6%
     - 0.000
   * - Partition: clock tree
     - 191
     - 0.200
     - 0.252
     - 0.453
     - 32.3%
     -
   * - Top: bus
     - 5,057
     - 6.731
     - 8.871
     - 15.612
     - 58.8%
     - 1.242
   * - Top: request and fanout
     - 1,327
     - 0.532
     - 0.118
     - 0.651
     - 2.5%
     - 0.344
   * - Top: outer hash
     - 1,786
     - 0.863
     - 0.154
     - 1.020
     - 3.8%
     - 0.169
   * - Top: inner hashes
     - 2,302
     - 1.046
     - 0.406
     - 1.455
     - 5.5%
     - 0.551
   * - Top: descriptor
     - 404
     - 0.252
     - 0.066
     - 0.319
     - 1.2%
     - 0.035
   * - Top: mover
     - 13,557
     - 2.018
     - 0.791
     - 2.829
     - 10.7%
     - 1.062
   * - Top: result and response
     - 3,574
     - 0.554
     - 0.317
     - 0.876
     - 3.3%
     - 0.381
   * - Top: counters
     - 1,530
     - 0.133
     - 0.015
     - 0.151
     - 0.6%
     - 0.018
   * - Top: AHB
     - 2,105
     - 0.062
     - 0.025
     - 0.090
     - 0.3%
     - 0.043
   * - Top: clear
     - 80
     - 0.016
     - 0.002
     - 0.018
     - 0.1%
     - 0.003
   * - Top: other
     - 620
     - 0.117
     - 0.000
     - 0.119
     - 0.4%
     - 0.001
   * - Top: clock tree
     - 580
     - 1.295
     - 2.099
     - 3.396
     - 12.8%
     -

Cell roles
----------

Clean sign-off run of commit ``d8ce4aa``, in mW, with the mean power of one
cell. The SRAM rows hold the added power of the specification.

.. list-table::
   :header-rows: 1

   * - Role
     - Partition cells
     - Partition
     - Top cells
     - Top
     - Top, mean per cell
   * - Logic
     - 5,076
     - 0.395
     - 14,627
     - 2.104
     - 0.14 uW
   * - Registers
     - 2,953
     - 0.363
     - 7,123
     - 7.886
     - 1.11 uW
   * - Repair buffers
     - 585
     - 0.074
     - 3,874
     - 1.093
     - 0.28 uW
   * - Port buffers
     - 772
     - 0.066
     - 1,504
     - 5.235
     - 3.48 uW
   * - Bus crossing buffers
     -
     -
     - 1,152
     - 6.131
     - 5.32 uW
   * - Hold cells
     - 515
     - 0.014
     - 3,470
     - 0.576
     - 0.17 uW
   * - Clock tree cells
     - 191
     - 0.453
     - 580
     - 3.396
     - 5.85 uW
   * - Spares
     - 192
     - 0.036
     - 596
     - 0.114
     - 0.19 uW
   * - Tie cells
     - 1
     - 0.000
     - 23
     - 0.000
     -
   * - Fill and tap
     - 160,370
     - 0.000
     - 170,353
     - 0.000
     -
   * - SRAMs
     - 4
     - 7.894
     - 5
     - 5.578
     -
   * - Partitions
     -
     -
     - 4
     - 37.183
     -

Every name prefix in both tables has a rule (``FILLER``, ``TAP_TAPCELL_ROW``,
``PHY_EDGE_ROW``, ``spare_``, ``clkbuf_``, ``sram_clock_buffer_``,
``hold``, ``rebuffer``, ``load_slew``, ``max_length``, ``fanout``,
``remap``, ``input``, ``output``, ``scan_out_buffer_``, ``channel_edge_``,
synthesis names and the module instances), and the script fails on any
other.

Clock tree and hold cells by master, clean sign-off run of commit
``d8ce4aa`` (mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Internal
     - Switching
     - Total
   * - Partition, clock tree
     - BUFx12f (4 of them SRAM clock buffers)
     - 122
     - 0.118
     - 0.169
     - 0.288
   * - Partition, clock tree
     - BUFx8
     - 21
     - 0.048
     - 0.059
     - 0.107
   * - Partition, clock tree
     - BUFx16f
     - 23
     - 0.017
     - 0.021
     - 0.039
   * - Partition, clock tree
     - ICGx2
     - 23
     - 0.013
     - 0.002
     - 0.015
   * - Partition, clock tree
     - BUFx4
     - 2
     - 0.003
     - 0.001
     - 0.004
   * - Partition, hold
     - HB1xp67, HB2xp67, HB3xp67, HB4xp67
     - 216, 12, 183, 104
     - 0.009
     - 0.005
     - 0.014
   * - Top, clock tree
     - BUFx4
     - 214
     - 0.482
     - 0.921
     - 1.402
   * - Top, clock tree
     - BUFx12f (5 of them SRAM clock buffers)
     - 117
     - 0.457
     - 0.601
     - 1.059
   * - Top, clock tree
     - BUFx8
     - 165
     - 0.249
     - 0.452
     - 0.701
   * - Top, clock tree
     - BUFx16f
     - 42
     - 0.077
     - 0.112
     - 0.189
   * - Top, clock tree
     - ICGx2
     - 42
     - 0.031
     - 0.013
     - 0.044
   * - Top, hold
     - BUFx2
     - 2,548
     - 0.261
     - 0.089
     - 0.352
   * - Top, hold
     - BUFx4
     - 922
     - 0.187
     - 0.035
     - 0.224

Largest consumers
-----------------

Every cell below is the kit's LVT flavour (``_ASAP7_75t_L``). Clean sign-off
run of commit ``d8ce4aa``:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Role
     - Unit
     - Count
     - Total (mW)
     - Mean (uW)
   * - Partition
     - BUFx12f
     - clock tree
     - clock tree
     - 122
     - 0.288
     - 2.36
   * - Partition
     - SDFHx1
     - register
     - compare
     - 543
     - 0.209
     - 0.38
   * - Partition
     - SDFHx1
     - register
     - stash
     - 2,099
     - 0.113
     - 0.05
   * - Partition
     - BUFx8
     - clock tree
     - clock tree
     - 21
     - 0.107
     - 5.09
   * - Partition
     - AO221x1
     - logic
     - compare
     - 266
     - 0.063
     - 0.24
   * - Partition
     - BUFx2
     - port buffer
     - compare
     - 263
     - 0.056
     - 0.21
   * - Partition
     - XNOR2x2
     - logic
     - compare
     - 274
     - 0.046
     - 0.17
   * - Partition
     - AND2x2
     - logic
     - compare
     - 106
     - 0.043
     - 0.40
   * - Partition
     - XOR2x2
     - logic
     - stash
     - 834
     - 0.042
     - 0.05
   * - Partition
     - BUFx16f
     - clock tree
     - clock tree
     - 23
     - 0.039
     - 1.68
   * - Partition
     - AO32x1
     - logic
     - compare
     - 257
     - 0.037
     - 0.14
   * - Partition
     - SDFHx1
     - spare
     - other
     - 24
     - 0.036
     - 1.51
   * - Partition
     - BUFx2
     - repair buffer
     - compare
     - 149
     - 0.029
     - 0.19
   * - Partition
     - SDFHx1
     - register
     - select
     - 172
     - 0.026
     - 0.15
   * - Partition
     - AO221x1
     - logic
     - stash
     - 536
     - 0.025
     - 0.05
   * - Top
     - BUFx12f
     - bus crossing buffer
     - bus
     - 1,152
     - 6.131
     - 5.32
   * - Top
     - BUFx6f
     - port buffer
     - bus
     - 1,152
     - 5.160
     - 4.48
   * - Top
     - SDFHx1
     - register
     - bus
     - 1,152
     - 3.080
     - 2.67
   * - Top
     - SDFHx1
     - register
     - mover
     - 3,016
     - 1.754
     - 0.58
   * - Top
     - BUFx4
     - clock tree
     - clock tree
     - 214
     - 1.402
     - 6.55
   * - Top
     - BUFx12f
     - clock tree
     - clock tree
     - 117
     - 1.059
     - 9.05
   * - Top
     - SDFHx1
     - register
     - inner hashes
     - 526
     - 0.905
     - 1.72
   * - Top
     - SDFHx1
     - register
     - outer hash
     - 524
     - 0.851
     - 1.62
   * - Top
     - BUFx8
     - clock tree
     - clock tree
     - 165
     - 0.701
     - 4.25
   * - Top
     - SDFHx1
     - register
     - result and response
     - 826
     - 0.495
     - 0.60
   * - Top
     - INVx1
     - logic
     - bus
     - 762
     - 0.459
     - 0.60
   * - Top
     - INVx2
     - logic
     - bus
     - 305
     - 0.318
     - 1.04
   * - Top
     - SDFHx1
     - register
     - request and fanout
     - 182
     - 0.308
     - 1.69
   * - Top
     - BUFx2
     - repair buffer
     - mover
     - 1,185
     - 0.300
     - 0.25
   * - Top
     - SDFHx1
     - register
     - descriptor
     - 154
     - 0.284
     - 1.84

At the top the pass-through bus takes 15.6 mW, 59% of the own cells, since
every bit toggles on half the clocks (6.0 x 10^8 transitions per second).
Its wires cross the channel twice. The ``pt_in`` port buffers (BUFx6f)
spend 3.08 mW driving about 36 fF each across the channel, and the ``pt_in``
crossing buffers at the hub's west edge spend 1.63 mW of internal power
on the slow edges that arrive (0.164 ns on average at TT) and 0.51 mW on the
wires to the first registers. On the way out the ``pt_out`` crossing
buffers draw 3.98 mW (2.96 mW of it the channel wire) and the ``pt_out``
port buffers 1.56 mW. The bus registers add 3.08 mW and the INVx1 and
INVx2 inverters on their outputs 0.78 mW. The clock tree follows with 3.40 mW, then the mover
with 2.83 mW. Of the 3,470 hold buffers, 894 (0.27 mW) pad the request
path into ``u_request``.

In a partition the SRAMs' 7.89 mW dominate. Of its own 1.40 mW the compare
unit takes 0.60 mW, mostly its 543 pipeline registers, whose clock gates
open on about one clock in five (the partition's share of the lookups and
moves), and the clock tree 0.45 mW, of which the four SRAM clock buffers
draw 0.11 mW. The 24 spare flops draw 1.5 uW each, 30 times a gated stash
flop, because they sit on the ungated clock.

Levers
------

The targets are 66.0 mW for the block (from 69.3 mW) and 9.15 mW for a
partition (from 9.30 mW), so the top's own cells must lose about 2.7 mW and
each partition's about 0.15 mW.

Each lever but the first and the spares was estimated in OpenROAD on the
clean run's own final database. The cells were swapped in place
(``replace_cell``), and the per-instance power was summed as the sign-off
sums it, with the run's TT parasitics and the workload's activity. Setup
and hold were then read at SS and FF with those corners' extracted
parasitics and the run's effective constraints. Before any swap this
reproduced the run's figures (26.6139 and 1.6958 mW of instance power,
setup +42.0 and +130.9 ps at SS, hold +12.8 and +10.1 ps at FF). A swap
keeps every wire, so nothing was placed, routed or extracted again, and
the flow's repairs did not run.

The first lever was estimated from the table alone. Without the ``pt_in``
crossing buffers their internal power (1.631 mW) and leakage go, and each
port buffer then drives a register's D pin (0.58 fF) instead of a BUFx12f
input (2.44 fF), which saves 0.158 mW at the bits' activity. The D pins'
own energy rises by 0.007 mW with the slower edge, from the Liberty file.
The 0.465 mW of wire between the crossing buffers and the first registers
is saved only if the second bus stage moves west with them, otherwise it
reappears on the registers' outputs.
The spare flops' estimate takes their power less one ICGx2 for each cluster,
held off and opened by ``scan_en`` (its clock pin's energy and its 1.3 fF
more on the leaf net, from the Liberty file).

Top, own cells, clean sign-off run of commit ``d8ce4aa``:

.. list-table::
   :header-rows: 1

   * - Lever
     - Cells
     - Power now
     - Saving
     - Timing seen
   * - ``pt_in`` crossing buffers removed, first bus register at the hub's west edge
     - 576 BUFx12f
     - 2.147 mW
     - 1.8 to 2.2 mW
     - not run; the D pins take the crossing wires' slew, now 0.178 ns on average and 0.285 ns at most at SS
   * - ``pt_out`` crossing buffers BUFx12f to BUFx6f (to BUFx8)
     - 576
     - 3.984 mW
     - 0.576 mW (0.484 mW)
     - ``pt_out`` slack at SS +59.3 to +49.7 ps (+45.2 ps), slew at the port buffers 0.249 to 0.274 ns
   * - ``pt_out`` port buffers BUFx6f to BUFx3 (to BUFx2)
     - 576
     - 1.558 mW
     - 0.408 mW (0.541 mW)
     - ``pt_out`` slack +51.1 ps (+42.4 ps)
   * - Both ``pt_out`` changes (BUFx6f and BUFx3)
     - 1,152
     - 5.542 mW
     - 0.996 mW
     - ``pt_out`` slack +41.7 ps, hold at FF unchanged
   * - Clock buffers one size down (BUFx16f, BUFx12f, BUFx8, BUFx4 to BUFx12f, BUFx8, BUFx6f, BUFx3)
     - 533
     - 3.241 mW
     - 0.320 mW (BUFx12f alone: 0.189 mW)
     - setup at SS +18.2 ps, hold at FF +4.4 ps, so the tree must be built again
   * - SRAM clock buffers BUFx12f to BUFx4
     - 5
     - 0.111 mW
     - 0.029 mW
     - no slack changed
   * - Hold buffers replaced one for one by HB1xp67 (BUFx4 to BUFx2 alone)
     - 3,470 (922)
     - 0.576 mW (0.224 mW)
     - 0.332 mW (0.092 mW)
     - hold at FF +5.1 ps (+3.7 ps)
   * - Spare flops' clock gated
     - 78
     - 0.114 mW
     - about 0.07 mW
     - not run
   * - Logic one size down where setup slack at SS is 50 ps or more
     - 2,040
     - 0.771 mW
     - 0.039 mW
     - setup at SS -40.4 ps, not worth doing

Partition, own cells, clean sign-off run of commit ``d8ce4aa``:

.. list-table::
   :header-rows: 1

   * - Lever
     - Cells
     - Power now
     - Saving
     - Timing seen
   * - XOR2x2 and XNOR2x2 of compare to x1
     - 278
     - 0.047 mW
     - 0.004 mW
     - unchanged
   * - Every XOR2x2 and XNOR2x2 to xp5 (compare alone)
     - 1,431 (278)
     - 0.102 mW (0.047 mW)
     - 0.047 mW (0.023 mW)
     - setup unchanged, hold at FF +9.7 ps
   * - Logic one size down (every logic cell has 131 ps or more at SS)
     - 1,585
     - 0.129 mW
     - 0.001 mW
     - setup at SS +127.8 ps
   * - Clock buffers one size down (BUFx12f alone)
     - 164 (118)
     - 0.326 mW (0.176 mW)
     - 0.053 mW (0.039 mW)
     - setup at SS +121.2 ps, hold at FF +4.0 ps (+6.8 ps)
   * - SRAM clock buffers BUFx12f to BUFx4 (to BUFx8)
     - 4
     - 0.113 mW
     - 0.024 mW (0.014 mW)
     - setup at SS +133.7 ps, hold unchanged
   * - Hold cells
     - 515
     - 0.014 mW
     - none worth having
     -
   * - Spare flops' clock gated
     - 24
     - 0.036 mW
     - about 0.02 mW
     - not run

The XOR2x1 and XNOR2x1 cells have inputs of 1.6 fF against 1.0 fF for the
x2 cells, and XNOR2x1 takes the same internal energy as XNOR2x2, so the
smaller size gains nothing. The xp5 cells do gain, but the flow's
``dont_use_cells`` bars every ``xp`` cell, so the bar would have to be
lifted for these two.

Swapped together, both ``pt_out`` changes, the smaller clock buffers, the
SRAM clock buffers and the delay cells save 1.678 mW at the top (setup
+18.2 ps at SS, hold +0.5 ps at FF). With the ``pt_in`` lever and the
spares the top's own cells lose 3.5 to 4.0 mW, or 3.2 to 3.7 mW without
the clock tree sizing, against the 2.7 mW needed. In the partition the xp5
cells, the smaller clock buffers and the SRAM clock buffers save 0.1235 mW
together (setup +123.9 ps at SS, hold +4.0 ps at FF), and the spares bring
that to about 0.145 mW, at the edge of the 0.146 mW needed. The partition
therefore needs one more lever for margin, such as fewer leaf clock
buffers, which was not estimated. The block would land at about 64.7 to
65.2 mW.

Checks of the script
--------------------

The script was run on copies of the partition's sign-off folder, each with
one fault in ``power/instances.tsv``, and on a copy without that file.
Every run ended with exit code 1::

  cut at byte 6,000,000:   power: FAIL, .../instances.tsv:117833: 1 fields, not 6: 'FILLE'
  cut after line 170,000:  power: FAIL, 660 grouped instances are not in the table, such as u_stash.g_entry[5].stored_key[74]$_DFF_P_
  one total altered:       power: FAIL, .../instances.tsv:168231: parts of sram_clock_buffer_0 add up to 0.0311113 mW, not its total 0.31 mW
  one buffer 0.05 mW more: power: FAIL, clock network 0.5028 mW against the sign-off's 0.4528 mW
                           power: FAIL, total 9.3458 mW against the sign-off's 9.2958 mW
  file removed:            power: FAIL, .../instances.tsv is missing

Open and unchecked
------------------

Every saving above is an estimate on the released layout. None of the
levers was built, and no flow stage, sign-off check or IR analysis ran on
any of them. The swaps left the wires and the repairs as they are, so a
rebuilt tree, new hold padding or a moved bus register will give other
figures. The ``pt_in`` lever was not simulated at all, and its setup and
slew at the first registers are unchecked. Shift mode was not timed after
the swaps. The activity leaves out glitches, and the SRAMs draw the
specification's power at 1.06 GHz, as in the sign-off.
