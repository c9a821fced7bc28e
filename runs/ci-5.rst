ci-5: landing checks of the route-2 layout under load
=====================================================

``.ci/run`` ran from a clean clone of a4b0f7b (the layout of run route-2) with
an empty HOME, from 08:10 to 09:20, while the whole sign-off run whole-4 (eight
jobs) and a testbench study (sign-off with two jobs) shared the machine.
Memory stood at 38 of 47 GB for much of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Model tests
     - 4 s
     - passed
   * - Unit tests
     - 72 s
     - passed
   * - Four-state run of the top
     - 1 s
     - passed
   * - ``signoff-quick`` (lock, design, bench, coverage, mutants)
     - 1,521 s
     - passed
   * - Flow through placement
     - 501 s
     - passed
   * - Floorplan and scan targets, outline
     - 33 s, 3 s
     - passed
   * - Flow through detailed routing
     - 1,078 s
     - passed, no router violation
   * - Sign-off on the routed layout
     - 2,603 s
     - passed, slack 12 of 12 items in each mode at SS and FF
   * - Early sign-off on the placed layout
     - 2,400 s
     - failed: stopped at its 40-minute limit
   * - Equivalence of the routed netlist
     - 142 s
     - passed

The run took 70 minutes and ended with 10 of 11 steps passed. The early run
had judged the taps and was in the constraint audits of the shift mode when
it was stopped; in ci-4 it had needed 31 minutes. Started again by itself in
the same clone after the landing checks had ended (still beside whole-4), it
passed in 1,785 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 60 s
   ...
   early rc=0 in 1785 s

The early step now has 55 minutes (257d80b). The load came from this
session's other runs; the landing checks themselves have the machine alone.
