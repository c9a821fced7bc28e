ci-1: the landing checks from a clean clone
===========================================

The landing checks ran from a fresh clone of commit 1b65fe9 with an empty
HOME, as CI runs them. All eight steps passed in about 31 minutes. The
scratch clone had no locked limits beside it, so the lock check printed N/A
there; in CI it compares them.

::

   == signoff lock, design, bench: passed in 473 s
   == flow to placement: passed in 316 s
   == signoff early: passed in 869 s
   == equivalence: passed in 81 s
   ci: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Model tests
     - 6 s
     - 90 passed
   * - Unit tests
     - 59 s
     - passed
   * - Four-state run of the top
     - 1 s
     - no control output unknown after reset
   * - Sign-off lock, design and bench
     - 473 s
     - design and bench pass
   * - Flow to placement
     - 316 s
     - placed
   * - Floorplan and scan targets
     - 26 s
     - passed
   * - Early sign-off on the placed DEF
     - 869 s
     - placement, sdc, constrained and exceptions pass
   * - Equivalence of the placed netlist with the RTL
     - 81 s
     - equivalent

The early sign-off run is half of the time. Its slow-corner audit of about
117,000 timed endpoints runs on one core. Mutants were added to the sign-off
step after this run.
