# Mullite-HLE

Mullite-HLE is the hash-of-maps lookup engine of one packet filter cluster, in
ASAP7 at 1.2 GHz. A filter program names a map by a 32-bit outer key and an
entry by a 104-bit 5-tuple. The engine finds the map's descriptor in an outer
cuckoo table, hashes the 5-tuple with the map's seed, and probes one of four
hardened inner-bank partitions (two cuckoo tables of two slots in four SRAMs,
and a stash that every probe searches). A displacement mover carries out
updates, and an AHB-Lite port writes the tables and reads the counters. The
576-bit pass-through bus crosses the block with exactly two registers.

![layout of mullite_hle](doc/images/mullite_hle.png)

## State

**Release 2.1, not signed off: the partition's power goal is open.**
Release 2.1 lowers the block's power at the power-virus workload at release
2.0's 1.2 GHz grade (`clk` at 833 ps), with release 2.0's function,
interface, outline, pins, supplies and bumps. A clean `make signoff` on
commit `7b0304c`, from a fresh clone with an empty build folder and an empty
home folder, gave

    SIGNOFF OPEN hle_bank (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mullite_hle (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The block draws 65.8 mW against its goal of 66.0 mW (69.3 mW in release
2.0). A partition draws 9.256 mW against its goal of 9.15 mW after three
attempts, and [signoff/pending](signoff/pending) lists that goal and the
top's levels check, which stays open while the partition's run is. Every
other check passed at both levels, and so did every one of the project's
own checks: the floorplan, pin and spare checks of the placed and final
layouts, flat timing across the hierarchy at SS and FF in both modes with a
bar of +20 ps, the SRAM path check, the SLVT share, the scan shift
simulation through all 21 chains, the scan capture test, the four-state
reset check and the proof that a partition ignores its probe fields while
`lk_valid` is low ([runs/release_2_1.rst](runs/release_2_1.rst)). Only the
`signoff` command's SIGNOFF PASS counts as signed off. The release bars
(`signoff run --release`) fail on the same two items, with every other check
passing, and `make handoff` wrote every view from that build with the chain
descriptions matching the chain tracer on all 21 chains. Release 2.0
(commit `d8ce4aa`) stays the last signed-off release, and `make signoff`
still builds it on that commit. Later commits change documents and records
only.

What stays open or was not reached is listed under [Known limits](#known-limits).

## Targets and results

Figures come from the clean sign-off run of commit `7b0304c` and are recorded
in [runs/signoff.csv](runs/signoff.csv). The SRAMs' timing rests on the kit's
typical-only view with a 10% derate, so slack on paths through an SRAM is an
estimate, and so are the power and drop, which take the SRAMs' power from
the specification (its figures at 1.06 GHz, used as they stand).

| Target | Limit or goal | Partition `hle_bank` | Top `mullite_hle` |
|---|---|---|---|
| `clk` period at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 833 ps (1.2 GHz grade) | 833 ps | 833 ps |
| Power at the power-virus load | goal 9.15 mW partition, 66.0 mW block | 9.256 mW, open (7.893 mW of SRAMs), leakage 0.017 mW | 65.8 mW with the partitions (42.6 mW of partitions and SRAMs), own leakage 0.045 mW |
| Setup slack at SS, func | >= 0, goal +20 ps | +149.3 ps | +32.7 ps (flat across the hierarchy: +25.1 ps) |
| Worst path from and to the SRAMs, flow's timer | 5 ps under release 2.0 | 294.4 and 175.4 ps | 167.5 and 126.7 ps |
| Highest `clk` frequency at SS, 1 / (period - slack) | | 1.463 GHz | 1.250 GHz (flat: 1.238 GHz) |
| Hold slack, every corner and mode, 8 ps uncertainty | >= 0 | +4.5 ps (FF) | +8.5 ps (FF; flat: +7.5 ps) |
| Shift mode at 100 MHz, with `scan_en` timed against its budget | closed | +3.06 ns setup, +4.5 ps hold | +3.49 ns setup, +8.5 ps hold |
| Static IR drop at power-virus power, each rail | 0.5% partition, 1.9% top | 0.18% VDD, 0.19% VSS | 0.83% VDD, 0.77% VSS |
| Total drop at 1.25 x power-virus power | <= 3% | | 1.26% ((0.83% + 0.18%) x 1.25 on VDD) |
| SLVT share of cells | <= 25% | 0% | 0.13% (41 of 32,611) |
| Placed instances (no fill or tap) | about 105,000 whole block | 10,391, 192 of them spare | 32,602 own (596 spare), 74,166 with the four partitions |
| Free spare cells, reach of every logic cell | <= 20 um | 192, 16.6 um | 596, 12.7 um |
| Starting utilization | 54.0 +/- 1.5% | 54.2% | 54.4% of the hub |
| Die | about 2:1, fixed | 156.816 x 88.02 um | 398.196 x 192.24 um (2.07:1), pins as release 1.3 |
| Channel between partitions | <= 12 um | | 11.93 um |
| Lookup latency without contention | <= 16 clocks | | 12 clocks (`latency_max`) |
| Accepted requests, power-virus workload | >= 99.9% | | 106.3% (`accept_pct`) |
| Accepted requests, saturated partition, hot flow | >= 99.9% | | 99.98% (`accept_pct_hot`) |
| RTL lines and branches covered | >= 90% | 97% and 100% | 99% and 99% |
| Mutants caught, all and control | >= 85% and 70% | 93% and 90% | 97% and 95% |

The power-virus figure of `accept_pct` exceeds 100% because updates in the
workload write partitions that lookups leave free, while the formula still
subtracts their writes. The whole block has fewer instances than the estimate
of 105,000, because a partition synthesizes to about 8,300 cells against an
estimate of 22,000 even with the deepest stash allowed (15 entries), and
release 1.1 removed most of the hold cells. The counts include the 1,364
spare cells. The plan's section Size gives the count by kind and the reason.

The SRAMs draw the specification's power at 1.06 GHz, which sign-off uses
as it stands. Scaled by 1.2 / 1.06 they would add about 4.9 mW to the
block's 65.8 mW. The drop maps of both rails at both levels are shown with
release 2.1 in [doc/releases.rst](doc/releases.rst).

## Known limits

- The SRAMs are empty cells in the GDS, because the kit has no layout for
  them, and their timing view is typical only. Their 10% derate is the
  project's margin, not a slow-corner figure.
- The SRAM powers are the specification's figures at 1.06 GHz. Sign-off uses
  them as they stand at 1.2 GHz, so the drop it reports leaves out the
  SRAMs' higher power at the faster clock. The estimate above scales them.
- The SRAM Liberty copies without power groups still leave about 0.06 mW for
  each macro, so the partition's macro power reads 7.89 mW against 7.6 mW.
- Updates without SRAM writes still take a response slot, and in a saturated
  partition a stash command bubble. The serial mover sustains one insert
  every 16 clocks up to 75% occupancy, a DELETE between inserts at one update
  every 8 clocks is not sustained, and a map clear holds later updates
  (the plan's Known limits).
- Two mutants survive at the top and four in the partition, as in release
  1.3.1. Survivor 11 writes a value into a row that a zero key clears, and
  survivor 99 changes `s6_update` in the cycle after a reset, which every
  reader ignores. No port observes either, by the reasoning in
  [runs/bench_1.rst](runs/bench_1.rst); the sign-off proofs of both stopped
  undecided. The partition's mutant 0 (a `clk` reset setting the stash's
  valid bits), caught at 943 ps by the `reset_both` run, escapes that run
  at 833 ps and is caught by the same run under seed 2, which the
  partition's bench list adds. The testbench's random stream moves with the
  period, and under seed 1 at 833 ps no revived stash entry is probed
  before it is overwritten ([runs/bench_1.rst](runs/bench_1.rst)).
- The testbench accepts, for a lookup accepted while updates are outstanding,
  any intermediate state of those updates. A lookup with no update
  outstanding must match exactly.
- The three SPEF files of each level are one extraction, because the kit has
  one set of extraction rules for every corner.
- The top's drop is highest where the bus's cells crowd. In release 2.1
  the worst point is a `pt_out` crossing buffer at the hub's east edge,
  5.81 mV (0.83%) on VDD, against 5.55 mV at the channel's west end in
  release 2.0, so the spot that spreading the crossing buffers had moved
  away returned, smaller than release 1.0's 6.0 mV and within the top's 1.9%.
- The placed top misses the aim of 5% of the period (-78.7 ps in release
  2.1's flow), and the RTL freeze rests on the timing after the clock tree's
  repair (the plan's section RTL freeze).
- The partition's power goal of 9.15 mW is open at 9.256 mW after three
  attempts. Its clock network, its registers' clock pins and the compare
  logic behind the SRAM reads, which the power recovery leaves alone, hold
  it ([runs/release_2_1.rst](runs/release_2_1.rst)). The top's levels check
  stays open with it.
- The block meets its goal of 66.0 mW by 0.18 mW. Trials of the same flow
  with small changes of placement moved the block's power by up to 0.4 mW,
  mostly in the switching of the bus's crossing wires and in the top's clock
  tree ([runs/release_2_1_trials.rst](runs/release_2_1_trials.rst)).
- Power recovery by sizing gave little. In the partition it resized 4
  cells in the release run (8 in the first trial), because the cells on paths from and to the SRAMs and at the ports
  are held and most of the rest are x1. At the top it resized 951 cells
  (587 down, 256 up, 108 to another threshold voltage), and in trials where
  a path stayed under its margin it was taken back whole.
- Without the inverters behind the bus registers, 566 repair buffers
  (1.14 mW) drive the hub's width from the first bus registers.
- The flow's timer reads some paths up to about 20 ps apart from
  sign-off's, the top's `pt_out` paths and request port most, so the top's
  repairs keep 30 ps of margin and the flat timing decides.
- The kit's DRC deck ran on a sample of windows, 36 of 144 in the partition
  and 160 of 800 at the top. Other windows can be drawn with `--seed`.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the partitions were traced to their
  pins at the top.
- The top's equivalence of RTL and final netlist is not a full proof: 44 of
  24,184 compare points rest on 20,000 random cycles.
- The kit has no antenna rules, so antenna was not checked.
- The scan capture test switches `scan_en` around one capture pulse on each
  clock and checks loading, the switching of every scan-enable pin, capture
  through the clock gates and unloading. It runs without delays, so timing
  rests on sign-off alone. About a fifth of the flip-flops (658 of 2,977 in
  the partition, 3,622 of 19,107 at the top) capture what a shift would have
  in all four patterns, mostly behind clock gates that stay closed, so a
  stuck scan enable there would not show. Flip-flops that capture SRAM read
  data capture an unknown value in both runs and are not compared.
- The top keeps 36% of release 1.0's hold cells (3,280 of 9,084, now
  mostly delay cells), above the aim of a third.
- The ScanDEF files give each chain's inversion in a comment, since the
  format has no field for it.
- No metal-only change has been made on release 2.0 or 2.1. The checks of a used
  spare list left the floorplan check and the spare map with release 1.3's
  ECO, so the next such change brings its own (the integration notes).
- No timing run of the 833 ps layouts at 943 ps was made. Every `clk` path
  gains the same 110 ps there and hold does not change.

## Build and sign-off

The test command, which CI runs through `.ci/run`, is

    make ci

A fresh clone of the release commit `7b0304c`, run with an empty home folder
on 6 cores while the clean sign-off run used the others, passed CI with 8 of
8 steps in 14.6 minutes. The later commits change documents and records
only.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, mutant and coverage checks of both levels, the partition's flow through placement with its checks, the equivalence of the placed netlist with the RTL, early sign-off of both levels, and the floorplan check of both placed levels with the pin check seen failing on a moved pin |
| `make bench` | Every testbench run (`tb/run.sh`), at the bench's own 943 ps; sign-off's bench runs take the period of the design files |
| `make model` | The mover's protocol models |
| `make bank-place`, `make top-place` | Each level through placement |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels, then the project's own checks (floorplan, pins and spare cells of the placed and the final layouts, flat timing, SRAM paths, SLVT share, scan shift, scan capture, four-state reset, the probe-field proof). `SIGNOFF_FLAGS=--record` or `--release` is passed to each level's run |
| `make activity` | The workload's activity on each level's netlist, which the flow's power reports after placement and the clock tree read |
| `make flat-fault`, `make sram-paths-fault`, `make probe-fields-fault`, `make activity-fault` | Show the flat timing bar, the SRAM path floors, the probe-field proof and the activity's match check failing on a bad input |
| `make sram-paths`, `make bus-layers` | The worst paths from and to the SRAMs of each level, and the bus's crossing wires by layer |
| `make scan-capture` | The scan capture test of both levels' final netlists (see the integration notes) |
| `make capture-fault`, `make spare-fault`, `make pin-fault` | Show the capture test, the spare checks and the pin check failing on a faulty copy of a final netlist or layout |
| `make spare-pictures` | The pictures of each level with its spare clusters marked |
| `make ir-maps` | The drop maps of both rails at both levels from the last whole runs |
| `make handoff` | The views for chip integration, with the ScanDEF chain descriptions checked against the chain tracer and the spare maps (see the integration notes) |

## Tools

The build needs these tools, which are installed on the project's machines:

- the `signoff` command, which is the project's sign-off
- the team's tools for synthesis, place and route, simulation and
  equivalence, whose versions and steps are listed in
  [tools/README.rst](tools/README.rst)
- Verilator, Yosys, OpenROAD and KLayout

It also needs Debian's `make`, `perl` and `python3`, which `.ci/run`
installs where they are missing, and `make model` needs the Debian package
`rumur`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, the
  mover, the floorplan, clocking at 833 ps, power and its recovery at
  1.2 GHz, size, budgets, RTL freeze and the stash high-water marks
- [doc/interface.rst](doc/interface.rst): ports, registers, hashes, update
  rules, ordering and resets
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the hand-off views
- [doc/releases.rst](doc/releases.rst): releases 1.0 to 2.1, with what each
  changed, its release run and its figures against the release before
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  their tests
- [doc/model_check.rst](doc/model_check.rst): the mover's protocol models
- [runs/](runs/): the table of runs and their records
