Azolla-WDN floorplan
====================

The block ``azolla_wdn`` is a 3:1 rectangle with its 36 ``fakeram_256x128``
macros in two fields. The level-one field of 24 macros runs along the north
edge. The second field of 12 macros stands in the middle of the south edge in
two groups of six, with the clock entry between them. Pixels and the register
ring enter on the west edge and leave on the east edge, and the clocks, resets
and scan ports are on the south edge. The floorplan is built by
``flow/floorplan.tcl`` from the synthesized netlist, with its numbers in
``flow/settings/floorplan.tcl``, and every figure below follows from those two
files and the netlist.

Outline
-------

The die is frozen with the RTL at 634.392 × 216.000 um, and the floorplan
settings give it as those two figures with a margin of 2.16 um on each side
for the pins. A new netlist therefore cannot move it.

The outline was derived from the synthesized area of cells and macros at 61%
utilization and an aspect of 3:1. The core height is the square root of a
third of the core area, rounded to a whole number of 2.16 um steps. A step of
2.16 um holds both the 0.27 um rows and the 0.048 um M4 pin tracks of the
macros in step, because the macros stand a whole number of steps from the
north and south core edges. The width takes up the rest of the area in whole
0.054 um sites. The floorplan stage stops when the frozen core is off either
grid.

``make outline`` (``scripts/outline.py``) repeats that derivation for the
current netlist, reports the netlist's utilization in the frozen core, and
fails when the floorplan's DEF has another die. It was seen to fail on a copy
of the DEF whose die was one site wider.

.. list-table:: Outline and the synthesis of the frozen RTL
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells
     - 201,934 in 30,795.6 um²
   * - Macros
     - 36 × 16.72 × 84 um = 50,561.3 um²
   * - Core
     - 630.072 × 211.680 um (2.977:1), 784 rows, 61.00% utilization
   * - Die
     - 634.392 × 216.000 um, 137,028.7 um²

The synthesized cell count is nearly three times the 72,000 cells of the
first size estimate (see the specification, section Size), so the core is
larger than the planned 570 by 190 um.

Macro fields
------------

Each macro is 16.72 um wide and 84 um tall, with all its signal pins on one 84
um edge on M4. Macros stand in back-to-back pairs. The even macro of a pair
is in R0 with its pins to the west, and the odd one in MY with its pins to the
east, so that every pin edge faces a channel of logic. The script finds each macro by its
master and by the map name at the end of its instance path (``u_n7``,
``u_s3``).

The north field holds N0 to N23 from west to east in twelve pairs, one 2.16 um
row step below the north core edge. The 238.2 um that the pairs leave of the core width are
shared equally by thirteen channels of 18.33 um. The two end channels face N0
and N23, and each of the other eleven serves the facing pin edges of two
macros.

The south field holds S0 to S5 in the west group and S6 to S11 in the east
group, three pairs each, one 2.16 um row step above the south core edge. Pairs in a group are
8.64 um apart. The clock entry between S5 and S6 is 25.92 um wide and holds the
register channels of S5 and S6 beside the clock, reset and scan enable pins.
The field is centred on the core and is 261.1 um wide, from 191.4 um to
452.5 um. That is 41% of the core width, somewhat more than a third, because
the twelve macros alone take 200.6 um. Both ends keep the full height below
the north field, 127.7 um, over a width of 188.2 um.

Between the two fields the spine is 43.7 um tall. The level-one parent path runs
from the level-two raw macros in the south field across the spine to the
level-one stores in the north field.

Both fields stand off the core edge because the read data of S6 to S8 crosses
the east group to the east end on M6, the only layer that runs east to west
over the macros. With the macros flush, the router spilled those wires into the
2.16 um die margin under the field and overflowed there (route-1). The strip
of rows between each field and its core edge carries them.

Rows are cut 1.08 um clear of every macro on all sides. No cell can stand in
that keep-out, which leaves the macro pins free for the router.

Regions
-------

The placer is not fenced. It puts each unit near the macros and pins that it
uses, and the floorplan plans each region's share of the logic. The planned
density counts the synthesized cells with their scan flops and the buffers of
placement, over the row area of the region.

.. list-table:: Regions and their planned density
   :header-rows: 1

   * - Region
     - Rows (um²)
     - Planned content
     - Planned density
   * - West end
     - 23,860
     - input stage, stabilizer, level-one forward lifting, sequencer, ring node
     - 45%
   * - East end
     - 23,850
     - level-two and level-three inverse, level-one inverse, destabilizer,
       output stage
     - 45%
   * - Spine
     - 10,980
     - the three level-one shrinkage units and the parent path registers
     - 50%
   * - North channels (13)
     - 1,350 to 1,450 each
     - address, write and read registers of the two facing macros
     - 40 to 55%
   * - South channels (4)
     - 540 each
     - registers of the facing level-two and level-three macros
     - 55%
   * - Clock entry
     - 2,000
     - registers of S5 and S6, shared shrinkage unit spill
     - 50%

``scripts/region_report.py`` reports the cells and the density of each region
of a placed DEF, and the share of each threshold voltage. The runs table gives
the measured densities.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tid``,
       ``s_axis_tdata[63:0]``
     - west
     - M4
     - in that order upward, 0.864 um apart, centred on the height below the
       north field
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[31:0]``
     - west
     - M4
     - upward from 2 um above the core's south edge, 0.864 um apart
   * - ``m_axis_*``, ``ring_out_*``
     - east
     - M4
     - as their inputs on the west edge
   * - ``rst_n``, ``scan_en``, ``clk``, ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - 2.16 um apart, ``clk`` at the middle of the south edge in the clock
       entry, 2 um long so that it ends under the entry buffer's input in
       the first row
   * - ``scan_in[k]``, ``scan_out[k]``, chains 0 to 7
     - south
     - M5
     - in pairs 2.16 um apart, centred between the west core edge and the
       south field
   * - ``scan_in[k]``, ``scan_out[k]``, chains 8 to 15
     - south
     - M5
     - likewise east of the south field
   * - ``VDD``, ``VSS``
     - top
     - M9
     - the M9 straps of the power grid

Power grid
----------

The grid is built by ``flow/pdn.tcl`` with the numbers in
``flow/settings/pdn.tcl``. M8 and M9 carry power only, and M6 and M7 carry only
narrow straps that stand on free tracks between the reserved ones.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row edge
     - 0.018
     - 0.54
   * - M5
     - VDD and VSS straps over the whole core, the macros included
     - 0.12
     - 4.352
   * - M6
     - three narrow straps of each net under every M8 strap
     - 0.032
     - 10.752
   * - M7
     - narrow straps above the M5 straps
     - 0.032
     - 4.352
   * - M8
     - horizontal mesh
     - 1.6
     - 10.752
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6
     - 21.504

The M5 straps cross the horizontal M4 supply pins of every macro and join
them by V4 arrays. A narrow strap is one wire wide (0.032 um), the only width
of the M6 and M7 width table that leaves the minimum spacing to a wire on a
reserved track. Its centre lies on a track of index 1 mod 4, which keeps
0.096 um from the reserved tracks on both sides. Every offset in the settings
is therefore 0.080 um plus a whole number of 0.256 um windows from the die
origin.

Cuts are spaced by the kit's via rules: 0.078 um between M6 and M7 and between
M7 and M8, and 0.114 um between M8 and M9. pdngen finds no via for an M5
strap on a 0.032 um M6 strap, so the script places the router's own M5 to M6
via (``VIA56``, one cut) at every such crossing, 16,896 in all. It then checks
that no supply shape or via landing on M6 or M7 comes within a spacing of a
reserved track, and that every cell and macro pin is connected to the M9
pins.

The grid is built untrimmed, so the M5 and M7 straps run over the whole core
height. The M8 straps start 0.992 um above the core origin, which keeps the
lowest and highest about 0.2 um inside the core, and every V7 cut of their
arrays has M7 beyond it on both ends. Static IR drop is judged by sign-off
(1.08% on VDD and 1.26% on VSS in run whole-7 on route-5).

Layout rules
------------

.. list-table:: Product layout rules
   :header-rows: 1

   * - Rule
     - Implementation
     - Held by
   * - Every fourth M6 and M7 track empty
     - The floorplan rebuilds the preferred-direction tracks of M6 and M7 as
       three patterns at 0.256 um, leaving out index 3 mod 4 from the die
       origin, and puts a routing blockage one wire wide along every reserved
       track over the whole die (843 on M6, 2,515 on M7). The power grid keeps
       off them.
     - ``check_floorplan.py``: tracks, blockages and supply shapes
   * - One site of padding per side on every cell with five or more signal
       pins
     - ``flow/padding.tcl`` counts each master's non-supply pins in the LEF
       (clock pins count, so the scan flops are padded) and sets the padding
       by master. Every stage that legalizes sources it first.
     - ``check_floorplan.py``: free sites beside every padded cell
   * - Clock trunks on M6 and M7
     - The floorplan settings give ``M6-M7`` as the layer range of clock nets
       that reach no register, for the clock tree stage. Signal nets route on
       M2 to M7, with M1 used for pin access only.
     - ``check_floorplan.py``: layer settings and pin layers

The track blockages are lifted while pdngen runs and put back after it,
because pdngen checks each of its vias against every blockage, which took half
an hour with the blockages in place and seconds without them.

Scan
----

Scan flops replace the plain flops after the floorplan, by master, in
``flow/scan_swap.tcl``: DFFHQN becomes SDFH and DFFLQN becomes SDFL, of the
same size and threshold, with the instance name kept. Synthesis never uses
DFFHQx4 or DFFLQx4, which have no scan twin.

After the first global placement, ``flow/scan_stitch.tcl`` stitches 16 chains
by location. The core-clock flops are sorted from west to east into 15 strips
of equal count. Each strip runs up its west half and down its east half in
bands of 5.4 um, so both ends of a chain lie near the south edge, where its
pins are. Chain 15 holds the ring-clock flops. A synchronizer's first stage
is followed in its chain by the flop that it feeds, and no chain ends on a
flop that takes data from the other clock or from a reset pin. The list of
each chain, flop by flop, is written to ``scan_chains.txt`` beside the placed
database.

``scan_en`` reaches every scan flop and the test enable of every clock gate
through a tree built by location: the sinks are split into groups of at most
24, each driven by a BUFx4 at its centre, and those buffers are grouped the
same way under BUFx8 buffers up to the port. The placer's own repair leaves the
net alone until the tree is built.

Clock tree
----------

The core clock enters at mid-south and climbs to an H-tree on M6 and M7 with
16 taps, split x, x, y, x from the centre of the core, built of LVT BUFx16f
buffers with double-spaced wires. Every register moves to its nearest tap,
and the leaf trees below the taps are built by the tree builder. Each
shrinkage unit's clock gate is copied to every tap that serves some of its
registers, so that gated leaves sit as deep as the others; a copy has the
same enable and test enable as its original. Branches are padded to one
arrival. Each SRAM is taken off the tree builder's macro tree and gets its
own buffer beside its clock pin, which the tree stage hangs on the nearest
ungated net below the trunk. The ring clock has its own tree. Every clock net above the last buffer
before a register or an SRAM is held to M6 and M7 for the router.

The repair stage loads both corners and first sets the SRAM lead, about
30 ps ahead of the register leaves (DR-3), inside a window of 15 to 45 ps at
SS and at FF (``flow/sram_clock.tcl``). Each SRAM buffer tries the 30 nearest
ungated nets that lie 40 to 130 ps ahead of the register mean at SS, with none
to three pad buffers beside it and four buffer sizes, and keeps the choice
whose leads lie deepest inside the window at both corners. A feed whose delay
is mostly wire keeps it at FF while the register leaves speed up, so the
choice is made at both corners rather than aimed at SS. The buffers choose
in turn, and a later buffer on the same net delays the earlier ones, so
every SRAM whose lead then lies within 2 ps of the window's edges chooses
again, for up to three passes (run route-5).

After that the constraints are read again with propagated clocks, and
setup is repaired at SS and hold at FF with both corners loaded, with
``scan_en`` free so that shift paths are repaired too
(``constraints/flow.sdc``). ``scripts/clock_report.tcl`` then measures, one
corner a session, the skew among register clock pins, insertion, the SRAM
lead and the slew at every clock pin, and fails on a skew over 60 ps, a lead
outside 15 to 45 ps or a slew over 60 ps.

Routing
-------

Global routing keeps a quarter of the M2 and M3 tracks for pin access, 5% of
M5, and none of M4, M6 and M7. The M6 and M7 reserved tracks are already
missing from the grid. The strip under the south field needs every M4 track
at the field's west corner, and the wires in it climb over the macros on M5
to reach M6, so M4 and M5 keep little or nothing (runs route-2 and
route-3). The stage repairs timing on the global routes and fails on any
overfull gcell edge, so detailed routing starts only from a clean global route.
Signals route on M2 to M7. The detailed router routes the clock trunk nets
first and without timing, the only way in which it keeps them to the M6 and
M7 of their global routes (``tools/README.rst``). The ECO stage times the
routed layout on its own extraction, repairs setup to a 10 ps margin and
hold, which makes up what the untimed route cost, and reroutes only the
nets whose cells changed. Both routing stages count the router's markers, keep the database,
and then fail unless ``signoff/pending`` lists the markers under
``router_markers``. The final stage adds fill and writes the DEF, the netlist and the
SPEF, and the GDS is merged with the kit's cell layouts. The macros have no
layout of their own and stay empty cells in the GDS.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF
and the flow settings. It fails when any of these is not met:

* the die at the frozen outline, starting utilization within 0.5 points of
  61% and the outline within 1% of 3:1
* every instance placed, no cell within the keep-out of a macro
* N0 to N23 in order along the north edge and S0 to S11 along the south edge,
  even macros in R0 and odd ones in MY, back to back, the south groups on
  either side of the middle and centred on it
* every port on its edge and layer, ``clk`` at mid-south, supply pins on M9
* a free site on both sides of every padded cell
* the reserved M6 and M7 tracks missing from the grid, blocked over the die
  and clear of supply shapes
* signal layers no higher than M7 and the clock trunk range M6 to M7
* 16 chains, chains 0 to 14 on the core clock and chain 15 on the ring clock,
  each connected from ``scan_in`` to ``scan_out`` in the listed order, every
  scan flop in one chain and no chain ending on a synchronizer's first stage

``make audit`` runs ``scripts/rule_audit.py`` on the final DEF. It counts
clock-trunk wire off M6 and M7 (on non-leaf clock nets, beyond 0.5 um of a pin
of the net, which is the reach of a via stack to the nearest free track),
padded cells without their padding, and any shape on a reserved track within a
wire width and spacing. A wire or via is pin access only when it lies
within 0.5 um of a single pin, so a wire that joins two close pins of a trunk
net counts as trunk wire. Each count must be zero. ``make vt-share`` runs
``scripts/vt_share.py`` on the final DEF and fails when SLVT cells exceed 25%
of the logic instances (fill, tap and decap cells and the macros left out).
``make scan-sim`` shifts a pattern through every chain of a stage's netlist
and checks each chain's length, order and inversion against
``scan_chains.txt``.

Build
-----

Each stage is one script and one make target, and leaves its database and a
DEF in its own folder under the build folder (``BUILD``, by default
``build/``). A stage runs again only when the content of one of its inputs has
changed: the sum of its inputs is kept beside its outputs.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Products in ``BUILD``
   * - ``synth``
     - synthesis script under ``tools/``
     - ``synth/azolla_wdn.v``, ``synth/azolla_wdn.sdc`` (the functional
       constraints in one file)
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan/azolla_wdn.odb`` and ``.def``, ``floorplan/synth_area.txt``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn/azolla_wdn.odb`` and ``.def``
   * - ``scan``
     - ``flow/scan_swap.tcl``
     - ``scan/azolla_wdn.odb`` and ``.def``
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - ``place/azolla_wdn.odb`` and ``.def``, ``scan_chains.txt``, timing
       reports, ``regions.txt``, ``azolla_wdn.png``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - ``place/check_floorplan.txt``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts/azolla_wdn.odb``: the clock trunk, gate copies, leaf trees and
       SRAM clock buffers
   * - ``cts-repair``
     - ``flow/cts_repair.tcl``
     - ``cts_repair/azolla_wdn.odb``, timing reports, ``sram_hold.txt``
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - ``clock_report/slow.txt`` and ``fast.txt`` on estimated wires
   * - ``groute``
     - ``flow/groute.tcl``
     - ``groute/azolla_wdn.odb``, ``congestion.rpt`` when an edge is overfull
   * - ``droute``
     - ``flow/droute.tcl``
     - ``droute/azolla_wdn.odb`` and ``.def``, ``drc.rpt``, ``markers.txt``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``eco/azolla_wdn.odb``, ``changes.txt``, ``drc.rpt``, ``markers.txt``
   * - ``final``
     - ``flow/final.tcl``
     - ``final/azolla_wdn.def``, ``.odb``, ``.v`` and ``.spef``
   * - ``gds``
     - ``scripts/merge_gds.py``
     - ``final/azolla_wdn.gds``
   * - ``views``
     - ``flow/views_corner.tcl``, ``flow/views.tcl``
     - ``views/``: the hand-off views (see the integration notes)
   * - ``reports``
     - ``flow/reports.tcl``, ``scripts/clock_report.tcl``
     - ``reports/``: timing of both modes at SS, TT and FF and the clock
       report on the final SPEF
   * - ``handoff``
     - ``scripts/compare_model.py``, ``scripts/views_manifest.py``
     - ``handoff/``: the model comparison and the manifest of every hand-off
       file
   * - ``image-overview``
     - ``scripts/overview_image.tcl``
     - ``final/azolla_wdn_overview.png``
   * - ``audit``
     - ``scripts/rule_audit.py``
     - ``audit/rule_audit.txt``
   * - ``vt-share``
     - ``scripts/vt_share.py``
     - ``audit/vt_share.txt``
   * - ``scan-sim``
     - ``tests/scan/run_scan.py``
     - ``scan_sim/scan_sim.txt``

``make early-def`` builds the placed DEF on which ``signoff run --early``
judges the constraints and the taps. Every target implies the ones above it,
except the checks, which read what is there. ``make signoff`` builds every
stage to the GDS and the views, runs the project's own checks and then the
whole sign-off run, and fails if any of them fails.

Placed layout
-------------

.. figure:: figures/placed.png
   :width: 100%

   Placed layout of run place-6: cells in grey, macros labelled by instance,
   pins on the west, east and south edges.
