whole-1: first whole sign-off run of the routed layout
======================================================

The layout was built by ``make gds`` and ``make views`` at commit a3a2e59 (the
RTL of 8f00d73), from synthesis to the merged GDS, and the whole sign-off run
was started on it with three jobs (``signoff run signoff/azolla_wdn.toml -j 3
--out build/signoff/whole``) at 19:04. The project's own checks ran beside it.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells and registers
     - 201,970 and 53,736
   * - Placed logic cells in the routed layout
     - 224,107 (RVT 178,095, LVT 24,739, SLVT 21,273), 36 macros
   * - Die and core
     - 634.392 × 216.000 µm, 630.072 × 211.680 µm
   * - Global route
     - no overfull gcell edge
   * - Router violations
     - 0
   * - ECO stage
     - 392 cells added, 43 resized, 857 nets rerouted; setup +9.9 ps at SS
       and hold +9.8 ps at FF on the flow's own extraction
   * - Stage times on 8 threads
     - synthesis 34 s, placement 161 s, clock tree 52 s, repair 111 s,
       global route 53 s, detailed route 41 s, ECO 45 s, final 13 s, GDS
       merge 253 s, views 110 s

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report at SS
     - skew 48.8 ps, insertion 438.0 ps, SRAM lead 19.9 to 38.6 ps, worst
       clock-pin slew under 60 ps: pass
   * - Clock report at FF
     - skew 38.8 ps, insertion 278.5 ps, SRAM lead 13.3 to 34.8 ps: fail on
       the 15 ps floor of the lead
   * - Hold buffers on SRAM inputs
     - 84 on 48 of 4,968 pins
   * - Rule audit
     - clock-trunk wire off M6 and M7: 3; unpadded cells: 0 of 117,328;
       shapes on reserved tracks: 0
   * - Scan shift simulation of the routed netlist
     - 16 of 16 chains pass, 53,736 flops
   * - Equivalence of the routed netlist (project job)
     - no answer after 27 minutes, 15,095 compare points undecided
   * - Hand-off views
     - written, and the views agree

.. code-block:: text

   clock-trunk wire off M6-M7: 3  (2 wire segments, 3.522 um, and 1 vias beyond 0.50 um of a pin of the net)
       net clk: 0.567 um on M4 at (316.617 0.048)
       net clk: 2.955 um on M3 at (316.620 0.051)
       net clk: VIA34 at (316.629 0.060)
   padded cells missing their padding: 0  (117328 cells with 5 or more signal pins, ...)
   block shapes on reserved tracks: 0  (M6 0, M7 0, 0 of them on the track's own wire)

Sign-off run
------------

Checks that had ended when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 120 s
   PASS  design       14 of 14 items passed, 225 s
   PASS  structure    6 of 6 items passed, 241 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 836 s
   PASS  bench        11 of 11 items passed, 1455 s
   FAIL  crossings    5 of 6 items passed, 2108 s
   PASS  coverage     3 of 3 items passed, 2179 s
   PASS  rtl          7 of 7 items passed, 3896 s
   PASS  grid         7 of 7 items passed, 4221 s
   PASS  lvs          7 of 7 items passed, 4901 s
   PASS  gatesim      14 of 14 items passed, 7512 s
   PASS  macros       7 of 7 items passed, 7743 s

Coverage was 99.9% of lines and 99.5% of branches. The RTL check proved all
but 1,145 of 166,342 compare points and ran the rest over 20,000 random
cycles. Every testbench run passed on the synthesized and the routed netlist from three
random starts and from all ones (gatesim). LVS traced the GDS's metal and vias to the cells' pins (the kit has no
LVS deck) and took the macros as their LEF pins.

The crossings check found three crossings without an entry: the two reset
pins into their synchronizers, and ``u_config_cdc.status_baseline``, which is
loaded with the status snapshot and read under the same synchronized request.
All three were listed in ``signoff/azolla_wdn.toml`` after the run; the check
has not been run again.

Timing of the functional mode at SS, from the run's timer:

.. code-block:: text

   max setup    +5.6 ps   u_store_l1.g_engine[7].g_read.u_port.address_q[9]$_DFFE_PP_/D
   max output   +104.4 ps m_axis_tid
   min hold     +21.0 ps  u_shrink_hl1.core_parent_q[11]$_DFF_P_/SI
   min output   +109.5 ps m_axis_tdata[51]

Timing of the functional mode at FF:

.. code-block:: text

   max setup    +209.5 ps u_store_l3.g_engine[9].g_read.u_port.current_q[8]$_DFFE_PP_/D
   max output   +187.9 ps m_axis_tuser
   min hold     +9.7 ps   u_store_l1.g_engine[9].g_read.u_port.current_q[43]$_DFFE_PP_/SI
   min output   +50.2 ps  m_axis_tdata[27]

The run was stopped at 21:20, after 2 hours 16 minutes, so that the landing
checks could finish. By then the drc check had finished 42 of the kit deck's
282 windows (about 15 hours at that rate), the routing check had not started
its tiles, the power check had not finished the workload's power, and the ir
check and the timer's shift-mode corners had not run. Those checks are not
judged by this run and stand in ``signoff/pending`` as not concluded. The
verdict line was not reached.

At most 29 GB of the 47 GB were in use while this run, the landing checks and
the scan simulation ran together.
