Release 2.2 trials: the partition's layout levers
================================================

These runs built the partition alone with the layout levers of the plan's
section The partition's SRAM nets (release 2.2): the spare flip-flops clocked
through a gate per cluster, XOR2xp5 and XNOR2xp5 in the compare, and BUFx8
SRAM clock buffers. Trials 1 to 3 ran on release 2.1's RTL and trials 4 to 6
on the RTL with the held write data (``write_row``). Trials A to E added the
idle registers behind clock gates, dropped the spare gates, and held the
paths from the SRAMs in synthesis, and top trials A, D and E rebuilt the top
on those partitions. Each trial ran the
partition's flow from the floorplan to the final layout with the workload's
activity, then the sign-off command's ``power``, ``slack`` and ``electrical``
checks (``--only power,slack,electrical``, each trial in its own output
folder) and ``make sram-paths`` on that run. The top was not rebuilt, and
its settings and flow are release 2.1's. The baseline is release 2.1's clean
sign-off run (commit ``7b0304c``). Every figure below comes from these runs
on this machine, unless it names another run.

.. list-table:: Trials, sign-off figures of the partition at the power-virus workload
   :header-rows: 1
   :widths: 7 39 9 9 8 14 14

   * - Trial
     - Change
     - Power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
     - SRAM paths from / to (ps)
     - Cells: logic, hold, clock tree
   * - 2.1
     - Clean sign-off run of commit ``7b0304c``
     - 9.256
     - +149.3
     - +4.5
     - 294.4 / 175.4
     - 5,069, 513, 307
   * - 1
     - A clock gate per spare cluster, given to the tree builder as a sink
     - 9.259
     - +145.0
     - +10.9
     - 290.4 / 145.0 (fails)
     - 5,074, 635, 292
   * - 1b
     - The spare flops hung on the clock while the tree is built, each gate
       on its first flop's leaf after
     - 9.246
     - +131.1
     - +10.8
     - 293.9 / 167.5
     - 5,072, 645, 305
   * - 1c
     - The func constraints as released, the chains stitched with the
       flops on their leaves and never ending on a gated flop
     - 9.253
     - +135.4
     - +10.9
     - 291.6 / 160.7
     - 5,069, 657, 305
   * - 2
     - Trial 1c with XOR2xp5 and XNOR2xp5 in synthesis and repairs, and
       BUFx8 SRAM clock buffers
     - 9.115
     - +189.3
     - +9.3
     - 272.9 (fails) / 192.6
     - 4,609, 627, 268
   * - 3
     - Trial 2 with the BUFx12f SRAM clock buffers again
     - 9.126
     - +136.4
     - +10.1
     - 290.6 / 186.6
     - 4,609, 672, 268
   * - 4
     - Trial 3 on the RTL with the held write data
     - 9.192
     - +132.0
     - +10.4
     - 233.8 (fails) / 211.3
     - 4,729, 1,094, 317
   * - 5
     - Trial 4 without the x0.5 cells
     - 9.190
     - +150.1
     - +6.1
     - 288.9 / 196.8
     - 5,261, 651, 250
   * - 6
     - Trial 5 with XOR2xp5 and XNOR2xp5 in the repairs alone
     - 9.171
     - +173.3
     - +10.2
     - 303.3 / 213.7
     - 5,237, 780, 285
   * - A
     - Trial 6 with the idle registers behind clock gates (commit
       ``6867a28``)
     - 9.088
     - +185.5
     - +10.6
     - not run
     - 5,215, 947, 312
   * - B
     - Trial A without the spare clock gates
     - 9.076
     - +149.5
     - +9.6
     - 286.5 / 197.8
     - 5,245, 756, 303
   * - D
     - Trial B with ``read_compare`` and ``read_tables`` on the free clock
       again (commit ``4f2226d``)
     - 9.127
     - +125.5
     - +10.4
     - 224.5 (fails) / 155.5
     - 5,282, 987, 265
   * - S1
     - Trial D with the paths from the SRAMs held to 480 ps in synthesis
     - 9.148
     - +149.7
     - +10.9
     - 366.0 / 203.1
     - 5,087, 841, 296
   * - S2, E
     - The same with 530 ps, the release's flow (both runs wrote one final
       DEF)
     - 9.088
     - +159.6
     - +7.5
     - 307.8 / 159.5
     - 5,215, 898, 251

The floors of ``make sram-paths`` are 273.9 ps from and 146.8 ps to the
SRAMs. The placed design fills 54.2% of the core in release 2.1 and trials 1
to 1c, 53.8% in trials 2 and 3, and 54.2%, 54.6% and 54.3% in trials 4 to 6.
Every trial passed the ``electrical`` and ``slack`` checks. Trial 6 is the
flow of commit ``9be4825``, whose layout it reproduces (final DEF SHA-256
``5830203b...``).

.. list-table:: Power by group and role (mW)
   :header-rows: 1
   :widths: 8 12 12 14 10 10 12 10 12

   * - Trial
     - Clock network
     - Registers
     - Combinational
     - SRAMs
     - Logic
     - Port buffers
     - Spares
     - Write data
   * - 2.1
     - 0.446
     - 0.399
     - 0.518
     - 7.893
     - 0.393
     - 0.037
     - 0.036
     -
   * - 1c
     - 0.465
     - 0.363
     - 0.529
     - 7.896
     - 0.395
     - 0.035
     - 0.006
     -
   * - 3
     - 0.417
     - 0.361
     - 0.462
     - 7.885
     - 0.339
     - 0.033
     - 0.006
     -
   * - 5
     - 0.440
     - 0.382
     - 0.474
     - 7.894
     - 0.354
     - 0.047
     - 0.006
     - 0.041
   * - 6
     - 0.467
     - 0.381
     - 0.428
     - 7.895
     - 0.299
     - 0.047
     - 0.006
     - 0.040

The groups are sign-off's. The roles and the write data unit come from
``scripts/power_breakdown.py``, whose registers group in release 2.1 holds
the 24 spare flops too.

Gated spare flip-flops
----------------------

Each of the 12 clusters got an ``ICGx1_ASAP7_75t_L``, its clock on ``clk``,
its enable on the cluster's low tie and its test enable on ``scan_en``,
clocking the cluster's two flops. Their clock power fell from 1.5 uW a flop
to nothing, and each gate draws 0.47 uW::

  release 2.1   spare_c00_dff_0   SDFHx1   1.507 uW
  trial 1c      spare_c00_dff_0   SDFHx1   0.003 uW (leakage)
                spare_c00_gate    ICGx1    0.465 uW

The spares fell from 0.036 to 0.006 mW. In trial 1 the tree builder put the
gates on small leaves of their own (13 leaves of two sinks, against one in
release 2.1), the clock network rose by 0.035 mW and the worst path to an
SRAM fell under its floor. From trial 1b the flops hang on the clock in
place of their gate while the tree is built, and each gate is then hung on
its first flop's leaf. Between trials 1b and 1c and release 2.1 the clock
network still spread by 0.019 to 0.025 mW, about half of it the gates'
clock pins (2.3 fF against two flops' 1.0 fF) and the rest the rebuilt
tree, so the lever gave 0.003 to 0.010 mW.

The timer takes a gate whose enable is held at 0 as closed whatever its test
enable: in the flow's timer the spare flops are clocked in the ``shift``
mode, but in the sign-off command's they are clocked in no mode::

  GCLK value: 0 ENA 0 SE X CLK 0        (spare_c01_gate in the shift mode, openroad)
  arrival: -INF                         (spare_c01_dff_0/CLK)

The constraints of trials 1 and 1b let the spare flops be timed in ``func`` as though
their gates were open (``set_logic_dc`` on the enables), which the
sign-off's ``constrained`` check failed on the 12 enables, unconstrained
because a tie cell drives them. A ``set_disable_timing`` and a
``set_false_path`` on those checks did not clear it, and the false path
failed ``exceptions`` too. The committed constraints therefore leave the
spare flops unclocked in ``func``, as the hardware is. With trial 1c's
stitching no chain ends on a gated flop, but the scan inputs that the gated
flops drive stay untimed in both modes, and sign-off's ``constrained``
check fails on them (trial 6 layout)::

  FAIL  constrained  17 of 19 items passed
    fail endpoints/func: 9 endpoints are unconstrained: clear_active$_SDFFE_PP1P_/SI, compare_update$_DFF_P_/SI, ...
    fail endpoints/shift: 9 endpoints are unconstrained: clear_active$_SDFFE_PP1P_/SI, ...
    note: 9 register inputs are timed in no mode, by exceptions or case analysis

The flow's own timer passes the clock through the gates in the ``shift``
mode and repairs the hold of those hops, and the scan shift simulation
shifts through every chain. The placement checks set aside the clock and
scan input pins that a closed gate leaves unclocked, 59 of them, and still
fail on a scan output that a gated flop drives.

x0.5 compare cells and BUFx8
----------------------------

On release 2.1's RTL the x0.5 cells took synthesis from 8,268 to 7,802
cells, the logic from 0.395 to 0.339 mW and the stash from 0.257 to
0.225 mW (trial 3). With the BUFx8 SRAM clock buffers as well, the clock at
the SRAM pins had 72.5 ps of slew, and the worst path from an SRAM lost
17.7 ps (trial 2)::

  u_table1_slot0.u_ram/clk slew 72.5 ps, clk to rd_out[127] 239.8 ps
    XNOR2xp5 OR3x1 OR5x1 OR5x1 OR5x1 OR3x1 INVx1 -> compare_match[2]/D    slack 272.9 ps

So BUFx12f stays. On the RTL with the held write data, synthesis given the
x0.5 cells built a deeper compare behind the SRAMs, and that path fell to
233.8 ps (trial 4)::

  u_table0_slot1.u_ram/rd_out[116] XNOR2xp5 OR4x1 INVx1 AND5x1 AND3x1 INVx1
    OR4x1 OR5x1 OR4x1 INVx1 -> compare_match[1]/D                        slack 233.8 ps

Synthesis therefore keeps the bar, and the two cells are allowed in the
layout's repairs alone, which hold the cells on SRAM paths in their power
recovery. The repairs then placed 1,413 of them, the logic fell from 0.354
to 0.299 mW and both SRAM paths gained (trial 6 against trial 5).

Held write data
---------------

With the gated spares and no x0.5 cells, the held write data took the
partition from 9.253 to 9.190 mW (trial 1c to trial 5). The compare unit
fell from 0.568 to 0.493 mW, and the ``write_row`` register and its logic
draw 0.041 mW. In trial 4, 257 of the 1,094 hold cells stand on
``write_row``'s D pins, which the ports reach with a minimum delay of 0.

Every lever together
--------------------

Trial A added the idle registers of commit ``6867a28`` (``clear_address``,
the stash's valid bits and match register, ``read_compare`` and
``read_tables`` behind clock gates) to trial 6 and drew 9.088 mW. Trial B
then left out the spare clock gates: 9.076 mW, so beside the other levers
the gates cost 0.012 mW, mostly in the clock network (0.454 against
0.418 mW), and sign-off's ``constrained`` check passed with them gone. The
spare gates were dropped there, and the flow, the spare checks, the spare
map and the capture test went back to release 2.1's; a rebuild of trial B's
inputs with that flow wrote trial B's final DEF again (SHA-256
``d210b810...``).

The equivalence proof of ``make write-data-proof`` ended undecided on
``read_compare`` and ``read_tables`` behind the SRAM stage's gate, so
commit ``4f2226d`` put them back on the free clock (about 0.004 mW). Trial D
built that RTL, and synthesis gave another compare behind the SRAMs, whose
worst path fell under its floor::

  u_table0_slot0.u_ram/rd_out[24] -> compare_match[0]/D     224.5 ps (floor 273.9 ps)

Synthesis and the SRAM path floor
---------------------------------

Synthesis times the SRAMs on their typical view and trades the time that
it sees behind them for area, so the depth of the key compare followed
small changes of the RTL (trials 4 and D). The partition's synthesis now
reads constraints of its own, the functional ones and a limit on every
path from an SRAM. At 480 ps (trial S1) synthesis reached it with SLVT cells
on 2.2% of the cells, and the paths kept 366.0 ps at 9.148 mW. At 530 ps
(trial S2) the paths keep 307.8 ps at 9.088 mW, with 0.9% SLVT cells in
synthesis. Trial E built the same inputs in the release's working folder
and wrote the same final DEF (SHA-256 ``9ba40ca6...``).

.. list-table:: Power by group (mW), sign-off's groups
   :header-rows: 1

   * - Trial
     - Clock network
     - Registers
     - Combinational
     - Total
   * - A
     - 0.454
     - 0.323
     - 0.424
     - 9.088
   * - B
     - 0.418
     - 0.359
     - 0.415
     - 9.076
   * - D
     - 0.435
     - 0.365
     - 0.441
     - 9.127
   * - S1
     - 0.463
     - 0.366
     - 0.435
     - 9.148
   * - S2, E
     - 0.400
     - 0.365
     - 0.443
     - 9.088

The top
-------

Top trials A and D rebuilt the top with release 2.1's flow on the
partitions of trials B and D and ran sign-off's ``power``, ``slack``,
``electrical`` and ``constrained`` checks (the top then counts each
partition with the 9.296 mW of the last whole partition run in that folder,
so the block below is corrected to the trial's partition). Top trial D then
ran the flat timing, which failed its bar in ``func`` at SS::

  flat: func SS setup WNS 16.3 ps, TNS 0.0 ps, hold WNS 29.2 ps
  u_passthru.second_data_n[62] -> rebuffer11447 (BUFx2) -> channel_edge_1046 -> output1332 -> pt_out_data[62]

The same path has 44.5 ps in the top's own timing. The flat timing takes
the port budgets from the register nearest the mean clock arrival of both
levels, a ``first_data`` flop at 272.2 ps, where the top's own timing takes a
``second_side_n`` flop at 317.9 ps, and a repair buffer behind the second
register took the rest.

Top trials E to H looked for the cause on the partition of trial E. Top
trial E held the ``pt_out`` paths 20 ps tighter in the top's timing ECO
stage. The repair found no cell to change on 13 of them (register,
crossing buffer and port buffer, all held), and the flat timing fell to
6.2 ps on such a path, whose second register took its clock at 364.5 ps
against a reference at 285.7 ps; that change was taken back. Top trial F
is the released top flow on that partition. It gave the same flat path,
and the top's worst path from an SRAM fell under its floor::

  u_outer.g_sram[0] clock 307.8 ps, rd_out[27] ... u_outer.s3_map[4] clock 315.3 ps    134.7 ps (floor 148.0)
  release 2.1: SRAM clock 262.3 ps, capture clock 297.1 ps                           167.5 ps

The mean clock arrival of each group of registers in the flat timing at SS
shows the cause:

.. list-table:: Mean clock arrival in the flat timing at SS (ps)
   :header-rows: 1

   * - Registers
     - Release 2.1
     - Top trial F
   * - Top's own (6,054)
     - 327.0
     - 346.3
   * - First bus registers (576)
     - 341.3
     - 354.3
   * - Second bus registers (576)
     - 330.8
     - 357.0
   * - Partitions' (11,924 in release 2.1, 12,436 in top trial F)
     - 328.3
     - 322.9

The top's tree starts each partition's clock pin early by the latest
clock arrival that the partition's view gives, 183.1 ps in trial E against
176.5 ps in release 2.1, because the partition's own tree spread from 17 to
28 ps of skew (161.0 to 189.2 ps). The top's flops, whose mean the tree
builder put at 326.0 ps against 307.0 ps in release 2.1, then take their
clock about 23 ps after the partitions' flops, the bus's second registers
launch late against the flat timing's reference, and the top's SRAMs, hung
20 ps ahead of that later mean, stand closer to the registers behind their
reads.

Top trial G clocked the top's SRAMs 40 ps ahead of the mean instead of 20,
which rebuilt the top's tree and made both figures worse (flat -6.2 ps,
hold -7.7 ps; from the SRAMs 101.1 ps). Trial H held the partition's tree to
17 ps of skew (``-max_skew``), which brought its view to 178.7 ps and the
flat timing to +21.4 ps, with the SRAMs 40 ps ahead: the top's path from an
SRAM then had 165.5 ps, but the path into one had 66.0 ps against its floor
of 86.6 ps, and the partition drew 9.164 mW, over its goal. The release
keeps trial E's partition and the released top flow (top trial F), and
signoff/pending lists both misses.

.. list-table:: Top trials
   :header-rows: 1

   * - Trial
     - Change
     - Top setup SS (ps)
     - Block (mW)
     - Flat setup SS (ps)
     - Top's SRAM paths from / to (ps)
   * - A
     - Released top flow, partition of trial B
     - +27.1
     - 65.394
     - not run
     - not run
   * - D
     - Released top flow, partition of trial D
     - +36.9
     - 65.058
     - +16.3 (fails)
     - 155.4 / 113.7
   * - E
     - ``pt_out`` 20 ps tighter in the timing ECO, partition of trial E
     - +36.0
     - 65.580
     - +6.2 (fails)
     - 134.7 (fails) / 97.3
   * - F
     - Released top flow, partition of trial E (the release)
     - +48.4
     - 65.600
     - +6.2 (fails)
     - 134.7 (fails) / 97.5
   * - G
     - SRAMs clocked 40 ps ahead, partition of trial E
     - +37.4
     - 65.565
     - -6.2 (fails), hold -7.7
     - 101.1 (fails) / 92.0
   * - H
     - SRAMs 40 ps ahead, partition tree held to 17 ps of skew (9.164 mW)
     - +31.2
     - not run
     - +21.4
     - 165.5 / 66.0 (fails)

The top's figures are sign-off's ``slack`` and ``power`` checks; the block's
power is corrected to each trial's partition, because a partial run counts
each partition with the 9.296 mW of the last whole partition run in its
folder. The top's floors are 148.0 ps from and 86.6 ps to its SRAMs.

What trials 1 to 6 leave open
-----------------------------

Trial 6 draws 9.171 mW, 0.021 mW over the goal of 9.15 mW. From trial to
trial the clock network alone spread from 0.401 to 0.486 mW (245 to 293
buffers), more than any of these levers gave, so the levers' own figures
carry about that much uncertainty. The sign-off command's ``constrained``
check fails on the scan inputs after the gated spare flops. The top was not
rebuilt on these partitions, and ``make sram-paths`` ran on the partition
alone. With the flow of commit ``9be4825``, the top's place and clock tree
stages, run on release 2.1's netlist, views and databases, gave DEF files
equal to release 2.1's, and the floorplan check passed release 2.1's final
top. No check of the sign-off command ran beyond ``power``, ``slack`` and
``electrical`` but the timing checks named above.

The project's own checks ran on trial 6's layout and passed, and each was
seen failing on a faulty input: the floorplan check and ``make
spare-fault`` (a spare moved, resized and removed; a gate opened, a flop
clocked ahead of its gate and a gate's test enable tied low), the placement
checks (a chain ending on a gated flop), the scan chain tracer (a gated
flop's scan input tied low), the ScanDEF check (a flop dropped from a copy),
the spare map (a gate's enable on the high tie), the scan capture test with
``make capture-fault`` and ``make capture-gate-fault``, and the spare
picture (a layout without spares). The partition's capture test runs eight
patterns from these trials on, because in trial 4's layout the flop that
``make capture-fault`` chose showed its stuck scan enable in none of four.

The checks of the spare gates (in the floorplan check, ``make spare-fault``,
the placement checks, the spare map and ``make capture-gate-fault``) left
the project with the gates after trial B. The partition's eight capture
patterns stay.
