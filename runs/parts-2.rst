parts-2: sign-off's checks on the route-4 layout, in parts
==========================================================

Sign-off's checks were run on the route-4 layout (the build of this session,
whose sources are those of the commits that introduce the ERROR_FLAGS mend
and the restored layout checks) in eight ``--only`` runs, each with an
output folder of its own under ``build/signoff/``. Every run ends in SIGNOFF
PARTIAL, which is no sign-off: the whole run of this layout has not been
made. The runs started between 18:53 and 22:17, side by side with the
project's own checks, and ended by 22:54. The six survivor notes of the
mutant check are left out below; the verification document lists the
survivors.

Three runs started at 18:53 and 18:57 (routing and antenna, DRC and LVS,
and the logic group) were killed by the kernel's out-of-memory killer between 19:01
and 19:14, when eight sign-off runs, the scan simulator's build and a second
layout build shared the 47 GB of the machine. They were run again one after
another once memory was free; the figures below come from the runs that
completed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 231 s
   PASS  bench        8 of 8 items passed, 1499 s
           note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 923 s
   PASS  mutants      2 of 2 items passed, 2673 s
   ERROR goals        2 of 3 items passed, 0 s
   PASS  gatesim      8 of 8 items passed, 2360 s
   PASS  power        4 of 4 items passed, 2762 s
   PASS  ir           2 of 2 items passed, 4123 s
   PASS  slack        36 of 36 items passed, 6460 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed, 6453 s
   PASS  parasitics   3 of 3 items passed, 6504 s
   PASS  corners      11 of 11 items passed, 6506 s
   PASS  routing      6 of 6 items passed, 4950 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 863 s
   PASS  size         2 of 2 items passed, 120 s
   PASS  structure    6 of 6 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 416 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    8 of 8 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 2491 s
           note: not a full proof: 1143 of 166342 compare points rest on 20000 random cycles
   PASS  placement    4 of 4 items passed, 1030 s
   PASS  macros       7 of 7 items passed, 1035 s
   PASS  grid         7 of 7 items passed, 1002 s
   PASS  clocks       16 of 16 items passed, 10567 s
   PASS  sdc          21 of 21 items passed, 10567 s
   PASS  constrained  19 of 19 items passed, 10568 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 10561 s
   PASS  drc          3 of 3 items passed, 2035 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 146829 markers lie in 13 rules that stock blocks break too, and are not judged

The DRC and LVS checks first ran together with two jobs. LVS passed there,
and the DRC check was run again alone with eleven jobs, which passed first;
the first run was then stopped. The figures of the other checks come from
their own runs.

The goals check failed in the run of lock, design, bench, coverage and
mutants only because that run measures no layout figure: its die area item
reads ``this run measured no figure die_area_um2``, while the throughput
(2 pixels a cycle) and latency (33,888 cycles) items passed. The whole run
measures all three. The checks frozen, rebuilt, levels, faults and record
were not run; record compares with ``runs/signoff.csv``, which holds the
route-3 figures of whole-5.

Figures
-------

.. list-table:: Sign-off figures (ps unless stated)
   :header-rows: 1

   * - Figure
     - whole-5 (route-3)
     - parts-2 (route-4)
   * - Setup into registers, functional, SS / TT / FF
     - +22.1 / +166.7 / +212.8
     - +16.8 / +191.0 / +238.8
   * - Output setup, functional, SS / TT / FF
     - +57.8 / +114.9 / +146.7
     - +143.3 / +211.0 / +248.7
   * - Setup, shift, SS / TT / FF
     - +130.9 / +313.4 / +410.3
     - +121.7 / +317.9 / +415.0
   * - Hold, functional, SS / TT / FF
     - +21.9 / +13.9 / +9.4
     - +19.3 / +14.4 / +9.0
   * - Hold, shift, SS
     - +15.7
     - +19.3
   * - Wire length, vias
     - 1.878 m, 2,268,990
     - 1.902 m, 2,305,207
   * - Power on the workload at TT
     - 342.6 mW
     - 343.0 mW (macros 212.7, clock 47.8, leakage 4.9)
   * - Static IR drop, VDD / VSS
     - 1.13% / 1.20%
     - 1.11% / 1.21% (7.8 and 8.4 mV)
   * - Line and branch coverage
     - 1,987 of 1,989, 745 of 749
     - 1,988 of 1,990, 747 of 751
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - DRC markers in judged rules, in rules not judged
     - 0, 143,840
     - 0, 146,829
   * - Bench, simulator time of all runs
     - 94 s (three runs)
     - 68.1 s (four runs)

The worst functional setup at SS now lies in the destabilizer's gain
product (``u_destabilizer.gain[2]`` to a partial sum of lane 1's multiplier),
and the worst output at SS has 143.3 ps, against 57.8 ps on route-3. Part of
that is the output path itself: the timing model's latest clock to output of
``m_axis_*`` at SS fell from 634.3 ps on route-3 to 564.5 ps. The rest was
not traced. The worst hold at FF is the same shift between two registers of
the second forward lifting stage that the project's reports give (+9.0 ps
here, +9.6 ps there). The shift-mode hold at
SS on ``scan_in[9]``, which was the worst hold of route-3 at SS, is no
longer the worst.

The gate-level simulation passed every run, the new ``flags`` run included,
on the synthesized and the final netlist from three random starts and from
all ones. The crossing check passed with the entries of the status crossing
unchanged.
