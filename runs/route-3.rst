route-3: SRAM clock feeds chosen at both corners
================================================

The clock report of run route-2 failed on the SRAM clock lead at FF: 11.4 ps
on N13, N9 and N18 against the floor of 15 ps, with 26.6 to 39.7 ps at SS.
On the extracted parasitics of the routed layout the same leads were 14.9 ps
at SS and 10.4 ps at FF at their lowest. This run rebuilt the layout from the
placement (identical to route-2's) with the fixes below.

Cause
-----

The tree stage hung each SRAM buffer on the latest ungated net within reach
that put the lead at 34 ps at SS, and padded it there. The feeds it found
were mostly tap nets and trunk nets of the H-tree (one SRAM took eleven pads
from the root net), whose delay is mostly wire. Wire delay changes little
between corners, while the register leaves, mostly cell delay, speed up by
about 40% at FF, so the lead shrank to a third of its SS value there. A trim
of the buffer sizes at both corners (the earlier attempt) could not make up
for the feed, and left the lowest lead at 9.7 ps.

Fix
---

The tree stage now hangs each SRAM buffer on the nearest ungated net below
the trunk and no more. The repair stage, which loads both corners, chooses
the feed (``flow/sram_clock.tcl``). With the derates lifted, the late
arrival is the SS one and the early arrival the FF one. For each SRAM, the 30
nearest tree nets that lie 40 to 130 ps ahead of the register mean at SS are
tried with none to three pad buffers beside the SRAM buffer, and the best
four with every buffer and pad size. The choice whose leads lie deepest inside
the 15 to 45 ps window at both corners is kept. Removing the pad chains from
the trunk nets also took load off the trunk.

Two earlier versions of the trim were run and not kept:

.. list-table::
   :header-rows: 1

   * - Trim
     - Lead at SS
     - Lead at FF
   * - Nearest 30 nets, buffer sizes only
     - 23.2 to 50.1 ps
     - 7.6 to 27.4 ps
   * - Nearest 12 nets with pads, no filter on arrival
     - -16.7 to 42.3 ps
     - -15.9 to 22.7 ps
   * - Nearest 30 nets 40 to 130 ps ahead, with pads (kept)
     - 36.2 to 42.6 ps
     - 15.5 to 24.1 ps

(the trim's own figures, on estimated wires). Without the arrival filter the
nearest nets were leaf nets too late for any lead, and pads only delay.

Global route
------------

With the new tree, global route after repair overflowed on 1 to 3 gcell edges
in the strip under the south field's west group (x 207 to 219 um, y 0.5 to
4 um), all against the adjusted capacity with free tracks left. Three changes
were routed from the same repaired database:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow edges after repair
   * - none (M2 0.25, M5 0.15)
     - 3
   * - M2 and M3 reserve lifted in the die margin by region adjustment
     - 181 (the region adjustment cut capacity instead)
   * - M2 0.20
     - 2 (one more under the north field)
   * - 200 congestion iterations
     - 3
   * - M5 0.05 (kept)
     - 0

M5 is the layer on which the wires in the strip climb over the macros to
M6, so its reserve decides how much of the strip's traffic can leave it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - SRAM lead at SS, estimated wires (``make clock-report``)
     - 26.6 to 39.7 ps
     - 19.3 to 41.4 ps
   * - SRAM lead at FF, estimated wires
     - 11.4 to 37.9 ps (fail)
     - 15.2 to 25.0 ps
   * - SRAM lead at SS, extracted (``make reports``)
     - 14.9 ps lowest (fail)
     - 19.7 to 44.2 ps
   * - SRAM lead at FF, extracted
     - 10.4 ps lowest (fail)
     - 18.2 to 26.2 ps
   * - Core skew, extracted, SS / FF
     - 47.5 / 42.8 ps
     - 40.4 / 38.3 ps
   * - Hold buffers on SRAM inputs
     - 87 on 63 of 4,968 pins
     - 97 on 50 pins
   * - Setup, functional mode, SS, own extraction
     - +7.9 ps (output), +9.8 ps inside
     - +17.9 ps
   * - Hold at FF, both modes
     - +9.2 ps
     - +9.6 ps
   * - Shift mode setup at SS
     - +104.2 ps
     - +126.9 ps
   * - Router violations
     - 0
     - 0
   * - Placed logic cells
     - 226,902
     - 226,955

The estimated figures of route-3 use the flow's wire model, in which clock
nets take the RC of M6 and M7; the clock report without parasitics now sets
it as the flow stages do, while route-2's estimated figures were made
without it. The extracted figures of both come from ``make reports`` on each
layout's final database and SPEF. The worst clock slew is 45.2 ps at SS, on the clk pin of N13, under
the 60 ps limit.

Project checks
--------------

On this layout the floorplan check, the clock report on estimated wires,
the timing reports (both modes at SS, TT and FF, and the clock report on the
SPEF), the hand-off (both timing models within 1.15 ps of the reports, 24
files in the manifest), the rule audit (0, 0, 0) and the scan shift
simulation of the routed netlist (16 of 16 chains, 53,736 flops) pass. The
landing checks of run ci-7 rebuilt the same final DEF and passed the
four-state run and the equivalence proofs on it.

The later commits up to the style pass changed comments only in the layout
scripts, so the stage databases were kept and their sums renewed.
