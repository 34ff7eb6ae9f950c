Partition sign-off: first whole runs
=====================================

The first two whole runs of ``signoff run signoff/hle_bank.toml`` judged the
layout of the third clock tree run (see the record of the clock tree). Every
check of the layout passed: placement, macros, grid, routing, drc, lvs,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
corners. The checks that need the bench did not.

First run
---------

The partition is tested where it stands, in the top's bench, and that bench
also needs the model of the top's 256 x 64 SRAM. It was missing from the
partition's bench files, so the bench did not build::

    ERROR bench        0 of 1 items passed, 54 s
            error run: the bench does not build: %Error-MODMISSING: rtl/hle_sram_256x64.sv:17:3:
            Cannot find file containing module: 'fakeram_256x64'

The same error stopped coverage, mutants, gatesim, power and ir. The check
record failed because ``runs/signoff.csv`` had no row for the partition.

Second run
----------

With the SRAM model among the bench files and ``--record`` given, the bench
builds, and ``runs/signoff.csv`` holds the run's figures. Every test of the
bench now fails on the RTL itself, at its first AHB table write::

    FAIL  bench        0 of 10 items passed, 458 s
            fail run/test=workload: BENCH FAIL, after: ERROR at 267.083 ns, clk 283:
            AHB write of 00001000 to 600c gave ERROR

The fault is in the RTL or the bench, not in the layout, and gatesim fails in
the same way on both netlists. Power and ir need a passing workload, so the
partition's static drop was not measured by sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +284.4 ps
   * - Hold slack, func and shift, FF
     - +9.0 ps
   * - Clock skew, port skew
     - 15.4 ps, 6.1 ps
   * - Largest clock slew
     - 25.7 ps
   * - Router and drc violations
     - 0 and 0
   * - Cell area, macro area
     - 2,004 um2, 5,618 um2

Note that paths through the SRAMs rest on their typical-only timing view
with a 10% derate, so their slack is an estimate.
