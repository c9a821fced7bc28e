route-4: layout of the ERROR_FLAGS mend, with the restored layout checks
========================================================================

The status crossing now compares the first snapshot after a core reset with
zero, so that start and input errors counted before it set ERROR_FLAGS. That
is a change of ``rtl/wdn_config_cdc.sv`` alone, but it changes synthesis, so
the whole layout was rebuilt from synthesis with ``make final`` in the build
folder of this session (17 minutes to the final DEF, while other runs shared
the machine). The same build also carries three checks that were restored
around the layout:

* the ECO stage now fails, like the detailed-route stage, on a router marker
  that ``signoff/pending`` does not list, and both write their count to
  ``markers.txt``
* the rule audit no longer takes a wire between two close pins of a trunk net
  as pin access
* ``make vt-share`` holds the SLVT share of the final DEF to 25% of the logic
  instances

No setting of the flow changed, so the layout differs from route-3 only
through the netlist. Every stage ran clean: no overflow after global routing
and no router marker after detailed routing or after the ECO's reroute.

Checks on bad inputs
--------------------

Each of the three checks was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Router markers (``flow/router_markers.tcl``)
     - a router report with two markers and an empty pending list
     - ``eco: 2 router violations that pending_empty does not list``; the
       same report with a ``router_markers`` row passes
   * - Rule audit, trunk wire
     - the route-3 final DEF with 1.4 um of M3 added to
       ``clock_sram_pad_34_0_out`` between its two stacked pad buffers
     - ``clock-trunk wire off M6-M7: 1`` and ``rule audit: FAIL``; the audit
       before this change passed it as one wire between two pins
   * - SLVT share (``scripts/vt_share.py``)
     - the placed DEF with a limit of 5%; a copy cut inside its components;
       a LEF list without the RVT and LVT cells
     - ``FAIL: SLVT 5.66 % of logic instances, above 5.0 %``;
       ``108290 components read, 234086 declared``;
       ``master TAPCELL_ASAP7_75t_R is in no LEF``

The released layout (route-3, rebuilt bit for bit at the start of this
session) gives 0 trunk wire off M6 and M7 under the strict audit too. Its
stacked SRAM clock pads are joined over M6 and M7 (for example
``clock_sram_pad_34_0_out``: a via stack from each pin, 0.51 um of M7 and
0.36 um of M6), so the old exception passed no wire there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Placed logic cells in the final DEF
     - 226,955
     - 227,388
   * - Logic cell area
     - 37,277 µm²
     - 37,145 µm²
   * - SLVT share of the final DEF (``make vt-share``)
     - 7.99% (18,123)
     - 5.23% (11,884)
   * - ECO: cells added, resized; nets rerouted
     - 481, 60; 1,071
     - 441, 121; 1,062
   * - Router markers after detailed routing, after the ECO
     - 0, 0
     - 0, 0
   * - Setup, functional mode, SS, own extraction, before and after the ECO
     - +22.4, +22.4 ps
     - +10.6, +10.6 ps
   * - Hold, before and after the ECO
     - +9.5, +9.6 ps
     - +8.4, +9.6 ps
   * - Rule audit (trunk wire, padding, reserved tracks), strict
     - 0, 0, 0
     - 0, 0, 0
   * - Core skew at SS, FF on extracted wires (``make reports``)
     - 40.4, 38.3 ps
     - 37.3, 27.0 ps
   * - Insertion at SS, FF
     - 421.3, 268 ps
     - 419.3, 264.7 ps
   * - SRAM clock lead at SS
     - 19.7 to 44.2 ps
     - 27.8 to 44.4 ps
   * - SRAM clock lead at FF
     - 18.2 to 26.2 ps
     - 17.6 to 27.1 ps

The route-3 figures of the final DEF (cells, area, SLVT, audit, ECO) were
read on its rebuild in this session, and its clock figures are those of its
own record.

Timing of the project's reports (``make reports``) on route-4, in ps, with
TNS 0 in every session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - functional
     - +10.6 / +175.8 / +220.1
     - +19.1 / +15.1 / +9.6
   * - shift
     - +111.3 / +312.4 / +411.9
     - +19.1 / +15.1 / +9.6

The worst functional setup path at SS runs inside the HL level-one shrinkage
unit, from ``u_shrink_hl1.u_core.low_low_q[2]`` to its
``accumulator_q[13]`` (arrival 1027.2 ps, required 1037.8 ps), and the worst
at FF ends on the ``m_axis_tid`` output. The worst hold at FF is between two
registers of the second forward lifting stage.

Other project checks on the same layout: floorplan and scan targets pass,
the clock report on extracted wires (``make reports``) passes at SS and FF,
the hand-off model comparison passes, the scan shift simulation passes on 16
of 16 chains (53,736 flops), the four-state run passes, and the routed
netlist is proved equal to the RTL.

Not run here
------------

The whole sign-off run of this layout is run whole-6, a later run from a
clean checkout. The clock report on the repair stage's estimated wires
(``make clock-report``) was not run here; run whole-6 ran it on this layout,
and it fails at FF (SRAM lead 14.0 ps against the 15 ps floor). Sign-off's
checks were run on it in parts with ``--only`` (run parts-2).
