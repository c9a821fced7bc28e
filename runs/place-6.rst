place-6: placement of the synth-2 netlist
=========================================

The RTL of synth-2 synthesized to 213,965 cells with 55,890 registers. The
flow ran from that netlist to a placed and stitched database with the
constraints fixed after early-1. Place-5 had placed the same netlist with the
earlier constraints, at a WNS of 30.2 ps. The synthesized netlist came out
byte for byte the same with the new constraints, so the floorplan, grid and
scan stages kept their outputs and only the placement ran again.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
   * - Core and die
     - 639.522 × 211.680 um in a die of 643.842 × 216.000 um
   * - Placed instances
     - 245,490 cells and taps, 36 macros
   * - Utilization, cells, taps and macros over the core
     - 65.2%
   * - WNS and TNS at SS, ideal clocks, with OCV and uncertainty
     - +17.8 ps, 0 ps
   * - Hold at SS with ideal clocks
     - -6.6 ps at ``u_input.beat_data`` (port inputs, to be repaired after the
       clock tree)
   * - Threshold share of logic cells
     - SLVT 4.9%, LVT 12.8%, RVT 82.2%
   * - Scan
     - 16 chains of 1,677 to 3,615 flops, 8 synchronizer first stages
   * - scan_en tree
     - 2,329 + 98 + 5 buffers
   * - Stage times on 8 threads
     - synthesis 41 s, floorplan 3 s, grid 10 s, scan 2 s, placement 237 s

.. list-table:: Region densities of place-6
   :header-rows: 1

   * - Region
     - Rows (um²)
     - Cells
     - Density
   * - West end
     - 23,860
     - 69,558
     - 47.5%
   * - East end
     - 23,853
     - 70,806
     - 47.7%
   * - Spine
     - 10,977
     - 34,641
     - 49.3%
   * - North channels 1 to 11
     - 1,352 to 1,356 each
     - 3,724 to 5,017 each
     - 35.2 to 49.0%
   * - North end channels 0 and 12
     - 1,447 each
     - 2,826 and 2,672
     - 27.7 and 24.3%
   * - South channels
     - 540 each
     - 1,950 to 2,660 each
     - 41.3 to 57.4%
   * - Clock entry
     - 1,996
     - 6,399
     - 47.6%

No region is above 60%, and the spine, which the plan feared at 90%, holds
49%. ``make check-floorplan`` passed every check on this DEF.

Not done: the clock tree, routing and the repair that follows them. The global
route trials of place-3 and place-4 show that long nets across the south field
will need buffering there.
