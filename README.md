# Mullite-HLE

Mullite-HLE is the hash-of-maps lookup engine of one packet filter cluster, in
ASAP7 at 1.06 GHz. A filter program names a map by a 32-bit outer key and an
entry by a 104-bit 5-tuple. The engine finds the map's descriptor in an outer
cuckoo table, hashes the 5-tuple with the map's seed, and probes one of four
hardened inner-bank partitions (two cuckoo tables of two slots in four SRAMs,
and a stash that every probe searches). A displacement mover carries out
updates, and an AHB-Lite port writes the tables and reads the counters. The
576-bit pass-through bus crosses the block with exactly two registers.

![layout of mullite_hle](doc/images/mullite_hle.png)

## State

**Signed off, release 1.3.1.** Release 1.3 added a stash high-water mark for
each partition at 0x0150 to 0x015C, built at the top from release 1.2's
spare cells by a metal-only ECO (`eco/stash_mark`). Release 1.3.1 builds the
same change with a spare plan that no longer depends on the interpreter's
string hash seed, so that every clean build gives one layout. A clean
`make signoff` on commit `61692b8`, from a fresh clone with an empty build
folder and an empty home folder, rebuilt release 1.2's layouts, found their
hashes equal to release 1.2's, applied the ECO (final DEF `410595b0...`) and
gave

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle_stash_mark: 30 passed; not applicable: antenna, rebuilt, faults, record

and every one of the project's own checks passed: the floorplan and spare
checks with the ECO's list of used spares, the plan's check under three hash
seeds, flat timing across the hierarchy at SS and FF in both modes, the SLVT
share, the scan shift simulation through all 21 chains, the scan capture
test and the four-state reset check, all on the ECO's top
([runs/release_1_3_1.rst](runs/release_1_3_1.rst)). The ECO's frozen check
against release 1.2's final layout passed with no cell added, removed,
resized or moved and 270 nets rerouted. The list of open items,
[signoff/pending](signoff/pending), is empty. Only the `signoff` command's
SIGNOFF PASS counts as signed off. Later commits run the seed check's plans
side by side and change documents and records.

What stays open or was not reached is listed under [Known limits](#known-limits).

## Targets and results

Figures come from the clean sign-off run of commit `61692b8` and are recorded
in [runs/signoff.csv](runs/signoff.csv). The top is the ECO's,
`mullite_hle_stash_mark`. The SRAMs' timing rests on the kit's
typical-only view with a 10% derate, so slack on paths through an SRAM is an
estimate, and so are the power and drop, which take the SRAMs' power from
the specification.

| Target | Limit | Partition `hle_bank` | Top `mullite_hle` |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty, func | >= 0 | +275 ps | +55.3 ps (flat across the hierarchy: +55.1 ps) |
| Hold slack, every corner and mode, 8 ps uncertainty | >= 0 | +9.7 ps (FF) | +12.2 ps (FF; flat: +10.4 ps) |
| Shift mode at 100 MHz, with `scan_en` timed against its budget | closed | +3.25 ns setup, +9.7 ps hold | +3.62 ns setup, +12.2 ps hold |
| Static IR drop at power-virus power, each rail | 0.5% partition, 1.9% top | 0.19% | 0.66% |
| Total drop at 1.25 x power-virus power | <= 3% | | 1.07% ((0.66% + 0.19%) x 1.25) |
| Power at the power-virus load | | 9.04 mW (7.84 mW of SRAMs) | 64.3 mW, partitions included |
| Placed instances (no fill or tap) | about 105,000 whole block | 10,353, 192 of them spare | 32,740 own (596 spare, 186 of them used by the ECO), 74,152 with the four partitions |
| Spare cells within reach of every logic cell | <= 20 um | 16.6 um | 12.7 um |
| ECO against release 1.2's final layout | no cell added, removed, resized or moved | | 0, 0, 0, 0; 270 nets rerouted |
| SLVT share of cells | <= 25% | 0% | 0.02% |
| Die | about 2:1, 54% start | 156.816 x 88.02 um | 398.196 x 192.24 um (2.07:1) |
| Channel between partitions | <= 12 um | | 11.93 um |
| Lookup latency without contention | <= 16 clocks | | 12 clocks (`latency_max`) |
| Accepted requests, power-virus workload | >= 99.9% | | 105.8% (`accept_pct`) |
| Accepted requests, saturated partition, hot flow | | | 99.98% (`accept_pct_hot`) |
| RTL lines and branches covered | >= 90% | 97% and 100% | 99% and 99% (patched RTL) |
| Mutants caught, all and control | >= 85% and 70% | 93% and 90% | 97% and 95% |

The power-virus figure of `accept_pct` exceeds 100% because updates in the
workload write partitions that lookups leave free, while the formula still
subtracts their writes. The whole block has fewer instances than the estimate
of 105,000, because a partition synthesizes to 8,258 cells against an
estimate of 22,000 even with the deepest stash allowed (15 entries), and
release 1.1 removed most of the hold cells. The counts include the 1,364
spare cells of release 1.2. The plan's section Size gives the count by kind
and the reason.

| Drop map | VDD | VSS |
|---|---|---|
| Top | ![top VDD](doc/images/mullite_hle_ir_VDD.png) | ![top VSS](doc/images/mullite_hle_ir_VSS.png) |
| Partition | ![partition VDD](doc/images/hle_bank_ir_VDD.png) | ![partition VSS](doc/images/hle_bank_ir_VSS.png) |

## Known limits

- The SRAMs are empty cells in the GDS, because the kit has no layout for
  them, and their timing view is typical only.
- The SRAM Liberty copies without power groups still leave about 0.06 mW for
  each macro, so the partition's macro power reads 7.84 mW against 7.6 mW.
- Updates without SRAM writes still take a response slot, and in a saturated
  partition a stash command bubble. The serial mover sustains one insert
  every 16 clocks up to 75% occupancy, a DELETE between inserts at one update
  every 8 clocks is not sustained, and a map clear holds later updates
  (the plan's Known limits).
- Two mutants survive at the top. Survivor 11 writes a value into a row that
  a zero key clears, and survivor 99 changes `s6_update` in the cycle after a
  reset, which every reader ignores. No port observes either, by the
  reasoning in [runs/bench_1.rst](runs/bench_1.rst); the sign-off proofs of
  both stopped undecided.
- The testbench accepts, for a lookup accepted while updates are outstanding,
  any intermediate state of those updates. A lookup with no update
  outstanding must match exactly.
- The three SPEF files of each level are one extraction, because the kit has
  one set of extraction rules for every corner.
- The top's drop is highest at the hub's edges by the channel, where the
  bus's crossing buffers stand: 4.2 mV against 3.5 mV in the rest of the hub
  in release 1.0 ([runs/mullite_hle_ir.rst](runs/mullite_hle_ir.rst)), 4.17
  mV at worst in release 1.1, 4.64 mV in release 1.2 and 4.63 mV in releases
  1.3 and 1.3.1.
- The RTL was frozen at `e006181`, and one change followed at `430d3dd` (the
  plan's section RTL freeze). Synthesis warns of an index past the end of an
  array in `rtl/hle_mover_queue.sv`, where a 4-bit stash entry number selects
  one of 15 bits. Entry 15 never occurs, and the RTL was left as frozen.

## Release 1.3.1

Release 1.3.1 makes the stash mark ECO give one layout from every clean
build. In release 1.3 the ECO's spare plan (`eco/stash_mark/plan_patch.py`)
summed wire lengths over Python sets, whose order follows the interpreter's
string hash seed, drawn anew for each process. Its annealing then took other
moves, and one start gave 172 to 179 spares and 256 to 265 changed nets
under three seeds, so that a clean build of release 1.3 could give another
layout than its record, or fail its own goal of at most 264 rerouted nets.
The plan now sums in sorted order. Under the seeds 0, 1 and 2 it writes
byte-identical lists, two builds of the ECO stage under different seeds
wrote one final DEF, and the clean run wrote that DEF again. `make signoff`
runs the plan under three seeds and compares the lists with those that the
layout was built from (`make stash-mark-seed-check`), and CI runs the same
check on a committed copy of the plan's inputs against recorded sums
(`make stash-mark-plan-check`), with `make stash-mark-seed-fault` showing
it failing on a plan that sums over a set. The project's other Python
scripts were read for the same fault, none was found, and each gave
byte-identical outputs under two seeds
([runs/release_1_3_1.rst](runs/release_1_3_1.rst)).

The released RTL, testbench, constraints, flow and partition configuration
and the three patches are unchanged (`git diff 919c41c -- rtl tb constraints
flow designs signoff/hle_bank.toml signoff/mullite_hle.toml` is empty, and
`git diff cb33fb1 -- eco/stash_mark/*.patch` too). The ECO's layout changed
once, to the fixed plan's: 186 spares with 23 repeaters, and 270 rerouted
nets, which is now the configuration's `nets_rerouted` goal. On the clean
build of commit `61692b8`, `signoff run --release` gave

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle_stash_mark: 31 passed; not applicable: antenna, rebuilt, faults

in 596 s and 1,195 s, with the record check comparing the figures with those
that the clean run wrote to [runs/signoff.csv](runs/signoff.csv). `make
handoff` then wrote every hand-off view from the ECO's layout on that build
in 33 s, without rebuilding a layout. Its chain descriptions matched
the chain tracer on all 21 chains, and the top's spare map lists the 186
used spares with their functions and the free ones by cluster and grid row.

| Top after the ECO | Used spares (colour) and rerouted nets |
|---|---|
| ![top layout](doc/images/mullite_hle.png) | ![ECO](doc/images/mullite_hle_eco.png) |

| Figure | Release 1.2 | Release 1.3 (record) | Release 1.3.1 |
|---|---|---|---|
| Top spares used, free (gates and flip-flops) | 0, 522 | 178, 344 | 186, 336 |
| Free dff, nand2, nor2, inv, inv4, ao22, ao21, oa21, xor2, buf | 74, 74, 74, 74, 37, 37, 37, 37, 37, 37 | 58, 47, 46, 57, 20, 19, 20, 17, 37, 19 | 58, 47, 46, 49, 22, 19, 20, 17, 37, 17 |
| Repeaters; nets rerouted at the top | | 18; 264 | 23; 270 |
| Final DEF of the top (SHA-256) | `81bed573...` | `da562625...` | `410595b0...` |
| Setup at SS, partition, top, flat | +275.0, +59.3, +57.9 ps | +275.0, +55.3, +55.1 ps | +275.0, +55.3, +55.1 ps |
| Counter read path through the patch, SS, router's timer | +165.6 ps | +63.6 ps | +78.4 ps |
| Hold at FF, partition, top, flat | +9.7, +12.2, +10.4 ps | +9.7, +12.2, +10.4 ps | +9.7, +12.2, +10.4 ps |
| Power at the power-virus load, whole block | 64.4 mW | 64.3 mW | 64.3 mW |
| Static drop, partition, top (worst rail) | 0.19%, 0.66% | 0.19%, 0.66% | 0.19%, 0.66% |
| Placed instances, partition, top own, whole block | 10,353, 32,740, 74,152 | 10,353, 32,740, 74,152 | 10,353, 32,740, 74,152 |

The top's worst setup path is the mover's, as in releases 1.2 and 1.3. The
power comes from the patched testbench's workload, which also reads the
marks.

## Release 1.3

Release 1.3 adds the stash high-water marks (0x0150 to 0x015C), so that
firmware sees how full each partition's stash has been, not only how full it
is when polled. The partitions do not change. The marks are built at the top
by a metal-only ECO on release 1.2's final layout, from 178 of its spare
cells, with wires and vias on M1 to M7: the RTL, model and testbench changes
are patches in `eco/stash_mark` that make applies to a copy, and the released
RTL, testbench, constraints, flow and configurations are unchanged
(`git diff 919c41c -- rtl tb constraints flow designs signoff/hle_bank.toml
signoff/mullite_hle.toml` is empty). Release 1.2 is still built by
`make signoff` on commit `919c41c`, and by this commit as the ECO's start,
with the same hashes of both final DEFs. The ECO has its own sign-off
configuration, `signoff/mullite_hle_stash_mark.toml`, with the same limits,
a `[frozen]` table against release 1.2's final layout and goals that no cell
is added, removed, resized or moved and that at most the 264 nets that the
patch changes are rerouted ([runs/release_1_3.rst](runs/release_1_3.rst)).
It rests on the clean `make signoff` of commit `cb33fb1`. On that build,
`signoff run --release` gave

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle_stash_mark: 31 passed; not applicable: antenna, rebuilt, faults

in 591 s and 1,157 s, with the record check comparing the figures with those
that the clean run wrote to [runs/signoff.csv](runs/signoff.csv) (since
replaced by release 1.3.1's).

The open list is empty. `make handoff` then wrote every hand-off view from
the ECO's layout on that build in 33 s, without rebuilding a layout. Its
chain descriptions matched the chain tracer on all 21 chains, and the top's
spare map lists the 178 used spares with their functions and the free ones
by cluster and grid row.

Release 1.3's known limit: its ECO could give another spare assignment
from build to build, because its plan followed the interpreter's string hash
seed. Another clean build of its documents commit `ac72af8` used 173 spares
and rerouted 255 nets (final DEF `3b29770e...`), and a plan that changes
more than 264 nets fails its `nets_rerouted` goal. Release 1.3.1 fixes this.
Release 1.3's recorded figures stand in the table of release 1.3.1 above;
the pictures there are release 1.3.1's layout.

These were not run or are only partly covered in releases 1.2, 1.3 and 1.3.1:

- The kit's DRC deck ran on a sample of windows, 36 of 144 in the partition
  and 160 of 800 at the top. Other windows can be drawn with `--seed`.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the partitions were traced to their
  pins at the top.
- The top's equivalence of RTL and final netlist is not a full proof: 46 of
  24,136 compare points rest on 20,000 random cycles.
- The kit has no antenna rules, so antenna was not checked.
- The SRAMs have no layout, so the chip's merge must add it.
- The stash mark ECO is the only metal-only change made. None was made in
  the partition. Its timing through the patch (release 1.3.1: +78.4 ps
  setup, +42.3 ps hold) and its nets' slew and load come from the router's
  timer on its own extraction; the sign-off command times every path but does not
  report them by the patch's nets.
- No mutant of the 50 drawn for the ECO's configuration fell in the lines
  that the RTL patch adds. Eleven hand-made changes of that logic, each in a
  scratch copy, were all caught by the patched testbench
  ([runs/stash_mark_bench.rst](runs/stash_mark_bench.rst)).
- The scan capture test switches `scan_en` around one capture pulse on each
  clock and checks loading, the switching of every scan-enable pin, capture
  through the clock gates and unloading. It runs without delays, so timing
  rests on sign-off alone. About a fifth of the flip-flops (614 of 2,977 in
  the partition, 3,603 of 19,091 at the top of release 1.3.1, 3,602 in release 1.3) capture what a shift would
  have in all four patterns, mostly behind clock gates that stay closed, so
  a stuck scan enable there would not show. Flip-flops that capture SRAM
  read data capture an unknown value in both runs and are not compared. The
  function of the captured logic is left to the equivalence proofs.
- The top keeps 38% of release 1.0's hold cells (3,495 of 9,084), above the
  aim of a third. The clock trees with the spare flip-flops gave 99 more
  hold cells in the partition and 292 more at the top than release 1.1, on
  the flip-flops' data pins (runs/release_1_2.rst).
- The ScanDEF files give each chain's inversion in a comment, since the
  format has no field for it.


## Release 1.2

Release 1.2 readies the block for tapeout without a change of function.
Both levels carry clusters of spare cells (two scan flip-flops, NAND2, NOR2,
inverters, AO22, AO21, OA21, XOR2 and a buffer, with their tie cells), 12 in
the partition and 37 at the top, on grids that put every logic cell within
20 um of a cluster (pictures below). The spare flip-flops are on the scan
chains, clocked by the ungated clocks, and every other spare input is tied. `make handoff` writes a map of the
spares for metal-only changes, and the integration notes say how such a
change uses it. A scan capture test of both final netlists joins
`make signoff`'s own checks. It rests on the clean `make signoff` of commit
`919c41c` ([runs/release_1_2.rst](runs/release_1_2.rst)). On that build,
`signoff run --release` gave

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 582 s and 1,415 s, with the record check comparing the figures with those
that the clean run wrote to [runs/signoff.csv](runs/signoff.csv).

The open list is empty. `make handoff` then wrote every hand-off view from
that build in 33 s, with both spare maps, without rebuilding a layout. Its
chain descriptions matched the chain tracer on all 21 chains, and its spare
maps found every spare that the place stages listed.

| Spare clusters, partition | Spare clusters, top |
|---|---|
| ![partition spares](doc/images/hle_bank_spares.png) | ![top spares](doc/images/mullite_hle_spares.png) |

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Spare cells, partition, top own, whole block | none | 192, 596, 1,364 |
| Placed instances, partition, top own, whole block | 10,094, 31,670, 72,046 | 10,353, 32,740, 74,152 |
| Hold cells, partition, top, whole block | 509, 3,203, 5,239 | 608, 3,495, 5,927 |
| Cell area, partition, top own | 1,843.4, 5,196.3 um2 | 1,870.6, 5,306.1 um2 |
| Power at the power-virus load, whole block | 63.8 mW | 64.4 mW |
| Setup at SS, partition, top, flat | +277.3, +64.2, +64.0 ps | +275.0, +59.3, +57.9 ps |
| Hold at FF, partition, top, flat | +9.1, +13.8, +9.6 ps | +9.7, +12.2, +10.4 ps |
| Static drop, partition, top (worst rail) | 0.19%, 0.60% | 0.19%, 0.66% |

Release 1.1 is still built by `make signoff` on commit `9720d62`
([runs/release_1_1.rst](runs/release_1_1.rst)), and release 1.0 on commit
`de3beff`.

The capture test of release 1.2, as built by `make signoff` on `919c41c`,
has a known limit: a second clean run of commit `08f302c` on another
machine of this kind ended `signoff: FAILED: scan-capture`, because the top's
first capture run reached its 1,800 s time-out after all four patterns had
loaded and captured with 0 wrong flip-flops, and the simulator had twice
restarted behind an internal fault. Release 1.3's capture test finishes in
seconds on the same netlists ([runs/capture_time.rst](runs/capture_time.rst)).
What was not run for release 1.2 is listed under release 1.3.

## Release 1.1

Release 1.1 recovers area and power without a change of function: the scan
chains are stitched again along the clock tree, which removes most of the
hold cells, and the partition's hold repair may use delay cells
([runs/scan_order.rst](runs/scan_order.rst)). It also times `scan_en` in
shift mode against an input budget ([runs/scan_enable.rst](runs/scan_enable.rst))
and adds a ScanDEF description of every chain to the hand-off views. It rests
on the clean `make signoff` of commit `9720d62`. On that build, `signoff run
--release` gave

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 641 s and 1,369 s, with the record check comparing the figures with those
that the clean run wrote to runs/signoff.csv at that commit.

The open list is empty. `make handoff` then wrote every hand-off view from
that build without rebuilding a layout, and its chain descriptions matched
the chain tracer on all 21 chains.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold cells, partition, top, whole block | 2,712, 9,084, 19,932 | 509, 3,203, 5,239 |
| Placed instances, partition, top own, whole block | 12,203, 37,526, 86,338 | 10,094, 31,670, 72,046 |
| Cell area, partition, top own | 2,029.2, 5,708.9 um2 | 1,843.4, 5,196.3 um2 |
| Power at the power-virus load, whole block | 64.9 mW | 63.8 mW |
| Setup at SS, partition, top, flat | +262.3, +51.1, +46.8 ps | +277.3, +64.2, +64.0 ps |
| Hold at FF, partition, top, flat | +8.7, +10.6, +8.7 ps | +9.1, +13.8, +9.6 ps |
| Static drop, partition, top | 0.19%, 0.60% | 0.19%, 0.60% |

Release 1.0 is still built by `make signoff` on commit `de3beff`
([runs/clean_signoff.rst](runs/clean_signoff.rst)).

What was not run for release 1.1 is listed under release 1.2, apart from the
items that release 1.2 adds. Its sentence that no simulation switched
`scan_en` around a capture pulse is replaced by the scan capture test.

## Release 1.0

Release 1.0 rests on the clean `make signoff` of commit `de3beff`. On the
same build, `signoff run --release` applies the release bars, under which
nothing may stand open in the pending list and benches outside the design's
own do not count. Its record check compared the figures with those that the
clean run wrote to runs/signoff.csv at that commit. It gave

    SIGNOFF PASS hle_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mullite_hle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The open list was empty. `make handoff` then wrote every hand-off view from
that build without rebuilding a layout. What was not run is listed under
release 1.2, apart from the items that releases 1.1 and 1.2 add.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It needs the `signoff` command, which is the project's sign-off, the team
tools listed in [tools/README.rst](tools/README.rst), Verilator, Yosys,
OpenROAD and KLayout, all installed on the project's machines, and the
Debian package `patch`, which `.ci/run` installs where it is missing. A fresh
clone of commit `6080058`, run with an empty home folder and 6 cores while
the clean sign-off run used the others, passed CI with 10 of 10 steps in 19.2
minutes. The later commits change documents and records only.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, mutant and coverage checks of both levels and of the stash mark ECO's configuration, the partition's flow through placement with its checks, the equivalence of the placed netlist with the RTL, early sign-off of both levels, the floorplan check, and the stash mark plan under three hash seeds on its committed inputs with the check seen failing on a faulty plan |
| `make bench` | Every testbench run (`tb/run.sh`) |
| `make model` | The mover's protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make top-place` | Each level through placement |
| `make signoff` | Every level from a clean checkout to GDS, with release 1.2's top as the ECO's start and the stash mark ECO on it, the sign-off command on the partition and the ECO's top, then the project's own checks (floorplan and spare cells of the placed and the final layouts, the ECO plan under three hash seeds, flat timing, SLVT share, scan shift, scan capture, four-state reset, all on the ECO's top). `SIGNOFF_FLAGS=--record` or `--release` is passed to each level's run |
| `make stash-mark` | The stash mark ECO alone: the patched copy and its synthesis, the start's hash check, the gate list on the spares, the connected, routed and final layouts and the GDS, in `build/stash_mark` |
| `make stash-mark-picture` | The picture of the ECO's used spares and rerouted nets |
| `make stash-mark-seed-check`, `make stash-mark-plan-check`, `make stash-mark-seed-fault` | The ECO's plan under the hash seeds 0, 1 and 2, compared byte for byte: on this build's inputs and against the lists the layout was built from; on the committed copy of its inputs against recorded sums; and the check failing on a plan that sums over a set |
| `make scan-capture` | The scan capture test of both levels' final netlists (see the integration notes) |
| `make capture-fault`, `make spare-fault` | Show the capture test and the spare checks failing on a faulty copy of a final netlist or layout |
| `make stash-mark-final-check`, `make eco-spare-fault` | The floorplan and spare checks of the stash high-water mark ECO's final top with its list of used spares, and the same checks failing on a copy with an unlisted spare rewired and a used spare moved |
| `make spare-pictures` | The pictures of each level with its spare clusters marked |
| `make ir-maps` | The drop maps of both rails at both levels from the last whole runs |
| `make handoff` | The views for chip integration, with the ScanDEF chain descriptions checked against the chain tracer and the spare maps (see the integration notes) |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, the
  mover, the floorplan, clocking, power, size, budgets, RTL freeze and the
  stash high-water marks
- [doc/interface.rst](doc/interface.rst): ports, registers, hashes, update
  rules, ordering and resets
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  their tests
- [doc/model_check.rst](doc/model_check.rst): the mover's protocol models
- [eco/stash_mark/](eco/stash_mark/): the stash mark ECO's patches, design
  file, make rules and scripts
- [runs/](runs/): the table of runs and their records
