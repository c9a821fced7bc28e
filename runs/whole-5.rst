whole-5: whole sign-off run of the route-3 layout from an emptied build
=======================================================================

The run was made from a fresh clone of 7ed2737 (the RTL of 8f00d73 and the
route-3 layout scripts), whose ``build/`` was a link to an empty folder,
alone on the machine apart from the writing of documents.

``make signoff SIGNOFF_ARGS="--release --record" SIGNOFF_WHOLE_JOBS=8``
started at 20:38. It rebuilt every stage from synthesis to the GDS merge and
the hand-off views, and ran the project's own checks, all of which passed, by
21:16. The sign-off command then stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``:
a release run compares its figures with ``runs/signoff.csv`` and cannot renew
it in the same run, so the make target failed on that step alone. The
sign-off command was then run on the same build and commit, as the make
target runs it, with twelve jobs and ``--record``
(``signoff run signoff/azolla_wdn.toml -j 12 --record --out
build/signoff/whole``), from 21:38 to 02:43 (5 hours 5 minutes).

Rebuild
-------

The clean build reproduced run route-3: the final DEF is bit for bit the
same (sha256 cd54bce3...), and so are the hand-off's LEF abstract, Liberty
at SS and FF, SPEF, netlists and SDC files (manifest checksums). The GDS,
the timing reports and the model comparisons differ in bytes only where
they hold the write date or the build's path; their figures are the same.

.. list-table:: Stage times of the rebuild, 8 threads (``runtime.txt`` of each stage)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 33 s, 2 s, 8 s, 1 s
   * - placement
     - 174 s
   * - clock tree, repair after the tree
     - 28 s, 403 s
   * - global route, detailed route, ECO, final
     - 49 s, 39 s, 48 s, 11 s
   * - GDS merge, views, timing reports
     - 288 s, 85 s, 91 s

The final DEF was written 13 minutes after the start, and the own checks
took the remaining 25 minutes, most of it the scan simulator's build
(679 s on three jobs).

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 220 s
   PASS  structure    6 of 6 items passed, 224 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 674 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 692 s
           note: 133 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        7 of 7 items passed, 698 s
           note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 846 s
           note: survivor 7 (all): rtl/wdn_lift_inv.sv:204: bit 7 of the value after 'if (step_number[f] != 16'd0) begin' inverted in 'if (step_hit[f]) begin', in the logic of u_lift_inv_3.next_upper_step_q (Yosys's $mux, pin B, bit 7 of 11)
           note: survivor 27 (all): rtl/wdn_multiply_tree.sv:36: bit 22 of 'digit[0] ? a : '0' stuck at 0, in the logic of u_destabilizer.g_lane[1].u_multiply.g_level[0].g_row[6].sum_q (Yosys's $mux, pin Y, bit 22 of 24)
           note: survivor 92 (control): rtl/wdn_lift_fwd.sv:205: u_lift_fwd_3.in_start stuck at 1 as the condition of 'if (in_start) begin', in the logic of u_lift_fwd_3.g_pairs_ll.row_q
           note: survivor 94 (control): rtl/wdn_store_arbiter.sv:79: '|write_request' stuck at 1 as the condition of 'write_above_q <= bits_above(write_pick);', in the logic of u_store_l1.g_macro[8].u_bank.u_arbiter.fast_above_q
           note: survivor 102 (control): rtl/wdn_lift_fwd.sv:350: bit 1 of a constant inverted in 'mirror_frame_q <= 2'(f);', in the logic of u_lift_fwd_1.mirror_frame_q (Yosys's $mux, pin B, bit 1 of 2)
           note: survivor 109 (control): rtl/wdn_store_write_port.sv:215: '!pending_free' stuck at 1 in 'complete && step_last && !pending_free', in the logic of u_store_l1.g_engine[3].g_write.u_port.final_held_q
   PASS  gatesim      6 of 6 items passed, 1819 s
   PASS  crossings    8 of 8 items passed, 2282 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  drc          3 of 3 items passed, 3048 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 143840 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 3153 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1142 of 166342 compare points rest on 20000 random cycles (u_shrink_23.u_core.accumulator_q[0], u_shrink_23.u_core.accumulator_q[10], u_shrink_23.u_core.accumulator_q[11] and 1139 more)
   PASS  grid         7 of 7 items passed, 4099 s
   PASS  lvs          7 of 7 items passed, 4311 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 5285 s
   PASS  power        4 of 4 items passed, 7273 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  electrical   13 of 13 items passed, 9834 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 9854 s
   PASS  slack        36 of 36 items passed, 9874 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 9874 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 12742 s
   PASS  ir           2 of 2 items passed, 13551 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 16252 s
   PASS  clocks       16 of 16 items passed, 16280 s
   PASS  sdc          21 of 21 items passed, 16281 s
   PASS  constrained  19 of 19 items passed, 16282 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  routing      6 of 6 items passed, 18389 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azolla_wdn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - Floorplan (``check-floorplan``)
     - all checks passed: frozen die 634.392 × 216.000 µm, core
       630.072 × 211.680 µm, pins, padding, reserved M6 and M7 tracks,
       16 scan chains
   * - Clock report on estimated wires (``clock-report``)
     - pass at SS and FF
   * - Timing reports on the extracted layout (``reports``)
     - no negative slack in either mode at SS, TT or FF; clock report pass
       at both corners (below)
   * - Model comparison (``handoff``)
     - both Liberty models agree with the reports in 24 figures each, within
       1.15 ps at SS and 0.77 ps at FF against the 3 ps tolerance
   * - Rule audit (``audit``)
     - clock-trunk wire off M6 and M7: 0; padded cells missing their
       padding: 0 (of 117,239); block shapes on reserved tracks: 0
   * - Scan shift simulation of the routed netlist (``scan-sim``)
     - 16 of 16 chains, 53,736 scan flops, 3,567 cycles
   * - Four-state run (``fourstate``)
     - TEST PASS
   * - Equivalence (``equivalence``)
     - placed netlist equal to the RTL (registers free) and routed netlist
       equal to the placed one (register by register), both EQUIVALENT with
       ``scan_en`` held at 0

.. list-table:: Project timing reports (``make reports``, ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - functional
     - +17.9 / +86.6 / +129.9
     - +22.8 / +14.5 / +9.6
   * - shift
     - +126.9 / +312.8 / +413.9
     - +22.8 / +14.5 / +9.6

TNS is 0 in every session. Core clock skew 40.4 ps at SS and 38.3 ps at FF,
insertion 421.3 ps at SS; SRAM clock lead 19.7 to 44.2 ps (mean 36.3) at SS
and 18.2 to 26.2 ps (mean 21.8) at FF, all on extracted wires.

Worst paths
-----------

``runs/whole-5-paths.txt`` lists the worst setup and hold path of each mode
and corner, from the project's timing reports and from sign-off's, written by
``scripts/path_excerpt.py``.

.. list-table:: Worst slack of each mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Sign-off setup / hold
     - Project reports setup / hold
   * - functional, SS
     - +22.1 / +21.9
     - +17.9 / +22.8
   * - functional, TT
     - +114.9 / +13.9
     - +86.6 / +14.5
   * - functional, FF
     - +146.7 / +9.4
     - +129.9 / +9.6
   * - shift, SS
     - +130.9 / +15.7
     - +126.9 / +22.8
   * - shift, TT
     - +313.4 / +13.9
     - +312.8 / +14.5
   * - shift, FF
     - +410.3 / +9.4
     - +413.9 / +9.6

The worst functional setup path at SS is the shared shrink unit's parameter
accumulator in sign-off and the ``m_axis_tid`` output in the project's
reports (sign-off gives that output +57.8 ps at SS); at TT and FF both give
the ``m_axis_tid`` output. The worst shift setup path is the bounded
crossing from ``ring_clk`` into the core's configuration registers. The
worst hold paths are scan shift paths into the shrink units' flops, except
sign-off's shift mode at SS, which is the ``scan_in[9]`` input port into
``u_shrink_23`` (+15.7 ps). The project's report of the same port at SS gives
+23.2 ps; both time the port against the same reference register, and the
7.5 ps between them were not traced in this run. TNS is 0 in every session
of both. Run parts-1 gave the same +15.7 ps for the shift mode
at SS, which its record and the README then summed up as +21.9 ps for both
modes; the figures here correct that.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - whole-4 (route-2 layout, bad50ad)
     - whole-5 (route-3 layout, 7ed2737)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Build
     - stages kept from earlier runs
     - every stage rebuilt from an emptied build folder
   * - Project clock report
     - fail: SRAM lead 11.4 ps at FF (floor 15 ps)
     - pass: 19.7 to 44.2 ps at SS, 18.2 to 26.2 ps at FF (extracted)
   * - Setup, functional mode, SS / TT / FF
     - +15.4 / +158.4 / +202.0 ps (registers)
     - +22.1 / +114.9 / +146.7 ps (TT and FF on the ``m_axis_tid`` output;
       registers +166.7 / +212.8 ps)
   * - Output setup, functional mode, SS
     - +50.4 ps
     - +57.8 ps
   * - Setup, shift mode, SS / TT / FF
     - +109.6 / +301.2 / +386.5 ps
     - +130.9 / +313.4 / +410.3 ps
   * - Hold, SS / TT / FF
     - +24.5 / +14.4 / +8.8 ps
     - functional +21.9, shift +15.7 / +13.9 / +9.4 ps
   * - TNS
     - 0
     - 0 in both modes at every corner
   * - Core clock skew at SS (sign-off)
     - 48.3 ps
     - 42.4 ps; latest clock slew 35.1 ps (limit 60 ps)
   * - Port register skew, core clock, functional mode, SS
     - 11.5 ps (limit 35.7 ps)
     - 13.3 ps (limit 35.7 ps)
   * - Power on the workload at TT
     - 345.4 mW (seven-run workload)
     - 342.6 mW (macros 212.7, clock 46.7, leakage 4.9) on the bench-4
       workload of 100.7 µs
   * - Static IR drop, VDD / VSS
     - 1.18% / 1.24% (8.2 and 8.7 mV)
     - 1.13% / 1.20% (7.9 and 8.4 mV)
   * - Placed logic cells, cell area
     - 226,902, 37,167.9 µm²
     - 226,955, 37,277.4 µm² (66.2% of the core with the macros)
   * - Wire, vias
     - 1.878 m
     - 1.878 m, 2,268,990 vias, 0 router violations
   * - Judged DRC markers; markers in rules not judged
     - 0; 145,570 in 13 rules
     - 0; 143,840 in 13 rules
   * - Bench, cycles of the longest run
     - seven-run testbench, 101,489
     - three-run testbench (bench-4), 141,041; 94 s of simulation
   * - Coverage, lines / branches
     - seven-run testbench (not listed here)
     - 1,987 of 1,989 / 745 of 749
   * - Mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 (one more proved equivalent) / 16 of 20, the same six
       survivors
   * - Record
     - 16 figures written
     - 16 figures written; ``runs/signoff.csv`` renewed (bench cycles
       107,651 to 141,041, setup slack, hold slack, power, cell area, wire
       length)

What the run did not judge
--------------------------

* The deck ran on 282 of the die's 1,408 windows, as sign-off draws them.
* The SRAM paths rest on a typical-only view with a 10% derate, so their
  timing, power and IR drop are estimates.
* The rtl check rests 1,142 of 166,342 compare points (the accumulators of
  the shared shrink unit) on 20,000 random cycles, as in whole-4.
* The equivalence and rtl checks compare with ``scan_en`` held at 0 and
  leave the ``scan_out`` ports out; the scan shift simulation covers them.
* The crossings check searched the functional mode only; the shift mode
  only shifts scan chains.
* LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck; no device was extracted.
* The release bars were not applied: ``--release`` cannot be combined with
  ``--record``, and the release run follows as a run of its own.

The run took 5 hours 5 minutes with twelve jobs. For most of its last three
hours the process list showed one tool at a time (the timing audits of each mode at SS
and the routing check's tiles), so more jobs would not have shortened it.
