check-floorplan-1: the floorplan check on moved macros
======================================================

``scripts/check_floorplan.py`` passes on the placed DEF of place-3. To see it
fail, N7 was moved in a copy of that DEF, once 15.84 um north and once 10 um
east, and the check was run on each copy. Both runs ended with exit code 1::

   FAIL  north field flush with the north core edge
   FAIL  macros inside the core  (n7)
   2 checks failed

   FAIL  pairs stand back to back  (n6)
   FAIL  no cell within 1.08 um of a macro  (PHY_EDGE_ROW_484_9_Left_4740 ...)
   2 checks failed

.. list-table::
   :header-rows: 1

   * - Input
     - Failed checks
     - Exit code
   * - place-3 as placed
     - 0
     - 0
   * - N7 moved north
     - 2
     - 1
   * - N7 moved east
     - 2
     - 1
