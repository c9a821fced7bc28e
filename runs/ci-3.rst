ci-3: landing checks with the flow through routing
==================================================

``.ci/run`` ran from a clean clone of e13d590 beside the locked files, with an
empty HOME, while the whole sign-off run whole-1 used three jobs on the same
machine. The simulation lane and the layout lane ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Model tests
     - passed
     - 7 s
   * - Unit tests
     - passed
     - 84 s
   * - Four-state run of the top
     - passed
     - 1 s
   * - Sign-off of lock, design, bench, coverage and mutants
     - passed
     - 1,055 s
   * - Flow through detailed routing
     - passed
     - 819 s
   * - Floorplan and scan targets
     - passed
     - 21 s
   * - Outline
     - passed
     - 2 s
   * - Early sign-off
     - passed
     - 920 s
   * - Sign-off on the routed layout
     - functional mode at SS and FF and shift mode at FF timed with no
       negative slack (shift hold +9.7 ps, scan_out hold +46.3 ps); the
       shift mode at SS and TT still running after 43 minutes when this
       record was written
     - over 2,280 s
   * - Equivalence of the placed netlist
     - not reached in this run; the same step on the layout of run whole-1
       passed (equivalent, registers free, scan_en held at 0)
     - 105 s outside the run

The routed-layout step is the longest: the timer runs each mode and corner for
about 20 minutes on one thread at this size. The run is over the 30-minute aim
of the landing checks.
