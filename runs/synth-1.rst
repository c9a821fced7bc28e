synth-1: first synthesis of the RTL
===================================

The first complete RTL synthesized at the slow corner with RVT, LVT and SLVT
cells in 32 s on 8 threads. The layout estimate met the 714 ps clock with 1 ps
to spare.

::

   Note: [FLOW-040] 229477 cells, 61494 of them registers, area 84195.4; the clock
   of 714 ps is met with 1 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - synth-1
   * - Synthesized cells
     - about 72,000
     - 229,441 (61,494 registers)
   * - Cell area (LEF)
     - about 16,000 um²
     - 34,661.5 um²
   * - Core at 61%
     - about 570 × 190 um
     - 646.812 × 216.000 um
   * - SLVT share of cells
     - at most 25%
     - 0.6%

The floorplan script sizes the outline from the netlist, so the core grew
with it and the spine between the macro fields is 48 um tall, not 22 um. The
registers alone take 17,900 um², more than half of the cell area. The stores
hold 24,900 of them and the four shrinkage units 15,700.

Not checked: the count is far above the planned size and above the 110,000
synthesized cells that a sign-off run fits on this machine in one level. The
cell ceiling of the limits is 170,000.
