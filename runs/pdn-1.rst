pdn-1: power grid between the reserved tracks
=============================================

The grid keeps M6 and M7 to narrow straps of one wire width on free tracks,
because a wider strap would need 0.072 um of spacing to a wire on a reserved
track, which the 0.224 um between two reserved tracks cannot give. Two faults
came up while the grid script was written.

pdngen placed no via between the 0.12 um M5 straps and the 0.032 um M6
straps, with or without a fixed via named. The grid below M6 was cut off from
the M9 pins, and the connectivity check stopped the stage::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 17319 cell and 36 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The script now places the router's own ``VIA56`` at every crossing of an M5
strap and a narrow M6 strap, 17,306 on the full design, and the check passes.

With the 2,910 track blockages of the floorplan in place, pdngen took almost
half an hour, because it checks each via against every blockage. The stage now
lifts the blockages while pdngen runs and puts them back after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pdngen wall time
     - 1,709.7 s
     - 1.0 s
   * - M5 to M6 vias
     - 0
     - 17,306
   * - Supply shapes on or beside a reserved track
     - 0
     - 0
   * - VDD and VSS connected to the M9 pins
     - no
     - yes

Not checked: static IR drop. Log lines are in ``tools/logs/pdn.txt``.
