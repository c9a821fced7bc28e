Integration notes
=================

``azolla_wdn`` is one flat hard block. The chip places it between the DRAM
reader on its west side and the compositor on its east side, feeds its clocks
and resets from the south edge, and lets its display and DRAM buses cross it
on the reserved M6 and M7 tracks.

Clocks and resets
-----------------

``clk`` is the 1.4 GHz core clock (714 ps) and ``ring_clk`` the 100 MHz
register-ring clock. The two are asynchronous and every crossing between them
is inside the block. Both enter at mid-south. The block's own clock tree
starts at the pin, so the chip's tree ends at the pin with the insertion
delay that the block's timing views give.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time. Each is synchronized inside the block on both edges, so a reset
must stay low for at least 8 core cycles (``rst_n``) or 4 ring cycles
(``ring_rst_n``) with its clock running. After either reset the block copies
its committed registers to the core before it accepts a frame, as the
interface specification describes under Where requests meet.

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

Every port is registered next to its pin, and every port but ``clk``,
``ring_clk`` and ``scan_en`` meets one BUFx4 buffer between the pin and its
register. The clock ports drive the entry buffers of their trees, and
``scan_en`` the top of its own buffer tree. The sign-off constraints put a
BUFx4 driver and a 5 fF load on every port. The timing views are made without
them, as described below.

Routing over the block
----------------------

Every fourth M6 and M7 track, counted from the die origin (index 3 mod 4), is
empty inside the block: no signal, clock or power shape sits on it. The chip
may route its display and DRAM buses there. M8 and M9 carry only the block's
power straps, which are its supply pins.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``. Shift runs
at 10 ns on both clocks with ``scan_en`` at 1. ``scan_en`` is 0 in functional
operation.

Hand-off views
--------------

``make views`` writes the views from the final layout into ``build/views/``,
after ``make gds`` has written the layout itself
(``build/final/azolla_wdn.gds``). Each view names the block ``azolla_wdn``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``azolla_wdn.lef``
     - Abstract: outline, signal pins on M4 (west and east) and M5 (south),
       obstructions on M1 to M7, and ``VDD`` and ``VSS`` as pins on their M8
       and M9 straps
     - all
   * - ``azolla_wdn_ss.lib``, ``azolla_wdn_ff.lib``
     - Timing model: setup and hold of every input, clock to output of every
       output, insertion delay of ``clk`` and ``ring_clk``, pin capacitance
     - SS (0.63 V, 100 °C), FF (0.77 V, 0 °C)
   * - ``azolla_wdn_ss.spef``, ``azolla_wdn_ff.spef``
     - Parasitics of every signal net, coupling included
     - SS, FF
   * - ``azolla_wdn.v``
     - Netlist without taps, fillers and decaps
     - all
   * - ``azolla_wdn_physical.v``
     - Netlist of every cell with its supply connections
     - all
   * - ``azolla_wdn_func.sdc``, ``azolla_wdn_shift.sdc``
     - Constraints of the functional and shift modes, as read on the final
       layout and written out by the timer
     - all
   * - ``azolla_wdn.manifest``
     - File, view, corner and SHA-256 of each file above
     - all

Each timing model is written in a session of its own with only its corner's
libraries read, from propagated clocks and extracted parasitics
(``constraints/views.sdc``). The models carry no driving cell, uncertainty,
derate or port delay, because the chip applies its own, and a driving cell on
the clock port would be counted into every arc. ``scan_en`` is left free, so
one model holds the arcs of both modes. The SRAM has a typical view only, so
the models are estimates where they rest on it.

In the abstract, M6 and M7 are obstructed except for a channel of 0.096 µm on
each reserved track (one wire width and the spacing on each side), so that a
minimum-width wire of the chip is legal there. Each signal pin is cut out of
the obstructions with the layer's spacing around it.

The port delays in the two SDC files refer to the clock pin of a port register
at the mean clock arrival, so they hold for this layout only and are written
again with every layout. The platform's extraction rules hold one RC model,
so both SPEF files come from the same RC values.

``scripts/check_views.py`` fails the stage unless the abstract, both netlists
and both models have the same ports (names, directions and widths), each
model has its corner's voltage and temperature, clock pins ``clk`` and
``ring_clk`` and an arc at every port, and the abstract keeps its
obstructions on M1 to M7 and its supply pins on M8 and M9.
