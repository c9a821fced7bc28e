place-3: scan enable tree
=========================

Runs place-1 to place-3 placed the netlist of synth-1 and differ only in how
``scan_en`` reaches its 61,498 sinks (the scan flops and the four clock gates).

In place-1 the placer's timing-driven repair buffered the net during the first
global placement, before the scan flops were stitched, so the location-based
tree of the stage found three loads on the port and built nothing. The
``scan_en`` net is now marked dont-touch for the first global placement and
released before the tree is built.

In place-2 the tree split its sinks in halves until a group held at most 24,
which gave groups of 15 and 4,368 buffers. The split now makes as many groups
as one buffer each needs.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Buffers
     - WNS (ps)
     - TNS (ps)
   * - place-1
     - built by the placer's repair
     - not counted
     - -1.7
     - -2.2
   * - place-2
     - halves down to 24
     - 4,096 + 256 + 16
     - 14.3
     - 0
   * - place-3
     - groups of 24
     - 2,563 + 107 + 5
     - 13.6
     - 0

The worst path of place-1 ran inside the level-two forward lifting
(``u_lift_fwd_2.u_row.odd_b_q[9]`` to ``high_c_q[16]``, six gates and three
full adders). Timing is at the slow corner with ideal clocks, 21 ps setup
uncertainty and 5% derates. Hold with ideal clocks is not meaningful before
the clock tree and is recorded only.
