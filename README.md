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

**Release 2.5 is signed off at both levels, and every one of the
project's own checks passes.** It mends the insert rate of one every 16
clocks in a partition that takes every lookup, with release 2.4's
interface, outline, pins, supplies and bumps, at the 1.2 GHz grade (`clk`
at 833 ps). The mover's queue holds five waiting updates instead of four,
and a queued update's probe is kept current through the mover's later
writes, so that it is probed again only in rare cases. The partition's
probe returns the empty slots of a miss in its index for that. In 1,000
random fills each of a 64-row map to 75%, a 128-row map to 69% and a
256-row map to 63%, at 833 and at 943 ps, and in the hot-flow and walk
runs of seeds 1 to 100, no run fell below 99.9% or held `req_ready` at 0
for 4 cycles (release 2.4: 5 of 1,000 fills and 47 of 100 walk runs
failed). The top's clock tree feeds its SRAMs and its pt_out registers
anew, so the flat timing and the top's paths into its SRAMs meet their bars
again. The engine takes more requests at the power-virus load, so the
partition's SRAMs take BUFx8 clock buffers and the top's pt_in port buffers
are BUFx4f, which keep both levels under their power goals. The hub places
57.5% of its area inside the outline fixed at RTL freeze. A clean `make signoff SIGNOFF_FLAGS=--record` on commit `3db3caf`,
from a fresh clone with an empty build folder and an empty home folder,
gave

    SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every project check passed. `signoff run --release` passed at both
levels on that build (29 and 30 passed, in 888 s and 1,552 s), and `make
handoff` wrote every view from that build
([runs/release_2_5.rst](runs/release_2_5.rst)). signoff/pending is empty.
Only the `signoff` command's SIGNOFF PASS counts as signed off. A plain
`make signoff` compares its figures with [runs/signoff.csv](runs/signoff.csv),
so it reproduces release 2.5 from commit `75ea649` on, which holds the
release run's record; `3db3caf` still holds release 2.4's. Later
commits change documents, records and pictures only. Earlier releases are in
[doc/releases.rst](doc/releases.rst).

## Targets and results

Figures come from the clean sign-off run of commit `3db3caf`. Slack through
an SRAM, power and drop rest on the SRAMs' typical-only view and the
specification's power, so they are estimates.

| Target | Limit or goal | Partition `hle_bank` | Top `mullite_hle` |
|---|---|---|---|
| `clk` period at SS 0.63 V 100 C, 5% OCV | 833 ps | 833 ps | 833 ps |
| Power at the power-virus load | goal 9.15 mW partition, 66.0 mW block | 9.144 mW | 65.905 mW with the partitions |
| Setup slack at SS, func | >= 0, goal +20 ps | +182.5 ps | +37.5 ps (flat: +24.6 ps) |
| Worst path from and to the SRAMs, flow's timer | floors 273.9 and 146.8 ps (partition), 148.0 and 86.6 ps (top) | 311.6 and 250.7 ps | 169.6 and 136.2 ps |
| Hold slack, every corner and mode | >= 0 | +9.4 ps (FF) | +11.2 ps (FF; flat: +29.6 ps at SS) |
| Shift mode at 100 MHz | closed | +3.19 ns setup, +9.4 ps hold | +3.62 ns setup, +11.2 ps hold |
| Static IR drop, each rail | 0.5% partition, 1.9% top | 0.34% VDD, 0.31% VSS | 0.83% VDD, 0.78% VSS |
| Total drop at 1.25 x power-virus power | <= 3% | | 1.46% ((0.83% + 0.34%) x 1.25 on VDD) |
| SLVT share of cells | <= 25% | 0% | 0.08% (27 of 35,514) |
| Placed instances (no fill or tap) | about 105,000 whole block | 11,021, 192 of them spare | 35,505 own (596 spare), 79,589 with the four partitions |
| Free spare cells, reach | <= 20 um | 192, 16.8 um | 596, 12.6 um |
| Starting utilization | 54.0 +/- 1.5% at RTL freeze; top 57.6 +/- 1.5% since release 2.5 | 54.4% | 57.5% of the hub |
| Die | about 2:1, fixed | 156.816 x 88.02 um | 398.196 x 192.24 um, pins as release 1.3 |
| Lookup latency, accepted requests | <= 16 clocks, >= 99.9% | | 12 clocks, 105.2% |
| One insert every 16 clocks with random keys, one partition saturated | >= 99.9% of a request a clock less one a write, no run of 4 cycles at 0 | | 1,000 of 1,000 fills each of 64 rows to 75%, 128 rows to 69% and 256 rows to 63%, at 833 and 943 ps (lowest 100.000%); hot flow and walk run seeds 1 to 100 at both periods (lowest 99.930% and 100.000%) |
| RTL lines and branches covered | >= 90% | 97% and 100% | 99% and 99% |
| Mutants caught, all and control | >= 85% and 70% | 93% and 95% | 100% and 95% |

## Known limits

- The insert rate holds with random keys to 75% of a map of up to 64 rows
  and to about the first FULL in larger maps. Above that, walks lengthen
  and runs of them can still hold `req_ready` at 0. In a map of 256 or 128
  rows an insert can end with FULL from about 66% or 73% of its slots. A
  queued update whose buckets a delete or a walk's first SWAP wrote is
  probed again, for one lookup clock that the writes field does not count
  (plan, sections The mover, Cost of updates and Known limits).
- The hot-flow run's inserts read 99.930% to 99.932% with 27 of seeds 1 to
  100, one clock beyond the writes that was not traced to its cause; the
  bar is 99.9%.
- The pipeline model at `make model`'s size never has a waiting update
  miss behind a walk, so the rule that takes a victim from the walk ahead
  is checked only by a one-off run with a third filler (643 s, outside
  `make model`) and by `make probe-track` ([doc/model_check.rst](doc/model_check.rst)).
- The SRAMs are empty cells in the GDS, with a typical-only timing view (10%
  derate) and the specification's power at 1.06 GHz (about 4.9 mW more
  for the block if scaled to 1.2 GHz).
- The read data figure of every release rests on the SRAM model's idle
  output (X without `ce_in`, 0 in the two-state workload run), so it is an
  estimate: 0.293 mW a partition, 0.063 mW with `rd_out` held
  ([runs/power_2_2_levers.rst](runs/power_2_2_levers.rst)).
- Three mutants of the partition and one of the top survive; they reach
  no port ([runs/bench_1.rst](runs/bench_1.rst)).
- The top's worst drop stands at the hub's east edge beside the channel
  (5.83 mV, 0.83%), within the top's 1.9%. The partition's worst, 2.38 mV
  (0.34%, release 2.4: 0.18%), stands along one row at the west edge of its
  cell area beside the SRAMs, within its 0.5%, and was not analysed further.
- DRC ran on sampled windows (36 of 144, 160 of 800); LVS traced metal and
  vias only (the kit has no LVS deck); the kit has no antenna rules.
- The top's equivalence with its RTL is not a full proof: 57 of 26,173
  compare points rest on random cycles.
- The scan capture test runs without delays, and about a fifth of the
  flip-flops capture what a shift would have in every pattern.
- A level's three SPEF files are one extraction, and ScanDEF gives each
  chain's inversion in a comment.
- Synthesis warns (SV-276) that the mover queue's twelve head reads and
  one read of the response queue can pass the end of their five- and
  seven-entry arrays. The pointers wrap before that from reset on, so those
  reads are not reached, and the top's equivalence with its RTL passes.
- No metal-only change has been made since release 1.3, and none was timed
  at 943 ps; the next one brings its own used-spare checks.

## Build and sign-off

The test command, which CI runs through `.ci/run`, is

    make ci

On a fresh clone of `75ea649` with an empty home folder, CI passed 7 of 7
steps in 12.9 minutes, 10.1 of them in the step that runs both levels'
sign-off checks at once; the hand-off views and pictures of the release
build were written beside it in its first minutes. The fill run (`make
hotfill`, about ten minutes after the testbench's build with
`HOTFILL_FILLS=1000`, about a minute with its 100) stays outside CI.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, mutant and coverage checks of both levels, the partition through placement with its checks and equivalence, early sign-off, and the floorplan and pin checks |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels, then the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` goes to each run |
| `make bench`, `make hotfill`, `make model`, `make bank-place` | Every testbench run, 300 random fills at one insert every 16 clocks, the mover's protocol models, the partition through placement (`top-place` the top) |
| `make activity`, `make power-levers` | The workload's activity on each level's netlist, and the lever estimates on a release's partition |
| `make write-data-proof`, `make sram-enables` | The partition's SRAM write data and every SRAM's pins against release 2.1 |
| `make probe-track` | What the mover starts each update from, against the SRAMs, in eight testbench runs |
| `make sram-paths`, `make bus-layers`, `make scan-capture` | SRAM path floors, the bus's layers, the scan capture test |
| `make *-fault` | Each own check seen failing on a bad input (flat, sram-paths, probe-fields, write-data, sram-enables, probe-track, model, activity, capture, spare, pin) |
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
