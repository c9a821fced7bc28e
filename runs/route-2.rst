route-2: port buffers, grid ends and the clock pin
==================================================

Run whole-3 left three layout misses: twelve ports met logic with no buffer
(sign-off's electrical check), 110 V7 cuts lacked their M7 end enclosure at
the outermost M8 straps (V7.M7.EN.1), and the rule audit found 3.5 um of the
clk input net on M3 and M4 between its M5 pin and the entry buffer. This run
rebuilt the layout from the floorplan at 4ae590d with the fixes below.

Causes and fixes
----------------

Ports
   The flow placed no port buffers, so a port's net met its register or
   synchronizer directly wherever repair had not added a buffer for wire
   length. Placement now calls ``buffer_ports`` after the scan chains are
   stitched: 120 input and 118 output buffers (BUFx4). The clocks are left to
   the tree, and ``scan_en``, held by case analysis, to its own buffer tree.

V7 enclosure
   The grid generator trims each strap to its outermost connection, so every
   M7 strap ended flush with the edge of the lowest and highest M8 straps, and
   the last V7 cut of each array had no M7 beyond it. The grid is now built
   untrimmed, and the M8 straps are shifted down one 0.256 um window, so that
   the top VSS strap no longer reaches 22 nm past the core edge. The M7 straps
   now run from 2.151 to 213.849 um, past the M8 straps at 2.352 and
   213.616 um.

Clock pin
   The net from the clk pin to the entry buffer was a signal net to the
   router, so it took M3 and M4 over the 3 um between the die edge and the
   buffer. The pin now reaches 2 um into the die margin, and the entry buffer
   stands in the first row with its input over the pin, so the net is pin
   access at both ends.

Global route
   With the new placement the first global route overflowed on 7 gcell edges
   and the route after repair on 3, all in the strip under the south field at
   its west corner (x 186 to 216 um, y 0 to 2.9 um), where the nets that pass
   under the field turn east. The overflow was against the adjusted capacity,
   and every edge still had free tracks. Variants of the layer adjustments
   were routed from the same clock-tree database:

   .. list-table::
      :header-rows: 1

      * - M2
        - M4
        - Overflow edges after repair
        - Setup at global route
      * - 0.25
        - 0.15
        - 3
        - +8.5 ps
      * - 0.25
        - 0.05
        - 2
        - +10.4 ps
      * - 0.20
        - 0.05
        - 55
        - +13.3 ps
      * - 0.25
        - 0.00
        - 0
        - +9.1 ps

   M4 reaches only the SRAM pins, so its reserve was dropped. Less reserve on
   M2 moved wires off M3 and M4 onto M2, which then overflowed elsewhere.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (whole-3 layout)
     - route-2
   * - Setup WNS at SS after the ECO stage
     - +9.9 ps
     - +9.8 ps
   * - Hold WNS at FF after the ECO stage
     - +9.8 ps
     - +9.2 ps
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Switching ports without a buffer
     - 12 (whole-3)
     - 0 of 238 (clk, ring_clk and scan_en have their trees)
   * - Rule audit (trunk off M6/M7, padding, reserved tracks)
     - 3 / 0 / 0
     - 0 / 0 / 0
   * - Core skew at SS / FF
     - 48.8 / 38.8 ps
     - 48.4 / 42.1 ps
   * - SRAM clock lead at SS / FF, minimum
     - 19.9 / 13.3 ps
     - 26.6 / 11.4 ps

The audit found one more piece of trunk wire in this layout: 0.7 um of M3
between two pad buffers that stand in neighbouring rows, where each end lies
within 0.5 um of one of the two pins but no single pin covers the wire. The
audit now takes such a wire as pin access (a4b0f7b), and still fails on a copy
of the DEF where the wire is stretched to 1.7 um.

SRAM clock lead at FF
---------------------

The lead at FF stays under the report's 15 ps floor on three SRAMs of the
north field (N13 11.4 ps, N9 11.7 ps, N18 11.9 ps), while their SS leads lie
at 30 to 34 ps. A trim at both corners after the tree was tried on a copy of
this run's clock-tree database and not kept: with both corners loaded it sized
up the SRAM buffer and the pad buffers of each feed whose FF lead was under
19 ps, one step at a time, as long as the SS lead stayed under 41 ps. It
lifted 7 of 21 feeds above 19 ps, but the lowest stayed at 9.7 ps. Those
feeds hang on tap nets of the H-tree (``clock_trunk_4_7`` and
``clock_trunk_4_11``), and their FF lead is about a third of their SS lead,
which points to wire delay that does not shrink at FF. The wire lengths were
not measured. The likely fix is a feed taken from a net nearer to each SRAM,
in the tree stage. The item stays in ``signoff/pending``. Sign-off's
hold check at FF passes on the SRAM inputs (run whole-3).

The DRC result of the new grid ends is judged by the next whole sign-off run.
