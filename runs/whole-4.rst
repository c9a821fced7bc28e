whole-4: whole sign-off run of the route-2 layout
=================================================

The whole sign-off run was made on the layout of run route-2 (commit bad50ad,
the RTL of 8f00d73), in both modes at SS, TT and FF, with eight jobs and
``--record``, from 08:01 to 13:24
(``signoff run signoff/azolla_wdn.toml -j 8 --record --out build/signoff/whole``).
The landing checks of runs ci-5 and ci-6 and a testbench study shared the
machine for much of it, which made it about 50 minutes longer than whole-3.
The testbench was still the seven-run one; the three-run testbench that
replaced it (8babde5) is judged in the runs listed at the end.

The verdict::

   PASS  electrical   13 of 13 items passed, 12361 s
   PASS  slack        36 of 36 items passed, 12414 s
   PASS  drc          3 of 3 items passed, 5857 s
           note: 145570 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 19154 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azolla_wdn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - whole-3
     - whole-4
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS, 28 checks
   * - electrical
     - fail: 12 ports without a buffer
     - pass, 13 items
   * - drc (judged rules)
     - open: 110 markers of V7.M7.EN.1
     - pass, 0 markers on the 282 windows drawn
   * - Markers in rules that stock blocks break too (not judged)
     - 143,841 in 14 rules
     - 145,570 in 13 rules
   * - Setup, functional mode, SS / TT / FF
     - +5.6 / +158.6 / +187.9 ps
     - +15.4 / +158.4 / +202.0 ps
   * - Setup, shift mode, SS / TT / FF
     - +128.0 / +308.3 / +404.1 ps
     - +109.6 / +301.2 / +386.5 ps
   * - Hold, both modes, SS / TT / FF
     - +21.0 / +15.0 / +9.7 ps
     - +24.5 / +14.4 / +8.8 ps
   * - Core clock skew at SS (sign-off)
     - 48.8 ps
     - 48.3 ps
   * - Port register skew, core clock, functional mode
     - pass
     - 11.5 ps at SS (limit 35.7 ps)
   * - Power on the workload at TT
     - 337 mW
     - 345.4 mW (macros 212.7, clock 47.5, leakage 4.9)
   * - Static IR drop, VDD / VSS
     - 1.20% / 1.26%
     - 1.18% / 1.24% (8.2 and 8.7 mV)
   * - Placed cells, wire
     - 224,107 cells, 1.87 m
     - 226,902 cells (SLVT 11,377, 5.0%), 1.878 m
   * - Record
     - error: no runs/signoff.csv
     - 16 figures written

The worst setup path at SS is inside the shared level-two and level-three
shrink unit, from the window register to a square's partial product; the
worst hold path at FF is a scan shift path in the level-one store. The
output ports meet the 355 ps budget with 50.4 ps to spare at SS.

What the run did not judge
--------------------------

* The deck ran on 282 of the die's 1,408 windows, as sign-off draws them.
* The SRAM paths rest on a typical-only view with a 10% derate, so their
  timing and power are estimates.
* The rtl check rests the accumulators of the shared shrink unit on random
  cycles, as in whole-3.
* The bench, coverage, mutants and gatesim checks ran the seven-run
  testbench. The three-run testbench passed bench, coverage and mutants in
  the landing checks of run ci-6, and was judged on the same layout after
  this run, in two runs of its own (below).

The project's own checks on the same layout: floorplan check, rule audit
(0, 0, 0), scan shift simulation of the routed netlist (16 of 16 chains),
four-state run and the equivalence proofs (run ci-6) pass. The clock report
fails on the SRAM clock lead at FF (11.4 ps against its 15 ps floor), which
stays in ``signoff/pending``. The design is therefore not signed off.

The three-run testbench on the same layout
------------------------------------------

Two partial runs followed with the testbench of 8babde5 and the same layout:

* ``signoff run ... --only gatesim -j 6 --out build/signoff/gatesim3``: the
  three runs pass on the synthesized and the routed netlist from every start
  (``PASS gatesim 6 of 6 items passed, 2023 s``).
* ``signoff run ... --only bench,power --record -j 6 --out
  build/signoff/rerecord``: bench 7 of 7 items, power 4 of 4 items, and the
  renewed figures in ``runs/signoff.csv``. The workload run now starts with
  both resets, so ``bench_cycles`` rose from 101,489 to 107,651, and the
  power on its activity is 343.5 mW against 345.4 mW. The bench runs took
  87 s together there, beside the gate-level run; sign-off notes that as
  over its 40 s guidance.
