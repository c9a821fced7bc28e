Reference model
===============

The reference model in ``model/`` computes the output of ``azolla_wdn`` from
its input pixels and registers with the same integer arithmetic, store formats,
edge mirrors and shrinkage steps as the RTL, so the testbench compares the two
word for word. It is written in Python 3.11 with NumPy and is tested with
pytest. The same package checks every row lifetime of the memory map against
the slot table, computes the reset values of the noise-variance and parent-scale
registers, and reports the error of the stored formats against an unquantized
reference.

The model follows the specification (Data path, Number formats, Schedule and
Memory map sections) and the interface specification (Pixel stream and
Registers sections). Where those leave a choice open, the model makes it as
listed under Decisions.

Use
---

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``wdn.block.process_frame(pixels, plane, shared)``
     - Output frame (H by W, ``uint16``) for one input frame. ``plane`` is a
       ``PlaneParams(a, b, c, d)`` or a tuple, ``shared`` a ``SharedParams``.
   * - ``wdn.block.trace_frame(pixels, plane, shared)``
     - Every intermediate of a frame: z, the raw subbands as stored, y1',
       the stored shrunk codes, the values read by the inverse, the rebuilt LL
       rows and z before the destabilizer clamp.
   * - ``wdn.block.process_stream(frames, planes, shared)``
     - For each ``StreamFrame`` (pixels, plane, start cycle, first zeroed
       beat) whether it is accepted, why not, its first output cycle and its
       output frame.
   * - ``wdn.block.LATENCY(W)``
     - 33·W/2 + 96 cycles from the first input beat to the first output beat.
   * - ``wdn.stabilizer.stabilize``, ``destabilize``
     - The stabilizer and destabilizer on integers or arrays.
   * - ``wdn.lifting.decompose``, ``reconstruct``
     - Three forward or inverse levels with the stored formats applied.
   * - ``wdn.shrink.shrink_coefficient``, ``shrink_band``
     - Integer shrinkage of one coefficient, or of a subband with mirrored
       windows. Both return y1' and the stored value.
   * - ``wdn.registers``
     - The register table with reset values, and the noise-variance and
       parent-scale defaults.
   * - ``wdn.schedule``
     - The slot table as functions and the row-lifetime run.

.. list-table::
   :header-rows: 1

   * - Command (from the repository root)
     - Purpose
     - Time
   * - ``python3 -m pytest model/tests``
     - Unit tests
     - about 5 s
   * - ``cd model && python3 -m wdn.schedule``
     - Row-lifetime run at H = 32 and H = 2048, two and three frames
     - about 80 s
   * - ``python3 model/report.py``
     - Error figures and worst-case ranges below
     - about 10 s
   * - ``python3 model/gen_defaults.py``
     - Writes ``rtl/wdn_defaults_pkg.sv``, or checks it with ``--check``
     - 1 s

A 2048 by 2048 frame takes about 2 s in ``process_frame``.

Data flow and stored formats
----------------------------

Every value is kept as an unbounded integer between stores, which is what the
18-bit lifting datapath and the full-width shrink products give for every legal
input (see Worst-case ranges). A value is saturated to a store's format exactly
where the hardware writes it to that store, and every later reader sees the
saturated value. Saturation is to the two's complement range of the width.

.. list-table::
   :header-rows: 1

   * - Value
     - Store
     - Format
     - Read by
   * - z
     - stream
     - 12-bit unsigned
     - level-1 horizontal step
   * - level-1 rows after the horizontal step, x[2n] and x[2n+1]
     - N0, N1
     - 16-bit, saturating
     - column step of level 1
   * - arriving row x[2n+2]
     - stream
     - unsaturated
     - d[n] of the same step, then stored as the next x[2n]
   * - d[n] of the column step (LH1 and HH1)
     - LH1, HH1 raw
     - 14-bit, saturating
     - windows, y1, and d[n−1] of the next update
   * - d[n] in the step that computes it
     - stream
     - unsaturated
     - s[n] of the same step, and s[0] twice (d[−1] = d[0])
   * - s[n] of the H half (HL1)
     - HL1 raw
     - 14-bit, saturating
     - windows, y1
   * - s[n] of the L half (LL1)
     - stream
     - unsaturated
     - level-2 horizontal step
   * - level-2 and level-3 rows, x[2n] and x[2n+1]
     - N23, S6
     - 16-bit, saturating
     - column step of that level
   * - LH, HL, HH of levels 2 and 3
     - S0, S2, S4, S7–S8 raw
     - 16-bit, saturating
     - windows, y1, d[n−1], and parents of the level below
   * - LL2
     - stream
     - unsaturated
     - level-3 horizontal step
   * - LL3
     - S6
     - 16-bit, saturating
     - level-3 inverse
   * - y1' of levels 1 and 2
     - N2–N22 shrunk, S1, S3, S5
     - q = sat11((y1' + 2) >>> 2), read as 4q
     - inverse of that level
   * - y1' of level 3
     - S7–S8 shrunk
     - 16-bit, saturating
     - level-3 inverse
   * - even rows x[2n] of every inverse column step
     - S6, S11, S9 state rows
     - 14-bit, saturating as computed
     - the row's own horizontal step and the odd rows 2n−1 and 2n+1
   * - odd rows of every inverse column step
     - stream
     - unsaturated
     - horizontal step of that row
   * - rebuilt LL2, LL1
     - S11, S10
     - 14-bit, saturating
     - next inverse level
   * - rebuilt z
     - stream
     - unsaturated
     - destabilizer, clamped to 0..4095

An 11-bit shrunk code lies in −1024..1023, so the inverse reads −4096..4092.
The stabilizer output is at most 4095, and no forward store saturates for any
such z. The choice of which forward value comes from a store and which from the
stream therefore never changes a result, but the model fixes it as above.

The inverse state row of level 1 holds the column-step row (the L and H halves
of 2048 values), not output pixels. An even output row is the horizontal step
of that stored row.

Shrinkage
---------

The model carries out the integer steps of the specification (Shrinkage
section) in that order. The product s9·P is never formed. Each factor is cut to
a 16-bit mantissa, so M has at most 32 bits. Note that M is at least 1 when s9
and P are not zero, and at least 2^14 when E is odd, so Q is never zero and the
divide needs no guard beyond the zero test of s9 and P. At level 3 the parent is
zero and the parent scale is not used.

``shrink_band_real`` is the floating-point bivariate rule with the same
registers. Against it the integer result stays within 1 LSB plus ``|y1|/2048``
on synthetic subbands of noise at each subband's own variance with edges, at
strengths from 0.5 to 15.9 (mean error below 0.2 LSB). The ``|y1|/2048`` term
is the floor of rho, which is at most one step of 1/4096 in the gain.

Register defaults
-----------------

The noise variance of a subband is the variance gain of its equivalent
multi-level 5/3 analysis filter (the sum of its squared weights) at a
stabilized noise of 4 LSB, so NOISE_VAR = round(gain·16·16) in Q12.4. The
parent scale of a level-1 or level-2 subband is sqrt(NV_child/NV_parent) of
these defaults, in Q2.14. Strengths reset to 16 (1.0).

.. list-table::
   :header-rows: 1

   * - i
     - Subband
     - Variance gain
     - NOISE_VAR_i
     - LSB²
     - PARENT_SCALE_i
   * - 0
     - L1 LH
     - 1.0781
     - 276
     - 17.25
     - 22299 (1.3610)
   * - 1
     - L1 HL
     - 1.0781
     - 276
     - 17.25
     - 22299 (1.3610)
   * - 2
     - L1 HH
     - 2.2500
     - 576
     - 36.00
     - 18394 (1.1227)
   * - 3
     - L2 LH
     - 0.5806
     - 149
     - 9.31
     - 27215 (1.6611)
   * - 4
     - L2 HL
     - 0.5806
     - 149
     - 9.31
     - 27215 (1.6611)
   * - 5
     - L2 HH
     - 1.7847
     - 457
     - 28.56
     - 24891 (1.5192)
   * - 6
     - L3 LH
     - 0.2107
     - 54
     - 3.38
     - none
   * - 7
     - L3 HL
     - 0.2107
     - 54
     - 3.38
     - none
   * - 8
     - L3 HH
     - 0.7738
     - 198
     - 12.38
     - none

On 2048 by 1024 frames of white noise at 4 LSB, the subband variances of the
real-valued transform are within 1% of these values. The integer transform
adds its own rounding noise, which the filter norms leave out. It raises the
measured variance by 0.6% to 1.4% at level 1, 2% to 5% at level 2 and 8% to
14% at level 3 (L3 LH the most). The strength registers can absorb this.

Output error of the formats
---------------------------

``python3 model/report.py`` builds three synthetic fluoroscopy frames of 1024
by 256 pixels. Each has smooth tissue, soft-edged low-contrast structures, a
bone with a sharp edge, a thin guidewire and a collimated flat region, with
Poisson counts at a gain of 1 DN per electron and 2 DN of Gaussian read noise.
The plane registers are those of that gain and read noise (A = 16384, B = 280,
C = 1024, D = −4) and the shared registers are at reset. The reference is the
same algorithm in floating point, with no saturation and no stored format. The
error figures compare the model with it, and the noise figures compare each
with the noise-free scene (all in DN).

.. list-table::
   :header-rows: 1

   * - Frame (tissue counts)
     - RMS error
     - Mean error
     - Largest error
     - PSNR (reference peak)
     - Input noise
     - Model output noise
     - Reference output noise
   * - low dose (about 150 e)
     - 1.50
     - 0.06
     - 14
     - 38.9 dB
     - 8.06
     - 2.59
     - 2.15
   * - mid dose (about 1000 e)
     - 3.94
     - 0.42
     - 35
     - 46.2 dB
     - 20.34
     - 7.07
     - 5.93
   * - high dose (about 6000 e)
     - 9.50
     - 1.23
     - 96
     - 54.2 dB
     - 47.95
     - 17.36
     - 14.44

In z, where the arithmetic is done, the error splits into three parts. Each
line below is measured against the step before it, over all three frames.

.. list-table::
   :header-rows: 1

   * - Source
     - RMS (LSB of z)
     - Mean (LSB of z)
   * - floor square root of the stabilizer
     - 0.51
     - −0.49
   * - integer lifting and integer shrinkage
     - 0.93
     - +0.64
   * - 11-bit shrunk stores at levels 1 and 2
     - 0.50
     - +0.03

The integer shrinkage alone differs from the real one by less than 1 LSB, and
replacing it by the real rule rounded to integers leaves the second line
unchanged, so that line is the rounding of the integer lifting. Its bias comes
from the forward floors, which the inverse no longer cancels once the details
are shrunk. The output noise of the model is therefore about 20% above that of
the unquantized reference at every dose.

Worst-case ranges
-----------------

The same report bounds every lifting value over all 12-bit z. A forward value is
a weighted sum of pixels, so its extremes are 4095 times the sum of its positive
or negative equivalent-filter weights, found by passing unit impulses at every
position of a 64 by 64 frame (edges included) through the real-valued lifting.
The floor shifts move a value by at most 1/2 a step, and that distance is added,
then intersected with a step-by-step interval bound. Each inverse level is
bounded the same way from the full ranges of its inputs as read from their
stores (y1' anywhere between 0 and the raw bound, then the shrunk format), which
covers any shrinkage.

.. list-table::
   :header-rows: 1

   * - Value
     - Low
     - High
     - Store
     - Saturates
   * - level-1 lifting rows
     - −4095
     - 5120
     - 16-bit
     - no
   * - level-1 raw details
     - −8190
     - 8190
     - 14-bit
     - no
   * - LL1 stream
     - −2562
     - 6657
     - stream
     -
   * - level-2 lifting rows
     - −7684
     - 7684
     - 16-bit
     - no
   * - level-2 raw details
     - −12809
     - 12809
     - 16-bit
     - no
   * - LL2 stream
     - −3371
     - 7466
     - stream
     -
   * - level-3 lifting rows
     - −9174
     - 9174
     - 16-bit
     - no
   * - level-3 raw details
     - −15532
     - 15532
     - 16-bit
     - no
   * - LL3
     - −3831
     - 7926
     - 16-bit
     - no
   * - y1' at level 1
     - −8190
     - 8190
     - 11-bit, LSB 4
     - yes
   * - y1' at level 2
     - −12809
     - 12809
     - 11-bit, LSB 4
     - yes
   * - y1' at level 3
     - −15532
     - 15532
     - 16-bit
     - no
   * - level-3 inverse state
     - −17319
     - 17319
     - 14-bit
     - yes
   * - rebuilt LL2
     - −38465
     - 42560
     - 14-bit
     - yes
   * - level-2 inverse state
     - −10242
     - 10243
     - 14-bit
     - yes
   * - rebuilt LL1
     - −20480
     - 20474
     - 14-bit
     - yes
   * - level-1 inverse state
     - −10242
     - 10243
     - 14-bit
     - yes
   * - rebuilt z
     - −20480
     - 20474
     - stream
     -

The widest lifting intermediate is the update sum of the level-3 inverse
horizontal step, at 17 bits signed, so nothing wraps the 18-bit datapath. The
inverse bounds assume that every coefficient reaches its extreme at once, which
natural frames do not, but the stores saturate there and the model does the
same. With the registers at full scale and coefficients of 16 bits, the shrink
operands need at most: n 24 bits, S 34 bits, 256·S 42 bits, P 35 bits, M 32
bits, Q 16 bits, U 39 bits and E 6 bits. The stabilizer product A·x needs 32
bits and the destabilizer product C·zc² 48 bits.

Row lifetimes
-------------

``wdn.schedule`` lists, for one frame, every row written to every ring of the
memory map and every read of it: the lifting rows, the d[n−1] reads of the
forward update, every row of every 3x3 window with its mirrors, the parents,
the inverse reads of shrunk and LL rows and the inverse state rows. Frames start
H + g slots apart, and each ring continues its base from the previous frame.
A row written in slot t can be read from slot t + 1. A read fails if its row was
overwritten before or in its slot, or not yet written. An overwrite in the slot
of the read is accepted only on the single-row lifting and state rings, which
read each word before writing it. The run also checks that a stage has jobs of
two frames in one slot only for the merged last and first steps, that the
shared shrink unit's sub-jobs (W/4 and W/8 cycles) never overlap, that no group
of macros holds more than 256 words a macro, and how many frames are in flight.

The run covers W = 2048 with H = 32 (two frames with g from 0 to 40, three
frames with 121 gap patterns) and H = 2048 (two and three frames with g of 0,
1, 7 and 40). With the schedule as adopted below, every check passes. The map
uses 9,061 of 9,216 words, and at most three frames are in flight (at H = 32).

.. list-table:: Ring sizes
   :header-rows: 1

   * - Ring
     - Macros
     - R in the map
     - Smallest R that passes
   * - level-1 lifting even and odd rows
     - N0, N1
     - 1 each
     - 1
   * - LH1, HL1, HH1 raw
     - N2–N22
     - 4
     - 4
   * - LH1, HH1 shrunk
     - N2–N8, N16–N22
     - 14
     - 14
   * - HL1 shrunk
     - N9–N15
     - 14
     - 13
   * - level-2 lifting even and odd rows
     - N23
     - 1 each
     - 1
   * - LH2, HL2, HH2 raw
     - S0, S2, S4
     - 4
     - 4
   * - LH2, HH2 shrunk
     - S1, S5
     - 5
     - 5
   * - HL2 shrunk
     - S3
     - 5
     - 4
   * - level-3 lifting even and odd rows
     - S6
     - 1 each
     - 1
   * - LL3
     - S6
     - 2
     - 2
   * - level-3 inverse state
     - S6
     - 1
     - 1
   * - LH3, HL3, HH3 raw
     - S7–S8
     - 3
     - 3
   * - LH3, HH3 shrunk
     - S7–S8
     - 2
     - 2
   * - HL3 shrunk
     - S7–S8
     - 2
     - 1
   * - level-1 inverse state
     - S9
     - 1
     - 1
   * - rebuilt LL1
     - S10
     - 2
     - 2
   * - level-2 inverse state
     - S11
     - 1
     - 1
   * - rebuilt LL2
     - S11
     - 2
     - 2

HL rows are read by the inverse only once, so their rings could be one row
shorter. The level-1 raw rings need four rows for a second reason as well: the
mirrored window of the last row of a frame reads row K1−2 in slot H + 5, while
the next frame may write its row 1 from slot H + 4.

With output row 0 computed in its own slot 33, as the Schedule section first
had it, the run fails at every frame start. Output row 0 reads rebuilt LL1 row 0
in slot 33, and the level-2 inverse step 1 writes LL1 rows 1 and 2 in the same
slot, with row 2 in row 0's place in the two-row ring. A three-row ring would
not fit S10. The adopted schedule computes x[0] of the level-1 inverse in slot
32, keeps it in the state row like every other even row, and emits it in slot
33. The level-1 inverse then works for the next frame in slot H + 32 when frames
follow with no gap, as a merged last and first step of the same kind as the
other inverses. ``python3 -m wdn.schedule --as-written`` repeats the failing
run, and a unit test keeps the failing case.

Decisions
---------

These points are fixed by the model and belong in the specification.

* Every store saturates to the two's complement range of its width. The 11-bit
  shrunk store therefore reads back −4096 to 4092.
* In the forward column step, x[2n] and x[2n+1] come from the lifting-row
  store, the arriving x[2n+2] from the stream, and the mirrored x[2N] from the
  store. d[n−1] of the update comes from the raw store, except at n = 0, where
  the unsaturated d[0] of the stream is used twice. LL1 and LL2 pass to the next
  level unsaturated. No forward store saturates for 12-bit z, so none of this
  changes a result.
* In every inverse level, the even row of the column step is saturated to 14
  bits as it is computed, and that value is used for its own row and both odd
  neighbours, at every level and for row 0 too.
* The level-1 inverse computes x[0] in slot 32 and emits output row 0 from its
  state row in slot 33 (Row lifetimes).
* After an error inside a frame, the pixels of the beat on which the error is
  found are zeros. For a beat off the cadence, zeros start at the next regular
  beat. ``StreamFrame.zero_from_beat`` is that first zeroed beat.
* The block is empty, for the frame-start rules, once the cycle after the last
  output beat of every accepted frame has begun.
* The committed copy of CONTROL reads at 0x041, following the rule for the plane
  sets.
* The noise-variance defaults are the filter norms alone, without the rounding
  noise of the integer transform.

Faults found in the specification:

* The destabilizer gain that inverts A is C = 2^24/A. The formula 2^22/A
  disagrees with the reset values A = 16384 and C = 1024. The stabilizer offset
  for gain α, read noise σ and offset g is B = 64·(3/8 + σ²/α² − g/α). The
  written form equals this only at α = 1. ``wdn.stabilizer.plane_constants``
  gives all four registers.
* The macro map uses 9,061 words; the inverse state rows and rebuilt LL rows are packed eight a word.
