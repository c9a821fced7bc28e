Azolla-WDN specification
========================

Azolla-WDN is the spatial wavelet denoiser of the X-ray image processor.
Corrected 16-bit pixels of either plane of a biplane system enter on the west
edge as an AXI4-Stream of four pixels a beat, one beat every other cycle of the
1.4 GHz core clock. The block stabilizes the noise with a generalized Anscombe
transform, decomposes each frame into three levels of the 5/3 integer wavelet,
shrinks every detail coefficient with the bivariate parent-child rule, rebuilds
the frame and inverts the stabilizer. The denoised stream leaves on the east
edge at a latency that is the same for every frame.

The block is one flat partition, ``azolla_wdn``, on ASAP7 with 36
``fakeram_256x128`` macros. Its ports, registers and the outcome of colliding
requests are given in the interface specification. This document is the plan:
the data path, the number formats, the schedule, the memory map, clocking,
resets, scan, the floorplan and the layout rules.

Data path
---------

A frame is W by H pixels. The size parameter ``COLUMNS`` is the number of pixel
columns that the level-one datapath takes per cycle. It is built at 2, which
matches one 64-bit beat every other cycle (2.8 Gpixel/s). The range named for
the parameter is 1 to 3; the level-one lifting takes an even and an odd column
in each cycle, so the RTL builds only ``COLUMNS = 2`` and stops elaboration on
any other value. A value of 1 misses the throughput target and 3 gives no
benefit at one beat every other cycle. The choice is recorded with the cell
counts in the runs table.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``wdn_input``
     - Registers the beats next to the pins, checks cadence, TUSER and TLAST
       inside an accepted frame, and hands two pixels a cycle to the
       stabilizer. After an error it replaces the rest of the frame by zeros.
   * - Frame sequencer
     - ``wdn_sequencer``
     - Accepts or drops frame starts, keeps the table of frames in flight, runs
       the slot timer and gives every stage its job for each slot.
   * - Stabilizer
     - ``wdn_stabilizer``
     - z = isqrt(clamp(((A·x) >> 8) + B)) on two lanes.
   * - Forward lifting
     - ``wdn_lift_fwd``
     - 5/3 lifting, horizontal then vertical, one instance per level.
   * - Detail stores
     - ``wdn_detail_store``
     - Raw and shrunk rows of each orientation of one level, and the level's
       lifting rows, behind time-division ports.
   * - Shrinkage
     - ``wdn_shrink``
     - Window sum of squares, parent scaling, normalization, square root,
       divide and gain. Three units for level one, one shared by levels two
       and three.
   * - Inverse lifting
     - ``wdn_lift_inv``
     - 5/3 synthesis, vertical then horizontal, one instance per level.
   * - Destabilizer
     - ``wdn_destabilizer``
     - x = clamp(((C·z²) >> 16) + D) on two lanes.
   * - Output stage
     - ``wdn_output``
     - Packs four pixels a beat and drives TUSER, TLAST and TID at the fixed
       latency, from registers next to the pins.
   * - Register ring node
     - ``wdn_ring``
     - Ring packets, staging and committed register banks, status, in the
       ring clock domain.
   * - Configuration crossing
     - ``wdn_config_cdc``
     - Four-phase handshake that moves the committed bank to the core shadow
       and the status back.

Wrappers hold every kit cell that the RTL names: ``wdn_sram`` (one
``fakeram_256x128``), ``wdn_clock_gate`` (ICG), ``wdn_sync`` (two-flop
synchronizer) and ``wdn_reset_sync``.

Stabilizer
~~~~~~~~~~

For each pixel x (unsigned 16 bits) of a frame of plane p::

    r = ((A_p · x) >> 8) + B_p          A_p unsigned Q8.8, B_p signed 24 bits
    z = isqrt(min(max(r, 0), 2^24 − 1))  floor square root, 12 bits

A generalized Anscombe transform with gain α (DN per electron), offset g and
read noise σ (DN) and z scaled to a noise standard deviation of 4 LSB uses
A = 16384/α and B = 64·(3/8 + σ²/α² − g/α). The reset values are those of α = 1,
σ = 0 and g = 0: A = 16384 and B = 24. The transform is defined for registers
whose z stays within 12 bits, which the clamp enforces for any setting.

Forward transform
~~~~~~~~~~~~~~~~~

Each level applies the 5/3 integer lifting along rows and then along columns.
For a sequence x of even length 2N::

    d[n] = x[2n+1] − ((x[2n] + x[2n+2]) >>> 1)       x[2N] = x[2N−2]
    s[n] = x[2n]   + ((d[n−1] + d[n] + 2) >>> 2)     d[−1] = d[0]

``>>>`` is an arithmetic shift (floor). Subbands are named by the horizontal
filter first: LL = s of the column transform of the row s, LH = d of the column
transform of the row s, HL = s of the column transform of the row d,
HH = d of both. Level 1 takes z (W by H), level 2 takes LL1 (W/2 by H/2) and
level 3 takes LL2 (W/4 by H/4). LL3 is not shrunk.

Shrinkage
~~~~~~~~~

Every detail coefficient y1 of level ℓ and orientation o is shrunk from its raw
3x3 window w (rows and columns mirrored at the subband's edges: index −1 reads
1, index N reads N−2), its parent y2 at row k>>1 and column c>>1 of the same
orientation one level coarser (zero at level 3), the noise variance
register NV (Q12.4, LSB²), the level's strength STR (Q4.4) and the subband's
parent scale PS (Q2.14). All steps are integer::

    n    = NV · STR                                   Q.8
    S    = Σ w²                                       nine raw coefficients
    s9   = max(256·S − 9·n, 0)                        9·(m − n), Q.8
    y2s  = (y2 · PS) >>> 14
    P    = y1² + y2s²
    if s9 = 0 or P = 0: y1' = 0
    es   = max(0, bitlen(s9) − 16);  ms = s9 >> es
    ep   = max(0, bitlen(P)  − 16);  mp = P  >> ep
    M    = ms · mp;  E = es + ep
    if E is odd: M = M >> 1;  E = E + 1
    Q    = isqrt(M)                                   floor, at most 16 bits
    U    = n · 21284                                  3·√3/16 in Q0.16
    rho  = min(4096, (U >> (4 + E/2)) / Q)            floor division
    y1'  = (y1 · (4096 − rho) + 2048) >>> 12

This is g = max(0, 1 − √3·n/√(s·(y1² + y2²))) with s = max(m − n, 0) and m the
window mean of squares, with the product normalized by an even shift to a
32-bit mantissa before the square root and the shift undone in the divide.
The square root resolves its first four result bits in one stage and one bit a
stage after that, and the divide takes one quotient bit a stage, both fully
pipelined. The stored shrunk value is
``sat11((y1' + 2) >>> 2)`` at levels 1 and 2 and ``sat16(y1')`` at level 3,
and the inverse reads it back as ``4·q`` at levels 1 and 2.

The nine noise variances are reset defaults of ring registers, computed by the
reference model from the 5/3 filter norms at a stabilized noise of 4 LSB. The
parent scale of each level-one and level-two subband is sqrt(n_child/n_parent)
of the defaults, in Q2.14. Each level has a strength, 1.0 at reset.

Inverse transform and destabilizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level rebuilds its LL input from the rebuilt LL of the coarser level (LL3
at level 3) and its three shrunk subbands, along columns and then along rows::

    x[2n]   = s[n] − ((d[n−1] + d[n] + 2) >>> 2)     d[−1] = d[0]
    x[2n+1] = d[n] + ((x[2n] + x[2n+2]) >>> 1)       x[2N] = x[2N−2]

With a gain of one everywhere the transform is exact. The destabilizer then
computes, for plane p of the frame::

    zc = min(max(z_rebuilt, 0), 4095)
    x  = min(max(((C_p · zc²) >> 16) + D_p, 0), 65535)   C_p unsigned 24 bits, D_p signed 32 bits

C = 2^24/A and D = −B·2^8/A invert the stabilizer algebraically; the reset
values are C = 1024 and D = 0.

Number formats
~~~~~~~~~~~~~~

Arithmetic inside every unit is wide enough never to wrap (18 bits signed in
the lifting, exact products in the shrinkage). Every write to a store
saturates to the store's format. The reference model fixes these formats,
shows that no intermediate value wraps for any register setting, and reports
the output error of the stored formats against an unquantized reference.

.. list-table:: Stored formats
   :header-rows: 1

   * - Content
     - Format
     - Per word
     - Note
   * - Level-1 lifting rows
     - 16-bit signed
     - 8
     - exact; values stay within 15 bits
   * - Level-1 raw details
     - 14-bit signed
     - 9
     - exact for any 12-bit z (at most ±8190)
   * - Level-1 and level-2 shrunk details
     - 11-bit signed, LSB = 4
     - 11
     - reads back −4096 to 4092
   * - Level-2 and level-3 lifting rows, raw details, LL3
     - 16-bit signed
     - 8
     - saturating
   * - Level-3 shrunk details
     - 16-bit signed
     - 8
     - saturating
   * - Inverse state rows, rebuilt LL1 and LL2 rows
     - 14-bit signed
     - 8
     - saturating

A coefficient c of a row is packed at word c / k and bit offset
``(c mod k)·width``, where k is the count per word. The lifting rows of every
level and the inverse state rows hold the L and H halves of a row side by side:
column c of both halves forms a pair at word c / 4, with L[c] at bit offset
``(c mod 4)·2·width`` and H[c] directly above it.

Every store saturates to the two's-complement range of its width. The forward
column step takes x[2n] and x[2n+1] from the lifting rows and x[2n+2] from the
arriving row, and d[n−1] from the raw store, except at n = 0, where the
arriving d[0] is used twice. LL1 and LL2 pass to the next level unsaturated.
For 12-bit z no forward store saturates, so none of these choices changes a
result. In every inverse level each even row is saturated to 14 bits as soon
as it is computed, and that value serves its own output and both odd
neighbours. The level-1 inverse state row holds the column-step row (L and H
halves), not output pixels.

Schedule
--------

The block is line-synchronous. A slot is one input line time, W/2 cycles. Slot
0 of a frame begins with its first beat. Every stage works on at most one job
of each frame in each slot, at a fixed offset from slot 0, so the output timing
depends only on the time of the frame start. K1 = H/2, K2 = H/4 and K3 = H/8
are the row counts of the three levels.

.. list-table:: Slot table (slots counted from the frame's slot 0)
   :header-rows: 1

   * - Stage
     - Job
     - Slot
   * - Input, stabilizer, level-1 lifting
     - input row r (0 ≤ r < H)
     - r
   * - Level-1 lifting output
     - L1 row k, all four subbands, LL1 streamed to level 2
     - 2k + 2 (row K1−1 at H, mirrored)
   * - Level-2 lifting output
     - L2 row j, LL2 streamed to level 3
     - 4j + 6 (row K2−1 at H + 2, mirrored)
   * - Level-3 lifting output
     - L3 row i
     - 8i + 14 (row K3−1 at H + 6, mirrored)
   * - Level-1 shrinkage (three units)
     - L1 row k, one orientation a unit
     - 2k + 7
   * - Shared shrinkage
     - L2 row j: LH, HL, HH in sub-jobs of W/4 cycles
     - 4j + 16 for even j, 4j + 14 for odd j
   * - Shared shrinkage
     - L3 row i: LH, HL, HH in sub-jobs of W/8 cycles
     - 8i + 23
   * - Level-3 inverse
     - step n: LL2 rows 2n−1 and 2n (n = 0 gives row 0, n = K3 gives row
       2K3−1)
     - 8n + 24
   * - Level-2 inverse
     - step m: LL1 rows 2m−1 and 2m
     - 4m + 29
   * - Level-1 inverse
     - x[0] into the state row (row 0 only)
     - 32
   * - Level-1 inverse, destabilizer, output
     - output row p
     - p + 33

A row written in slot t may be read from slot t + 1 when the reader takes it at
the writer's rate or slower. Every job starts its store reads at its own slot
start, and column 0 of a read stream is valid 32 cycles after the cycle of its
start; a row of N columns takes N − 1 pops. The shared shrinkage unit's third
level-two sub-job ends about W/4 + 76 cycles into the next slot, which is
safe because its rows are first read by the level-two inverse in slot 4j+33. Frames
may follow each other with no gap. Where the last job of one frame and the
first job of the next fall in the same slot (the mirrored lifting step and the
next frame's first row, the last and first inverse steps), the stage performs
both in that slot: the finishing frame's job reads the rows and the starting
frame's job writes them, word by word, read before write.

The level-1 inverse computes an odd output row 2n+1 together with the even row
x[2n+2], emits the odd row and keeps the even row in its state row, which it
emits in the next slot. Row 0 is computed into the state row in slot 32 and
emitted from it in slot 33 like every other even row, because level-2 inverse
step 1 overwrites rebuilt LL1 row 0 in slot 33. With frames back to back this
is one more merged step: the finishing frame's last odd row and the next
frame's row 0 share slot H + 32.

Latency
~~~~~~~

Output row p leaves in slot p + 33, beat b of a row at cycle 96 + 2b of its
slot. The latency from the first input beat of a frame to its first output
beat is therefore::

    LATENCY = 33 · W/2 + 96 cycles          33,888 cycles at W = 2048

within the limit of 48 lines plus 96 cycles (49,248 cycles at W = 2048). A
frame of H lines leaves H·W/4 beats, one every other cycle, with no gap.

Memory map
----------

All 36 macros are ``fakeram_256x128``: single port, 256 words of 128 bits, read
data registered at the macro, every access a full word. The map below is for W
= 2048. A narrower frame uses the same row bases with fewer words a row. Rows
live in rings: the ring position of row k of a frame is
``(base_f + k) mod R``, where ``base_f`` follows on from the previous frame's
last row.

.. list-table:: Macro map
   :header-rows: 1

   * - Macros
     - Content
     - Rows (ring size R) × words a row
     - Words used
   * - N0
     - level-1 lifting, even row (L and H halves)
     - 1 × 256
     - 256
   * - N1
     - level-1 lifting, odd row
     - 1 × 256
     - 256
   * - N2–N8, N9–N15, N16–N22
     - LH1, HL1, HH1: raw rows, then shrunk rows, one address space of seven
       macros for each orientation
     - raw 4 × 114, shrunk 14 × 94
     - 1,772 each
   * - N23
     - level-2 lifting, even and odd rows
     - 2 × 128
     - 256
   * - S0, S2, S4
     - LH2, HL2, HH2 raw rows
     - 4 × 64
     - 256 each
   * - S1, S3, S5
     - LH2, HL2, HH2 shrunk rows
     - 5 × 47
     - 235 each
   * - S6
     - level-3 lifting rows, LL3 rows, level-3 inverse state
     - 2 × 64, 2 × 32, 1 × 64
     - 256
   * - S7–S8
     - LH3, HL3, HH3 raw and shrunk rows. S7 holds raw LH from word 0, raw
       HH from word 96 and shrunk HL from word 192. S8 holds raw HL from
       word 0, shrunk LH from word 96 and shrunk HH from word 160.
     - raw 3 × 3 × 32, shrunk 3 × 2 × 32
     - 480
   * - S9
     - level-1 inverse state row
     - 1 × 256
     - 256
   * - S10
     - rebuilt LL1 rows
     - 2 × 128
     - 256
   * - S11
     - level-2 inverse state row, rebuilt LL2 rows
     - 1 × 128, 2 × 64
     - 256

That uses 9,061 of the 9,216 words. The 24 north macros hold level one and the
level-two lifting rows. The twelve south macros hold the level-two raw and
shrunk rows, level three and the inverse lines. The level-two details sit in
the south field, not the north, because the level-one shrunk rows (the inverse
path's alignment storage) need 21 of the 24 north macros. This puts the
parent-child path of level one between the fields, as the floorplan plans.

Row lifetimes follow from the slot table. A level-1 raw row k is written in
slot 2k+2 and last read by the window of row k+1 in slot 2k+9. A level-1
shrunk row k is written in slot 2k+7 and last read for output row 2k+1 in slot
2k+34, so row k+14 (written in slot 2k+35) may take its place. A level-2
shrunk row j is last read by inverse step j+1 in slot 4j+33, and row j+5 is
written in slot 4j+34 or later. The reference model checks every ring over two
back-to-back full frames, and every store asserts in simulation that a live
row is never overwritten.

Each store serves its streams (a row being written or read in column order)
from stream engines. A read engine holds the word being shifted out and one
word fetched ahead, and a write engine packs one word while the previous full
word waits for its macro. Each macro grants one access a cycle, to writes
first, then to reads at one coefficient a cycle, then to slower reads, round
robin within each class, and a read stream is ready 32 cycles after its start.

At levels two and three the shared shrinkage unit works on one orientation at
a time. Its window ports share one engine for each window row, its level-three
parent ports share one engine, and its LH and HH shrunk write ports share one.
Ports of one engine that start in the same cycle must name the same row and
are read in the order LH, HL, HH, each taking its column 0 in any cycle after
the previous port's last column. A store asserts in simulation that two ports
never use one engine at once.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - SDC name
     - Period
   * - Core
     - ``clk``
     - ``core_clk``
     - 714 ps (1.4 GHz)
   * - Register ring
     - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to the core

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both
clocks run at 10 ns under the same names. Setup uncertainty is 21 ps and hold
uncertainty 8 ps in every mode. Timing is signed off at SS (0.63 V, 100 °C),
hold also at FF, with a 5% OCV derate.

The resets ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each is
synchronized on both edges by ``wdn_reset_sync`` (three flops, no asynchronous
clear), so its assertion and release reach every synchronous-reset flop on one
clock edge as an ordinary timed path and a reset cuts a transfer without
altering it. Core flops use synchronous reset because the ASAP7 scan flops have
no asynchronous reset.

* A core reset alone stops the output by the fourth core clock edge after
  ``rst_n`` falls, on a beat boundary, drops every frame in flight and keeps the
  ring's registers. While it lasts ``s_axis`` accepts nothing.
* A ring reset alone returns the staging and committed registers to their
  defaults, lets no flit that enters while it lasts take effect, and leaves
  frames in flight on the contexts they started with.
* After either reset ends the whole committed bank is copied to the core
  shadow, and no frame start is accepted until that copy has landed.
* Every handshake between the domains is four-phase and level-based, so it
  returns to idle when either side alone is reset.

The minimum reset lengths are 8 core cycles for ``rst_n`` and 4 ring cycles for
``ring_rst_n``, with the clock running. Both include the three cycles of the
reset synchronizer. The copy after a ring reset lands within 1 ring cycle plus
3 core cycles of its synchronized release, and after a core reset 2 core
cycles after its end, or within 3 ring cycles plus 3 core cycles of its start
if that is later. From three core cycles after a ring reset takes effect until
its copy has landed, no frame start is accepted. The status side of the
crossing waits 63 core cycles after a core reset before its first snapshot,
which assumes that 64 core periods exceed three ring periods. ERROR_FLAGS bits
0 and 1 are set when a snapshot's start or input error count differs from the
one before it. The first snapshot after a core reset is compared with zero,
since the counters restart there, and the first after a ring reset alone
sets no flag.

Configuration
-------------

Parameter writes go to staging registers. A commit write moves a whole set
(plane 0, plane 1, or the shared set of frame size, noise variances, strengths
and parent scales) from staging to the committed bank in one ring cycle, and a
transfer then copies the committed bank to the core shadow. A frame uses the
shadow as it stands at its start, so it never runs on half of an update. The
shared set takes effect at the next frame start of either plane.

Scan
----

Scan uses 16 chains with the ports ``scan_in[15:0]``, ``scan_out[15:0]`` and
``scan_en``. Chains 0 to 14 hold core-clock flops and chain 15 the ring-clock
flops. Scan flops replace plain flops after the floorplan and are stitched by
location after global placement. No chain ends on a synchronizer's first stage.
The ICG in ``wdn_clock_gate`` takes ``scan_en`` as its test enable.
``scan_en`` gets a buffer tree.

Floorplan
---------

The outline is a 3:1 rectangle at 61% starting utilization, counting cells and
macros. The first synthesis replaces the estimate of about 570 by 190 µm. The
level-one field (N0 to N23) runs along the north edge from west to east in
back-to-back pairs, R0 and MY, so that every pin edge faces a channel. The
south field stands in the middle third of the south edge, in two groups of six
(S0 to S5 west and S6 to S11 east) with the clock entry between them, so that
the west and east ends keep the full core height for the entry and exit logic.
Pixel and ring inputs are on the west edge, outputs on the east edge, clocks,
resets and scan on the south edge.

The stabilizer and level-one lifting sit at the west end under N0 and N1, the
level-one shrinkage units along the spine under their orientation's macros,
the shared unit between the south groups, and the inverse path, destabilizer
and output stage at the east end. The level-one parent path runs from the
level-two raw macros in the south field through the shrinkage units to the
level-one stores in the north field. It gets a register at each macro edge and
one more stage across the spine.

Layout rules
------------

.. list-table:: Product layout rules
   :header-rows: 1

   * - Rule
     - Implementation
   * - Clock trunks, from the root to the last buffer before the flops, on M6
       and M7 apart from pin access
     - Layer range M6 to M7 on every non-leaf clock net, and a balanced H-tree
       on M6 and M7 from the clock pin at mid-south to its taps
   * - One site of padding per side on every cell with five or more signal
       pins, scan flops included
     - Placement padding by master, from the LEF's signal pin counts, before
       every legalization
   * - Every fourth M6 and M7 track empty
     - Tracks with index 3 mod 4 from the die origin are removed from the
       routing grid and blocked, and the power grid keeps off them

Signals route on M1 to M7. M8 and M9 carry power only, and the block's supply
pins are its M9 straps. Static IR drop is within 3% per rail, counting 2.0 mW
per macro. The rule audit of the routed database counts clock-trunk wire off
M6 and M7, padded cells without their padding and block shapes on reserved
tracks, and each count must be zero.

Timing budget
-------------

At 714 ps the scan flop's clock to Q (about 90 ps in RVT at SS), its setup
(about 38 ps), 21 ps of uncertainty, skew and the 5% derate leave about 460 ps
of logic and wire for each register-to-register path at SS, about twelve RVT
gate levels. The square root and the divide take one bit a stage, except the
first square-root stage, which takes four. SRAM timing
is a typical-only view with a 10% derate: clock to read data 218 ps, setup and
hold 50 ps. Read data is registered at the macro's pin edge with no logic in
front. The SRAM clock pins are taken from the tree about 30 ps ahead of the
register leaves, which meets hold on the SRAM inputs without buffers, and they
are kept out of the flop skew figure. Placed timing at SS must be within 36 ps
of the period before routing starts.

Size
----

The RTL of commit 8f00d73 synthesizes to 201,934 standard cells, 53,736
of them registers, beside the 36 SRAM macros. The route-2 layout places
226,902 logic cells, with 17,203 tap cells and 1,438,851 filler cells besides.
This is the planned size of the block. The first plan, made before any unit
had been synthesized, estimated about 72,000 synthesized cells and 85,000
placed instances.

The tables of this section were generated by ``scripts/size_table.py`` from
the synthesized netlist of commit 8f00d73 and from the DEF and the netlist of
the layout of run route-2.

Synthesized cells
~~~~~~~~~~~~~~~~~

The netlist is flat. Registers, macros and clock gates keep their RTL paths,
so each belongs to the top-level instance that its path names. Gates lose
their names and are counted by connection. A gate belongs to the unit whose
registers, macros or clock gates it feeds. A gate that feeds several units
belongs to the one of them that also drives it, or else to the one unit that
drives it, where the reset synchronizers count only when no other unit drives
the gate. Of the 148,194 gates, 146,225 feed a single unit, 1,948 are decided
by the two later rules and 3 go to the unit of the nearest register that they
feed. The 18 gates that no register drives (two tie cells and the 16 buffers
of the constant ``scan_out``) form the top-level row. The netlist has no
latch, and its four clock gates count as cells but not as registers. Areas
are the cells' LEF areas.

.. list-table:: Synthesized cells by unit
   :header-rows: 1
   :widths: 24 22 12 12 14 10

   * - Unit
     - Module
     - Cells
     - Registers
     - Cell area (µm²)
     - Share
   * - ``u_store_l1``
     - ``wdn_detail_store``
     - 34,838
     - 7,647
     - 5,103.1
     - 17.3%
   * - ``u_store_l2``
     - ``wdn_detail_store``
     - 24,780
     - 6,130
     - 3,654.3
     - 12.3%
   * - ``u_store_l3``
     - ``wdn_detail_store``
     - 22,091
     - 5,528
     - 3,271.8
     - 10.9%
   * - ``u_shrink_23``
     - ``wdn_shrink``
     - 14,421
     - 3,628
     - 2,228.6
     - 7.1%
   * - ``u_lift_lines``
     - ``wdn_lift_lines``
     - 13,311
     - 3,642
     - 1,927.2
     - 6.6%
   * - ``u_shrink_hl1``
     - ``wdn_shrink``
     - 11,650
     - 3,103
     - 1,832.4
     - 5.8%
   * - ``u_shrink_hh1``
     - ``wdn_shrink``
     - 11,614
     - 3,103
     - 1,831.9
     - 5.8%
   * - ``u_shrink_lh1``
     - ``wdn_shrink``
     - 11,562
     - 3,103
     - 1,824.4
     - 5.7%
   * - ``u_destabilizer``
     - ``wdn_destabilizer``
     - 9,455
     - 1,933
     - 1,378.7
     - 4.7%
   * - ``u_lift_inv_2``
     - ``wdn_lift_inv``
     - 5,398
     - 1,780
     - 846.8
     - 2.7%
   * - ``u_lift_inv_3``
     - ``wdn_lift_inv``
     - 5,317
     - 1,778
     - 836.9
     - 2.6%
   * - ``u_stabilizer``
     - ``wdn_stabilizer``
     - 5,152
     - 1,367
     - 781.9
     - 2.6%
   * - ``u_lift_inv_1``
     - ``wdn_lift_inv``
     - 4,763
     - 1,536
     - 743.9
     - 2.4%
   * - ``u_sequencer``
     - ``wdn_sequencer``
     - 4,399
     - 1,695
     - 812.6
     - 2.2%
   * - ``u_lift_fwd_1``
     - ``wdn_lift_fwd``
     - 4,125
     - 1,469
     - 678.8
     - 2.0%
   * - ``u_lift_fwd_2``
     - ``wdn_lift_fwd``
     - 4,087
     - 1,464
     - 672.6
     - 2.0%
   * - ``u_lift_fwd_3``
     - ``wdn_lift_fwd``
     - 4,013
     - 1,451
     - 663.6
     - 2.0%
   * - ``u_ring``
     - ``wdn_ring``
     - 4,008
     - 1,084
     - 586.8
     - 2.0%
   * - ``u_config_cdc``
     - ``wdn_config_cdc``
     - 3,210
     - 1,184
     - 540.5
     - 1.6%
   * - ``u_output``
     - ``wdn_output``
     - 2,991
     - 840
     - 449.4
     - 1.5%
   * - ``u_input``
     - ``wdn_input``
     - 688
     - 265
     - 118.6
     - 0.3%
   * - ``u_core_reset_sync``
     - ``wdn_reset_sync``
     - 35
     - 3
     - 7.6
     - 0.0%
   * - top level
     -
     - 18
     - 0
     - 1.3
     - 0.0%
   * - ``u_ring_reset_sync``
     - ``wdn_reset_sync``
     - 8
     - 3
     - 1.9
     - 0.0%
   * - Total
     -
     - 201,934
     - 53,736
     - 30,795.6
     - 100.0%

The parts below split the largest units by their registers. A gate is counted
in the part whose registers it feeds, or in the rest of its unit when it
feeds several parts.

.. list-table:: Parts of the largest units
   :header-rows: 1
   :widths: 44 8 12 12 10

   * - Part
     - Units
     - Cells
     - Registers
     - Share
   * - Detail store word buffers
     - 3
     - 51,798
     - 14,070
     - 25.7%
   * - Detail store addressing and arbitration
     - 3
     - 29,911
     - 5,235
     - 14.8%
   * - Shrinkage dividers
     - 4
     - 6,129
     - 2,032
     - 3.0%
   * - Shrinkage square roots
     - 4
     - 4,375
     - 1,648
     - 2.2%
   * - Shrinkage multipliers and squares
     - 4
     - 17,627
     - 2,270
     - 8.7%
   * - Shrinkage delay lines
     - 4
     - 3,138
     - 2,986
     - 1.6%
   * - Shrinkage window sums, normalization, parameters and jobs
     - 4
     - 17,978
     - 4,001
     - 8.9%
   * - Line store word registers
     - 1
     - 9,256
     - 2,992
     - 4.6%
   * - Line store addressing
     - 1
     - 4,055
     - 650
     - 2.0%
   * - Stabilizer and destabilizer multiplier trees
     - 2
     - 11,369
     - 2,248
     - 5.6%
   * - Other stabilizer and destabilizer logic
     - 2
     - 3,238
     - 1,052
     - 1.6%
   * - Sequencer frame table
     - 1
     - 3,413
     - 1,508
     - 1.7%
   * - Ring node and crossing register banks
     - 2
     - 5,489
     - 1,924
     - 2.7%

Detail stores
   The three detail stores hold 81,709 cells (40.5%) and 19,305 registers.
   Each store serves its port streams from stream engines, 22 at level one
   (16 read and 6 write) and 18 and 16 at levels two and three, where the
   ports of the shared shrinkage unit share engines. Every engine holds two
   full words, as the memory map requires. A read engine keeps the word being
   shifted out and the word fetched ahead, and a write engine packs one word
   while the previous one waits for its macro. A word is 126 bits in the
   level-one raw rings (nine 14-bit coefficients), 121 bits in the level-one
   and level-two shrunk rings (eleven 11-bit coefficients) and 128 bits
   elsewhere. These 14,070 registers, with the selects that load them from
   the macros and shift them out, make 51,798 cells, a quarter of the block.
   The second word lets a stream pop one coefficient every cycle while it waits
   for its macro. Each macro grants one access a cycle, writes first, and raw
   ring positions 0 and 1 of level one both lie in the first macro of their
   orientation (N2, N9 or N16), so two of the three window reads that start
   together can need the same macro. The other 29,911 cells are the engines'
   addresses, word and row counters, ring positions and write-hazard checks,
   the arbiter of each macro, and the selects of macro address and write data.

Shrinkage units
   The four shrinkage units hold 49,247 cells (24.4%) and 12,937 registers.
   Each takes one coefficient a cycle through 38 stages. The timing budget
   allows one result bit a stage in the square root and the divide, so each of
   their stages registers its remainder and every value that it passes on. The
   divide has 12 stages, each holding a 16-bit partial remainder, the 16-bit
   divisor, the dividend bits still to come and the quotient so far (508
   registers a unit). The square root has 13 stages, four result bits in the
   first and one in each after (412 registers a unit). The window squares, the
   parent product and square, the mantissa product and the gain product are
   each split into digit products that are registered before their sum, 17,627
   cells in the four units. The coefficient y1 waits 35 cycles for its gain
   (35 × 14 bits at level one, 35 × 16 in the shared unit), and with the other
   delay lines this takes 2,986 registers with almost no logic. The rest of
   each unit forms the window column sums, normalizes the two terms, builds 9·n
   and U for each register set and runs the jobs. Level one has three units
   because each orientation delivers one coefficient a cycle.

Lifting and line stores
   The six lifting units hold 27,703 cells (13.7%) and 9,478 registers. Each
   carries two lanes of 18-bit values through its row and column steps,
   registered at every stage, and keeps the start slot and row state of each
   of the four frames that can be in flight. The line stores
   (``u_lift_lines``) hold 13,311 cells. Each of their streams keeps a single
   word, and these 2,992 word registers make 9,256 cells with their selects.

Stabilizer and destabilizer
   The two hold 14,607 cells (7.2%). Their products are trees of two-bit
   digits with a register after the digit rows and after each level of sums,
   so that no stage holds more than one carry-propagate add. The
   destabilizer's 24 × 24-bit product C·z² and 12 × 12-bit square take 1,684
   registers for its two lanes, and the trees of both units take 11,369
   cells.

Control and configuration
   The sequencer, the ring node, the crossing, the input and output stages, the
   reset synchronizers and the top level hold 15,357 cells (7.6%). The 481-bit
   configuration is held four times (the staging and committed banks of the
   ring node, and the transfer word and core shadow of the crossing), so that a
   frame never starts on half of an update. The sequencer keeps a 377-bit
   parameter set for each of the four frames in flight (1,508 registers).

Placed cells
~~~~~~~~~~~~

The layout keeps 198,532 of the synthesized cells. Scan insertion swaps every
register for a scan flop in place, which adds area but no cells, and repair
removes or rebuilds the other 3,402. The layout adds 28,370 cells, so the
placed count is 12.4% above the synthesized one.

.. list-table:: Counts of the synthesized netlist
   :header-rows: 1
   :widths: 60 14

   * - Count
     - Cells
   * - Instances in the synthesized netlist
     - 201,970
   * - SRAM macros
     - 36
   * - Standard cells (sign-off's synthesized cells)
     - 201,934
   * - Buffers
     - 383
   * - Tie cells
     - 2
   * - Standard cells without buffers and ties
     - 201,549

Synthesis builds only 383 buffers and leaves the buffering of nets with large
fanout to the layout. Timing repair at the slow corner, after placement, clock
tree and global routing, adds 14,205 buffers and rebuilds 2,220 gates. The
clock tree adds the entry buffer, the 31 buffers of the H-tree trunk, 36 SRAM
clock feeds, 170 pad buffers that balance the taps and set the SRAM clock lead,
and 4,365 leaf and branch buffers. The 34 clock gate copies give each tap of
the shrinkage units' gated clocks a gate of its own. ``scan_en`` reaches the
53,736 scan flops and the clock gates through 1,477 buffers of its own tree.
Every port but the clocks and ``scan_en`` has a buffer next to its pin (120
inputs and 118 outputs), and the layout adds 383 tie cells so that no tie
drives too many pins or too much wire.

Hold is repaired at the fast corner on the functional and the shift paths
together. Two thirds of the hold buffers lie on links of the scan chains,
where one flop's output drives the next flop's scan input with no logic
between.

.. list-table:: From synthesized to placed cells
   :header-rows: 1
   :widths: 56 14 14

   * - Cells
     - Count
     - Area (µm²)
   * - Synthesized cells
     - 201,934
     -
   * - Removed or rebuilt by repair
     - −3,402
     -
   * - Kept, with 53,736 registers swapped to scan flops in place
     - 198,532
     - 34,478.8
   * - Clock tree buffers
     - 4,603
     - 854.0
   * - Clock gate copies
     - 34
     - 9.4
   * - Hold buffers
     - 4,948
     - 397.4
   * - Timing repair buffers
     - 14,205
     - 990.0
   * - Gates rebuilt by timing repair
     - 2,220
     - 235.9
   * - Load and slew buffers
     - 262
     - 22.1
   * - Scan enable tree
     - 1,477
     - 143.8
   * - Port buffers
     - 238
     - 19.7
   * - Tie cells
     - 383
     - 16.8
   * - Placed logic cells
     - 226,902
     - 37,167.9
   * - Tap cells
     - 17,203
     - 501.6
   * - Filler cells
     - 1,438,851
     - 40,276.8
   * - SRAM macros
     - 36
     -

Counting
~~~~~~~~

Synthesis reports 201,970 cells because it counts the 36 macros. Sign-off
records the 201,934 standard cells as its synthesized cells (run whole-5).
Its size check leaves out the 383 buffers and 2 tie cells and compares the
remaining 201,549 cells with its bar of 255,000. Sign-off's cell area of
37,277.4 µm² (run whole-5) is the area of the 226,955 placed logic cells of
the route-3 layout (37,167.9 µm² for the 226,902 of the route-2 layout, run
whole-4).

.. list-table:: Hold buffers by the pins that their chain ends on
   :header-rows: 1
   :widths: 56 14

   * - Pins
     - Buffers
   * - Scan inputs of flops
     - 3,258
   * - Data inputs of flops
     - 657
   * - SRAM inputs
     - 152
   * - Gate inputs
     - 854
   * - Several kinds of pin or a port
     - 27
   * - Hold buffers
     - 4,948
