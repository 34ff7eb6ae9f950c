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

**Release 2.4 is signed off at both levels; two of the project's own
checks on the top and part of the insert rate are open.** It mends the
insert rate in random fills of a partition that takes every lookup, with
release 2.3's interface, outline, floorplan, pins, supplies and bumps, at
the 1.2 GHz grade (`clk` at 833 ps). The mover's victim hash takes two
stages instead of three and the mover asks for its bubbles earlier, so a
walk of three steps holds it about 7 clocks less, and one insert every 16
clocks is sustained with random keys to 75% of the slots of a 64-row map
in all but about one fill in 200 (5 of 1,000; release 2.3 failed 14 of
100). The queue keeps its four entries, because a fifth would put the hub
at 57.2% against its 55.5%. A clean `make signoff SIGNOFF_FLAGS=--record`
on commit `d42d137`, from a fresh clone with an empty build folder and an
empty home folder, gave

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the project's own checks passed but two on the top: the flat timing
reads +10.8 ps against its bar of +20 ps, and the top's worst path into an
SRAM has 83.6 ps against its floor of 86.6 ps. `make hotfill`, the fill
run outside CI, fails 2 of its 100 fills of a 64-row map.
[signoff/pending](signoff/pending) lists all three. `signoff run --release`
passed at both levels on that build, and `make handoff` wrote every view
from it ([runs/release_2_4.rst](runs/release_2_4.rst)).
Only the `signoff` command's SIGNOFF PASS counts as signed off. A plain
`make signoff` compares its figures with [runs/signoff.csv](runs/signoff.csv),
so it reproduces release 2.4 from commit `d856b7e` on, which holds the
release run's record; `d42d137` still holds release 2.3's. Later commits
change documents, records and pictures only. Earlier releases are in
[doc/releases.rst](doc/releases.rst).

## Targets and results

Figures come from the clean sign-off run of commit `d42d137`. Slack through
an SRAM, power and drop rest on the SRAMs' typical-only view and the
specification's power, so they are estimates.

| Target | Limit or goal | Partition `hle_bank` | Top `mullite_hle` |
|---|---|---|---|
| `clk` period at SS 0.63 V 100 C, 5% OCV | 833 ps | 833 ps | 833 ps |
| Power at the power-virus load | goal 9.15 mW partition, 66.0 mW block | 9.049 mW | 64.992 mW with the partitions |
| Setup slack at SS, func | >= 0, goal +20 ps | +159.6 ps | +31.2 ps (flat: +10.8 ps, open) |
| Worst path from and to the SRAMs, flow's timer | floors 273.9 and 146.8 ps (partition), 148.0 and 86.6 ps (top) | 307.8 and 159.5 ps | 152.4 and 83.6 ps (open) |
| Hold slack, every corner and mode | >= 0 | +7.5 ps (FF) | +10.8 ps (FF; flat: +0.6 ps at SS) |
| Shift mode at 100 MHz | closed | +3.24 ns setup, +7.5 ps hold | +3.46 ns setup, +10.8 ps hold |
| Static IR drop, each rail | 0.5% partition, 1.9% top | 0.18% VDD, 0.19% VSS | 0.87% VDD, 0.74% VSS |
| Total drop at 1.25 x power-virus power | <= 3% | | 1.32% ((0.87% + 0.18%) x 1.25 on VDD) |
| SLVT share of cells | <= 25% | 0% | 0.39% (136 of 34,526) |
| Placed instances (no fill or tap) | about 105,000 whole block | 10,955, 192 of them spare | 34,517 own (596 spare), 78,337 with the four partitions |
| Free spare cells, reach | <= 20 um | 192, 16.6 um | 596, 12.6 um |
| Starting utilization | 54.0 +/- 1.5% | 54.3% | 55.3% of the hub |
| Die | about 2:1, fixed | 156.816 x 88.02 um | 398.196 x 192.24 um, pins as release 1.3 |
| Lookup latency, accepted requests | <= 16 clocks, >= 99.9% | | 12 clocks, 104.3% |
| One insert every 16 clocks with random keys, one partition saturated | >= 99.9% of a request a clock less one a write, no run of 4 cycles at 0 | | 995 of 1,000 fills of a 64-row map to 75% (lowest 99.581%, open), 1,000 of 1,000 at 128 rows to 69% and 256 rows to 63%; hot flow 99.931% (seed 1) |
| RTL lines and branches covered | >= 90% | 97% and 100% | 99% and 99% |
| Mutants caught, all and control | >= 85% and 70% | 93% and 95% | 100% and 95% |

## Known limits

- The flat timing (+10.8 ps against +20 ps) is open: the top's tree clocks
  the bus's second registers well after the mean arrival of both levels,
  which the flat timing takes as the ports' reference, as since release 2.2
  ([runs/release_2_2_trials.rst](runs/release_2_2_trials.rst),
  [runs/release_2_4.rst](runs/release_2_4.rst)). The flat hold on the pt_in
  paths is +0.6 ps at SS. The top's worst path into an SRAM (83.6 ps
  against 86.6 ps, from the clear logic) is open too, and was not analysed
  further; the path from an SRAM, open in release 2.3, passes.
- The insert rate of one every 16 clocks holds with random keys to 75% of
  a 64-row map in all but about one fill in 200, where a run of long walks
  and the second probes of queued updates outgrow the mover's four waiting
  entries and hold `req_ready` at 0 for 5 to 15 cycles. The walk run of
  eight long walks at 65% passes with seed 1, which sign-off runs, and fails
  with 47 of seeds 1 to 100. In a map of 256 or 128 rows an insert can end
  with FULL from about 66% or 73% of its slots (plan, sections Cost of
  updates and Known limits).
- The SRAMs are empty cells in the GDS, with a typical-only timing view (10%
  derate) and the specification's power at 1.06 GHz (about 4.9 mW more
  for the block if scaled to 1.2 GHz).
- The read data figure of every release rests on the SRAM model's idle
  output (X without `ce_in`, 0 in the two-state workload run), so it is an
  estimate: 0.293 mW a partition, 0.063 mW with `rd_out` held
  ([runs/power_2_2_levers.rst](runs/power_2_2_levers.rst)).
- Three mutants of the partition and one of the top survive; they reach
  no port ([runs/bench_1.rst](runs/bench_1.rst)). The testbench's walk
  search of the updates run still runs out at seed 12 at 943 ps, which
  sign-off does not run ([runs/release_2_3.rst](runs/release_2_3.rst)).
- The top's worst drop stands at a bus buffer at the hub's east edge
  (6.12 mV, 0.87%), within the top's 1.9%.
- DRC ran on sampled windows (36 of 144, 160 of 800); LVS traced metal and
  vias only (the kit has no LVS deck); the kit has no antenna rules.
- The top's equivalence with its RTL is not a full proof: 56 of 24,680
  compare points rest on random cycles.
- The scan capture test runs without delays, and about a fifth of the
  flip-flops capture what a shift would have in every pattern.
- A level's three SPEF files are one extraction, and ScanDEF gives each
  chain's inversion in a comment.
- No metal-only change has been made since release 1.3, and none was timed
  at 943 ps; the next one brings its own used-spare checks.

## Build and sign-off

The test command, which CI runs through `.ci/run`, is

    make ci

On a fresh clone of `d856b7e` with an empty home folder, alone on this
machine's 15 cores, CI passed 7 of 7 steps in 10.9 minutes, 8.6 of them in
the step that runs both levels' sign-off checks at once. The fill run
(`make hotfill`, about a minute after the testbench's build) stays outside
CI.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, mutant and coverage checks of both levels, the partition through placement with its checks and equivalence, early sign-off, and the floorplan and pin checks |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels, then the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` goes to each run |
| `make bench`, `make hotfill`, `make model`, `make bank-place` | Every testbench run, 300 random fills at one insert every 16 clocks, the mover's protocol models, the partition through placement (`top-place` the top) |
| `make activity`, `make power-levers` | The workload's activity on each level's netlist, and the lever estimates on a release's partition |
| `make write-data-proof`, `make sram-enables` | The partition's SRAM write data and every SRAM's pins against release 2.1 |
| `make sram-paths`, `make bus-layers`, `make scan-capture` | SRAM path floors, the bus's layers, the scan capture test |
| `make *-fault` | Each own check seen failing on a bad input (flat, sram-paths, probe-fields, write-data, sram-enables, activity, capture, spare, pin) |
| `make spare-pictures`, `make ir-maps`, `make handoff` | Pictures, drop maps and the views for chip integration |

## Tools

The build needs the `signoff` command, which is the project's sign-off, the
team's tools listed in [tools/README.rst](tools/README.rst), and Verilator,
Yosys with SymbiYosys, OpenROAD and KLayout. `.ci/run` installs `make`,
`perl` and `python3` where missing; `make model` needs the package `rumur`,
and the pictures and drop maps the Python packages Pillow and Matplotlib.

## Documents

The specification and plan are in [doc/plan.rst](doc/plan.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), every release in
[doc/releases.rst](doc/releases.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the mover's protocol models
in [doc/model_check.rst](doc/model_check.rst), and the runs in
[runs/](runs/).
