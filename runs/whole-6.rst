whole-6: whole sign-off run of the route-4 layout from an emptied build
======================================================================

The run was made from a fresh clone of 261de88 (the RTL of 3fe4d4f and the
route-4 layout scripts) whose ``build/`` was a link to an empty folder.
``make signoff SIGNOFF_ARGS=--record SIGNOFF_WHOLE_JOBS=12`` started at
00:20. It rebuilt every stage from synthesis to the GDS merge and the
hand-off views, ran the project's own checks, and started the sign-off
command at 00:56, which ended at 05:43 (4 hours 47 minutes on twelve jobs;
5 hours 23 minutes for the whole make target). The run of route-5
(its layout, own checks and trials) and the writing of documents shared the
machine from 01:10 on.

The clone stood in a folder beside the build folders, where the lock's
reference files are not found, so sign-off's lock check was not applicable
in this run. It was run alone on a second clone of 261de88 beside the
project's other checkouts (``signoff run signoff/azolla_wdn.toml --only
lock``): ``PASS lock 2 of 2 items passed``.

Rebuild
-------

The clean build reproduced run route-4: the final DEF is bit for bit the
same (sha256 5d086091...). The final DEF was written 11 minutes after the
start, and the own checks took the next 25 minutes.

.. list-table:: Stage times of the rebuild, 8 threads (``runtime.txt`` of each stage)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 43 s, 3 s, 10 s, 3 s
   * - placement
     - 171 s
   * - clock tree, repair after the tree
     - 27 s, 281 s
   * - global route, detailed route, ECO, final
     - 38 s, 39 s, 48 s, 17 s
   * - GDS merge, views, timing reports
     - 286 s, 96 s, 97 s

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - Floorplan (``check-floorplan``)
     - all checks passed
   * - Clock report after the tree's repair, estimated wires
       (``clock-report``)
     - **fails** at FF: ``FAIL SRAM lead 14.0 to 27.3 ps outside 15.0 to
       45.0 ps``; passes at SS
   * - Timing reports on the extracted layout (``reports``)
     - no negative slack in either mode at SS, TT or FF; clock report on
       extracted wires passes at both corners
   * - Model comparison (``handoff``)
     - both models agree with the reports in 24 figures each, by the port
       group comparison of this commit
   * - Rule audit (``audit``)
     - 0, 0, 0
   * - SLVT share (``vt-share``)
     - 5.23%
   * - Scan shift simulation of the routed netlist (``scan-sim``)
     - 16 of 16 chains, 53,736 scan flops, 3,567 cycles
   * - Four-state run (``fourstate``)
     - TEST PASS
   * - Equivalence (``equivalence``)
     - placed netlist equal to the RTL (registers free) and routed netlist
       equal to the placed one (register by register), both EQUIVALENT with
       ``scan_en`` held at 0

So ``make signoff`` failed on the clock report alone:
``signoff: own checks and sign-off command failed: clock-report``. The clock
report after the repair had not been run on route-4 before; run route-5
traces and mends its cause.

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (the clone's folder has no lock reference beside it, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 127 s
   PASS  design       14 of 14 items passed, 215 s
   PASS  structure    6 of 6 items passed, 256 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        8 of 8 items passed, 775 s
           note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 808 s
           note: 133 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 853 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  mutants      2 of 2 items passed, 966 s
           note: survivor 7 (all): rtl/wdn_lift_inv.sv:204: bit 7 of the value after 'if (step_number[f] != 16'd0) begin' inverted in 'if (step_hit[f]) begin', in the logic of u_lift_inv_3.next_upper_step_q (Yosys's $mux, pin B, bit 7 of 11)
           note: survivor 27 (all): rtl/wdn_multiply_tree.sv:36: bit 22 of 'digit[0] ? a : '0' stuck at 0, in the logic of u_destabilizer.g_lane[1].u_multiply.g_level[0].g_row[6].sum_q (Yosys's $mux, pin Y, bit 22 of 24)
           note: survivor 92 (control): rtl/wdn_lift_fwd.sv:205: u_lift_fwd_3.in_start stuck at 1 as the condition of 'if (in_start) begin', in the logic of u_lift_fwd_3.g_pairs_ll.row_q
           note: survivor 94 (control): rtl/wdn_store_arbiter.sv:79: '|write_request' stuck at 1 as the condition of 'write_above_q <= bits_above(write_pick);', in the logic of u_store_l1.g_macro[8].u_bank.u_arbiter.fast_above_q
           note: survivor 102 (control): rtl/wdn_lift_fwd.sv:350: bit 1 of a constant inverted in 'mirror_frame_q <= 2'(f);', in the logic of u_lift_fwd_1.mirror_frame_q (Yosys's $mux, pin B, bit 1 of 2)
           note: survivor 109 (control): rtl/wdn_store_write_port.sv:215: '!pending_free' stuck at 1 in 'complete && step_last && !pending_free', in the logic of u_store_l1.g_engine[3].g_write.u_port.final_held_q
   PASS  crossings    8 of 8 items passed, 1335 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 1614 s
   PASS  gatesim      8 of 8 items passed, 1644 s
   PASS  rtl          7 of 7 items passed, 3083 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1143 of 166342 compare points rest on 20000 random cycles (u_lift_fwd_3.g_lane[0].update_3_q[8], u_shrink_23.u_core.accumulator_q[0], u_shrink_23.u_core.accumulator_q[10] and 1140 more)
   PASS  power        4 of 4 items passed, 5040 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 6340 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 146829 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  electrical   13 of 13 items passed, 9182 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 9196 s
   PASS  slack        36 of 36 items passed, 9212 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 9212 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       7 of 7 items passed, 9593 s
   PASS  placement    4 of 4 items passed, 9625 s
   PASS  lvs          7 of 7 items passed, 10106 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 12806 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 14787 s
   PASS  clocks       16 of 16 items passed, 14790 s
   PASS  sdc          21 of 21 items passed, 14791 s
   PASS  constrained  19 of 19 items passed, 14791 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  routing      6 of 6 items passed, 17230 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_cycle=2 bench_latency_cycles=33888 bench_cycles=1.4104e+05 synth_cells=2.0219e+05 die_area_um2=1.3703e+05 core_area_um2=1.3337e+05 cell_area_um2=37145 wire_length_um=1.9015e+06 power_mw=343.05 period_ns=0.714 setup_slack_ns=0.016798 hold_slack_ns=0.008984 timed_endpoints=2.2442e+05 exceptions=16 excepted_endpoints=2702 max_delays_ns=10.714
   SIGNOFF PASS azolla_wdn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table:: Sign-off's figures on the route-4 layout
   :header-rows: 1

   * - Figure
     - parts-2 (``--only`` runs)
     - whole-6
   * - Setup, functional mode, SS / TT / FF
     - +16.8 / +191.0 / +238.8 ps
     - +16.8 / +191.0 / +238.8 ps
   * - Output setup, functional mode, SS
     - +143.3 ps
     - +143.3 ps (``m_axis_tdata[19]``)
   * - Setup, shift mode, SS / TT / FF
     - +121.7 / +317.9 / +415.0 ps
     - +121.7 / +317.9 / +415.0 ps
   * - Hold, both modes, SS / TT / FF
     - +19.3 / +14.4 / +9.0 ps
     - +19.3 / +14.4 / +9.0 ps
   * - Wire, vias; opens, shorts, rule markers
     - 1.902 m, 2,305,207; 0, 0, 0
     - 1.902 m, 2,305,207; 0, 0, 0
   * - Power on the workload at TT
     - 343.0 mW (macros 212.7, clock 47.8, leakage 4.9)
     - 343.0 mW (macros 212.7, clock 47.8, leakage 4.9)
   * - Static IR drop, VDD / VSS
     - 1.11% / 1.21%
     - 1.11% / 1.21% (7.8 and 8.4 mV)
   * - Synthesized cells (sign-off's count)
     - 202,192
     - 202,192
   * - Line and branch coverage
     - 1,988 of 1,990, 747 of 751
     - 99.9%, 99.5% (the same points uncovered)
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same six survivors
   * - DRC markers in judged rules, in rules not judged
     - 0, 146,829
     - 0, 146,829
   * - Bench, simulator time of all runs
     - 68.1 s
     - 93.7 s, on a machine that other runs shared

Every figure but the bench time equals that of run parts-2, as the layout,
the constraints and the sign-off command are the same. The record renewed
``runs/signoff.csv`` with 16 figures of this layout (cell area 37,144.9
µm², hold slack 8.98 ps, setup slack 16.80 ps, power 343.0 mW, synthesized
cells 202,192, wire 1.902 m, among others), in place of those of route-3.


What the run did not judge
--------------------------

* The lock check, for the reason above; it passed in a run of its own.
* The deck ran on 282 of the die's 1,408 windows, as sign-off draws them.
* The SRAM paths rest on a typical-only view with a 10% derate, so their
  timing, power and IR drop are estimates.
* The equivalence and rtl checks compare with ``scan_en`` held at 0 and
  leave the ``scan_out`` ports out; the scan shift simulation covers them.
* The crossings check searched the functional mode only.
* LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck; no device was extracted.
* The release bars were not applied: ``--release`` cannot be combined with
  ``--record``.
