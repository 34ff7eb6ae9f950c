Clean sign-off of both levels
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a fresh clone of commit
``de3beff`` with an empty build folder. It synthesized both levels, built
the partition and the top to GDS, ran the sign-off command on each level,
partition first, and then the project's own checks. It took 2,012 s of wall
time on 8 threads: about 2 minutes from synthesis to both GDS files, 11 for
the partition's run, 20 for the top's and half a minute for the own checks.
It ended::

  SIGNOFF PASS hle_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mullite_hle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: every level and check passed

The ``record`` check is not applicable because ``--record`` wrote the
figures to ``runs/signoff.csv`` rather than comparing them.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan, partition
     - PASS, 54.0% starting utilization of 13,708 um2 and every scan and
       pin check
   * - Floorplan, top
     - PASS, 55.4% of the hub's 15,120 um2 (target 54 +/- 1.5%), channels
       11.928 um, 1,222 bus buffers and no other cell in the channels
   * - Flat timing, func at SS and FF
     - PASS, setup +46.8 ps, hold +8.7 ps at FF
   * - Flat timing, shift at SS and FF
     - PASS, setup +8,253 ps, hold +8.7 ps at FF
   * - SLVT share
     - PASS, 0% in the partition, 0.36% at the top (137 of 37,535 cells)
   * - Scan shift simulation
     - PASS, 640 bits through each of the partition's 4 chains and the
       top's 17 chains (21 in all)
   * - Four-state reset check
     - PASS at both levels, no control output unknown after reset

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hle_bank``
     - ``mullite_hle``
   * - Setup slack, SS, func and shift
     - +262.3 ps, +9.32 ns
     - +51.1 ps, +8.25 ns
   * - Hold slack, FF, func and shift
     - +8.7 ps
     - +10.6 ps
   * - Static drop, worst rail
     - 0.19% (1.32 mV)
     - 0.60% (4.20 mV)
   * - Power at the power-virus workload
     - 9.0 mW, of which 7.85 mW SRAMs
     - 64.9 mW, partitions included
   * - Clock skew
     - 16 ps
     - 33 ps
   * - Lines and branches covered
     - 97%, 100%
     - 99%, 99%
   * - Mutants caught, all and control
     - 93%, 90%
     - 97%, 95%
   * - Placed instances (logic, repair, clock)
     - 12,203
     - 37,526 own, 86,338 with the partitions

The drop across the hierarchy is 0.60% + 0.19% = 0.79% at the power-virus
power, or 0.99% at 1.25 times that power, against 3%. The pictures in
``doc/images`` were drawn from this run with ``make ir-maps`` and ``make
bank-picture top-picture``.

Not run
-------

``make signoff`` does not build the hand-off views, and it ran without
``--release``. Both were run afterwards on the same build and are recorded
in the Releases document, section Release 1.0.
