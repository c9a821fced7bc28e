whole-3: whole sign-off run of the routed layout in both modes
==============================================================

The whole sign-off run was made on the layout of run whole-1 (built at
a3a2e59 from the RTL of 8f00d73, and the same layout that run ci-4 rebuilt
from a clean clone of 16bfb9e), with the configuration of 16bfb9e: both modes
at SS, TT and FF. It was started with eight jobs at 02:04
(``signoff run signoff/azolla_wdn.toml -j 8 --out build/signoff/whole``).

Run whole-2, started the same way at 00:48, was killed by the kernel at
01:37 for want of memory: sign-off's own process had grown to 19.5 GB while
two equivalence experiments and two routed-layout sign-off runs took another
20 GB. At this size a whole run must have the machine to itself, apart from
runs of a few GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, bench, coverage, placement,
       gatesim, mutants, rtl, grid, crossings, parasitics, macros, corners,
       lvs, exceptions, clocks, sdc, constrained
     - pass
   * - slack
     - pass, 36 items. Functional mode setup +5.6 ps at SS, +158.6 ps at TT,
       +187.9 ps at FF; shift mode setup +128.0, +308.3 and +404.1 ps; hold
       +21.0 ps at SS, +15.0 ps at TT and +9.7 ps at FF in both modes
   * - power
     - 0.337 W on the workload at TT; judged items pass, and the check fails
       only on the pending row it no longer needs
   * - ir
     - VDD 1.20% (8.4 mV), VSS 1.26% (8.8 mV) against 3%; judged items pass,
       and the check fails only on its unneeded pending row
   * - drc
     - open: V7.M7.EN.1, 110 markers (below)
   * - electrical
     - fail: 12 ports without a buffer (below)
   * - antenna, rebuilt, frozen
     - N/A: the kit has no antenna rules, no view is listed as rebuilt, and
       nothing is frozen
   * - routing
     - pass on every judged item (the router's check over the layout's
       tiles at two tile sizes), and fails only on its unneeded pending row
   * - record
     - error: ``runs/signoff.csv`` has no row for the block, since the run
       was made without ``--record``

The equiv check compared with ``scan_en`` at 0 and without the scan outputs.
The rtl check rests 1,145 of 166,342 compare points (the accumulators of the
shared shrinkage unit) on 20,000 random cycles, not on a proof. Paths through
the SRAMs are estimates, since their timing view is typical only.

Misses
------

From the run's report::

   OPEN  drc          3 of 4 items passed, 8210 s
           fail rule/V7.M7.EN.1: 110 of 'Min. enclosure of V7 by M7 on at least
           two opposite sides : 11nm' at (315.73, 2.63) in azolla_wdn, (311.38,
           2.63) in azolla_wdn, (307.28, 8.00) in azolla_wdn and 107 more
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 143841 markers lie in 14 rules that stock blocks break too, and
           are not judged
   FAIL  electrical   12 of 13 items passed, 8545 s
           fail port_buffers: 12 ports meet logic with no buffer or pad
           between: ring_rst_n, rst_n, s_axis_tid, s_axis_tlast, s_axis_tuser
           and 7 more
   FAIL  ir           2 of 3 items passed, 12692 s
           fail pending/*: nothing fails under the pending row azolla_wdn:ir:
           remove the row

drc
   The deck ran on 282 of the die's 1,408 windows. The one judged rule that
   fails is V7.M7.EN.1 (enclosure of V7 by M7 on two opposite sides,
   11 nm): 110 markers, all in the grid's V7 arrays at the lower edges of
   the two lowest M8 straps and the upper edges of the two highest
   (y = 2.63, 8.00, 208.48 and 213.85 µm). Sign-off does not judge another
   143,841 markers in 14 rules that stock blocks break too. Of those, the
   via-width rules come from the power grid's wide straps (V4 in the
   0.12 µm M5 straps, the M3 pads of the rail-to-M5 stacks), and in V5.M6
   and V7.M8 from every via on a horizontal wire, because the deck checks
   the vertical edges there, where its V3.M4 rule checks the horizontal
   ones. LIG.S.4-5, M1.S.2 and most GCUT.AUX.1 markers lie inside the scan
   flops (SDFHx1 to SDFHx3), and GATE.S.1 inside OA332x1 and AO332x1.
   These counts come from the run's window reports and a placement lookup,
   not from sign-off.

electrical
   12 ports meet logic with no buffer between: ``ring_rst_n``, ``rst_n``,
   ``s_axis_tid``, ``s_axis_tlast``, ``s_axis_tuser`` and 7 more. The flow
   places no port buffers; the other ports have one only where repair put
   it.

power, ir and routing
   Every judged item passed, so their pending rows are removed.

record
   Needs a row in ``runs/signoff.csv`` from a whole run made with
   ``--record``; listed as pending until the next whole run.

The run ended at 06:38 after 4 h 34 min with the verdict line::

   SIGNOFF FAIL azolla_wdn (not signed off): 23 passed; failed: routing, power,
   ir, electrical, record; open: drc; not applicable: frozen, antenna,
   rebuilt, levels, faults

Routing, power and ir failed only on the pending rows that this list carried
from run whole-1, which are now removed.

Next
----

* Port buffers on every input and output in the placement stage.
* The grid's V7 arrays kept off the ends of the M7 straps.
* Narrow M5 straps and fixed via stacks, so that the via-width rules that
  are not judged today hold too.
