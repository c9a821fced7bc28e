place-4: placement estimates and a global route trial
=====================================================

A global route of place-3, with no repair after it, read -517.9 ps where the
placement had read +13.6 ps. The worst paths were single nets of 35 fF and
more behind one-fold inverters, which the placement had estimated at 7 to 10
fF. Two causes were found.

The placement's parasitics came from the flat per-micron values of the
platform, which read about 55 ps kinder than the extraction rules on the same
placement. The placement stage now estimates from the extraction rules, and
its repair works against those figures. The repair also used the smallest
cell sizes (``NAND2xp5``), which synthesis never uses, and the layout now
bars the same cells.

The long nets cross the south field. Above M4 only M6 runs east to west, and
it keeps three quarters of its tracks. A net from a store register in a south
channel to the inverse lifting at the east end, which the placement estimated
at 40 um a hop, was routed four times longer around the congestion::

   u_store_l3.g_stream[22].g_read.u_port.current_q[11]/QN
     _281621_/Y      (INVx1)   34.5 fF  slew 555.0 ps
     rebuffer3948/Y  (INVx1)   35.1 fF  slew 500.6 ps  486.0 ps
   [INFO GRT-9011] Tightest area (380.8, 22.8) (383.0, 25.1) um: 110% of what
   detailed routing can fill; 0.2% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - WNS at placement (ps)
     - 13.6
     - 22.4
   * - Same placement, extraction-rule estimate (ps)
     - -41.6
     - 22.4
   * - WNS at global route, no repair (ps)
     - -517.9
     - -541.5
   * - Global route overflow (edges)
     - 574
     - 682
   * - SLVT share
     - 5.7%
     - 4.5%

Not done: repair after global routing, which belongs to the routing stage. The
trial shows the nets that it must buffer, most of them between the south
channels and the east end.
