ci-7: landing checks with the project's own routed timing
=========================================================

``.ci/run`` ran from a clean clone of 0523028 (the route-3 layout, the
restored testbench comparisons and the new unit cases) with an empty HOME,
alone on the machine, from 16:29 to 17:03. It rebuilt the layout from
synthesis, and the final DEF was bit-identical to that of run route-3.

The routed-layout step of ci-6 timed each mode at SS and FF with sign-off's
timer, 41 minutes of a 59-minute run, all of which the whole run repeats.
It is replaced by the project's own reports on the flow's extraction (both
modes at SS, TT and FF, failing on negative slack that ``signoff/pending``
does not list), which take under two minutes. Sign-off's macro and supply
checks of the routed layout keep a lane of their own, the equivalence proof
follows the reports in the layout lane, and the early run takes four jobs
instead of two.

.. list-table::
   :header-rows: 1

   * - Step
     - ci-6
     - ci-7
   * - Model tests, unit tests, four-state run
     - 6 s, 76 s, 3 s
     - 5 s, 73 s, 1 s
   * - ``signoff-quick`` (lock, design, bench, coverage, mutants)
     - 1,050 s
     - 1,030 s
   * - Flow through placement
     - 335 s
     - 289 s
   * - Floorplan and scan targets, outline
     - 25 s, 4 s
     - 27 s, 2 s
   * - Flow through detailed routing
     - 673 s
     - 897 s
   * - Timing of the routed layout
     - 2,486 s (sign-off, two modes at SS and FF, macros and supplies)
     - 101 s (own reports, two modes at SS, TT and FF)
   * - Sign-off of macros and supplies on the routed layout
     - (in the step above)
     - 808 s, in its own lane
   * - Equivalence of the routed netlist
     - 118 s
     - 114 s
   * - Early sign-off on the placed layout
     - 2,183 s (two jobs)
     - 1,250 s (four jobs)
   * - Whole run
     - 59 min, 11 of 11 passed
     - 34 min, 12 of 12 passed

The run is now set by the early sign-off run (from 5 to 26 minutes) and the
macro and supply checks on the routed layout (from 20 to 34 minutes), both
sign-off's own time. ci-6 shared the machine with a whole sign-off run, and
ci-7 did not, so part of the gain is load. The routing stages took longer
than in ci-6 because the repair stage now chooses the SRAM clock feeds
(about 4 minutes). The 30-minute aim is missed by 4 minutes.

Run ci-8 repeated the landing checks from a clean clone of 78a297c, after the
style pass and the records that followed, again alone on the machine: 12 of
12 steps passed in 1,737 s (29 minutes), with the early run at 1,052 s, the
macro and supply checks at 750 s and the flow through detailed routing at
684 s. The final DEF was again identical to that of route-3.
