ci-9: landing checks on the route-4 sources
===========================================

``.ci/run`` ran from a clean clone of 123bc5f (the ERROR_FLAGS mend, the
``flags`` testbench run, the router marker check in the ECO stage, the
strict rule audit and the SLVT check) with an empty HOME, from 21:38 to
22:07, while sign-off's DRC run of parts-2 shared the machine. It rebuilt the
layout from synthesis, and the final DEF was bit-identical to that of run
route-4 (sha256 5d086091...). All 13 steps passed in 1,705 s (28 minutes).

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - simulation
     - model tests, unit tests, four-state run
     - 5 s, 65 s, 1 s
   * - simulation
     - ``signoff-quick`` (lock not applicable in a clone, design, bench with
       four runs, coverage, mutants)
     - 961 s
   * - layout
     - flow through placement, floorplan and scan targets, outline
     - 281 s, 31 s, 3 s
   * - layout
     - flow through detailed routing (router markers 0 after detailed
       routing and after the ECO)
     - 748 s
   * - layout
     - threshold share (new step, SLVT 5.23%)
     - 7 s
   * - layout
     - timing of the routed layout, equivalence of the routed netlist
     - 127 s, 114 s
   * - checks
     - early sign-off on the placed layout
     - 1,139 s
   * - routed
     - sign-off's macro and supply checks on the routed layout
     - 624 s

The run is still set by the early sign-off run and, behind the routed
layout, by the macro and supply checks. The new threshold share step adds
7 s to the layout lane.
