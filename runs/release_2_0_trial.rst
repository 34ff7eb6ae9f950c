Release 2.0: baseline at 943 ps and trial at 833 ps
=====================================================

Release 2.0 implements both levels again at a ``clk`` period of 833 ps
(1.2 GHz at SS) with release 1.3's stash high-water marks in the RTL. This
record holds the two runs that decided what the release changes: the folded
RTL at the old period, and the released flow at the new one.

Baseline at 943 ps
------------------

Commit ``2d6d3a5`` applies the ECO's RTL, model and testbench patches as they
were and adds the ``marks`` run to the top's bench list. The testbench then
equals the locked one (``signoff lock`` passes). Both levels were built
through placement at 943 ps (the partition's layout is unchanged, since its
RTL is), and the bench, coverage and mutant checks were run on both levels::

  signoff run signoff/mullite_hle.toml --only lock,design,bench,mutants,coverage -j 5
  PASS  bench        15 of 15 items passed, 300 s
  PASS  coverage     3 of 3 items passed, 394 s
  PASS  mutants      2 of 2 items passed, 527 s
  signoff run signoff/hle_bank.toml --only lock,design,bench,mutants,coverage -j 3
  PASS  bench        13 of 13 items passed, 604 s
  PASS  coverage     3 of 3 items passed, 606 s
  PASS  mutants      2 of 2 items passed, 636 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (ECO configuration, patched copy)
     - Folded RTL at 943 ps
   * - ``accept_pct``, hot-flow ``accept_pct``, latency
     - 105.8, 99.981%, 12 clocks
     - 105.8, 99.981%, 12 clocks
   * - Top lines, branches
     - 99.2% (1,287 of 1,297), 98.9% (440 of 445)
     - 99.2% (1,287 of 1,297), 98.9% (440 of 445)
   * - Top mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Partition mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The survivors are release 1.3.1's (top 11 and 99, partition 20, 24, 95 and
108), so the fold adds none. The top's placement at 943 ps had +44.0 ps of
setup slack (flow's estimate), against +55.3 ps after release 1.3's route.

Trial at 833 ps
---------------

Commit ``b6b1368`` sets the period once in ``constraints/speed_grade.sdc``
and gives 0.833 in both design files and a period goal in both
configurations. Nothing else of the flow changed. The flow also lists every
failing endpoint at each reported stage (``build/LEVEL/reports/*.failing.txt``,
commit ``6a49d8a``). That list is a report only: the trial run with it
(``make top-final`` at ``6770aa5``) wrote the same DEFs as
the run without it (partition final ``d2ba91e6...``, top place ``ead66d94...``,
top clock tree ``222874ce...``, top final ``498dd7f0...``).

Setup at SS and hold, as the flow estimates them at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup WNS / TNS
     - Top setup WNS / TNS
     - Top hold WNS
   * - Global placement
     - +190.1 / 0
     - -52.8 / -907.3 ps
     - +12.0 ps
   * - Placement, repaired
     - +138.7 / 0
     - -51.5 / -207.3 ps
     - +11.9 ps
   * - Clock tree built, before repair
     - +86.6 / 0
     - -96.2 / -2,150.6 ps
     - -63.0 ps
   * - Clock tree, repaired
     - +124.7 / 0
     - +7.1 / 0
     - +7.0 ps
   * - Global route, repaired
     - +109.3 / 0
     - +22.0 / 0
     - +10.2 ps
   * - Detailed route (partition), ECO stage (top)
     - +122.6 / 0
     - +34.6 / 0
     - +13.0 ps

The partition had no failing endpoint at any stage. The top's failing
endpoints, grouped by ``scripts/failing_classes.py`` (count, worst slack,
total, logic depth after the launching register, mean wire share)::

  build/mullite_hle/reports/global.failing.txt: 30 failing endpoints, TNS -907.2 ps
    request port                       1     -52.8     -52.8        14     3.2  req_opcode[3] -> u_request.ready_held$_SDFF_PP0_/D
    pass-through bus                  29     -52.0    -854.4       2-4    28.7  u_passthru.pt_out_data[350]$_DFF_P_/QN -> pt_out_data[350]
  build/mullite_hle/reports/place.failing.txt: 7 failing endpoints, TNS -207.2 ps
    request port                       1     -51.5     -51.5        14     3.2  req_opcode[3] -> u_request.ready_held$_SDFF_PP0_/D
    partition pins to top              6     -30.4    -155.7        13    10.6  u_bank0/mvr_valid -> u_result.res_victim_key[87]$_DFF_P_/D
  build/mullite_hle/reports/tree_built.failing.txt: 118 failing endpoints, TNS -2150.5 ps
    pass-through bus                  90     -96.2   -1214.6       3-6    43.1  u_passthru.pt_out_data[95]$_DFF_P_/QN -> pt_out_data[95]
    request port                       2     -83.5    -116.4     13-14     3.4  req_opcode[3] -> u_request.ready_held$_SDFF_PP0_/D
    partition pins to top             22     -65.0    -671.9     12-13    10.7  u_bank0/mvr_valid -> u_result.res_victim_key[87]$_DFF_P_/D
    inner S-box and CRC                2     -61.7    -107.2        16     0.9  u_inner_hash.s5_mixed[68]$_DFF_P_/QN -> u_inner_hash.s6_row0[6]$_DFF_P_/D
    mover                              2     -20.6     -40.4     17-18     2.2  u_mover.u_queue.head_index[0]$_SDFFE_PP0P_/QN -> u_mover.u_cmd_gate.u_cell/ENA

What the classes show:

- The bus's output registers drive the east port through the channel
  crossing buffer and the port buffer, with 470 ps outside. Once the tree is
  built, 43% of these paths is wire across the channel.
- ``req_opcode`` decodes through 14 cells into ``ready_held`` within the
  380 ps that the request budget leaves inside.
- The mover result's ``mvr_valid`` from each partition loads all 104 bits of
  the victim key through a chain of fanout buffers.
- The inner S-box layer into the CRC is 16 cells deep with almost no wire.
- The mover's queue head into the command gate is 17 to 18 cells deep. The
  ``head_index`` to ``plan_count`` path, which the plan expected to miss by
  about 55 ps, is not among the failing endpoints at any stage.

The repair after the clock tree (``build/mullite_hle/logs/cts.log``) met
every one of them::

  [INFO RSZ-0094] Found 193 endpoints with setup violations.
  [INFO RSZ-0059] Removed 791 buffers.
  [INFO RSZ-0040] Inserted 138 buffers.
  [INFO RSZ-0051] Resized 1884 instances: 590 up, 0 up match, 1286 down, 8 VT
  [INFO RSZ-9903] Rebuilt 14 cones of logic; ...
  [INFO RSZ-0032] Inserted 1252 hold buffers.
  flow: cts setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 7.0 ps

Decision
--------

Every failing class of the top is met by the flow's own repair after the
clock tree, which moved 8 cells to another threshold voltage, and the routed
top keeps +34.6 ps by the router's estimate. No class needs a pipeline stage,
a floorplan change or skew, so release 2.0 keeps the RTL of commit
``2d6d3a5`` (the fold) and the released flow with the new period. The
pipeline, the latency of 12 clocks, the mover's bubble lead and the cycle
model do not change. The hub's starting utilization at 833 ps is 55.1%
(floorplan check, bound 55.5%), and the partition's 54.2%. The top's pins
match release 1.3's pin list on the placed and final layouts.

Not run here: sign-off at either level (the sign-off runs at 833 ps follow in
the release record), and any run of the top at 943 ps after routing.
