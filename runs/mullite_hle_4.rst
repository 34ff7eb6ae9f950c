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
