ci-4: landing checks in three lanes
===================================

The landing checks of e2e8905 did not finish within their three hours, and
printed nothing before they were stopped, because each lane wrote to its own
log and the logs were shown only at the end. On this machine the same checks
(run ci-3) had needed about 2 h 15 min, most of it in sign-off on the routed
layout.

Cause
-----

Sign-off reads the routed layout in one timer session per mode and corner,
and runs the sessions one after another: it lets large sessions side by side
only while its memory estimate, which scales with the size of the routed
database (573 MB here), fits the machine, and at this size that leaves room
for one. A session took 13 to 16 minutes (one profiled at SS spent 10 s on
the libraries, 11 s on the database, 91 s on the parasitics and 181 s on the
first full update; the parasitics are then read and updated again). Six
sessions, the supply check's two sessions and one constraint audit a mode
(about 30 minutes each) made the step about 2 hours long.

Fix
---

* The routed layout is timed at SS and FF only, in one sign-off run for each
  mode (``-D modes=func`` and ``-D modes=shift``, which include
  ``signoff/modes-func.toml`` or ``signoff/modes-shift.toml``), beside a third
  run for macros and supplies. The three are separate processes, so their
  sessions run side by side. The whole run still takes ``modes-all`` (SS, TT
  and FF in both modes).
* A sign-off run with one mode fails its constraint check on ``scan_en``,
  which it then sees held at one value in every mode (routed-shift run:
  ``1 resets or [[inserted]] enables keep one value in every mode``). The
  per-mode runs therefore judge slack alone. The early run judges
  unconstrained endpoints, constraints that match nothing and exceptions in
  both modes on the placed layout, and the whole run on the routed one.
* The final stage now fails on a signal or clock net with two or more pins
  and no wire, which sign-off's routing check covers only in the whole run.
  It passed on the layout of run whole-1 and failed on a copy with the wire
  of net ``_001001_`` removed (``unrouted nets: 1``).
* Early sign-off and the equivalence proof run in a third lane, started by
  marks that the layout lane leaves after placement and after routing. Every
  lane prints its lines as they come, marked with the lane's name, and each
  step has a time limit. The lanes were first tried with stand-in commands,
  once passing and once each with placement and routing failing (the later
  steps are then listed as skipped, and the run fails).

Equivalence of the routed netlist
---------------------------------

The direct proof of the routed netlist against the RTL with free registers
stayed undecided on the layout of run whole-1:

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - clock gates as cells, copies allowed (run whole-1)
     - no answer after 27 minutes
   * - clock gates as enables
     - no answer after 40 minutes: registers paired by the search differed
       in random runs without any port showing it, 349 golden registers
       unknown
   * - settled mode (first ticks unseen)
     - no answer after 30 minutes, the same diagnosis
   * - reset mode, both resets named, 8 cycles
     - stopped after 23 minutes without an answer, to free memory

The proof now goes through the placed netlist: the placed netlist against the
RTL with free registers (as before), then the routed netlist against the
placed one register by register, with the clock tree's copies of each clock
gate standing for the gate. The second proof took about 2 minutes. With one
inverter of the routed netlist made a buffer, it ended without a proof
(exit 2, copies of one clock gate left without a partner), so the step
failed.

Result
------

``.ci/run`` ran from a clean clone of 16bfb9e beside the locked files, with an
empty HOME, while the whole sign-off run whole-3 used the same machine.

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - simulation
     - model tests, unit tests, four-state run
     - 4 s, 60 s, 2 s
   * - simulation
     - sign-off of lock, design, bench, coverage and mutants
     - 1,160 s
   * - layout
     - flow through placement
     - 349 s
   * - layout
     - floorplan and scan targets, outline
     - 30 s, 3 s
   * - layout
     - flow through detailed routing
     - 643 s
   * - layout
     - sign-off on the routed layout (slack in both modes at SS and FF,
       macros and supplies)
     - 2,065 s
   * - checks
     - early sign-off
     - 1,864 s
   * - checks
     - equivalence of the routed netlist (two proofs)
     - 260 s

All 11 steps passed, in 3,097 s (52 minutes). Routed slack: functional mode
setup +5.6 ps and hold +9.7 ps, shift mode setup +128.0 ps and hold +9.7 ps.
The functional figures equal those of run whole-1, so the layout built from
the clean clone is the same. The run is still over the 30-minute aim; the routed-layout step
is the longest, at two sessions a mode.

Two earlier tries were stopped. The first still had the constraint checks in
the per-mode runs, and was stopped when a separate routed-shift run showed the
``scan_en`` failure above. In the second the disk filled during the final
stage, and old build folders were removed.
