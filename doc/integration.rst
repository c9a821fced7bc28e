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

Every port is registered next to its pin. The timing views are made with a
BUFx4 driver and a 5 fF load on every port.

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
