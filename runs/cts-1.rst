cts-1: clock tree, skew and SRAM lead
=====================================

The clock-tree stage was built on the placed database of the place-8 netlist
(245,490 placed cells and taps). The first version built the 16-tap H-tree
from the mid-south pin, moved every register to its nearest tap, and gave
each of the four shrinkage units' clock gates one gated tree fed from the
trunk's first levels. It missed the skew target at both corners:

.. code-block:: text

   core_clk   latency min mean max      398.1 437.4 470.8
   core_clk   skew                      72.6
   core_clk   SRAM lead min mean max    4.8 30.1 57.9

Each gate drives 3,400 to 4,000 registers spread over 300 to 450 um. The
gated trees ran 210 to 264 ps behind their gate, and the registers of
``u_shrink_hh1`` landed about 60 ps after the other leaves (426 ps against a
363 ps aim). Padding every branch again made skew worse (113 ps).

The second version copies each gate to every tap that is nearest to some of
its registers (32 gated branches from 4 gates), with the same enable and test
enable as the original, so that gated leaves sit as deep as plain ones and
the enable path gets back about 300 ps of clock budget. Pad buffers are sized
to land nearest their target, and each SRAM is fed from the latest ungated
net within 70 um that leaves room for one pad, aimed at a 34 ps lead at SS.
An earlier search had also accepted nets below a clock gate and on the ring
clock's tree, which would have clocked an SRAM from the wrong clock.

.. list-table::
   :header-rows: 1

   * - Figure (clock report, one corner a session)
     - first version
     - gate copies per tap
   * - Core skew, SS and FF
     - 72.6 ps, 66.3 ps
     - 40.8 ps, 36.6 ps
   * - Insertion, SS and FF
     - 504.0 ps, 332.4 ps
     - 439.3 ps, 280.3 ps
   * - SRAM lead at SS, min to max
     - 4.8 to 57.9 ps
     - 28.6 to 38.9 ps
   * - SRAM lead at FF, min to max
     - −2.7 to 49.1 ps
     - 12.5 to 27.8 ps
   * - Setup at SS and hold at FF after repair
     - +3.8 ps, +10.0 ps
     - +17.3 ps, +10.0 ps
   * - Hold buffers on SRAM inputs
     - 375 on 182 pins
     - 98 on 63 pins

The lead is set at SS only. At FF the register leaves speed up more than the
SRAM feeds, whose delay is partly wire, so the earliest SRAMs fall below the
15 ps floor. A trim of the SRAM feeds measured at both corners is the next
step; it stays open.
