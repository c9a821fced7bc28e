bench-1 and bench-2: the top-level testbench on the integrated RTL
==================================================================

The first runs of the seven-run testbench on the integrated RTL failed in
every run. The pixel data was bit-exact wherever frames came out. Three faults
stood behind the failures.

::

   ERROR m_axis: tests/cases/workload_0.hex first beat after 33887 cycles, expected 33888
   %Error: wdn_line_store.sv:386: Assertion failed in azolla_wdn_tb.dut.u_lift_lines.u_store_s9...:
     line store read port 1 asked for frame 3 row 32, which is not in the ring
   %Error: wdn_lift_lines.sv:129: Assertion failed ... a_s6: level-three row read lanes 0 and 1 are out of step

The output was one cycle early because the interface did not say at which
edge an output counts. The interface now times an input at the edge that
samples it and an output at the edge after which it is on the port, and the
output stage moved one cycle later. The line-store assertion came from the
level-1 inverse: a finished frame stays in the frame table one slot after its
last row, and the inverse let that entry take the emit slot of the next
frame's row 0, so the state read asked for row 32 of a 32-row frame. One set
of per-frame hits now drives both the job flags and the row. The lane
assertion fired from a random start before the resets had acted; assertions
are now disabled while the synchronized reset is unknown or low, and the
testbench switches assertion checking on only after both resets have acted.

.. list-table::
   :header-rows: 1

   * - Run
     - bench-1
     - bench-2
   * - workload
     - latency 33,887
     - pass, 26.5 s
   * - params
     - latency 16,991
     - pass, 18.2 s
   * - input
     - line-store assertion at the 4th frame
     - pass, 36.4 s
   * - ring
     - header after a ring reset not answered
     - pass, 6.3 s
   * - reset_core, reset_ring, reset_both
     - lane assertion before reset had acted
     - pass, 20.6, 15.1 and 9.2 s

The runs take 132 s of simulation together, against the 40 s that keeps
gate-level simulation and mutants quick. The workload alone needs about
100,000 core cycles and the simulator runs at about 4,000 a second on this
RTL, so the limit cannot be met without dropping cases; the size of the RTL
is the cause.
