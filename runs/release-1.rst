release-1: release run of release 1.0
=====================================

The release run was made on commit 2b66663, in the clone and build folder of
run whole-5. The commits between 7ed2737, on which whole-5 rebuilt every
stage from an emptied build folder, and 2b66663 change the README, the
floorplan, integration and specification documents, the run records
(``runs/``, with ``runs/signoff.csv`` renewed by whole-5) and add
``scripts/path_excerpt.py``, which lists the worst paths of the timing
reports for the records and which no make target runs. None of them is an
input of a stage, so every stage of the build stayed as whole-5 left it, and
whole-5 serves as the ``make signoff`` run of this commit: SIGNOFF PASS and
every project check passing on the same layout.

``signoff run signoff/azolla_wdn.toml --release -j 12 --out
build/signoff/release`` ran from 03:25 to 09:41 (6 hours 15 minutes), alone on the
machine apart from the writing of documents and the reading of reports.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 162 s
   PASS  design       14 of 14 items passed, 265 s
   PASS  structure    6 of 6 items passed, 312 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 872 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 901 s
           note: 133 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        7 of 7 items passed, 901 s
           note: the runs took 163 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  gatesim      6 of 6 items passed, 2523 s
   PASS  rtl          7 of 7 items passed, 3702 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1142 of 166342 compare points rest on 20000 random cycles (u_shrink_23.u_core.accumulator_q[0], u_shrink_23.u_core.accumulator_q[10], u_shrink_23.u_core.accumulator_q[11] and 1139 more)
   PASS  crossings    8 of 8 items passed, 8000 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  power        4 of 4 items passed, 9353 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 9656 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 9706 s
   PASS  drc          3 of 3 items passed, 10747 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 143840 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  electrical   13 of 13 items passed, 13845 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 13869 s
   PASS  slack        36 of 36 items passed, 13891 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 13894 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 16905 s
   PASS  exceptions   3 of 3 items passed, 19327 s
   PASS  clocks       16 of 16 items passed, 19336 s
   PASS  sdc          21 of 21 items passed, 19337 s
   PASS  constrained  19 of 19 items passed, 19337 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  ir           2 of 2 items passed, 20192 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  macros       7 of 7 items passed, 20358 s
   PASS  routing      6 of 6 items passed, 22508 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS azolla_wdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against the record
--------------------------

A release run compares its figures with ``runs/signoff.csv`` (written by
whole-5) and fails on a difference beyond 2% or on anything open.

The record check passed 18 of 18 items: every figure of the record was
measured, none is missing from it, and each agrees with it: bench cycles
141,041, latency 33,888 cycles, 2 pixels a cycle, 201,934 synthesized
cells, cell area 37,277.4 µm², die 137,028.7 µm², core 133,373.6 µm², wire
1.878 m, power 342.6 mW, setup slack +22.1 ps, hold slack +9.4 ps, 224,422
timed endpoints, 16 exceptions on 2,702 endpoints. The figures are those of
whole-5 to the last digit, as the build is the same. The bench runs took
163 s of simulation here against 94 s in whole-5, since the simulations
shared the machine with the run's other early checks; their cycle counts are
the same.

Worst slack of each mode and corner
-----------------------------------

The worst paths are the same as in whole-5, path for path
(``runs/whole-5-paths.txt``, sign-off's part), checked by writing the
excerpt again from this run's setup and hold reports.

.. list-table:: Sign-off's worst slack (ps); TNS is 0 in every session
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - functional
     - +22.1 / +114.9 / +146.7
     - +21.9 / +13.9 / +9.4
   * - shift
     - +130.9 / +313.4 / +410.3
     - +15.7 / +13.9 / +9.4

Core clock skew 42.4 ps at SS, latest clock slew 35.1 ps; sign-off's core
clock arrival 378.0 ps at SS and 240.5 ps at FF. Static IR drop 1.13% on VDD
(7.89 mV) and 1.20% on VSS (8.42 mV), on 342.6 mW (macros 212.7 mW, clock
46.7 mW, leakage 4.9 mW).

Hold at SS in the shift mode
----------------------------

Sign-off's worst hold path in the shift mode at SS is the ``scan_in[9]``
port into ``u_shrink_23.core_window_q[12]``, and the project's report of the
same path gives 7.5 ps more slack (whole-5). Traced during this run from
whole-5's reports of both:

* Both take the input delay from the register whose clock arrival is the
  mean of the core clock, which each timer finds on its own parasitics:
  sign-off picks a flop of ``u_shrink_23`` (0.350 ns), the project's report
  one of ``u_shrink_hh1`` (0.341 ns). The arrival at the scan input is
  nearly the same in both (0.428 and 0.427 ns), because the long wire from
  the input buffer is 7 ps slower in the project's report.
* The capture clock of ``u_shrink_23`` arrives 9.1 ps later in sign-off
  (0.392 against 0.383 ns). Most of it lies in the trunk buffers
  ``clock_trunk_1_1`` (+5.4 ps) and ``clock_trunk_2_2`` (+2.6 ps), whose
  nets carry about 10% more capacitance in sign-off's extraction
  (``clock_trunk_1_1_out``: 19.0 fF against 17.3 fF in the flow's SPEF).

The two extractions read the same rules file, but are made by different
programs (the layout tool's and the one that sign-off runs) and differ in
their segments and coupling. The project's reports are therefore a few
picoseconds optimistic on hold paths whose capture clock runs on long trunk
nets; sign-off's figure is the one judged. Where the extractions part was
not traced further.

Before and after
----------------

The release run against whole-4, the last whole run before the closure
work (route-2 layout, commit bad50ad).

.. list-table::
   :header-rows: 1

   * - Check or figure
     - whole-4 (route-2, bad50ad)
     - release-1 (route-3, 2b66663)
   * - Verdict
     - SIGNOFF PASS, 28 checks, ``--record``
     - SIGNOFF PASS, 29 checks with ``--release`` (record compared, 18 of
       18 items)
   * - Project checks on the same layout
     - clock report fails: SRAM lead 11.4 ps at FF (floor 15 ps)
     - all pass (whole-5): SRAM lead 19.7 to 44.2 ps at SS and 18.2 to
       26.2 ps at FF
   * - ``signoff/pending``
     - the SRAM clock lead at FF
     - empty
   * - Setup, functional mode, SS / TT / FF
     - +15.4 / +158.4 / +202.0 ps
     - +22.1 / +114.9 / +146.7 ps (TT and FF on the ``m_axis_tid``
       output)
   * - Setup, shift mode, SS / TT / FF
     - +109.6 / +301.2 / +386.5 ps
     - +130.9 / +313.4 / +410.3 ps
   * - Hold, SS / TT / FF
     - +24.5 / +14.4 / +8.8 ps
     - functional +21.9, shift +15.7 / +13.9 / +9.4 ps
   * - Core clock skew at SS
     - 48.3 ps
     - 42.4 ps
   * - Power on the workload at TT
     - 345.4 mW (seven-run workload)
     - 342.6 mW (three-run workload)
   * - Static IR drop, VDD / VSS
     - 1.18% / 1.24%
     - 1.13% / 1.20%
   * - Placed cells, cell area
     - 226,902, 37,167.9 µm²
     - 226,955, 37,277.4 µm²
   * - Wire, vias
     - 1.878 m
     - 1.878 m, 2,268,990 vias
   * - Judged DRC markers; markers not judged
     - 0; 145,570 in 13 rules
     - 0; 143,840 in 13 rules
   * - Bench, longest run
     - seven-run testbench, 101,489 cycles
     - three-run testbench, 141,041 cycles
   * - Coverage, lines / branches
     - (not listed in whole-4)
     - 99.9% / 99.5%
   * - Mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20, the same six survivors, each failed by a unit
       case (verification document)

What the run did not judge
--------------------------

* The deck ran on the windows that sign-off draws, not on the whole die.
* The SRAM paths rest on a typical-only view with a 10% derate, so their
  timing, power and IR drop are estimates.
* The rtl check rests 1,142 of 166,342 compare points (the accumulators of
  the shared shrink unit) on 20,000 random cycles.
* The equivalence and rtl checks compare with ``scan_en`` held at 0 and
  leave the ``scan_out`` ports out; the project's scan shift simulation of
  whole-5 covers them.
* LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck; no device was extracted.
