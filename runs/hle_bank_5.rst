Partition sign-off with the finished testbench
==============================================

The fifth whole run of ``hle_bank`` used the layout of the fourth, which was
rebuilt from an unchanged netlist after the scan-out buffers' supplies were
joined in placement, and the testbench in which every run passes. The RTL was
the frozen RTL with the asynchronously set reset synchronizer. The first run
on this layout failed only on the six pending rows that the testbench had
needed, because nothing failed under them any more::

  FAIL  bench        13 of 14 items passed
        fail pending/run/*: nothing fails under the pending row hle_bank:bench:run/*: remove the row

With the rows removed, the run with ``--record`` ended::

  SIGNOFF PASS hle_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - Setup slack, SS
     - +263.1 ps
     - +263.1 ps
   * - Hold slack, FF
     - +8.5 ps
     - +8.5 ps
   * - Static drop, worst rail
     - not run
     - 0.19% (1.31 mV)
   * - Power at the workload
     - not run
     - 9.0 mW, of which 7.8 mW SRAMs
   * - Lines, branches covered
     - not run
     - 97%, 100%
   * - Mutants caught, all and control
     - not run
     - 93%, 90%

The SRAMs' macro power reads 7.84 mW against the 7.6 mW that four macros at
1.9 mW give, so the Liberty copies without power groups still leave about
0.06 mW for each macro. That is within the partition's drop limit, and was
not pursued further.
