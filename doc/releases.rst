Releases
========

Mullite-HLE has had eleven releases. Each rests on a clean ``make signoff`` of
one commit and on the sign-off command's release bars, which were applied to
that build with ``signoff run --release``. Releases 1.0 to 1.3.1 run
``clk`` at 943 ps (1.06 GHz), release 2.0 is the block's 1.2 GHz speed
grade, at 833 ps, and releases 2.1 and 2.2 lower its power at that grade.
Release 2.1 is not signed off, because its partition's power goal was open.
Releases 2.2 to 2.4 are signed off at both levels, with two of the
project's own checks on the top open. Release 2.3 mends the insert rate
and the assertions in a scan shift, and release 2.4 the insert rate in
random fills, with a rare miss left open. Release 2.5 closes that miss and
the two checks, and is signed off with every project check passing.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Release
     - Commit
     - Change
     - Record
   * - 2.5
     - ``3db3caf``
     - A fifth queue entry and probes kept current through the walk ahead,
       so one insert every 16 clocks holds in every fill of the rate runs;
       the top's SRAM and pt_out clock feeds, so the flat timing and the
       paths into the top's SRAMs meet their bars
     - `runs/release_2_5.rst <../runs/release_2_5.rst>`__
   * - 2.4
     - ``d42d137``
     - The mover's two-stage victim hash and earlier bubbles, so one insert
       every 16 clocks holds in 995 of 1,000 random fills of a 64-row map
       to 75%; the flat hold of the bus's inputs repaired
     - `runs/release_2_4.rst <../runs/release_2_4.rst>`__
   * - 2.3
     - ``bb0d0b5``
     - The mover takes an update out of its queue when it starts it, so
       one insert every 16 clocks holds to 75% with random keys; every
       assertion held off in a scan shift
     - `runs/release_2_3.rst <../runs/release_2_3.rst>`__
   * - 2.2
     - ``fc9a2de``
     - The partition's power from 9.256 to 9.088 mW, under its goal, by
       holding the SRAMs' write data, gating idle registers and x0.5
       compare cells; both levels signed off
     - `runs/release_2_2.rst <../runs/release_2_2.rst>`__
   * - 2.1
     - ``7b0304c``
     - Power at the workload from 69.3 to 65.8 mW at 833 ps; the
       partition's goal of 9.15 mW open at 9.256 mW
     - `runs/release_2_1.rst <../runs/release_2_1.rst>`__
   * - 2.0
     - ``d8ce4aa``
     - ``clk`` at 833 ps at both levels, with the stash high-water marks
       in the RTL
     - `runs/release_2_0.rst <../runs/release_2_0.rst>`__
   * - 1.3.1
     - ``61692b8``
     - The ECO's spare plan independent of the interpreter's string hash
       seed
     - `runs/release_1_3_1.rst <../runs/release_1_3_1.rst>`__
   * - 1.3
     - ``cb33fb1``
     - The stash high-water marks at the top, by a metal-only ECO
     - `runs/release_1_3.rst <../runs/release_1_3.rst>`__
   * - 1.2
     - ``919c41c``
     - Spare cells at both levels, their maps and the scan capture test
     - `runs/release_1_2.rst <../runs/release_1_2.rst>`__
   * - 1.1
     - ``9720d62``
     - Scan chains stitched again along the clock tree, ``scan_en`` timed
       in shift mode, ScanDEF chain descriptions
     - `runs/release_1_1.rst <../runs/release_1_1.rst>`__
   * - 1.0
     - ``de3beff``
     - The first sign-off
     - `runs/clean_signoff.rst <../runs/clean_signoff.rst>`__

To rebuild a release, run ``make signoff`` on the commit that holds its
release run's record in runs/signoff.csv: ``75ea649`` for release 2.5,
``d856b7e`` for release 2.4, ``d0e5ca4`` for release 2.3, ``21911b0`` for release 2.2,
``c8b24cd`` for release 2.1, and the release commit itself for the earlier
ones. On release 2.1's own commit the record check fails, because the
record landed a commit later. The state of the current release, its
targets and its known limits are in the README.

Release 2.5
-----------

Release 2.5 mends the rest of the insert rate and gives back the two top
timing figures that release 2.4's layout lowered, with its interface,
outline, pins, supplies and bumps
(`runs/release_2_5.rst <../runs/release_2_5.rst>`__):

* The partition's probe returns the empty slots of its buckets in the index
  of a miss. A queued update keeps them, the hit and the victim, and takes
  every later write of the mover into them, so that it is probed again only
  when its hit slot, a delete, its own key or a walk's first SWAP into its
  victim slot touched it. ``make probe-track`` compares what each update
  starts from with the SRAMs, and the pipeline model checks the same rule.
* The queue holds five waiting updates and the response queue seven. Of
  1,000 random fills each of 64 rows to 75%, 128 rows to 69% and 256 rows to
  63%, at 833 and at 943 ps, none failed, and neither did the hot-flow and
  walk runs of seeds 1 to 100 (release 2.4: 5 of 1,000 fills, 47 walk runs).
  The bounds of 72, 232 and 282 clocks hold (57, 188 and 270 derived).
* The top's clock tree feeds each SRAM buffer from the measured tree net
  nearest its aim and never from a net into a partition, and clocks the
  pt_out registers from leaf buffers of their own at the flops' mean.
* For the power goals, the partition's SRAMs take BUFx8 clock buffers and
  the top's pt_in port buffers are BUFx4f. The hub places 57.5%, which the
  floorplan check now holds.

The clean run of commit ``3db3caf`` gave

::

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every project check passing. On that build, ``signoff run --release``
gave SIGNOFF PASS at both levels (29 and 30 passed, in 888 s and 1,552 s),
and ``make handoff`` wrote every hand-off view in 44 s, with the chain
descriptions matching the chain tracer on all 21 chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4
     - Release 2.5
   * - Block and partition power
     - 64.992 and 9.049 mW
     - 65.905 and 9.144 mW
   * - Setup at SS, top and flat
     - +31.2 and +10.8 ps
     - +37.5 and +24.6 ps
   * - Hold, top and flat
     - +10.8 and +0.6 ps
     - +11.2 and +29.6 ps
   * - Top's SRAM paths, from and to
     - 152.4 and 83.6 ps
     - 169.6 and 136.2 ps
   * - Random 64-row fills to 75% that pass
     - 995 of 1,000
     - 2,000 of 2,000 (833 and 943 ps)
   * - Hub utilization
     - 55.3%
     - 57.5%

Release 2.4
-----------

Release 2.4 mends the insert rate of release 2.3 in random fills of a
partition that takes every lookup, with its interface, outline, floorplan,
pins, supplies and bumps and its partition layout
(`runs/release_2_4.rst <../runs/release_2_4.rst>`__):

* Two runs were added to the testbench. The fill run (``make hotfill``)
  fills 100 maps each of 64, 128 and 256 rows from empty at one insert every
  16 clocks, with a lookup of the partition in every clock between, and the
  walk run, at the end of the hot-flow run, offers eight long walks at 65%.
  Release 2.3 failed 14, 5 and 3 of the fills and the walk run.
* The mover's victim hash takes two stages instead of three, a walk step's
  bubble is asked for a cycle before its SWAP fires, a walk's last SWAP and
  a PROBE sent again ask for the next command's bubble as they fire, and
  the next update is armed when a walk ends in the stash. Of 1,000 fills of
  a 64-row map to 75%, 995 pass, and all 1,000 of 128 and 256 rows. The
  service bound falls from 41 to 33 clocks, under the stated bounds.
* The clock tree stage repairs the pt_in paths for hold against an earlier
  minimum arrival, because the first layout's flat timing read -1.8 ps of
  hold at SS.

The clean run of commit ``d42d137`` gave

::

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every project check passing but two on the top: the flat timing
(+10.8 ps against its bar of +20 ps) and the top's worst path into an SRAM
(83.6 ps against 86.6 ps). The fill run fails 2 of its 100 fills of a
64-row map, and the walk run 47 of seeds 1 to 100, so the rate stays open
for those cases. ``make handoff`` wrote every hand-off view in 41 s, with
the chain descriptions matching the chain tracer on all 21 chains.
On that build, ``signoff run --release`` gave SIGNOFF PASS at both levels (29
and 30 passed, in 924 s and 1,320 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3
     - Release 2.4
   * - Block and partition power
     - 65.471 and 9.075 mW
     - 64.992 and 9.049 mW
   * - Setup at SS, top and flat
     - +41.5 and +19.5 ps
     - +31.2 and +10.8 ps
   * - Hold, top and flat
     - +11.9 and +5.2 ps
     - +10.8 and +0.6 ps
   * - Random 64-row fills to 75% that pass
     - 86 of 100
     - 995 of 1,000
   * - Hub utilization
     - 55.1%
     - 55.3%

Release 2.3
-----------

Release 2.3 mends two faults of release 2.2's RTL with its interface,
outline, floorplan, pins, supplies and bumps
(`runs/release_2_3.rst <../runs/release_2_3.rst>`__):

* The testbench's hot-flow run drives the stated workload again: a map of
  64 rows, random new keys every 16 clocks from 37.5% to 75% of a
  partition's slots and a lookup in every clock between, judged alone
  against 99.9%. Release 2.2 accepted 98.346% to 99.861% in ten of twelve
  seeds, because an update held its queue entry until its response. The
  mover now takes an update out of its queue when it starts it, a response
  queue of six holds the finished ones, and ``req_ready`` falls on either
  count. Twelve seeds accept 99.930% to 100.000%.
* An assertion of the partition failed in a legal scan shift, and the top's
  failed on a shifting partition netlist. Every assertion is held off while
  ``scan_en`` is 1, and a new run shifts at 10 ns with them on.
* The workload holds its updated map at 75%, a case of ``reset_clk``
  catches the stash reset mutant that release 2.2 left, and the documents
  settle fourteen points where the interface, the plan or the integration
  notes were silent or wrong (the map clear's length, the occupancy of the
  first FULL, the held words, ``req_ready`` in a reset among them).

The clean run of commit ``bb0d0b5`` gave

::

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every project check passing but the same two on the top as in release
2.2: the flat timing (+19.5 ps against its bar of +20 ps) and the top's
worst path from an SRAM (137.1 ps against 148.0 ps). On that build,
``signoff run --release`` gave SIGNOFF PASS at both levels (29 and 30
passed, in 1,572 s and 2,289 s), and ``make handoff`` wrote every hand-off
view in 60 s, with the chain descriptions matching the chain tracer on all
21 chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (``fc9a2de``)
     - Release 2.3 (``bb0d0b5``)
   * - Hot flow to 75% of a 64-row map, twelve seeds at 833 ps
     - 98.346% to 100.000%, ten under 99.9% (restored run)
     - 99.930% to 100.000%
   * - Power at the workload, block and partition
     - 65.601 and 9.088 mW
     - 65.471 and 9.075 mW (updated map at 75%)
   * - Setup at SS, partition, top, flat
     - +159.6, +48.4, +6.2 ps
     - +159.6, +41.5, +19.5 ps
   * - Hold at FF, partition, top, flat
     - +7.5, +10.5, +3.4 ps
     - +7.5, +11.9, +5.2 ps
   * - Top's synthesis: cells, registers
     - 21,122, 7,123
     - 21,644, 7,302
   * - Top's starting utilization of the hub, cell area
     - 54.3%, 5,111.9 um2
     - 55.1%, 5,225.8 um2
   * - Placed instances, top own and whole block
     - 32,782 and 76,602
     - 33,683 and 77,503
   * - Worst paths from and to the top's SRAMs
     - 134.7 and 97.5 ps
     - 137.1 and 111.1 ps
   * - Top's drop, VDD and VSS; at 1.25 times
     - 0.82% and 0.74%; 1.25%
     - 0.88% and 0.74%; 1.32%
   * - Workload's accepted share, lookup latency
     - 106.3%, 12 clocks
     - 104.7%, 12 clocks
   * - Mutants caught, all and control, partition, top
     - 90% and 95%, 100% and 95%
     - 93% and 95%, 100% and 95%

The partition's layout is release 2.2's (its final DEF has the same
SHA-256), because its netlist did not change. The workload figures moved
with the updated map's occupancy, and release 2.2's hot-flow figures come
from the restored run on its RTL, not from its own release run, which
measured the old hot flow (99.98%).

Release 2.2
-----------

Release 2.2 brings the partition under its power goal at 833 ps with
release 2.1's function, interface, outline, floorplan, pins, supplies and
bumps. Each lever was first estimated on release 2.1's final partition
(`runs/power_2_2_levers.rst <../runs/power_2_2_levers.rst>`__), at sign-off's
activity and with the SRAM model's ``rd_out`` held while ``ce_in`` is low,
and then built in the layout trials
(`runs/release_2_2_trials.rst <../runs/release_2_2_trials.rst>`__, and the
plan's section The partition's SRAM nets (release 2.2)):

* The four SRAMs' shared write data come from a register of the row to
  write, ``write_row``, which loads only at an edge that starts a write. Two
  assertions hold the data to release 2.1's row at every write and still
  between writes, ``make write-data-proof`` proves both on the partition and
  its outputs, enables and addresses against release 2.1, and ``make
  sram-enables`` compares every SRAM's pins with release 2.1's in the
  workload run.
* The clear's row counter and the stash's valid bits and match register are
  clocked only when they can change.
* The partition's repairs may use XOR2xp5 and XNOR2xp5, and its synthesis
  holds the paths from the SRAMs to 530 ps, because it otherwise traded the
  SRAMs' typical read for a deeper compare under the SRAM path floor.

Clock gates on the spare flip-flops and BUFx8 SRAM clock buffers were tried
and dropped. The read data nets were left, because most of their switching
is the model's idle output. The top's five SRAMs take only AHB-Lite data.

The clean run of commit ``fc9a2de`` gave, in 2,028 s,

::

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every project check passing but two on the top, which its partitions'
changed views set: the flat timing (+6.2 ps against its bar of +20 ps) and
the top's worst path from an SRAM (134.7 ps against 148.0 ps). The top's
tree starts each partition early by the latest clock arrival of its view,
which the partition's wider tree skew raised, so the top's flops now take
their clock about 23 ps after the partitions'. signoff/pending lists both
after three attempts, and the partition's mutant 0, which survives the new
draw (`runs/bench_1.rst <../runs/bench_1.rst>`__).

On that build, ``signoff run --release`` gave, in 662 s and 1,245 s,

::

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``make handoff`` wrote every hand-off view from that build in 35 s,
with the chain descriptions matching the chain tracer on all 21 chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (``7b0304c``)
     - Release 2.2 (``fc9a2de``)
   * - Power at the workload, block
     - 65.821 mW
     - 65.601 mW
   * - Partition: total; clock, registers, combinational, SRAMs
     - 9.256; 0.446, 0.399, 0.518, 7.893 mW
     - 9.088; 0.400, 0.365, 0.443, 7.880 mW
   * - SRAMs' read data, at sign-off's activity and with ``rd_out`` held
     - 0.293 and 0.063 mW (estimate)
     - 0.280 mW; held not run
   * - Write data at the SRAM pins: toggles a clock; cells that drive them
     - 0.0399; 190 cells, 0.058 mW
     - 0.0092; ``write_row`` and its logic, 671 cells, 0.039 mW
   * - Top's own cells: total; clock, registers, combinational
     - 23.215; 3.323, 8.129, 11.763 mW
     - 23.664; 3.527, 8.095, 12.042 mW
   * - Leakage, partition, top's own
     - 0.017, 0.045 mW
     - 0.016, 0.047 mW
   * - Setup at SS, partition, top, flat
     - +149.3, +32.7, +25.1 ps
     - +159.6, +48.4, +6.2 ps
   * - Highest ``clk`` frequency at SS, partition, top
     - 1.463, 1.250 GHz
     - 1.485, 1.275 GHz
   * - Hold at FF, partition, top, flat
     - +4.5, +8.5, +7.5 ps
     - +7.5, +10.5, +3.4 ps
   * - SRAM paths from and to, partition, top
     - 294.4 and 175.4, 167.5 and 126.7 ps
     - 307.8 and 159.5, 134.7 and 97.5 ps
   * - Partition's cells: logic, registers, repair, hold, clock, spare
     - 5,069, 2,953, 584, 513, 307, 192
     - 5,215, 3,081, 545, 898, 251, 192
   * - Top's cells: logic, repair, hold, clock, spare
     - 13,744, 4,694, 3,280, 473, 596
     - 13,804, 4,687, 3,336, 546, 596
   * - Placed cells, partition, top
     - 10,391, 32,602
     - 10,955, 32,782
   * - Cell area, partition, top
     - 1,867.2, 5,079.3 um2
     - 1,892.1, 5,111.9 um2
   * - Starting utilization, partition, top
     - 54.2%, 54.4%
     - 54.3%, 54.3%
   * - Drop, partition VDD and VSS, top VDD and VSS
     - 0.18%, 0.19%, 0.83%, 0.77%
     - 0.18%, 0.19%, 0.82%, 0.74%
   * - Drop on the worst rail at 1.25 times the power
     - 1.26%
     - 1.25%
   * - Clock skew and insertion delay, partition, top
     - 15.3 and 195.9 ps, 32.0 and 310.2 ps
     - 29.4 and 192.9 ps, 35.4 and 329.2 ps
   * - Coverage, lines and branches, partition, top
     - 97% and 100%, 99% and 99%
     - 97% and 100%, 99% and 99%
   * - Mutants caught, all and control, partition, top
     - 93% and 90%, 97% and 95%
     - 90% and 95%, 100% and 95%
   * - Latency, ``accept_pct``, hot flow
     - 12, 106.3, 99.98%
     - 12, 106.3, 99.98%

The groups are sign-off's, the cells by role and the write data's cells
from ``scripts/power_breakdown.py`` on the release run, and the toggle rates
from sign-off's activity of each release's run. The read data with
``rd_out`` held was estimated on release 2.1's layout alone
(``power_2_2_levers.rst``), and every read data figure rests on the SRAM
model's idle output. The partition's mutant 0 survives the draw of
release 2.2 (``bench_1.rst``), and ``signoff/pending`` lists it.

The drop maps below were drawn from release 2.2's build with ``make ir-maps``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Drop map
     - VDD
     - VSS
   * - Top
     - .. image:: images/mullite_hle_ir_VDD.png
          :alt: top VDD
     - .. image:: images/mullite_hle_ir_VSS.png
          :alt: top VSS
   * - Partition
     - .. image:: images/hle_bank_ir_VDD.png
          :alt: partition VDD
     - .. image:: images/hle_bank_ir_VSS.png
          :alt: partition VSS

Release 2.1
-----------

Release 2.1 lowers the block's power at the power-virus workload at 833 ps,
with release 2.0's function, interface, outline, pins, supplies and bumps.
A breakdown of release 2.0's power by group, unit and cell role
(`runs/power_2_0.rst <../runs/power_2_0.rst>`__) showed the bus drawing 59%
of the top's own cells' power, and the levers followed from it
(`runs/release_2_1_trials.rst <../runs/release_2_1_trials.rst>`__, and the
plan's section Power recovery at 1.2 GHz):

* Each bus register stands at the hub's edge beside its crossing buffer, so
  a ``pt_in`` crossing buffer drives only its register (BUFx2), a ``pt_out``
  crossing buffer is a BUFx6f and a ``pt_out`` port buffer a BUFx4f.
* The bus's second register holds the complement of its data, which takes
  the inverter behind each bus register out of the netlist.
* The top holds a partition's probe fields at zero unless it probes that
  partition, which an assertion checks and ``make probe-fields-proof``
  proves harmless to the partition.
* Cells on paths with slack are sized down, off the paths from and to the
  SRAMs and, in the partition, off its ports. The top's hold repair uses
  delay cells. The partition's tree keeps to BUFx4 and BUFx8, and the top's
  SRAMs get BUFx4 clock buffers.

The flow reports power with the workload's activity after placement, after
the clock tree and around the top's timing ECO stage (``make activity``).
The flat timing fails below +20 ps, and ``make sram-paths`` holds the worst
SRAM paths of each level to 5 ps under release 2.0's. Synthesis no longer
warns about the mover queue's stash entry number, and the record of why the
``reset_both`` run under seed 1 misses the partition's mutant 0 at 833 ps is
in `runs/bench_1.rst <../runs/bench_1.rst>`__.

The first clean run, of commit ``06f4324``, failed the top's electrical
check on the scan-enable pins of the bus registers, which the clock tree
stage moves after the placement built the ``scan_en`` tree. The release
commit ``7b0304c`` frees that tree in the timing ECO stage's slew repair.
Its clean run gave, in 2,187 s,

::

    SIGNOFF OPEN hle_bank (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mullite_hle (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

with every project check passing. The partition's power goal is open after
three attempts (the release record says what limits it), and the top's
levels check with it.

On that build, ``signoff run --release`` gave, in 717 s and 1,191 s,

::

    SIGNOFF FAIL hle_bank (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mullite_hle (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

because the release bars allow nothing open: the partition fails on its
listed power goal and the top on the partition's run, and every other check
passed, the record checks among them. ``make handoff`` then wrote every
hand-off view from that build in 33 s, and its chain descriptions matched
the chain tracer on all 21 chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (``d8ce4aa``)
     - Release 2.1 (``7b0304c``)
   * - Power at the workload, block
     - 69.297 mW
     - 65.821 mW (goal 66.0 mW)
   * - Partition: total; clock, registers, combinational, SRAMs
     - 9.296; 0.453, 0.399, 0.549, 7.894 mW
     - 9.256; 0.446, 0.399, 0.518, 7.893 mW (goal 9.15 mW)
   * - Top's own cells: total; clock, registers, combinational
     - 26.536; 3.396, 8.000, 15.140 mW
     - 23.215; 3.323, 8.129, 11.763 mW
   * - Leakage, partition, top's own
     - 0.017, 0.052 mW
     - 0.017, 0.045 mW
   * - Setup WNS at SS, partition, top, flat
     - +130.9, +42.0, +30.7 ps
     - +149.3, +32.7, +25.1 ps
   * - Highest ``clk`` frequency at SS, partition, top, flat
     - 1.424, 1.264, 1.246 GHz
     - 1.463, 1.250, 1.238 GHz
   * - Hold at FF, partition, top, flat
     - +10.1, +12.8, +10.1 ps
     - +4.5, +8.5, +7.5 ps
   * - SLVT share, partition, top
     - 0%, 0.69%
     - 0%, 0.13%
   * - Partition's cells: logic, repair, hold, clock, spare
     - 5,076, 585, 515, 191, 192
     - 5,069, 584, 513, 307, 192
   * - Top's cells: logic, repair, hold, clock, spare
     - 14,627, 3,874, 3,470, 580, 596
     - 13,744, 4,694, 3,280, 473, 596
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
   * - Latency, ``accept_pct``
     - 12, 106.3
     - 12, 106.3

The drop maps of release 2.1 were drawn over by release 2.2's.

Release 2.0
-----------

Release 2.0 implements both levels again at 833 ps as a drop-in for the
cluster: the same die and core at each level, the same top pins, supplies
and bumps, ``hclk`` and scan shift unchanged, and the port budgets at their
values in picoseconds. The period stands once in
``constraints/speed_grade.sdc``, both design files give 0.833 ns, and each
configuration has a period goal of at most 0.833 ns.

The stash marks moved into ``rtl/``, the model and the testbench (the ECO's
patches applied as they were; the testbench equals release 1.3's), and the
ECO stage left the build. ``make signoff`` signs off ``hle_bank`` and
``mullite_hle`` again, and every check, view and picture reads the top's own
build. At 943 ps the folded RTL passed the bench, coverage and mutant checks
with release 1.3.1's figures and survivors. The trial at 833 ps ran the
released flow with only the period changed: the partition never failed, and
the top's 118 failing endpoints once its clock tree was built (the bus's
outputs, a request port path, the fanout of ``mvr_valid``, the inner S-box
into the CRC and the mover's queue head) were all met by the flow's own
repair after the clock tree, which resized 1,884 cells (8 of them to another
threshold voltage) and removed 791 buffers for 138. No pipeline stage,
floorplan change or skew was needed, so the latency stays 12 clocks
(`runs/release_2_0_trial.rst <../runs/release_2_0_trial.rst>`__). The top's
worst path is still the mover's ``head_index`` to ``plan_count``, now at
+42.0 ps.

The top's pins are held to release 1.3's pin list
(``tests/cases/mullite_hle.pins``), which the floorplan check compares with
the placed and final top, and ``make pin-fault`` shows the check failing on
a moved pin. The top's floorplan check now runs in CI too.

At 833 ps the locked testbench's ``reset_both`` run no longer caught the
partition's mutant 0, which it had caught at 943 ps, so the partition's
bench list adds the same run under seed 2, which does. The testbench and
the mutant draw are unchanged.

On the clean build of commit ``d8ce4aa``, ``signoff run --release`` gave, in
683 s and 1,212 s,

::

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record check comparing the figures with those that the clean run
wrote to `runs/signoff.csv <../runs/signoff.csv>`__. ``make handoff`` then
wrote every hand-off view from that build in 33 s, without rebuilding a
layout. Its chain descriptions matched the chain tracer on all 21 chains,
and both spare maps list every spare as free (192 and 596).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (1.3.1, ``61692b8``)
     - Release 2.0 (``d8ce4aa``)
   * - ``clk`` period
     - 943 ps
     - 833 ps
   * - Setup WNS at SS, partition, top, flat (TNS 0 everywhere)
     - +275.0, +55.3, +55.1 ps
     - +130.9, +42.0, +30.7 ps
   * - Highest ``clk`` frequency at SS, partition, top, flat
     - 1.497, 1.127, 1.126 GHz
     - 1.424, 1.264, 1.246 GHz
   * - Hold at FF, partition, top, flat (func and shift alike)
     - +9.7, +12.2, +10.4 ps
     - +10.1, +12.8, +10.1 ps
   * - SLVT share, partition, top
     - 0%, 0.02%
     - 0%, 0.69%
   * - Placed instances, partition, top own, whole block
     - 10,353, 32,740, 74,152
     - 10,285, 32,949, 74,089
   * - Of these logic, repair, clock cells (partition; top own)
     - 8,016, 1,974, 171; 21,457, 10,295, 392
     - 8,053, 1,872, 168; 21,794, 10,021, 538
   * - Hold cells, partition, top own, whole block
     - 608, 3,495, 5,927
     - 515, 3,470, 5,530
   * - Cell area, partition, top own
     - 1,870.6, 5,306.1 um2
     - 1,864.8, 5,323.5 um2
   * - Starting utilization, partition, hub
     - 54.2%, 55.3%
     - 54.2%, 55.1%
   * - Power at the power-virus load, partition, whole block
     - 9.04, 64.3 mW
     - 9.30, 69.3 mW
   * - Leakage at the power corner, partition, top own
     - 0.017, 0.051 mW
     - 0.017, 0.052 mW
   * - Drop, partition VDD/VSS, top VDD/VSS
     - 0.19/0.19%, 0.66/0.62%
     - 0.19/0.20%, 0.79/0.78%
   * - Total drop at 1.25 x, worst rail
     - 1.07%
     - 1.22%
   * - Lookup latency, ``accept_pct``, ``accept_pct_hot``
     - 12, 105.8, 99.98%
     - 12, 106.3, 99.98%
   * - Mutants caught (all), partition, top
     - 28 of 30, 29 of 30
     - 28 of 30, 29 of 30
   * - Free spares, partition, top; reach
     - 192, 410; 16.6, 12.7 um
     - 192, 596; 16.6, 12.6 um

The top's leakage rose by 1.6 uW with its 227 SLVT cells, which synthesis
and the repairs chose, and the other changes. The hold cells follow release
1.1's stitching order at both levels; their count fell by 93 in the
partition and 25 at the top. Release 1.3.1's top figures are those of its
ECO's layout (``mullite_hle_stash_mark``).

The drop maps in the section Release 2.2 are release 2.2's, drawn over
release 2.0's and 2.1's.

Releases 1.3 and 1.3.1
----------------------

Release 1.3 added the stash high-water marks at the top from 178 of release
1.2's spare cells by a metal-only ECO, with wires and vias on M1 to M7
(clean run of commit ``cb33fb1``,
`runs/release_1_3.rst <../runs/release_1_3.rst>`__). Release 1.3.1 made the
ECO's spare plan independent of the interpreter's string hash seed, so that
every clean build gives one layout, with 186 spares and 270 rerouted nets
(clean run of commit ``61692b8``,
`runs/release_1_3_1.rst <../runs/release_1_3_1.rst>`__). On those builds
``signoff run --release`` gave

::

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle_stash_mark: 31 passed; not applicable: antenna, rebuilt, faults

You find their ECO stage, its configuration and its seed checks at commit
``61692b8``, which ``make signoff`` still builds.

Release 1.2
-----------

Release 1.2 readies the block for tapeout without a change of function.
Both levels carry clusters of spare cells (two scan flip-flops, NAND2, NOR2,
inverters, AO22, AO21, OA21, XOR2 and a buffer, with their tie cells), 12 in
the partition and 37 at the top, on grids that put every logic cell within
20 um of a cluster (the pictures below, drawn from release 2.1's build).
The spare flip-flops are on the scan chains, clocked by the ungated clocks,
and every other spare input is tied.
``make handoff`` writes a map of the spares for metal-only changes, and the
integration notes say how such a change uses it. A scan capture test of both
final netlists joins ``make signoff``'s own checks. It rests on the clean
``make signoff`` of commit ``919c41c``
(`runs/release_1_2.rst <../runs/release_1_2.rst>`__). On that build,
``signoff run --release`` gave

::

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 582 s and 1,415 s, with the record check comparing the figures with those
that the clean run wrote to `runs/signoff.csv <../runs/signoff.csv>`__.

The open list is empty. ``make handoff`` then wrote every hand-off view from
that build in 33 s, with both spare maps, without rebuilding a layout. Its
chain descriptions matched the chain tracer on all 21 chains, and its spare
maps found every spare that the place stages listed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Spare clusters, partition
     - Spare clusters, top
   * - .. image:: images/hle_bank_spares.png
          :alt: partition spares
     - .. image:: images/mullite_hle_spares.png
          :alt: top spares

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Spare cells, partition, top own, whole block
     - none
     - 192, 596, 1,364
   * - Placed instances, partition, top own, whole block
     - 10,094, 31,670, 72,046
     - 10,353, 32,740, 74,152
   * - Hold cells, partition, top, whole block
     - 509, 3,203, 5,239
     - 608, 3,495, 5,927
   * - Cell area, partition, top own
     - 1,843.4, 5,196.3 um2
     - 1,870.6, 5,306.1 um2
   * - Power at the power-virus load, whole block
     - 63.8 mW
     - 64.4 mW
   * - Setup at SS, partition, top, flat
     - +277.3, +64.2, +64.0 ps
     - +275.0, +59.3, +57.9 ps
   * - Hold at FF, partition, top, flat
     - +9.1, +13.8, +9.6 ps
     - +9.7, +12.2, +10.4 ps
   * - Static drop, partition, top (worst rail)
     - 0.19%, 0.60%
     - 0.19%, 0.66%

Release 1.1 is still built by ``make signoff`` on commit ``9720d62``
(`runs/release_1_1.rst <../runs/release_1_1.rst>`__), and release 1.0 on
commit ``de3beff``.

The capture test of release 1.2, as built by ``make signoff`` on
``919c41c``, has a known limit: a second clean run of commit ``08f302c`` on
another machine of this kind ended ``signoff: FAILED: scan-capture``,
because the top's first capture run reached its 1,800 s time-out after all
four patterns had loaded and captured with 0 wrong flip-flops, and the
simulator had twice restarted behind an internal fault. Release 1.3's
capture test finishes in seconds on the same netlists
(`runs/capture_time.rst <../runs/capture_time.rst>`__). What was not run for
release 1.2 is listed in the README at commit ``61692b8``, under its
release 1.3.

Release 1.1
-----------

Release 1.1 recovers area and power without a change of function: the scan
chains are stitched again along the clock tree, which removes most of the
hold cells, and the partition's hold repair may use delay cells
(`runs/scan_order.rst <../runs/scan_order.rst>`__). It also times
``scan_en`` in shift mode against an input budget
(`runs/scan_enable.rst <../runs/scan_enable.rst>`__) and adds a ScanDEF
description of every chain to the hand-off views. It rests on the clean
``make signoff`` of commit ``9720d62``. On that build,
``signoff run --release`` gave

::

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 641 s and 1,369 s, with the record check comparing the figures with those
that the clean run wrote to ``runs/signoff.csv`` at that commit.

The open list is empty. ``make handoff`` then wrote every hand-off view from
that build without rebuilding a layout, and its chain descriptions matched
the chain tracer on all 21 chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold cells, partition, top, whole block
     - 2,712, 9,084, 19,932
     - 509, 3,203, 5,239
   * - Placed instances, partition, top own, whole block
     - 12,203, 37,526, 86,338
     - 10,094, 31,670, 72,046
   * - Cell area, partition, top own
     - 2,029.2, 5,708.9 um2
     - 1,843.4, 5,196.3 um2
   * - Power at the power-virus load, whole block
     - 64.9 mW
     - 63.8 mW
   * - Setup at SS, partition, top, flat
     - +262.3, +51.1, +46.8 ps
     - +277.3, +64.2, +64.0 ps
   * - Hold at FF, partition, top, flat
     - +8.7, +10.6, +8.7 ps
     - +9.1, +13.8, +9.6 ps
   * - Static drop, partition, top
     - 0.19%, 0.60%
     - 0.19%, 0.60%

Release 1.0 is still built by ``make signoff`` on commit ``de3beff``
(`runs/clean_signoff.rst <../runs/clean_signoff.rst>`__).

What was not run for release 1.1 is listed under `Release 1.2`_, apart from
the items that release 1.2 adds. Its sentence that no simulation switched
``scan_en`` around a capture pulse is replaced by the scan capture test.

Release 1.0
-----------

Release 1.0 rests on the clean ``make signoff`` of commit ``de3beff``. On
the same build, ``signoff run --release`` applies the release bars, under
which nothing may stand open in the pending list and benches outside the
design's own do not count. Its record check compared the figures with those
that the clean run wrote to ``runs/signoff.csv`` at that commit. It gave

::

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The open list was empty. ``make handoff`` then wrote every hand-off view
from that build without rebuilding a layout. What was not run is listed
under `Release 1.2`_, apart from the items that releases 1.1 and 1.2 add.
