Testbench and reference model for the stash high-water marks
============================================================

The stash high-water mark ECO adds four read-only registers at 0x0150 to
0x015C, one for each partition (Interface, section Register map). Release
1.2's testbench and reference model stay as they are. Their changes for the
ECO are ``eco/stash_mark/tb.patch`` and ``eco/stash_mark/model.patch``, which
``make stash-mark-sources`` applies together with the RTL patch to the copy
in ``build/stash_mark/src``. The expected values come from the interface and
the reference model.

Reference model
---------------

The model keeps one mark for each partition. After every stash write it
raises the mark to the number of valid entries, if that is higher. A
cuckoo walk's reserve entry is valid while it holds the victim, so a walk
that ends in a slot raises the mark one above the occupancy before and after
it. An update that the bench only plans and then takes back restores the
mark. The clock reset clears the marks, and a map clear lowers the occupancy
and leaves them.

Testbench
---------

Every mark read checks that bits [31:4] are zero, that the value is never
above the model's mark (which runs ahead of the engine during traffic), and
that it is never below an occupancy or a mark of the same partition that was
read earlier since the clock reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Mark checks
   * - every run
     - The register check after each phase reads the four occupancies and
       the four marks and compares them exactly with the model.
   * - ``ahb``
     - The unmapped-address probe moves from 0x0150 to 0x0160, the first word
       past the marks. Writes to 0x0150 and 0x015C must end with ERROR, and
       so must reads of 0x0154 of every size but a word.
   * - ``random``, both seeds
     - The background reader also reads an occupancy and then the mark of
       the same partition while traffic runs (31 and 33 pairs).
   * - ``marks`` (new)
     - Zero marks after reset. A one-row map fills the stash of partition 2
       up to 15 entries, reading its occupancy and mark after each insert,
       and the next insert must end with FULL. Partitions 0, 1 and 3 stop
       at 5, 10 and 3 entries. Seven deletes in partition 2 and a map clear
       empty the stashes while the marks stay. The stashes are refilled to
       9, 10, 6 and 2 entries, with 13 occupancy and mark pairs read while
       partition 0 fills. A walk that ends in a slot in partition 1 raises
       its mark from 10 to 11. Writes to the marks end with ERROR and
       change nothing, and ``hresetn`` keeps them. With ``rst_n`` low for
       40 cycles, a mark read in the reset and two in the clear end with
       ERROR, and the marks read zero after it.

Results
-------

The ``ahb`` run, with each bench on each RTL (``tb/run.sh ahb`` in a copy of
the sources, seed 1):

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Testbench and model
     - RTL
     - ``ahb`` run
   * - release 1.2
     - patched
     - fails, 1 error: "read of an unmapped address at 0150 gave OKAY,
       expected ERROR"
   * - patched
     - release 1.2
     - fails, 20 errors: "stash mark 0 read gave ERROR", for each mark at
       each of the five register checks
   * - patched
     - patched
     - passes

``signoff run signoff/mullite_hle_stash_mark.toml --only
lock,design,bench,coverage -j 6 --out build/signoff/marks_bench`` passed all
four checks. All eleven runs passed in 1.81 s of simulation, of which the
``marks`` run took 0.13 s (7 us simulated).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Bar
   * - Line coverage
     - 99.23 % (1287 of 1297)
     - 90 %
   * - Branch coverage
     - 98.88 % (440 of 445)
     - 90 %
   * - Mutants, all modules
     - 29 of 30
     - 85 %
   * - Mutants, control logic
     - 19 of 20
     - 70 %

The mutant figures come from ``signoff run
signoff/mullite_hle_stash_mark.toml --only mutants -j 6 --out
build/signoff/marks_mutants``. The two survivors are mutants 11 and 99 of
release 1.2, neither of which a port can observe (run record "Testbench
cases for the top's mutant survivors and reset crossings"). None of the 50
drawn mutants lies in the lines that the RTL patch adds, so the new logic was
also changed by hand in a copy of the patched RTL, each change selected by a
plusarg, and the eleven sign-off runs were repeated on each:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Runs that fail
   * - Mark without the clock reset
     - ``reset_clk``, ``reset_both``, ``marks``
   * - Mark loaded whenever it differs from the occupancy
     - 9 of 11, ``marks`` among them
   * - Mark loaded in every cycle
     - 9 of 11, ``marks`` among them
   * - Compare inverted
     - all 11
   * - Bit 3 of the loaded value stuck at 0
     - ``workload``, ``updates``, ``random`` seed 2, ``marks``
   * - Bit 0 of the loaded value stuck at 1
     - 8 of 11
   * - Partition 1 loads partition 0's occupancy
     - 9 of 11
   * - 0x0154 returns partition 0's mark
     - 8 of 11
   * - Bit 4 of the data read at 0x0150 set
     - all 11
   * - Register range ends at 0x0158
     - all 11
   * - Register range ends at 0x0160
     - ``ahb`` (the probe at 0x0160)

The patched ``tb/run.sh`` passed all seventeen of its runs on the patched
RTL, and its model self-test passed.

Interface points
----------------

A read in the first cycles after the clear still ends with ERROR, because
the ready flag reaches the ``hclk`` side some cycles after the clear ends.
The ``marks`` run polls STATUS[0] before it reads a mark after a reset. The
mark counts a walk's reserve entry, which follows from the stash's contents
during a walk, and the engine agrees with the model on it.

Not run
-------

* Gate-level simulation and every sign-off check other than lock, design,
  bench, coverage and mutants were not run on the ECO.
* The one-cycle lag of a mark behind its occupancy is not seen at any port,
  and no run checks it.
* Every run used one ``hclk`` phase, and the random runs only seeds 1 and 2.
