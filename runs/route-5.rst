route-5: SRAM clock feeds chosen again, and the clock trunk routed first
========================================================================

Run whole-6 ran the clock report on the repair stage's estimated wires
(``make clock-report``) on the route-4 layout, which route-4 had not run, and
it failed at FF: the SRAM clock lead of ``u_store_l1.g_macro[15]`` read
14.0 ps against the 15 ps floor. This run mends the cause and lays the block
out again from the clock-tree stage, in the build folder of this session on
8 threads, while run whole-6 shared the machine. The RTL, synthesis,
floorplan, power grid, scan and placement are those of route-4.

Cause of the SRAM lead
----------------------

The repair stage chooses each SRAM's clock feed, pads and buffer size in
turn (``flow/sram_clock.tcl``). Its log gave every lead inside the window
when chosen, but its own table at the end of the choice gave three leads at
13.1, 13.7 and 15.3 ps at FF: the buffers of ``g_n17``, ``g_n18`` and
``g_n19`` hang on ``clock_trunk_4_14_out``, and the buffers chosen after them
loaded the same net. The repair after the choice moved the leads by -4.0 to
-1.1 ps at SS and +0.5 to +1.9 ps at FF on estimated wires, so the choice
itself was the fault. SRAMs whose lead ends within 2 ps of the window's
edges now choose again with the register means of that moment, for up to
three passes (4, 3 and 4 SRAMs chose again). One lead stays inside the
guard after the third pass (``g_n17`` at 16.0 ps at FF). After the repair,
the clock report reads 26.5 to 40.5 ps at SS and 17.4 to 24.4 ps at FF.

Cause of the trunk wire
-----------------------

With only that change, the rule audit of the final DEF counted 11 wires and
vias of trunk nets off M6 and M7 beyond the 0.5 um of pin access:

* ``clock_trunk_0_0_out`` changed M6 tracks at x = 395.3 um through M4 and
  M5, where the input via stack of the trunk buffer ``clock_trunk_2_2``
  stands under its track;
* ``clock_pad_30_out`` left its driver's pin, which lies under the M5 supply
  stripe at x = 185.168 um, on 0.573 um of M4 to reach a free M5 track.

The router holds the trunk nets to M6 and M7 only through their guides.
Three detailed routes of the same global route, each 4 threads:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Trunk wire off M6 and M7
   * - trunk nets routed first, with timing
     - 11, the same DEF as the stage's own route
   * - trunk nets routed first, without timing
     - 0; the pad's pin reaches M5 over 0.19 um of M4
   * - the trunk nets' layer range set again before the route, with timing
     - 11, the same DEF as the stage's own route

The router's own description gives nets that are routed first their guides'
layers only in a route without timing. The detailed-route stage now takes
router options from the tool's hook, which routes the trunk nets first and
without timing (``tools/README.rst``). That route left one path at
-6.5 ps before the ECO, and the ECO's setup repair, with a margin of 0,
ended at +1.05 ps in the timing reports. With a margin of 10 ps the ECO
resized 8 cells, and the reports read +12.3 ps at SS.

Model comparison
----------------

On this layout the hand-off model comparison failed the ``s_axis_*`` setup
at SS by 7.2 ps (model -120.31 ps, block -127.50 ps). The comparison
evaluated every pin of the model at the transitions of the block's worst
path (``s_axis_tlast``, 23.1 ps at the port), and ``s_axis_tdata[50]``,
whose own port transition is 15.1 ps, then read worst. The reports now give
the worst path from or to each pin, and the comparison takes each pin at its
own transitions. Pin by pin, outputs driven through long wires then read up
to 8.3 ps early (``m_axis_tid`` at SS), because the model's load axis
counts in the pin's own capacitance (2.93 fF there): a top that puts 5 fF
on the model pin loads it with 7.93 fF in OpenSTA, which the block's report
shows too. Compared at 5 fF plus the pin's capacitance, every pin agrees
within 1.55 ps at SS and 0.89 ps at FF.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Model comparison (``scripts/compare_model.py``)
     - the SS model with the delay tables of ``m_axis_tid`` 5 ps late
     - ``FAIL func m_axis_* core_clk output max: m_axis_tid: model 553.48
       ps, block 548.34 ps`` and the same for output min, exit 1; the group
       comparison before this change passed it, since that pin is not the
       group's worst
   * -
     - the SS reports with the section of per-pin ``s_axis_*`` setup paths
       removed
     - ``ERROR ...: no section pins s_axis_* in core_clk setup``, ``model not
       compared``, exit 1
   * -
     - the FF model against the SS reports
     - ``ERROR ...: library azolla_wdn_ff is not of the corner ss``, exit 1
   * -
     - a load of 0 fF, so that only the pins' capacitance counts
     - four figures fail (``m_axis_*`` and ``ring_out_*``), exit 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Final DEF, sha256
     - 5d086091...
     - b652e040...
   * - Placed logic cells in the final DEF, logic cell area
     - 227,388, 37,145 µm²
     - 227,326, 37,142 µm²
   * - SLVT share of the final DEF (``make vt-share``)
     - 5.23% (11,884)
     - 5.22% (11,876)
   * - ECO: cells added, resized; nets rerouted
     - 441, 121; 1,062
     - 395, 125; 1,019
   * - Router markers after detailed routing, after the ECO
     - 0, 0
     - 0, 0
   * - Rule audit (trunk wire, padding, reserved tracks)
     - 0, 0, 0
     - 0, 0, 0; the farthest pin access 0.492 um from its pin
   * - Clock report after the repair, SRAM lead at SS, FF (estimated wires)
     - fails: 27.0 to 41.5 ps, 14.0 to 27.3 ps
     - passes: 26.5 to 40.5 ps, 17.4 to 24.4 ps
   * - Core skew at SS, FF on extracted wires (``make reports``)
     - 37.3, 27.0 ps
     - 34.2, 26.4 ps
   * - Insertion at SS, FF
     - 419.3, 264.7 ps
     - 412.3, 262.3 ps
   * - SRAM clock lead at SS, FF on extracted wires
     - 27.8 to 44.4 ps, 17.6 to 27.1 ps
     - 26.7 to 41.8 ps, 17.8 to 25.6 ps
   * - Model comparison, largest difference at SS, FF
     - 1.13, 0.56 ps (port group's worst)
     - 1.55, 0.89 ps (pin by pin)

Timing of the project's reports (``make reports``) on route-5, in ps, with
TNS 0 in every session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - functional
     - +12.3 / +183.3 / +222.4
     - +24.0 / +15.2 / +10.0
   * - shift
     - +116.3 / +283.2 / +378.0
     - +24.0 / +15.2 / +10.0

Stage times on 8 threads, with run whole-6 on the machine: clock tree and
placement as route-4, repair after the tree 438 s (three passes of the feed
choice), global route 60 s, detailed route 44 s, ECO 112 s, final 31 s, GDS
merge 309 s, views 109 s, timing reports 162 s (one path more for each port
in every session).

A clean clone of c0d135a (the flow and checks of this run) then ran the
layout lane of the landing checks by hand, each target in turn on 8
threads, beside run whole-6: placement (206 s), floorplan and outline
checks, ``final`` (551 s; the final DEF 12.7 minutes after the start and bit
for bit the DEF above), SLVT share (7 s), rule audit (107 s), clock report
after the repair (37 s), timing reports (111 s) and equivalence (98 s), all
passing. The routed lane's step, sign-off's macro and supply checks on the
routed layout (``make signoff-routed-layout SIGNOFF_JOBS=2``), passed too:
grid 7 of 7 and macros 7 of 7, in 621 s. The simulation and early sign-off
lanes were not run, for the memory that run whole-6 held; the RTL, the
testbench and the placed layout that they judge are those of route-4 and
run ci-9.

Other project checks on the same layout: the floorplan and scan targets
pass, the routed netlist is proved equal to the placed one and the placed
one to the RTL, and the scan shift simulation of the routed netlist passes
on 16 of 16 chains (53,736 flops, 3,567 cycles).

Not run here
------------

Sign-off's checks other than those of macros and supplies did not run here.
The whole sign-off run of this layout is run whole-7 (SIGNOFF PASS).
