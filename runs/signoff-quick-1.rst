signoff-quick-1: lock, design and bench
=======================================

The first sign-off run of the lock, design and bench checks on commit
1b65fe9 passed all three.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  bench        11 of 11 items passed, 490 s
           note: the runs took 168 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_pixels_per_cycle=2 bench_latency_cycles=33888 bench_cycles=1.0149e+05

The throughput goal (at least 2.0 pixels a cycle) and the latency goal (at
most 49,248 cycles) hold on the RTL. The bench check took 490 s, most of it the
simulator's build of the design. Coverage, mutants and gate-level simulation
were not run.
