Integration notes
=================

``azolla_wdn`` is one flat hard block. The chip places it between the DRAM
reader on its west side and the compositor on its east side, feeds its clocks
and resets from the south edge, and lets its display and DRAM buses cross it
on the reserved M6 and M7 tracks. Figures marked route-5 come from the hand-off
reports of the route-5 layout and are renewed with every layout.

Placement
---------

The abstract is a ``CLASS BLOCK`` macro of 634.392 × 216.000 µm with its
origin at the lower left corner. It has no ``SYMMETRY`` statement and is
placed in R0 only, because the pixel and ring inputs must face west, the
outputs east and the clocks south.

The origin must lie on a multiple of 0.256 µm, in x and y, from the origin of
the chip's M6 and M7 track patterns. The block's own M6 and M7 tracks start at
0.016 µm from its origin with a pitch of 0.064 µm, so the chip's tracks then
continue the block's, and the reserved tracks keep their index (3 mod 4).

Pins
----

Signal pins sit on the die edge. Side pins are 0.084 × 0.024 µm on M4, south
pins 0.024 × 0.084 µm on M5. Coordinates are pin centres from the block's
origin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``s_axis_*`` (68)
     - west
     - M4
     - y from 35.004 to 92.892 µm, 0.864 µm apart
   * - ``ring_in_*`` (34)
     - west
     - M4
     - y from 4.140 to 32.652 µm, 0.864 µm apart
   * - ``m_axis_*`` (68)
     - east
     - M4
     - as ``s_axis_*``
   * - ``ring_out_*`` (34)
     - east
     - M4
     - as ``ring_in_*``
   * - ``rst_n``, ``scan_en``, ``clk``, ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - x = 312.876, 315.036, 317.196, 319.356 and 321.516 µm. The ``clk``
       pin is 2 µm long, so that it ends under the clock entry buffer.
   * - ``scan_in[k]``, ``scan_out[k]``
     - south
     - M5
     - in pairs 2.16 µm apart, chains 0 to 7 from x = 77.676 to 110.076 µm,
       chains 8 to 15 from x = 524.316 to 556.716 µm
   * - ``VDD``, ``VSS``
     - top
     - M8, M9
     - the power straps (see Supplies)

Every port but ``clk``, ``ring_clk`` and ``scan_en`` meets one buffer
(BUFx2 to BUFx12f) between its pin and its register, so each input presents
one buffer input to the chip. The clock ports drive the entry buffers of
their trees, and ``scan_en`` the top of its own buffer tree.

Clocks
------

``clk`` is the 1.4 GHz core clock (714 ps) and ``ring_clk`` the 100 MHz
register-ring clock. The two are asynchronous, and every crossing between them
is inside the block. The block's own trees start at the pins, so the chip's
tree ends at each pin and allows for the insertion below, which the timing
models carry as their clock tree paths. Insertion counts from the pin without
derate. The earliest core sinks are the SRAM clock pins, which are clocked
ahead of the register leaves to cover the SRAM's hold time.

.. list-table:: Insertion from the clock pins, route-5 layout (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest register
     - Register skew
   * - ``clk``
     - SS
     - 316.2
     - 387.6
     - 34.2
   * - ``clk``
     - FF
     - 200.4
     - 247.2
     - 26.4
   * - ``ring_clk``
     - SS
     - 297.4
     - 318.9
     - 13.4
   * - ``ring_clk``
     - FF
     - 172.3
     - 193.5
     - 17.5

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time. Each is synchronized inside the block on both edges, so a reset
must stay low for at least 8 core cycles (``rst_n``) or 4 ring cycles
(``ring_rst_n``) with its clock running. After either reset the block copies
its committed registers to the core before it accepts a frame, as the
interface specification describes under Where requests meet.

The chip times both resets as asynchronous inputs. Inside the block each pin
reaches only the first stage of its synchronizer, on a path bounded to one
period of its clock. The models keep setup and hold arcs for these two pins,
which the chip may leave unchecked, and for ``scan_en``, which the chip holds
at 0 or 1 in each mode as the block's own constraints do.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Outside
   * - ``s_axis_*``
     - 285 ps of the core period from the mean clock arrival at the port
       registers
     - The DRAM reader's launch and wire, at most 429 ps
   * - ``m_axis_*``
     - 355 ps of the core period
     - The compositor's capture and wire, at most 359 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns of the ring period
     - 5.5 ns
   * - ``scan_in``, ``scan_out``
     - 4.5 ns of the 10 ns shift period
     - 5.5 ns

The chip reads the block's side of each budget from the timing models. The
worst figures of each port group are listed below as the models state them, at
the pins, from the clock pin's edge and without derate or uncertainty. An input
setup of -123.2 ps means that the data may arrive up to 123.2 ps after the
clock edge at ``clk``.

.. list-table:: Worst boundary timing of each port group, route-5 layout (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - FF
   * - ``s_axis_*``
     - setup, hold
     - -123.2, 229.7
     - -108.9, 170.2
   * - ``m_axis_*``
     - clock to output, latest and earliest
     - 559.0, 489.3
     - 318.6, 288.1
   * - ``ring_in_*``
     - setup, hold
     - -125.8, 211.4
     - -97.9, 137.7
   * - ``ring_out_*``
     - clock to output, latest and earliest
     - 1348.1, 923.6
     - 653.9, 478.7
   * - ``scan_in`` (shift)
     - setup, hold on ``clk``
     - -92.4, 251.3
     - -101.3, 167.7
   * - ``scan_out`` (shift)
     - clock to output on ``clk``, latest and earliest
     - 851.4, 504.0
     - 491.3, 294.4

The ``m_axis_*`` outputs are the tightest ports. At SS they meet the 355 ps
budget with 106.1 ps to spare in the hand-off reports of the route-5 layout.
Sign-off gave 144.9 ps on the same layout (run whole-7). Both time the
output delay from the same kind of reference register near the mean arrival. The layout tool's timer
takes that register's early arrival, with the 0.95 derate and the
reconvergence credit, where sign-off takes its late arrival. The hand-off
figure is the more cautious of the two.

Routing over the block
----------------------

Every fourth M6 and M7 track, counted from the die origin (index 3 mod 4), is
empty inside the block: no signal, clock or power shape sits on it. Their
centres lie at 0.208 µm plus a multiple of 0.256 µm from the origin, on y for
the horizontal M6 tracks (843) and on x for the vertical M7 tracks (2,478).
The chip may route its display and DRAM buses there. M8 and M9 carry only the
block's power straps.

In the abstract, M6 and M7 are obstructed except for a channel of 0.096 µm on
each reserved track (one wire width and the spacing on each side), so that a
minimum-width wire of the chip is legal there. M1 to M5 are obstructed over
the block, and each signal pin is cut out of the obstructions with the layer's
spacing around it.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``. Shift runs
at 10 ns on both clocks with ``scan_en`` at 1. ``scan_en`` is 0 in functional
operation.

Supplies
--------

``VDD`` and ``VSS`` are the block's M8 and M9 power straps, all 1.6 µm
wide.

.. list-table:: Supply straps (centres from the block's origin)
   :header-rows: 1

   * - Layer
     - Direction
     - ``VDD``
     - ``VSS``
     - Extent
   * - M9
     - vertical
     - 30 straps, x = 4.160 µm + k × 21.504 µm
     - 29 straps, x = 14.912 µm + k × 21.504 µm
     - y = 2.151 to 213.849 µm
   * - M8
     - horizontal
     - 20 straps, y = 3.152 µm + k × 10.752 µm
     - 20 straps, y = 8.528 µm + k × 10.752 µm
     - x = 2.160 to 632.232 µm

The chip's grid connects to the M9 straps.

.. list-table:: The block's own static IR drop, route-5 layout (sign-off run whole-7)
   :header-rows: 1

   * - Rail
     - Drop
   * - ``VDD``
     - 1.08% (7.6 mV)
   * - ``VSS``
     - 1.26% (8.8 mV)

The drop was computed with ideal supplies on the M9 pin shapes, the testbench
workload at TT (343.1 mW) and 2.0 mW for each SRAM. The chip's own drop up to
the straps adds to it, and the two together must stay within 3% per rail.
The worst points lie at tap buffers of the clock trunk
(``clock_trunk_4_15`` near x = 579 µm, y = 161 µm on VDD and
``clock_trunk_4_8`` near x = 365 µm, y = 55 µm on VSS). The SRAMs have a typical
view only, so the figures are estimates.

SRAM views
----------

The 36 ``fakeram_256x128`` macros have one typical Liberty view. The block
times them at every corner with that view and twice the cells' derate (10%),
so its paths into and out of the SRAMs are estimates. No port of the block
reaches an SRAM without a register between, so the arcs of the timing models
do not rest on the SRAM view. The earliest core insertion ends at the SRAM
clock pins and depends on the view only through their pin capacitance.

Views and reports
-----------------

Every file below is written from the final layout in the build folder.
``make handoff`` builds all of them and the manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``final/azolla_wdn.gds``
     - Layout, the SRAMs as empty cells
     - The final DEF merged with the kit's cell layouts (``make gds``)
   * - ``views/azolla_wdn.lef``
     - Abstract
     - The layout tool's abstract writer, with the obstructions and supply
       pins rewritten as described above (``make views``)
   * - ``views/azolla_wdn_ss.lib``, ``views/azolla_wdn_ff.lib``
     - Timing models at SS (0.63 V, 100 °C) and FF (0.77 V, 0 °C): setup and
       hold of every input, clock to output of every output, clock tree
       paths, pin capacitance
     - One session for each corner, with only that corner's libraries read,
       from propagated clocks and extracted parasitics
       (``constraints/views.sdc``)
   * - ``views/azolla_wdn_ss.spef``, ``views/azolla_wdn_ff.spef``
     - Parasitics of every signal net, coupling included
     - The same sessions. The platform's extraction rules hold one RC model,
       so both files hold the same values.
   * - ``views/azolla_wdn.v``, ``views/azolla_wdn_physical.v``
     - Netlist without taps, fillers, decaps and antenna diodes, and netlist
       of every cell with its supply connections
     - Written from the final database
   * - ``views/azolla_wdn_func.sdc``, ``views/azolla_wdn_shift.sdc``
     - Constraints of both modes as read on the final layout
     - The timer writes them after reading the parasitics. Their port delays
       refer to a port register at the mean clock arrival of this layout.
   * - ``views/check_views.txt``
     - Agreement of abstract, netlists and models
     - ``scripts/check_views.py``
   * - ``audit/rule_audit.txt``
     - Counts of clock-trunk wire off M6 and M7, padded cells without
       padding and shapes on reserved tracks, each zero
     - ``make audit``
   * - ``reports/func_ss.txt`` and the other five of ``func``, ``shift`` ×
       SS, TT, FF
     - Timing of the block at one mode and corner
     - ``make reports``, described below
   * - ``reports/clock_ss.txt``, ``reports/clock_ff.txt``
     - Clock tree: latency, skew, SRAM lead and clock slew
     - ``scripts/clock_report.tcl`` on the final database with its
       extracted parasitics
   * - ``reports/azolla_wdn.summary``
     - Setup and hold of every mode and corner, and the clock report verdicts
     - ``make reports``
   * - ``handoff/model_ss.txt``, ``handoff/model_ff.txt``
     - Each timing model against the block's own timing
     - ``scripts/compare_model.py``
   * - ``handoff/azolla_wdn.manifest``
     - Path from the build folder, view, corner and SHA-256 of each file above
     - ``scripts/views_manifest.py``

The models carry no driving cell, uncertainty, derate or port delay, because
the chip applies its own, and a driving cell on the clock port would be counted
into every arc. ``scan_en`` is left free, so one model holds the arcs of both
modes.

Timing reports
~~~~~~~~~~~~~~

``make reports`` times the final database with its extracted parasitics
(``final/azolla_wdn.spef``) in one session for each mode and corner, with only
that corner's libraries read. The functional mode reads the synthesized
constraints (``synth/azolla_wdn.sdc``), the shift mode ``constraints/shift.sdc``.
Both apply the 5% derate and the 10% SRAM derate of ``constraints/common.sdc``.
Each report contains, in this order:

* the setup and hold summary: worst slack, total negative slack and the
  number of violating endpoints
* the drivers without parasitics, of which none may have a load
* the three worst setup and hold paths of each clock into registers and
  SRAMs
* the worst setup and hold path from each port group's inputs to registers
  and from registers to its outputs, against the group's clock, or against
  its ``set_max_delay`` bound where the mode gives no clock
* the three worst bounded paths of each crossing between ``core_clk`` and
  ``ring_clk``, and the bounded path of each reset pin
* the boundary paths of each port group and the worst path from or to each
  of its pins, and the clock latencies, timed again without derate and
  uncertainty, from which the model comparison reads the block's figures

.. list-table:: Setup and hold, route-5 layout (ps)
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - ``func``
     - setup
     - +12.3
     - +183.3
     - +222.4
   * - ``func``
     - setup into registers and SRAMs
     - +12.3
     - +183.3
     - +245.5
   * - ``func``
     - hold
     - +24.0
     - +15.2
     - +10.0
   * - ``shift``
     - setup
     - +116.3
     - +283.2
     - +378.0
   * - ``shift``
     - hold
     - +24.0
     - +15.2
     - +10.0

The worst functional setup path at SS runs between two registers of a read
port of the level-three detail store, at TT from an SRAM of the level-two
store into a read port, and at FF it is an ``m_axis_*`` output. The worst
shift setup path is the bounded crossing from ``ring_clk`` into the core.
On the same layout sign-off found +18.0, +179.3 and +248.9 ps into the
registers at SS, TT and FF, on parasitics that it extracts itself, and
+21.2, +15.1 and +9.8 ps of hold in both modes (run whole-7).

A session fails on negative slack unless ``signoff/pending`` lists its item as
``reports/CHECK/MODE/CORNER`` (``reports/hold/shift/ff``, for example, where
``*`` may stand for any part). It also fails when a section has no path, a
loaded driver has no parasitics, or a figure cannot be read. The clock report
runs at SS and FF and fails on a miss unless ``signoff/pending`` lists
``clock_report``. Every session runs even when another fails, and the summary
names the failed ones. On the route-5 layout the clock report passes at both
corners, with SRAM leads of 26.7 to 41.8 ps at SS and 17.8 to 25.6 ps at FF.

Model comparison
~~~~~~~~~~~~~~~~

``scripts/compare_model.py`` compares the models pin by pin with the block's
own reports of the same corner. The reports give, besides the worst path of
each port group, the worst path from or to each pin of the group against its
clock. Each pin's setup, hold, or latest and earliest clock to output in the
model is evaluated at the clock and data transitions of that pin's own path,
and at the reports' 5 fF load plus the pin's own capacitance, which the
model gives the wire inside the block and which its tables' load axis counts
in, as the chip's timing does. The clock tree paths are compared with the
earliest and latest insertion. The tolerance is 3 ps on every pin. A pin
with an arc in the model and no path in the block, or a path and no arc,
fails too. For each port group the comparison lists the worst figure of the
block and of the model and the pin with the largest difference. The models
and the reports come from one database and the same libraries, so they
differ only by the linear interpolation of the model's tables: at most
1.55 ps at SS and 0.89 ps at FF on the route-5 layout. A tolerance of 3 ps
keeps a model error well inside the 8 ps hold uncertainty of the chip. A
model with one output pin's delays 5 ps late fails on that pin, and a model
of the other corner fails on its name.

Hand-off
~~~~~~~~

``make handoff`` depends on ``views``, ``reports``, ``audit`` and ``gds``. It
runs the model comparison at SS and FF, fails if either model is outside the
tolerance, and then writes ``handoff/azolla_wdn.manifest``. The manifest names
each file by its path from the build folder and fails if a file is missing or
empty. Integration takes the files that it lists and checks them against
their SHA-256.
