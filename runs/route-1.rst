route-1: first routed layout, macro fields off the core edge
=============================================================

The flow ran for the first time from synthesis to a merged GDS, on the RTL of
commit 8f00d73 (201,970 synthesized cells). The first attempt stopped at
global routing, which overflowed on 141 gcell edges. The report placed
every overfull edge in the bottom three microns of the die near x = 220 to
230 um, that is in the die margin under the west end of the east south-field
group:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:27 usage:29 congestion:2
       bbox = (228.5700, 0.5700) - (229.1400, 1.1400) on Layer -

Over the south field only M6 runs east to west, and about 360 read-data bits
of S6, S7 and S8 cross the east group to the logic at the east end. With
M6 full over the group, the router took the rest through the 2.16 um die
margin, where only M2 and M4 were free. A trial of the same route with every
reserved-track blockage removed overflowed exactly as much, so the reserved
tracks were not the cause. Layer adjustments mattered: 0.25 on every layer
gave 548 overfull edges on an earlier netlist, and 0.0 on M6 and M7 (which
carry no pin access, and whose reserved tracks are already missing from the
grid) left 6.

The second run also used the clock tree with a copy of each clock gate per
tap, which the first did not, so its timing columns differ for that reason
as well.

The fix stands both macro fields one 2.16 um row step off their core edge,
which gives those wires a strip of rows of their own, and takes the M6 and M7
adjustment to 0.0. The global route then had no overfull edge at its first
pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fields flush, M6/M7 at 0.05
     - Fields inset, M6/M7 at 0.0
   * - Overfull gcell edges, first global route
     - 150
     - 0
   * - Overfull gcell edges after repair
     - 141
     - 0
   * - WNS at SS on global routes, before and after repair
     - −215.0 ps, stage stopped
     - −50.8 ps, +11.9 ps
   * - Hold at FF on global routes, before and after repair
     - +3.2 ps, stage stopped
     - +0.2 ps, +9.8 ps
   * - Router violations after detailed routing
     - not reached
     - 0
   * - ECO stage
     - not reached
     - 392 cells added, 43 resized, 857 nets rerouted, setup +9.9 ps and
       hold +9.8 ps on the flow's own extraction

Stage times on 8 threads: synthesis 68 s, placement 242 s, clock tree 54 s,
repair after the tree 142 s, global route 59 s, detailed route 39 s, ECO
45 s, final 11 s and the GDS merge 287 s, with at most 4.8 GB in any layout
stage.

The rule audit of this layout counted 0 unpadded cells and 0 shapes on
reserved tracks, and 3 pieces of clock wire off M6 and M7: 3.5 um of the
``clk`` input net on M3 and M4 and one via, between the M5 pin at the south
edge and the entry buffer 3 um inside the core. That net climbs from the pin
layer to the cell's M1 pin, so a via stack longer than the audit's 0.5 um
pin-access allowance is hard to avoid there; it stays open.

The sign-off run on this layout stopped in its netlist reader, because the
clock-tree and scan-enable buffers had nets of their own names
(``clock_entry``). Those nets were renamed, and the whole run was made on the
next layout.
