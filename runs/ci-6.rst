ci-6: landing checks with the three-run testbench
=================================================

``.ci/run`` ran from a clean clone of 8babde5 (the route-2 layout, the early
step's 55-minute limit and the three-run testbench) with an empty HOME, from
11:21 to 12:20, while the whole sign-off run whole-4 shared the machine in its
timing, supply and routing checks.

.. list-table::
   :header-rows: 1

   * - Step
     - ci-5
     - ci-6
   * - Model tests
     - 4 s
     - 6 s
   * - Unit tests
     - 72 s
     - 76 s
   * - Four-state run of the top
     - 1 s
     - 3 s
   * - ``signoff-quick`` (lock, design, bench, coverage, mutants)
     - 1,521 s
     - 1,050 s
   * - Flow through placement
     - 501 s
     - 335 s
   * - Floorplan and scan targets, outline
     - 33 s, 3 s
     - 25 s, 4 s
   * - Flow through detailed routing
     - 1,078 s
     - 673 s
   * - Sign-off on the routed layout
     - 2,603 s
     - 2,486 s
   * - Early sign-off on the placed layout
     - stopped at 2,400 s
     - 2,183 s
   * - Equivalence of the routed netlist
     - 142 s
     - 118 s
   * - Whole run
     - 70 min, 10 of 11 passed
     - 59 min, 11 of 11 passed

The shorter testbench took a third off the simulation lane, which is no
longer the longest. The run is still set by the layout lane, whose sign-off
on the routed layout (two timing sessions a mode, one at a time) takes about
41 minutes beside another run; the 30-minute aim is not met.
