parts-1: sign-off's layout checks on the route-3 layout
=======================================================

Before the whole run, the checks that the route-3 changes could move were
run on its layout (the build of f7ff1af, with the sums renewed after the
comment-only commits), each with ``--only`` and an output folder of its own:
slack and electrical rules, routing, DRC, gate-level simulation with the
restored testbench, and power and IR drop on its workload. Each run ends in
SIGNOFF PARTIAL, which is no sign-off. Timing, routing and DRC ran side by
side from 17:06, gate-level simulation from 18:05 and power from 18:26.

::

   PASS  slack        36 of 36 items passed, 5863 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed, 5854 s
   PASS  routing      6 of 6 items passed, 4243 s
   PASS  drc          3 of 3 items passed, 4118 s
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 143840 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      6 of 6 items passed, 2148 s
   PASS  power        4 of 4 items passed, 2506 s
   PASS  ir           2 of 2 items passed, 3996 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9

.. list-table:: Worst slack on sign-off's extraction (ps)
   :header-rows: 1

   * - Check
     - whole-4 (route-2)
     - parts-1 (route-3)
   * - Setup into registers and SRAMs, functional, SS / TT / FF
     - +15.4 / +158.4 / +202.0
     - +22.1 / +166.7 / +212.8
   * - Output setup, functional, SS / TT / FF
     - +50.4 / +111.2 / +142.3
     - +57.8 / +114.9 / +146.7
   * - Setup, shift, SS / TT / FF
     - +109.6 / +301.2 / +386.5
     - +130.9 / +313.4 / +410.3
   * - Hold, SS / TT / FF
     - +24.5 / +14.4 / +8.8
     - +21.9 / +13.9 / +9.4
   * - Wire length, vias
     - 1.878 m
     - 1.878 m, 2,268,990
   * - Judged DRC markers
     - 0
     - 0
   * - Power on the workload at TT
     - 345.4 mW (seven-run workload)
     - 342.6 mW (macros 212.7, clock 46.7, leakage 4.9)
   * - Static IR drop, VDD / VSS
     - 1.18% / 1.24%
     - 1.13% / 1.20% (7.9 and 8.4 mV)

The worst functional setup at SS lies in the shared shrink unit's parameter
accumulator, and at TT and FF on the ``m_axis_tid`` output, whose slack
sign-off's figures now report as the mode's worst (whole-4's figures gave the
register paths). Every check passed, with TNS 0. The workload now ends with
the 1024-wide frame and lasts 100.7 µs. The constraint, crossing, equivalence,
placement, supply and LVS checks of the whole run were not part of these
runs.
