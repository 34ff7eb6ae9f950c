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

**Not signed off.** The partition `hle_bank` gives SIGNOFF PASS. The top
`mullite_hle` gives SIGNOFF OPEN, with the items below open in
[signoff/pending](signoff/pending). The RTL was frozen at `e006181`, and one
change followed at `430d3dd` (see the plan's section RTL freeze).

| Open item | Figure |
|---|---|
| `mullite_hle:routing` | 23 router markers and 3 shorts where the top's wires meet the partitions' pin edges facing the hub |
| `mullite_hle:lvs` | 2 shorts at the same places, at the `mv_victim_slot` and `mv_victim_table` pins |

The short and the markers come from the partition's own M5 and M6 wiring,
which reaches within 61 nm of its pin edge (see
[runs/mullite_hle_1.rst](runs/mullite_hle_1.rst) and
[runs/mullite_hle_5.rst](runs/mullite_hle_5.rst)). Every other check of both
levels passes, and so do the project's own checks, each run on its own: the
floorplan checks (the hub starts at 55.3%), flat timing at SS and FF in
both modes, the SLVT share, the scan shift simulation through all 21 chains
and the four-state reset check.

## Targets and results

Figures come from the whole sign-off runs of both levels on commit
`6042b1c` (RTL of `430d3dd`, top layout scripts of `bc80149`), recorded in [runs/signoff.csv](runs/signoff.csv). SRAM timing
rests on the kit's typical-only view with a 10% derate, so slack figures that
involve SRAMs are estimates.

| Target | Limit | Partition `hle_bank` | Top `mullite_hle` |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty, func | >= 0 | +263 ps | +76.6 ps (flat across the hierarchy: +76.0 ps) |
| Hold slack, every corner and mode, 8 ps uncertainty | >= 0 | +8.5 ps (FF) | +7.1 ps (FF; flat: +7.2 ps) |
| Shift mode at 100 MHz | closed | +9.32 ns setup, +8.5 ps hold | +8.26 ns setup, +7.1 ps hold |
| Static IR drop at power-virus power, each rail | 0.5% partition, 1.9% top | 0.19% | 0.90% |
| Total drop at 1.25 x power-virus power | <= 3% | | 1.36% (0.90% + 0.19%, times 1.25) |
| Power at the power-virus load | | 9.0 mW (7.8 mW of SRAMs) | 65.3 mW, partitions included |
| Placed instances (no fill or tap) | about 105,000 whole block | 12,105 | 34,760 own, 83,180 with the four partitions |
| SLVT share of cells | <= 25% | 0% | 0.17% |
| Die | about 2:1, 54% start | 156.816 x 88.02 um | 398.196 x 192.24 um (2.07:1) |
| Channel between partitions | <= 12 um | | 11.93 um |
| Lookup latency without contention | <= 16 clocks | | 12 clocks (`latency_max`) |
| Accepted requests, power-virus workload | >= 99.9% | | 106.2% (`accept_pct`) |
| Accepted requests, saturated partition, hot flow | | | 99.92% (`accept_pct_hot`) |
| RTL lines and branches covered | >= 90% | 97% and 100% | 99% and 98% |
| Mutants caught, all and control | >= 85% and 70% | 93% and 90% | 93% and 85% |

The power-virus figure of `accept_pct` exceeds 100% because updates in the
workload write partitions that lookups leave free, while the formula still
subtracts their writes. The whole block has fewer instances than the estimate
of 105,000, because a partition synthesized to 8,258 cells against an
estimate of 22,000 even with the deepest stash allowed (15 entries).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It needs the `signoff` command, the team tools (see
[tools/README.rst](tools/README.rst)), Verilator, Yosys and OpenROAD, all
installed on the project's machines.

| Target | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench and mutant checks of both levels, the partition's flow through placement with its checks, the equivalence of the placed netlist with the RTL, early sign-off of both levels, and the floorplan check |
| `make bench` | Every testbench run (`tb/run.sh`) |
| `make model` | The mover's protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make top-place` | Each level through placement |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks (floorplan, flat timing, SLVT share, scan shift, four-state reset) |
| `make handoff` | The views for chip integration. It stops at the top's extraction while the open short remains |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, the
  mover, the floorplan, clocking, power, budgets and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, hashes, update
  rules and ordering
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  their tests
- [doc/model_check.rst](doc/model_check.rst): the mover's protocol models
- [runs/](runs/): the table of runs and their records
