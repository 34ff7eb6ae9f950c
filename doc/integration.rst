Integration
===========

Mullite-HLE is delivered as one hardened block, ``mullite_hle``, with its four
inner-bank partitions ``hle_bank`` already merged into its layout. The block is
398.196 x 192.24 um and is placed once in each filter cluster, between the
parser and the action stage, with its long side east-west. This guide gives
what you need to place, connect, time, power, test and program it. The ports
and registers themselves are specified in the Interface document, and the
sizes and budgets are derived in the plan.

Release 2.0 is the block's 1.2 GHz speed grade, with ``clk`` at 833 ps. It
is a drop-in for release 1.3 in the cluster, with the same outline, pins,
supplies and bumps, and a lookup is still answered 12 clocks after it is
accepted. Releases 2.1 to 2.5 draw less power at that grade (65.8, 65.6,
65.5, 65.0 and 65.9 mW against 69.3 mW at the power-virus workload) and are
drop-ins for release 2.0. Releases 2.3 to 2.5 also take one insert every 16 clocks
in a partition that takes every lookup. Release 2.5 sustains that rate
with random keys to 75% of the slots of a map of up to 64 rows, and to
about the first FULL in larger maps, in every fill of the rate runs, and
``req_ready`` falls only when five updates wait to start or seven wait for
their answer. It is signed off at both levels, with every project check
passing (see the README's state).

Placement and pins
------------------

Place the block unrotated. The filter cores sit to its north, the control
plane's AHB-Lite fabric to its south, the parser to its west and the action
stage to its east. The block routes its signals on M1 to M7 and builds its
supply grid on M7, M8 and M9 over the whole die, so route no chip wire across
it. The pass-through bus is the only path across.

Coordinates below are pin centres from the block's lower-left corner. They
have not moved since release 1.0. From release 2.0 the floorplan check holds
every signal pin of the placed and the final layout to release 1.3's pin
list (``tests/cases/mullite_hle.pins``), in name, layer, shape, place,
edge and order.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 34 10 16 40

   * - Ports
     - Edge
     - Layers
     - Place along the edge
   * - ``req_*`` (178 pins)
     - north
     - M5, M7
     - x = 159.888 to 216.976 um
   * - ``resp_*`` (65 pins)
     - north
     - M5, M7
     - x = 217.308 to 238.044 um
   * - ``ahb_*`` (90 pins)
     - south
     - M5, M7
     - x = 159.888 to 213.904 um
   * - ``hclk``, ``hresetn``
     - south
     - M5
     - x = 214.620 and 215.196 um
   * - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - M5, M7
     - x = 215.772 to 236.508 um
   * - ``clk``
     - south
     - M5
     - x = 237.084 um
   * - ``rst_n``
     - south
     - M7
     - x = 237.712 um
   * - ``pt_in_data[511:0]``, ``pt_in_side[63:0]``
     - west
     - M4 (68 pins), M6 (508 pins)
     - y = 71.184 to 120.976 um
   * - ``pt_out_data[511:0]``, ``pt_out_side[63:0]``
     - east
     - M4 (68 pins), M6 (508 pins)
     - y = 71.184 to 120.976 um
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - straps over the whole die (see Power)

The north and south pins stand over the hub, alternating between M5 and M7
slots. The bus pins stand beside the channel between the partition pairs, on
M4 within the channel and on M6 over it and the partitions' M6 strips. Each
``pt_in`` bit has the same layer and height as its ``pt_out`` bit, so the
parser and the action stage can line their wires up straight across.

The partitions are fixed inside the block as listed below. Their own 777
signal pins are on M4 along the edge that faces the hub, in the order ``lk_``,
``mv_``, control (``clk``, ``rst``, ``scan_*``), ``lkr_``, ``mvr_`` from the
channel side, and their supply pins are M6 straps. You see none of them, but
they matter when you read the top's netlist or parasitics.

.. list-table:: Partitions in the block
   :header-rows: 1
   :widths: 20 20 30 30

   * - Instance
     - Orientation
     - Origin (um)
     - Pin edge faces
   * - ``u_bank0``
     - R0
     - (2.052, 102.096)
     - east
   * - ``u_bank1``
     - MX
     - (2.052, 2.148)
     - east
   * - ``u_bank2``
     - MY
     - (239.328, 102.096)
     - west
   * - ``u_bank3``
     - R180
     - (239.328, 2.148)
     - west

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - Engine and pass-through bus. The block's tree balances its own
       registers, its five SRAMs and the partitions' clock pins.
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave only. Asynchronous to ``clk``.

Both resets are active low and can be applied alone, together, or in either
order.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low
     - What it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Takes effect as soon as it falls, and may fall and rise at any time
       because it is synchronized inside. The ``clk`` domain leaves reset at
       the second rising edge of ``clk`` after ``rst_n`` rises, and then
       writes zero to every row of all 21 SRAMs for 256 cycles. Every request
       in flight is dropped without a response. The stash, the counters and
       the mover are cleared. ``req_ready`` and ``resp_valid`` stay 0 until
       the clear is done, and STATUS bit 0 reads 0. The pass-through registers
       keep shifting. AHB transfers that need the ``clk`` domain end with
       ERROR meanwhile, and ``ahb_hreadyout`` is never held low waiting for
       it. ``req_ready`` and ``resp_valid`` fall as soon as ``rst_n`` falls,
       asynchronously to ``clk``, so lower ``rst_n`` alone only where the
       logic that samples them allows that, for example with the filter
       cores' own reset or just after a rising edge of ``clk``.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Must be asserted and released on rising edges of ``hclk``, as
       AHB-Lite requires, because it is used without a synchronizer. A
       transfer in flight is abandoned on both sides of the crossing, and a
       write that had already crossed to ``clk`` may or may not take effect.
       The held words of the two-transfer table accesses are cleared. The
       engine keeps running, and a transfer in the first cycle after release
       is carried out.

Timing at the ports
-------------------

The block was closed with the delays below outside it, counted from the mean
clock arrival at its own registers of that clock, with 28 ps of setup and 8 ps
of hold uncertainty and 5% on-chip variation. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. Every minimum delay is 0,
so an input must not change before the block's mean clock arrival, and a
register of yours that takes an output must need no hold time after it. The clock's insertion delay to those
registers is in the block's timing views.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 8 14 22 22

   * - Ports
     - Clock
     - Outside (ps)
     - Left inside, func (ps)
     - Left inside, shift (ps)
   * - ``req_*`` inputs, ``req_ready``, ``resp_*``
     - ``clk``
     - 425
     - 380
     - 9,547
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk``
     - 470
     - 335
     - 9,502
   * - ``ahb_*``, ``hresetn`` (input only)
     - ``hclk``
     - 1,000
     - 1,472
     - 8,972
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 300
     - 505
     - 9,672
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 300
     - 2,172
     - 9,672
   * - ``scan_en``
     - ``clk``, ``hclk``
     - 5,000
     - held at 0
     - 4,972

``rst_n`` is bounded to one ``clk`` period from the port into its synchronizer
(833 ps in func and 10 ns in shift), without clock latency and without a hold
check. The crossings between ``clk`` and ``hclk`` are bounded the same way
inside the block and need nothing from you. The pass-through bus has exactly
two registers inside the block, so its latency is two clocks.

``scan_en`` is held at 0 in func. In shift it is timed against both clocks,
because it reaches flip-flops and clock gates of each, and its budget counts
from each clock's mean arrival like the other ports. It may change only
within the 5,000 ps that follow a clock edge, and never before the edge, so
that it has settled at every register by the next edge 10 ns later. Inside
the block the slowest ``scan_en`` path reaches its last load, the scan
enable of a result flip-flop in a partition, 1,335 ps after the block's pin
at SS. With the whole 5,000 ps used outside, the flat timing leaves 3,568 ps
of setup slack in shift mode at SS, and every path of the shift mode meets
hold with at least 29.6 ps at SS and 9.4 ps at FF across the hierarchy.
These figures come from the flat timing of release 2.5's clean sign-off run
(commit ``3db3caf``), and the path to the last load from release 2.0's.

Around a capture pulse, let ``scan_en`` fall within the window after the last
shift edge, so that the capture edge finds it at 0 at every register, and let
it rise within the window after the capture edge, so that the next shift edge
finds it at 1. The block is timed for edges 10 ns apart, so keep that spacing
from the last shift edge to the capture edge and from the capture edge to the
next shift edge. Give the capture pulses one clock at a time, first on ``clk`` and then
on ``hclk``, as the scan capture test below does.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. Both are M9 straps, 2 um
wide, running north-south across the block in VDD and VSS pairs every 6 um. The block expects its supply from a bump array at a 48 um pitch,
centred on the die:

* 8 columns at x = 31.098 + 48 *i* um (*i* = 0 to 7)
* 4 rows at y = 24.12 + 48 *j* um (*j* = 0 to 3)
* ``VDD`` where *i* + *j* is even and ``VSS`` where it is odd, so each rail has
  16 bumps and a bump of its own every 68 um along the diagonals

Each bump is taken as a 16 um square pad that lands on two or three M9 straps
of its own net. The block's drop figures assume this contact and no other
feed, so a bump that you leave out or move raises the drop.

The static drop limit of the specification is 3% of the supply per rail at
1.25 times the power-virus power, which is 2.4% at that power because static
drop is linear in power. It is shared as 1.9% for the top (from the bumps to
the partitions' pins and the top's cells) and 0.5% inside each partition. The
sign-off of both levels feeds each rail at the bump points as ideal sources,
so the whole 3% is used from the bumps down. Your package, bumps and anything
above M9 must therefore hold each bump at the nominal 0.7 V out of the chip's
own budget. In release 2.5's clean sign-off run the top dropped 0.83% on VDD
and 0.78% on VSS and the partition 0.34% and 0.31%, so the hierarchy takes
1.17% on the worst rail, or 1.46% at 1.25 times the power.

For sizing your supply, take the power of the block at the power-virus
workload from the latest sign-off run. Its 65.9 mW (release 2.5's clean run)
gives 82.4 mW at 1.25 times, or 118 mA per rail at 0.7 V, which is about 7.4
mA per bump on average. Of a partition's 9.14 mW, about 0.28 mW (release
2.2's breakdown of the same partition layout) is the switching of
its SRAMs' read data nets, a figure that rests on the SRAM model's idle
output (X in every clock without ``ce_in``, 0 in the two-state workload
run) and is an estimate: with ``rd_out`` held between reads it was about
0.06 mW on release 2.1's layout. The SRAMs themselves count the
specification's 1.9 and 1.1 mW at 1.06 GHz.

Test
----

Every flip-flop is a scan flip-flop except the two stages of the ``rst_n``
synchronizer. The chains follow the leaves of each level's clock tree, and
each partition's four chains are continued at the top, so no chain mixes
clocks.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 10 16 60

   * - Chains
     - Clock
     - Flops
     - Path
   * - 0 to 15
     - ``clk``
     - 1,253 to 1,255
     - 477 or 478 of the top's own flops, then
       chain *c* of partition *p* for chain 4 *p* + *c*
       (776 or 777 flops)
   * - 16
     - ``hclk``
     - 218
     - The AHB-Lite slave's flops and four spare flops.

The chains hold the spare flip-flops too (see Spare cells). The lengths are
those of release 2.5's clean sign-off run. Some
chains invert between ``scan_in`` and ``scan_out``, and the order, the lengths
and the inversion change with each stitching. Take them from the scan chain
descriptions below, which ``make handoff`` writes from the final layouts. The
scan shift simulation of the build shifts through every chain.

To shift, hold ``rst_n`` and ``hresetn`` high, drive ``scan_en`` to 1 and run
both clocks at 10 ns (100 MHz). While ``scan_en`` is 1 the SRAM chip enables
are held low, so shifting leaves the SRAMs untouched, and every clock gate
passes the clock through its test enable. The paths between ``clk`` and
``hclk`` are bounded only by a maximum delay, so pulse one clock at a time in
a capture cycle or mask the flops that such paths reach. After any scan
operation, apply both resets before functional use. In functional operation
``scan_en`` must be 0.

Scan chain descriptions
~~~~~~~~~~~~~~~~~~~~~~~

``mullite_hle.scandef`` and ``hle_bank.scandef`` give the chains of each level
in ScanDEF, which is the SCANCHAINS section of DEF 5.8 with the DEF header.
Each chain is traced from its ``scan_in`` port through buffers, inverters and
flops to its ``scan_out`` port in the level's final DEF, and the components
carry that DEF's names. The files use these statements:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Statement
     - Meaning
   * - ``VERSION``, ``DIVIDERCHAR``, ``BUSBITCHARS``, ``DESIGN``
     - As in the level's final DEF.
   * - ``SCANCHAINS`` *n*
     - Number of chains (17 at the top, 4 in the partition).
   * - ``- chain``\ *i*
     - The chain from ``scan_in[i]`` to ``scan_out[i]``.
   * - ``+ PARTITION`` *clock*
     - The clock port that shifts the chain on its rising edge (``clk`` or
       ``hclk``). A chain on the falling edge would carry ``_falling`` after
       the port's name.
   * - ``+ START PIN scan_in[i]``, ``+ STOP PIN scan_out[i]``
     - The chain's ports.
   * - ``+ ORDERED``, then *flop* ``( IN SI ) ( OUT QN )`` for each flop
     - The chain's elements in shift order, starting next to ``scan_in``.
   * - *u_bankp* ``( IN scan_in[c] ) ( OUT scan_out[c] ) ( BITS`` *n* ``)``
     - At the top, chain *c* of partition *p* with its *n* flops. Their order
       is that of ``chain``\ *c* in ``hle_bank.scandef``, under the instance
       path (for example ``u_bank0/``).

ScanDEF has no field for inversion, so a note in a comment above each chain
gives it::

   # chain3 on clk: 1181 flops, 1183 inverting stages (1181 in flops, 2 in inverters), inverting

The note counts the inverting stages between the two ports, partition chains
included. An ASAP7 scan flop (SDFH) has only the output QN, so every flop is
one stage, and every inverter on the path is another. When the count is odd,
the bit that leaves ``scan_out`` is the inverse of the bit that entered
``scan_in``. A comment after an element gives the inverters just ahead of its
``IN`` pin, where there are any, so you can tell what each flop takes in. The
note above is chain 3 of the top in the clean sign-off run of commit
``919c41c``, whose partition chain holds the two inverters, ahead of
``swap_value[4]``.

``make handoff`` compares the flop count, the inversion and the clock of every
chain with those that the chain tracer (``scripts/scan_chains.py``) finds in
the final netlist, and fails on any difference.

Scan capture test
~~~~~~~~~~~~~~~~~

The scan capture test simulates each level's final netlist through whole
scan operations, as a tester applies them. With ``rst_n`` and ``hresetn``
high at the top, and ``rst`` low in the partition, it loads every chain
through ``scan_in`` with ``scan_en`` at 1 and lowers ``scan_en`` 1 ns after
the last shift edge. It then gives one capture pulse on ``clk`` 10 ns after
that edge and, at the top, one pulse on ``hclk`` 10 ns after the ``clk``
pulse. The capture order is therefore ``clk`` first and then ``hclk``, one
clock at a time. ``scan_en`` rises 2 ns after the last capture edge, and the
next shift edge comes 10 ns after it. The chains are unloaded through
``scan_out`` while the next pattern is shifted in.

A second simulation of the same netlist starts from the state that the first
reached after each load. That state covers every flip-flop, including the two
stages of the ``rst_n`` synchronizer, and the contents and output registers
of every SRAM model. The second run holds the ``scan_en`` port at 0 and forces
the SE pin of every scan flip-flop and of every clock gate to 0, then gives
the same capture pulses with the same inputs. A fault anywhere between the
``scan_en`` port and one of those pins therefore makes the two runs differ.

.. list-table:: Pass criteria
   :header-rows: 1
   :widths: 8 92

   * - Check
     - Passes when
   * - (a)
     - Every scan flip-flop holds, after loading, the bit that was shifted
       in for its position, inverted as often as the chain inverts up to it.
   * - (b)
     - Every unloaded bit equals the state of its flip-flop after the second
       run's capture pulses.
   * - (c)
     - The primary outputs of both runs are equal at every 1 ns sample from
       the fall of ``scan_en`` to its rise. The scan outputs are compared
       through (b).

The partition runs eight patterns and the top four: all zeros and all ones
at ``scan_in``, and random patterns drawn from seed 1 for the rest. The
functional inputs take new random values for each pattern when ``scan_en``
falls, and are the same in both runs.
``make scan-capture`` runs the partition first and then the top, and fails at
the end if either level failed. ``CAPTURE_PATTERNS`` and ``CAPTURE_SEED``
change the patterns (``CAPTURE_PATTERNS_hle_bank`` the partition's), and
``SIM_THREADS`` the simulator's threads.

.. list-table:: Results on the final netlists of release 1.2
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Level
     - (a) flops loaded
     - (b) unloaded bits equal
     - (c) output samples equal
     - Capture other than a shift
   * - ``hle_bank``
     - 11,908 of 11,908
     - 11,908 of 11,908 (554 unknown in both)
     - 44 of 44 (342 outputs)
     - 2,363 of 2,977 flops
   * - ``mullite_hle``
     - 76,364 of 76,364
     - 76,364 of 76,364 (2,810 unknown in both)
     - 84 of 84 (676 outputs)
     - 15,490 of 19,091 flops

The counts of (a) and (b) are bits over the patterns, four to a flip-flop in
release 1.2's runs. At the top they include the partitions' flip-flops, which the
chains pass through.

``make capture-fault`` shows that the test finds a stuck scan enable. It
copies one level's netlist (``CAPTURE_FAULT_LEVEL``, by default
``hle_bank``) with the SE pin of one flip-flop tied to 1, and passes only when
the scan shift simulation passes on the copy and the capture test fails on
it. The flip-flop is the first of the level's own in chain order that no
clock gate holds and whose D is not tied off. On the final netlists of
release 1.2 the partition's choice is ``cmd_lk_valid$_SDFF_PP0_``, whose
fault fails (b) with 2 of 11,908 bits, and the top's is
``u_passthru.pt_out_data[86]$_DFF_P_``, which fails (b) with 3 of 76,364
bits and (c) with 36 of 84 samples, since that flip-flop drives an output.
Both copies pass the scan shift simulation.

The forces that set the second run's state are compiled into the second run
only, because a force on a net inside the flip-flop model slows the whole
simulation even where it never acts (runs/capture_time.rst). On 2 simulator
threads the partition's two runs then take about a second and the top's about
6 s. Each run stops after 60 s, and the log gives each run's wall time and
every restart that the simulator reports.

What the test does not cover
''''''''''''''''''''''''''''

The test checks loading, the switching of every scan enable pin, capture
through the clock gates and unloading. It compares two simulations of one
netlist, so the function of the captured logic is left to the equivalence
proofs. The netlists run without delays, apart from 10 ps on every flip-flop
output, so the test says nothing about timing in either mode.

While ``scan_en`` is 1 the SRAM models read nothing, and their output
registers go unknown at the first shift edge. Every flip-flop that captures
from SRAM read data therefore captures an unknown value in both runs, and
those bits are counted as unknown but not checked. A flip-flop behind a clock
gate that stays closed in a pattern takes no capture edge, so a stuck SE pin
there shows only in a pattern that opens the gate. The last column of the
results gives the flip-flops whose capture differed from a shift in at least
one pattern, and only there would a stuck SE pin of a flip-flop show. A stuck
test enable of a clock gate shows only where the gate is closed by its own
enable and a flip-flop behind it would capture a new value. The two
synchronizer stages are not on a chain, so their captured state is not
observed.

Software
--------

The engine is programmed over AHB-Lite with word transfers only. Each table
row is written in two transfers, word 0 and then word 1 of the same row, with
no other table write between them. The row changes at the write of word 1.
Check ``ahb_hresp`` on every transfer, because a write of word 1 without its
word 0 ends with ERROR and changes nothing.

Bring-up
~~~~~~~~

#. Release ``rst_n`` and ``hresetn``.
#. Poll STATUS until bit 0 reads 1. Word-0 reads and word-1 writes of the
   tables, counter reads and MAP_CLEAR end with ERROR until then.

Creating a map
~~~~~~~~~~~~~~

#. Choose a free descriptor index and a free row range. The range runs from
   ``base`` to ``base + 2^size - 1`` with ``size`` from 0 to 8 and
   ``base + 2^size`` at most 256, and must not overlap the range of any other
   map.
#. Write the descriptor (word 0 the seed, word 1 the enable bit, size and
   base).
#. Compute the outer key's two rows with the outer hash of the Interface
   document, read the four slots, and write the outer entry (word 0 the outer
   key, word 1 the valid bit and the descriptor index) into an empty one.
   Never store one outer key twice.

Requests accepted after the pipeline bubble of the outer entry's write find
the map.

Retiring and reusing a map
~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Write the map's outer entry with the valid bit 0. Requests accepted after
   this write's bubble get NOMAP, so no new update reaches the map.
#. Write MAP_CLEAR with the descriptor index, base and size. If it ends with
   ERROR because a clear is still in progress, wait for STATUS bit 1 to fall
   and write it again.
#. Poll STATUS until bit 1 reads 0. The map's rows in every partition and its
   stash entries are then empty.
#. Reuse the descriptor index and the rows as for a new map.

Updates accepted before the clear's bubble are done before the clear, so the
first step is enough to keep the cleared rows empty. While the clear runs,
later updates wait behind it, and ``req_ready`` falls once four updates are
waiting. Lookups of the retired map during the clear return its old
entries or MISS.

Watching the stashes
~~~~~~~~~~~~~~~~~~~~

From release 1.3, each partition's stash has a high-water mark at 0x0150 to
0x015C (partitions 0 to 3), next to the occupancy at 0x0140 to 0x014C. The
mark holds the highest occupancy since the ``clk`` domain's reset and is
lowered by nothing but that reset, so one read after a burst shows whether a
stash came close to full, which polling the occupancy can miss. A mark of 15
means that the stash was full, and an insert may have been refused with
FULL. The marks are read-only, and like the counters they end with ERROR
until STATUS bit 0 reads 1. On release 1.2 and earlier these words end with
ERROR as unmapped addresses.

Hand-off views
--------------

``make handoff`` collects the views for chip integration in
``build/handoff/`` from the final layouts of both levels. Like the flow's own
targets, it first brings those layouts up to date where their inputs have
changed. The top's views are written from the top's own final layout
(``build/mullite_hle``). Release 2.5's views come from its clean build of
commit ``3db3caf``, where ``make handoff`` took 44 s and the chain
descriptions matched the chain tracer on all 21 chains. Releases 1.3 and 1.3.1 wrote them from the stash
mark change's layout instead, as ``make handoff`` on commit ``61692b8``
still does.

.. list-table::
   :header-rows: 1
   :widths: 26 28 32 14

   * - View
     - Use
     - Made by
     - SRAM timing
   * - ``mullite_hle.gds``
     - Layout for the chip's merge, with the partitions and the kit's cells
       merged in.
     - The top's GDS stage (KLayout, from the final DEF). ``make handoff``
       copies it.
     - none
   * - ``views/mullite_hle.lef``
     - Abstract for your floorplan and router: outline, pins and
       obstructions.
     - ``flow/views.tcl`` in the router, in the slow corner's session.
     - none
   * - ``views/mullite_hle.lib``, ``views/mullite_hle_typical.lib``,
       ``views/mullite_hle_fast.lib``
     - Timing models at SS, TT and FF for chip timing, from the functional
       constraints (``clk`` at 833 ps) without the port drivers and without
       the case analysis
       on ``scan_en``, so that they carry its setup and hold checks against
       ``clk`` and ``hclk``.
     - ``flow/views.tcl`` in the router, one session per corner, each reading
       the partition's view of the same corner.
     - typical only
   * - ``mullite_hle.slow.spef``, ``mullite_hle.typical.spef``,
       ``mullite_hle.fast.spef``, and the same three of ``hle_bank``
     - Parasitics of each level's own nets, for flat chip timing.
     - ``flow/views.tcl``, written in each corner's session before its timing
       model.
     - none
   * - ``mullite_hle.v``, ``hle_bank.v``, ``mullite_hle.pg.v``,
       ``hle_bank.pg.v``
     - Final netlists of both levels without taps and fill, for gate-level
       simulation and flat timing, and with supply pins (``.pg.v``) for LVS.
     - ``flow/write_netlist.tcl`` in the router, from each level's final DEF.
     - none
   * - ``mullite_hle.scandef``, ``hle_bank.scandef``
     - Scan chains in shift order, with their clocks and inversion, for test
       program generation (see Test).
     - ``scripts/write_scandef.py``, from each level's final DEF and the kit's
       Liberty, then compared with the chain tracer.
     - none
   * - ``mullite_hle.spares``, ``hle_bank.spares``
     - Spare cells with their places, clusters, clocks, chains and tie nets,
       for a metal-only change (see Spare cells).
     - ``scripts/write_spare_map.py``, from each level's final DEF and the
       kit's Liberty, checked against the spares that the place stage
       listed.
     - none
   * - ``mullite_hle.func.sdc``, ``mullite_hle.shift.sdc``
     - The block's constraints by mode, for timing inside the block.
     - ``flow/handoff_sdc.tcl`` in the timer, which reads each mode's
       constraints on the extracted top and writes them out.
     - none

The folder also holds the logs of each step and
``views/mullite_hle.views.sdc``, the constraints from which the timing
models were written.

The SRAMs' Liberty in the kit has a typical view only. Every corner's timing
model reads that one view with a 10% derate, so every arc of the three models
that passes through an SRAM is an estimate, at SS and FF as well as at TT. The
flat timing that you run with the netlists and parasitics rests on the same
SRAM view.

Note these limits of the current views:

* The SRAMs are empty cells in the GDS, because the kit has no layout for
  them. Your merge must supply the memories' own layout.
* The three SPEF files are one extraction written three times, because the
  extraction uses a single rule file for every corner. They differ only by
  rounding.
* The port delays of the SDC files count from a flip-flop's clock pin inside
  the block (``-reference_pin``), the one whose arrival the timer found at
  the clock tree's mean. They hold only for the netlist and parasitics that
  are handed off with them.

Spare cells
-----------

Both levels contain clusters of spare cells, so that a logic fix can be made
later by a change to the metal layers alone. The clusters stand on a grid,
and a grid point inside an SRAM, a partition or their halos gets no cluster.
The partition has 12 clusters on a grid of 3 by 4 over the rows east of its
SRAMs, and the top has 37 on a grid of 4 by 13 over the hub. Every logic cell
is within 20 um of the centre of a cluster. The top's channels hold no spare.

Each cluster contains the cells below. The kit has no multiplexer, so an
AO22 with one of the inverters makes one.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 14 32 10 44

   * - Kind
     - Cell
     - Count
     - Inputs
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D low, CLK on ``clk``, SE on ``scan_en``, SI on a scan chain
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - low
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - low
   * - ``inv4``
     - ``INVx4_ASAP7_75t_L``
     - 1
     - low
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - high
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - high
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - high
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - low
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - low
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - none. They drive the cluster's nets ``spare_cNN_lo`` and ``spare_cNN_hi``.

At the top, the two clusters nearest the AHB-Lite slave's flops contain two
more flops each, of kind ``hdff``, clocked by ``hclk``. A cluster is named
``cNN`` and its cells ``spare_cNN_KIND_N``, for example ``spare_c04_nand2_1``.
The partition holds 192 spare cells, 24 of them flops, and the top holds 596
of its own, 78 of them flops. Releases 2.0 to 2.2 use none of them, so all 1,364
spares of the block are free.

Every input of a spare is on a tie net of its own cluster, except a flop's
CLK, SE and SI. A flop's CLK is a leaf of its clock's tree with no clock gate
ahead of it, so a flop that you use is clocked whenever its clock runs. Every
output is open, except a flop's QN, which drives the next scan input of its
chain. The spare flops are therefore already on the scan chains of the
ScanDEF files and take part in the scan shift. Every spare is FIXED in the
DEF and marked dont-touch in the database.

Spare map
~~~~~~~~~

``mullite_hle.spares`` and ``hle_bank.spares`` list the spares of each level
as placed in its final layout. A spare of ``hle_bank`` stands in every one of
the four partitions, under the instance path (for example ``u_bank2/``). Each
file starts with a comment of lines beginning with ``#``, and every other line
is a record of columns separated by spaces. A column that does not apply
holds ``-``.

.. list-table:: Records of the spare map
   :header-rows: 1
   :widths: 10 90

   * - Record
     - Columns
   * - ``cell``
     - instance, cell, kind, cluster, x and y of the origin in um,
       orientation (DEF's N, S, FN or FS), then for a flop its clock port,
       chain (as named in the ScanDEF file) and position in that chain
   * - ``tie``
     - net, tie cell, level (0 or 1), and the net's loads as
       ``instance/pin`` separated by commas

A flop's position counts the flops of its chain from ``scan_in``, the first
flop being 1, and a partition's chain inside a chain of the top counts as its
number of flops. For example::

   cell spare_c00_dff_0 SDFHx1_ASAP7_75t_L dff c00 92.718 10.800 N clk chain0 557
   tie spare_c00_lo spare_c00_tielo 0 spare_c00_dff_0/D,spare_c00_dff_1/D,...

``make handoff`` writes both maps and fails if a spare that the place stage
listed is missing from the final layout, if a spare flop is on no chain, or
if a line of the DEF or of the list cannot be read.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change connects spares into the logic and leaves every cell,
filler and tap where it is, so the base layers of the block stay as they are.
To use a spare, take its inputs off the tie net, connect them and its output
to the logic, and route the new connections. A flop's CLK, SE and SI stay as
they are. Choose spares from the map, nearest to the logic that you change.

As released, the floorplan check requires every spare's inputs on its
cluster's ties and its outputs open, but for a flop's QN on its chain, and
the spare map has no record of use. A change that uses spares must
therefore give the check its list of used spares and their pins, and the map
a record of each, as release 1.3's change did.

The change may alter the wires on M1 to M6 and the vias V1 to V5 in the
partition, and M1 to M7 with V1 to V6 at the top. The router's signal layers
are M2 to M6 and M2 to M7. A spare's pins are on M1, so its connections start
on M1. The cells, the fill, the taps and V0 are never changed. A change to
``hle_bank`` is made once and applies to all four partitions, because the
top places one layout four times.

The start database of a change is the release's final database, which
``make signoff`` rebuilds on the release's commit. For release 2.5 these are
``build/hle_bank/final.odb`` and ``build/mullite_hle/final.odb``, rebuilt by
``make signoff`` on commit ``75ea649``, which holds release 2.5's record
(release 2.4's on ``d856b7e``). The change has a sign-off
configuration of its own with the same limits and a ``[frozen]`` table that
compares its final layout with that start::

   [frozen]
   start = "build/mullite_hle/final.def"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   layers = ["M8", "M9", "V7", "V8"]

``base_layers`` requires the same cells in the same places, fill included,
``pins`` the same pin shapes, ``pin_order`` the same edge and order of the
pins, and ``outline`` the same die and core. ``layers`` names the layers
whose wires and vias must stay as they are, here the top's supply layers.
Run ``signoff help logic`` for the other entries of the table.

Releases 1.3 and 1.3.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 added the stash high-water marks to release 1.2's top by a
metal-only change, and release 1.3.1 builds the same change with a spare
plan that does not depend on the interpreter's hash seed. ``make signoff``
on commit ``61692b8`` builds release 1.3.1 (final DEF SHA-256
``410595b0...``), and release 1.3's own clean run was of commit
``cb33fb1``. The records of both releases, with the spares that the change
used, are in runs/.
