store-1: single-word fetch in the detail stores
================================================

The detail stores are the largest part of the block. A trial synthesis of
``wdn_detail_store`` alone, at the slow corner with the project's synthesis
settings and the 714 ps clock, gave the figures below. Word buffers hold 71%
of the level-one registers: each read port keeps a current and a next 128-bit
word, each write port a packing and a pending word.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Worst slack before layout
   * - 1
     - 34,961
     - 7,647
     - −91.5 ps (read-port address path)
   * - 2
     - 24,590
     - 6,130
     - −44.4 ps
   * - 3
     - 21,753
     - 5,528
     - −31.5 ps

The line stores were cut from 36.7k to 11k cells by a fixed-period fetch of a
single word per stream. The same scheme was examined for the detail stores
and not built, for these reasons:

- Every consumer pops at a fixed rate once started (the shrinkage units every
  cycle from 32 cycles after the start, the forward lifting once per incoming
  beat, the inverse once per period). With one word per stream, a rate-1 read
  must be refilled in exactly the cycle after its last pop.
- The three window reads of one orientation start together and pop in step.
  Raw ring positions 0 and 1 both lie in macros N2, N9 and N16, so in half of
  the window jobs two of the three reads need the same macro in the same cycle
  at every word. Raw writes running over from the previous slot, the
  ``dprev`` reads and the shrunk writes beside the inverse reads on N3, N10
  and N17 add further collisions, at phases that depend on W and on the merged
  slots.
- The line stores have one rate-1 reader per macro, or readers at a period of
  2 or 4, which leaves free cycles for the refill. The detail stores have
  none.
- Removing the second word alone takes out about 36% of the registers
  (2,732, 2,255 and 2,048 at levels 1 to 3), or 25 to 30% of the cells.

A store with one word per stream therefore needs a new memory map in which
rows that can be read in the same cycle never share a macro, and staggered
starts within each group of window reads. That changes the architecture and
needs a design review first. The size item stays open.
