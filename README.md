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

**Signed off, release 2.0.** Release 2.0 is the block's 1.2 GHz speed grade:
`clk` runs at 833 ps at both levels, in release 1.3's outlines and top pins,
with release 1.3's stash high-water marks (0x0150 to 0x015C) now part of the
RTL. A clean `make signoff` on commit `d8ce4aa`, from a fresh clone with an
empty build folder and an empty home folder, gave

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every one of the project's own checks passed: the floorplan and spare
checks of the placed and final layouts, with the top's pins against release
1.3's pin list, flat timing across the hierarchy at SS and FF in both modes,
the SLVT share, the scan shift simulation through all 21 chains, the scan
capture test and the four-state reset check
([runs/release_2_0.rst](runs/release_2_0.rst)). The list of open items,
[signoff/pending](signoff/pending), is empty. Only the `signoff` command's
SIGNOFF PASS counts as signed off. Later commits change documents and
records only. A first clean run, of commit `fadef54`, passed as well but
left a new mutant survivor in the partition, which commit `91ca255` catches
with one more run of the locked testbench under another seed. A clean run of
`91ca255` passed with the same figures, and the release commit then moved
the top's pin list to `tests/cases/`.

Release 1.3.1, the same function at 1.06 GHz with the marks added by a
metal-only ECO, is still built by `make signoff` on commit `61692b8`.

What stays open or was not reached is listed under [Known limits](#known-limits).

## Targets and results

Figures come from the clean sign-off run of commit `d8ce4aa` and are recorded
in [runs/signoff.csv](runs/signoff.csv). The SRAMs' timing rests on the kit's
typical-only view with a 10% derate, so slack on paths through an SRAM is an
estimate, and so are the power and drop, which take the SRAMs' power from
the specification (its figures at 1.06 GHz, used as they stand).

| Target | Limit | Partition `hle_bank` | Top `mullite_hle` |
|---|---|---|---|
| `clk` period at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 833 ps (1.2 GHz grade) | 833 ps | 833 ps |
| Setup slack at SS, func | >= 0 | +130.9 ps | +42.0 ps (flat across the hierarchy: +30.7 ps) |
| Highest `clk` frequency at SS, 1 / (period - slack) | | 1.424 GHz | 1.264 GHz (flat: 1.246 GHz) |
| Hold slack, every corner and mode, 8 ps uncertainty | >= 0 | +10.1 ps (FF) | +12.8 ps (FF; flat: +10.1 ps) |
| Shift mode at 100 MHz, with `scan_en` timed against its budget | closed | +3.07 ns setup, +10.1 ps hold | +3.53 ns setup, +12.8 ps hold |
| Static IR drop at power-virus power, each rail | 0.5% partition, 1.9% top | 0.19% VDD, 0.20% VSS | 0.79% VDD, 0.78% VSS |
| Total drop at 1.25 x power-virus power | <= 3% | | 1.22% ((0.79% + 0.19%) x 1.25 on VDD) |
| Power at the power-virus load | | 9.30 mW (7.89 mW of SRAMs), leakage 0.017 mW | 69.3 mW with the partitions (42.8 mW of partitions and SRAMs), own leakage 0.052 mW |
| SLVT share of cells | <= 25% | 0% | 0.69% (227 of 32,958) |
| Placed instances (no fill or tap) | about 105,000 whole block | 10,285, 192 of them spare | 32,949 own (596 spare), 74,089 with the four partitions |
| Free spare cells, reach of every logic cell | <= 20 um | 192, 16.6 um | 596, 12.6 um |
| Starting utilization | 54.0 +/- 1.5% | 54.2% | 55.1% of the hub |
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
block's 69.3 mW, and the drop in proportion gives an estimated 0.85% at the
top, 0.22% in a partition and 1.32% on the worst rail at 1.25 times the
power (the plan's section Power). The drop maps of both rails at both
levels are shown with release 2.0 in [doc/releases.rst](doc/releases.rst).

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
  partition's bench list now adds.
- The testbench accepts, for a lookup accepted while updates are outstanding,
  any intermediate state of those updates. A lookup with no update
  outstanding must match exactly.
- The three SPEF files of each level are one extraction, because the kit has
  one set of extraction rules for every corner.
- The top's drop is highest where the bus's buffers crowd. In release 2.0
  the worst points are port buffers in the channel's west end, 5.55 mV on
  VDD and 5.44 mV on VSS, against 4.63 mV at the hub's edge in release
  1.3.1 ([runs/mullite_hle_ir.rst](runs/mullite_hle_ir.rst) for release
  1.0).
- The placed top missed the aim of 5% of the period before the RTL freeze
  (-51.5 ps, 6.2%, on a request port path and the fanout of `mvr_valid`),
  and the freeze rests on the timing after the clock tree's repair, which
  met 833 ps at both levels (the plan's section RTL freeze).
- Synthesis warns of an index past the end of an array in
  `rtl/hle_mover_queue.sv`, where a 4-bit stash entry number selects one of
  15 bits. Entry 15 never occurs, and the RTL was left as frozen.
- The kit's DRC deck ran on a sample of windows, 36 of 144 in the partition
  and 160 of 800 at the top. Other windows can be drawn with `--seed`.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the partitions were traced to their
  pins at the top.
- The top's equivalence of RTL and final netlist is not a full proof: 46 of
  24,191 compare points rest on 20,000 random cycles.
- The kit has no antenna rules, so antenna was not checked.
- The scan capture test switches `scan_en` around one capture pulse on each
  clock and checks loading, the switching of every scan-enable pin, capture
  through the clock gates and unloading. It runs without delays, so timing
  rests on sign-off alone. About a fifth of the flip-flops (658 of 2,977 in
  the partition, 3,622 of 19,107 at the top) capture what a shift would have
  in all four patterns, mostly behind clock gates that stay closed, so a
  stuck scan enable there would not show. Flip-flops that capture SRAM read
  data capture an unknown value in both runs and are not compared.
- The top keeps 38% of release 1.0's hold cells (3,470 of 9,084), above the
  aim of a third.
- The ScanDEF files give each chain's inversion in a comment, since the
  format has no field for it.
- No metal-only change has been made on release 2.0. The checks of a used
  spare list left the floorplan check and the spare map with release 1.3's
  ECO, so the next such change brings its own (the integration notes).
- No timing run of the 833 ps layouts at 943 ps was made. Every `clk` path
  gains the same 110 ps there and hold does not change.

## Build and sign-off

The test command, which CI runs through `.ci/run`, is

    make ci

A fresh clone of the release commit `d8ce4aa`, run with an empty home folder
on 6 cores while the clean sign-off run used the others, passed CI with 8 of
8 steps in 13.6 minutes. The later commits change documents and records
only.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, mutant and coverage checks of both levels, the partition's flow through placement with its checks, the equivalence of the placed netlist with the RTL, early sign-off of both levels, and the floorplan check of both placed levels with the pin check seen failing on a moved pin |
| `make bench` | Every testbench run (`tb/run.sh`), at the bench's own 943 ps; sign-off's bench runs take the period of the design files |
| `make model` | The mover's protocol models |
| `make bank-place`, `make top-place` | Each level through placement |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels, then the project's own checks (floorplan, pins and spare cells of the placed and the final layouts, flat timing, SLVT share, scan shift, scan capture, four-state reset). `SIGNOFF_FLAGS=--record` or `--release` is passed to each level's run |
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
  mover, the floorplan, clocking at 833 ps, power, size, budgets, RTL
  freeze and the stash high-water marks
- [doc/interface.rst](doc/interface.rst): ports, registers, hashes, update
  rules, ordering and resets
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the hand-off views
- [doc/releases.rst](doc/releases.rst): releases 1.0 to 2.0, with what each
  changed, its release run and its figures against the release before
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  their tests
- [doc/model_check.rst](doc/model_check.rst): the mover's protocol models
- [runs/](runs/): the table of runs and their records
