whole-7: whole sign-off run of the route-5 layout from an emptied build
=======================================================================

The run was made from a fresh clone of b4f8798 (the RTL of 3fe4d4f and the
route-5 layout scripts) beside the project's other checkouts, whose
``build/`` was a link to an empty folder. ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_WHOLE_JOBS=12`` started at 08:01. It rebuilt
every stage from synthesis to the GDS merge and the hand-off views, ran the
project's own checks, and started the sign-off command at 08:32, which ended
at 11:58 (3 hours 27 minutes on twelve jobs; 3 hours 58 minutes for the
whole make target). No other run shared the machine.

An earlier start of the same run, on the same commit, was stopped with the
machine about an hour in, during the sign-off command's first checks; its
rebuild gave the same final DEF, and its own checks gave the same results
as this run.

Rebuild
-------

The clean build reproduced run route-5: the final DEF is bit for bit the
same (sha256 b652e040...). The final DEF was written 8 minutes after the
start, and the own checks took the next 22 minutes.

.. list-table:: Stage times of the rebuild, 8 threads (``runtime.txt`` of each stage)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 25 s, 2 s, 5 s, 1 s
   * - placement
     - 110 s
   * - clock tree, repair after the tree
     - 22 s, 225 s
   * - global route, detailed route, ECO, final
     - 35 s, 23 s, 35 s, 8 s
   * - GDS merge, views, timing reports
     - 235 s, 65 s, 88 s

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - Floorplan (``check-floorplan``)
     - all checks passed
   * - Router markers (detailed-route and ECO stages, ``markers.txt``)
     - 0 after detailed routing, 0 after the ECO's reroute
   * - Clock report after the tree's repair, estimated wires
       (``clock-report``)
     - passes at SS (skew 31.5 ps, insertion 418.9 ps, SRAM lead 26.5 to
       40.5 ps) and at FF (skew 24.8 ps, insertion 265.9 ps, SRAM lead 17.4
       to 24.4 ps)
   * - Timing reports on the extracted layout (``reports``)
     - no negative slack in either mode at SS, TT or FF: functional setup
       +12.3, +183.3 and +222.4 ps, shift setup +116.3, +283.2 and +378.0
       ps, hold +24.0, +15.2 and +10.0 ps; clock report on extracted wires
       passes at both corners
   * - Model comparison (``handoff``)
     - both models agree with the block's own timing pin by pin, 24 figures
       each, every pin within 1.55 ps at SS and 0.89 ps at FF
   * - Rule audit (``audit``)
     - 0, 0, 0; pin access 46,016 wires and vias, the farthest 0.492 µm from
       its pin
   * - SLVT share (``vt-share``)
     - 5.22% (11,876 of 227,326 logic instances)
   * - Scan shift simulation of the routed netlist (``scan-sim``)
     - 16 of 16 chains, 53,736 scan flops, 3,567 cycles
   * - Four-state run (``fourstate``)
     - TEST PASS
   * - Equivalence (``equivalence``)
     - placed netlist equal to the RTL (registers free) and routed netlist
       equal to the placed one (register by register), both EQUIVALENT with
       ``scan_en`` held at 0

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 100 s
   PASS  design       14 of 14 items passed, 188 s
   PASS  structure    6 of 6 items passed, 195 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        8 of 8 items passed, 550 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 568 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  placement    4 of 4 items passed, 634 s
   PASS  coverage     3 of 3 items passed, 672 s
           note: 133 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 722 s
           note: survivor 7 (all): rtl/wdn_lift_inv.sv:204: bit 7 of the value after 'if (step_number[f] != 16'd0) begin' inverted in 'if (step_hit[f]) begin', in the logic of u_lift_inv_3.next_upper_step_q (Yosys's $mux, pin B, bit 7 of 11)
           note: survivor 27 (all): rtl/wdn_multiply_tree.sv:36: bit 22 of 'digit[0] ? a : '0' stuck at 0, in the logic of u_destabilizer.g_lane[1].u_multiply.g_level[0].g_row[6].sum_q (Yosys's $mux, pin Y, bit 22 of 24)
           note: survivor 92 (control): rtl/wdn_lift_fwd.sv:205: u_lift_fwd_3.in_start stuck at 1 as the condition of 'if (in_start) begin', in the logic of u_lift_fwd_3.g_pairs_ll.row_q
           note: survivor 94 (control): rtl/wdn_store_arbiter.sv:79: '|write_request' stuck at 1 as the condition of 'write_above_q <= bits_above(write_pick);', in the logic of u_store_l1.g_macro[8].u_bank.u_arbiter.fast_above_q
           note: survivor 102 (control): rtl/wdn_lift_fwd.sv:350: bit 1 of a constant inverted in 'mirror_frame_q <= 2'(f);', in the logic of u_lift_fwd_1.mirror_frame_q (Yosys's $mux, pin B, bit 1 of 2)
           note: survivor 109 (control): rtl/wdn_store_write_port.sv:215: '!pending_free' stuck at 1 in 'complete && step_last && !pending_free', in the logic of u_store_l1.g_engine[3].g_write.u_port.final_held_q
   PASS  gatesim      8 of 8 items passed, 1205 s
   PASS  rtl          7 of 7 items passed, 2154 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1147 of 166342 compare points rest on 20000 random cycles (u_lift_fwd_3.g_lane[0].update_3_q[8], u_shrink_23.u_core.accumulator_q[0], u_shrink_23.u_core.accumulator_q[10] and 1144 more)
   PASS  drc          3 of 3 items passed, 2164 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 142958 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  crossings    8 of 8 items passed, 3118 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 5442 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 5638 s
   PASS  power        4 of 4 items passed, 6385 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  electrical   13 of 13 items passed, 7144 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 7154 s
   PASS  slack        36 of 36 items passed, 7172 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 7172 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       7 of 7 items passed, 7593 s
   PASS  exceptions   3 of 3 items passed, 10376 s
   PASS  clocks       16 of 16 items passed, 10378 s
   PASS  sdc          21 of 21 items passed, 10378 s
   PASS  constrained  19 of 19 items passed, 10379 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  ir           2 of 2 items passed, 10685 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  routing      6 of 6 items passed, 12394 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_cycle=2 bench_latency_cycles=33888 bench_cycles=1.4104e+05 synth_cells=2.0219e+05 die_area_um2=1.3703e+05 core_area_um2=1.3337e+05 cell_area_um2=37142 wire_length_um=1.8751e+06 power_mw=343.07 period_ns=0.714 setup_slack_ns=0.018007 hold_slack_ns=0.009802 timed_endpoints=2.2442e+05 exceptions=16 excepted_endpoints=2702 max_delays_ns=10.714
   SIGNOFF PASS azolla_wdn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table:: Sign-off's figures on the route-5 layout, beside those of run whole-6 on route-4
   :header-rows: 1

   * - Figure
     - whole-6 (route-4)
     - whole-7 (route-5)
   * - Setup, functional mode, SS / TT / FF
     - +16.8 / +191.0 / +238.8 ps
     - +18.0 / +179.3 / +248.9 ps (at SS and TT the level-one HH shrink's
       parent product into its parent square; at FF an SRAM read of the
       level-one store)
   * - Output setup, functional mode, SS
     - +143.3 ps
     - +144.9 ps (``m_axis_tdata[0]``)
   * - Setup, shift mode, SS / TT / FF
     - +121.7 / +317.9 / +415.0 ps
     - +120.4 / +294.4 / +389.3 ps (the bounded crossing from ``ring_clk``
       into the core)
   * - Hold, both modes, SS / TT / FF
     - +19.3 / +14.4 / +9.0 ps
     - +21.2 / +15.1 / +9.8 ps
   * - Wire, vias; opens, shorts, rule markers
     - 1.902 m, 2,305,207; 0, 0, 0
     - 1.875 m, 2,216,653; 0, 0, 0
   * - Power on the workload at TT
     - 343.0 mW (macros 212.7, clock 47.8, leakage 4.9)
     - 343.1 mW (macros 212.7, clock 47.7, leakage 4.9)
   * - Static IR drop, VDD / VSS
     - 1.11% / 1.21% (7.8 and 8.4 mV)
     - 1.08% / 1.26% (7.6 and 8.8 mV, at the clock trunk's tap buffers
       ``clock_trunk_4_15`` and ``clock_trunk_4_8``)
   * - Synthesized cells (sign-off's count)
     - 202,192
     - 202,192
   * - Placed cells, cell area
     - 227,326, 37,144.9 µm²
     - 227,326, 37,141.7 µm²
   * - Line and branch coverage
     - 1,988 of 1,990, 747 of 751
     - 1,988 of 1,990, 747 of 751 (the same points uncovered)
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same six survivors
   * - DRC markers in judged rules, in rules not judged
     - 0, 146,829
     - 0, 142,958
   * - Bench, simulator time of all runs
     - 93.7 s, on a machine that other runs shared
     - 81.0 s

The RTL, synthesis and placement are those of route-4, so the synthesized
cells, coverage and mutants are the same; the layout differs from the clock
tree on. The record renewed ``runs/signoff.csv`` with the 16 figures of this
layout (cell area 37,141.7 µm², hold slack 9.80 ps, setup slack 18.01 ps,
power 343.1 mW, wire 1.875 m, among others), in place of those of route-4.

Sign-off's figures agree with the project's own reports on route-5 (run
route-5) within a few picoseconds: functional setup +12.3, +183.3 and +222.4
ps there, hold +24.0, +15.2 and +10.0 ps, and 106.1 ps of output slack in the
hand-off reports, which time the output delay from another reference
arrival (integration notes, Port budgets).

What the run did not judge
--------------------------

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
