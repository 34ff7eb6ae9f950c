Scan capture test time
======================

The scan capture test (``make scan-capture``) simulates each level's final
netlist twice. The first run loads the four patterns through the chains,
captures and unloads them, and writes the state after each load. The second
run sets that state with every SE pin forced to 0 and captures again. In the
clean sign-off of release 1.2 (runs/release_1_2.rst) the test took 8.2
minutes, nearly all of it in the top's first run. In a clean ``make signoff``
on another machine of the same kind, the top's first run was stopped by the
1,800 s time-out after all four patterns had loaded and captured, and the
simulator had twice noted that it started the run anew without its threads
after an internal fault (the note is quoted in tools/README.rst). A second
try alone timed out at 1,802 s.

Cause
-----

The second run clocks the loaded state into each flip-flop through forces on
the net ``int_fwire_d`` inside the cell model, on the ``CLK`` pin and on the
set and reset nets. ``scripts/capture_bench.py`` wrote those forces into
``capture_access.svh`` beside the tasks that both runs use, so the first run
compiled them too, although it never executes them. A force on a net inside
a cell model slows the simulation of the whole netlist. The partition's first
run, compiled with one group of the file's forces at a time, gave these times
on one thread, with the same state files in every case:

.. list-table:: Partition's first run by the forces compiled into it
   :header-rows: 1
   :widths: 60 20 20

   * - Forces compiled in
     - Statements
     - Wall time
   * - None
     - 0
     - 0.94 s
   * - ``SE`` pins of the scan flip-flops and clock gates
     - 3,000
     - 1.03 s
   * - ``CLK`` pins
     - 2,977
     - 1.34 s
   * - ``int_fwire_d`` of one flip-flop
     - 1
     - 22.98 s
   * - ``int_fwire_d`` of every flip-flop
     - 2,977
     - 27.29 s
   * - All, as before
     - 8,954
     - 26.91 s

The shift cycles took all of that time. Writing a state file took under
0.1 s at either level. At the top, with 6.4 times as many flip-flops, a
pattern took 55 s to 140 s instead of about half a second.

Every restart note came from a first run of the top compiled with the forces
on ``int_fwire_d``. Two of the five such runs whose logs are at hand logged
one note each: the release build's own run, after pattern 0, and the before
run below, 515 s in and during pattern 3. That run then printed nothing more
until the time-out at 1,805 s, where each earlier pattern had taken 56 s to
140 s. The other three ran without a note, one to its end after 386 s and
two until time-outs at 600 s and 1,200 s (these two with one helper thread).
No run without the forces has shown a note. It therefore comes with the slow
mode, at no fixed point, and it turns a run of about ten minutes into one
past the time-out.

Fix
---

``scripts/capture_bench.py`` now writes the state-setting tasks (the flip-flop
forces and releases, the forces on every SE pin and the SRAM writes) into
``capture_set.svh``. The testbench includes that file only when it is
compiled with ``CAPTURE_SECOND_RUN``, which the rule gives the second run
alone, and it stops with an error when ``+run`` does not match the way it was
compiled. Patterns, comparisons (a), (b) and (c) and the PASS and FAIL lines
are unchanged. The top's first run wrote the same four state files,
``outputs.txt``, ``unloaded.txt`` and ``load.txt``, byte for byte, as a
before run that finished, and so did the partition's.

The rule now prints each run's exit status and wall time, echoes every
restart note with a ``capture:`` prefix, and counts the notes in the line of
each run and in the summary line of ``make scan-capture``::

  capture: mullite_hle, first run ended with exit 0 after 2.6 s and 0 restarts of the simulator
  capture: mullite_hle, second run ended with exit 0 after 3.1 s and 0 restarts of the simulator
  scan-capture: every level passed, 0 restarts of the simulator

A run that the time-out stops says so on a line of its own. The echo and the
count were checked with a wrapper that printed two notes into each run of the
partition (4 counted), and the time-out line with ``CAPTURE_TIMEOUT=1`` at
the top, which failed the level as it should.

``CAPTURE_TIMEOUT`` went from 1,800 s to 60 s per run. The slowest run
measured after the fix took 3.4 s, so 60 s leaves more than a factor of 15
for a busy machine, and a run that falls back into a slow mode now fails
within a minute. The simulator's helper threads are
capped at ``SIM_THREADS`` too. The before run, which had no cap, kept 6.3
cores busy on average on 2 threads.

Results
-------

The before figures are the release-1.2 build run with the rule's own
commands, 2 threads and no cap on helper threads, on a machine shared with
other jobs (load average 3 to 18 on 15 cores). The after figures are three
calls of ``make scan-capture`` on 2 threads and one run of each level with
progress lines added to a copy of the testbench. Each pattern covers its
shift, capture window and state file.

.. list-table:: Wall time by level and step
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Step
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - First run, compile and elaboration
     - 0.2 s
     - 0.1 s
     - 1.2 s
     - 0.5 s
   * - Pattern 0
     - 3.6 s
     - 0.1 s
     - 55.9 s
     - 0.7 s
   * - Pattern 1
     - 3.2 s
     - 0.1 s
     - 139.5 s
     - 0.4 s
   * - Pattern 2
     - 5.4 s
     - 0.1 s
     - 80.8 s
     - 0.3 s
   * - Pattern 3
     - 7.9 s
     - 0.1 s
     - not finished
     - 0.3 s
   * - Last unload and result files
     - 3.7 s
     - under 0.1 s
     - not reached
     - 0.3 s
   * - First run in all
     - 24.2 s
     - 0.5 to 0.6 s
     - stopped at 1,805 s
     - 2.5 to 2.7 s
   * - Second run, compile and elaboration
     - 0.2 s
     - 0.3 s
     - 2.2 s
     - 1.6 s
   * - Second run, setting one state
     - under 0.1 s
     - under 0.1 s
     - 0.1 to 1.0 s
     - 0.1 to 0.6 s
   * - Second run in all
     - 0.4 s
     - 0.5 s
     - 4.2 s
     - 3.1 to 3.4 s
   * - ``make scan-capture``
     -
     -
     -
     - 7.4 to 7.6 s

The top's second run could not follow the stopped first run, so its before
figures come from a separate run on the states of a finished first run. The
whole ``make scan-capture`` took 11.4 s when it also traced the chains and
wrote the test data again. ``make capture-fault`` still fails the capture
test on the faulty copies with the figures of release 1.2::

  capture-fault: PASS, cmd_lk_valid$_SDFF_PP0_ with SE tied to 1 passes the shift test and fails the capture test on (b) with 2 of 11908
  capture-fault: PASS, u_passthru.pt_out_data[86]$_DFF_P_ with SE tied to 1 passes the shift test and fails the capture test on (b) with 3 of 76364 (c) with 36 of 84

It took 2.5 s for the partition and 10.0 s for the top. ``make scan-sim
xcheck`` passed at both levels with the capped helper threads.

Commands
--------

Before, in the release-1.2 build with the scripts of that release, each run
of the rule's recipe wrapped in ``/usr/bin/time -v``, with every output line
stamped with the seconds since its start::

  $(SIM_NETLIST) --top scan_capture_tb [+define+TOP_LEVEL] +incdir+DIR FILES test/scan_capture_tb.sv +run=load +state=DIR
  $(SIM_NETLIST) --top scan_capture_tb [+define+TOP_LEVEL] +incdir+DIR FILES test/scan_capture_tb.sv +run=capture +state=DIR

After::

  make scan-capture
  make scan-sim xcheck
  make capture-fault CAPTURE_FAULT_LEVEL=hle_bank
  make capture-fault CAPTURE_FAULT_LEVEL=mullite_hle

Not run
-------

No whole ``make signoff`` ran with the fix, and the other machine's case was
not repeated there. The figures come from one machine shared with other jobs,
so the before times scatter (a pattern of the top took 81 s in one run and
334 s in another). The simulator's compiled mode, more threads, and running
the levels or patterns side by side were not tried, because each run now
takes a few seconds. Only the default four patterns and seed 1 ran.
