Top sign-off on the frozen RTL
==============================

The fourth whole run of ``mullite_hle`` read the layout rebuilt from the
frozen RTL, with the mover's early bubble and the asynchronously set reset
synchronizer, after the partition had passed its own whole run. It ended::

  SIGNOFF OPEN mullite_hle (not signed off): 27 passed; open: routing, lvs

Timing, the clock tree, electrical limits, power, drop, DRC, the bench and
its gate simulations, coverage, mutants and the levels check all passed.
Flat timing across the hierarchy (``make flat-timing``) passed in both modes
at SS and FF, with setup +28.1 ps and hold +4.4 ps as the worst in func.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (earlier RTL)
     - Fourth run
   * - Setup slack, SS
     - +35.1 ps
     - +28.8 ps
   * - Hold slack
     - +6.3 ps
     - +4.4 ps
   * - Slew limit
     - 33 pins over
     - met
   * - Router markers
     - 22
     - 7
   * - Shorts
     - 3
     - 1
   * - Static drop, worst rail
     - 0.90%
     - 0.88%

What stays open is the router's markers and one short where the top's wires
meet the partitions' pin edges facing the hub. The partitions' own M5 and M6
wires come within 61 nm of that edge, so the top's wires to the pins there
have no room for the spacing rules. The cause lies in the partition's
routing, which would have to keep a margin free of its own wires along its
pin edge, and that would need a new partition layout and a new top layout.
It was not attempted in this run.

Mutant survivors
----------------

The CI run of the lock, design, bench, mutant and coverage checks on this
RTL caught 28 of 30 mutants overall and 17 of 20 in control logic, within the
bars, and left these survivors, which have no better test yet::

  survivor 0 (all): rtl/hle_mover_queue.sv:156: u_mover.u_queue.mark_entry[1] stuck at 0
  survivor 11 (all): rtl/hle_bank.sv:222: bit 5 of a constant inverted in '(zero_row | key_zero) ? '0 : cmd_value'
  survivor 98 (control): rtl/hle_reset_sync.sv:15: u_reset_sync.meta stuck at 0
  survivor 99 (control): rtl/hle_inner_hash.sv:132: bit 0 of a constant inverted in 'if (rst) begin'
  survivor 111 (control): rtl/hle_ahb.sv:225: u_ahb.xfer_table stuck at 1 in 'finish_read & xfer_table'

Survivor 11 writes a nonzero value into a row that is cleared by a zero key,
which no probe reads back, and survivor 98 shortens the release of the reset
by one edge. The others need directed cases of the stale rule, of a reset in
the cycle of an update's probe, and of a word-1 read after a counter read.
