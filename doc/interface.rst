Azolla-WDN interface
====================

This is what is seen at the ports and registers of ``azolla_wdn``. Times are in
cycles of the clock named. An input is timed at the rising edge that samples
it, and an output at the rising edge after which it is on the port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tid``
     - in
     - 1, 64, 1, 1, 1
     - ``clk``
     - west
     - Pixels in. TUSER marks the first beat of a frame, TLAST the last beat of
       a line, TID the plane. No TREADY: the block takes every beat.
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tid``
     - out
     - 1, 64, 1, 1, 1
     - ``clk``
     - east
     - Pixels out, same format.
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - 1, 1, 32
     - ``ring_clk``
     - west
     - Register ring in. ``first`` marks a header flit.
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 32
     - ``ring_clk``
     - east
     - Register ring out: forwarded packets and responses.
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - 
     - south
     - Core clock (714 ps) and ring clock (10 ns), asynchronous.
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous
     - south
     - Active-low resets of the core and ring domains.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - south
     - Scan shift enable and the 16 chains. ``scan_en`` is 0 in functional
       operation; ``scan_out`` is 0 in the RTL.

Every input and output is registered next to its pin. Pixel ports are timed at
285 ps (inputs) and 355 ps (outputs) of the core period from the mean clock
arrival at the registers, and ring ports at 4.5 ns of the ring period.

Pixel stream
------------

A beat carries four pixels of one line, the leftmost in ``tdata[15:0]`` and the
rightmost in ``tdata[63:48]``. A frame of W by H pixels is H lines of W/4
beats. Within a frame, beats come exactly every other cycle with no gap between
lines: beat b of a frame arrives b·2 cycles after the first. TUSER is 1 on
beat 0 only, TLAST is 1 on the last beat of each line, and TID holds the plane
(0 or 1) on every beat. Between frames ``s_axis_tvalid`` may be 0 for any time.

Width and height come from the committed shared registers. W is a multiple of
64 from 1024 to 2048 and H a multiple of 16 from 32 to 2048.

The output stream has the same format. The first output beat of a frame
is on the port exactly ``LATENCY = 33·W/2 + 96`` cycles after the edge that
sampled its first input beat
(33,888 cycles at W = 2048), and its H·W/4 beats follow one every other cycle
with no gap. TID on the output is the frame's plane. ``m_axis_tvalid`` is 0
between frames.

Frame starts
~~~~~~~~~~~~

A beat with TUSER = 1 that is not inside an accepted frame is a frame start. It
is accepted when all of the following hold, and otherwise it is dropped whole:
the start error counter and flag count it, and every beat up to the next frame
start is ignored.

1. ``CONTROL.enable`` is 1 in the core shadow and the copy after the last reset
   has landed.
2. The width and height in the core shadow are in range.
3. Either the block is empty (every beat of every accepted frame has left), or
   the start lies a whole number m ≥ H of slots (W/2 cycles) after the previous
   accepted start and the size equals the previous frame's.

A frame takes its plane from TID of its first beat, and its parameters (the
plane's A, B, C, D and the shared set) from the core shadow in the cycle of
that beat. A frame whose size differs from the previous frame's is accepted
only into an empty block. A frame start while the block is empty restarts the
slot grid.

Errors inside a frame
~~~~~~~~~~~~~~~~~~~~~

Once a frame is accepted it always leaves complete, with H lines on time. Any
of these ends its input early: ``s_axis_tvalid`` 0 on a beat cycle, a beat on
the cycle between two beat cycles, TUSER 1 on any beat but the first, TLAST 0
on the last beat of a line, or TLAST 1 on another beat. The first such error
increments the input error counter and sets its flag, and the faulty beat and
every later pixel of that frame are taken as 0 at the normal cadence (for a
beat off the cadence, from the next regular beat). Beats are then ignored until
the frame's last beat cycle has passed. A TUSER inside a frame never starts a
frame.

Register ring
-------------

A packet is two flits on consecutive ring cycles: a header with ``first`` = 1
and a data flit with ``first`` = 0.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - response: 0 for a request, 1 for a response
   * - 30:28
     - operation: 1 write, 2 read; other codes are forwarded and never answered
   * - 27:20
     - node
   * - 19:12
     - reserved, forwarded unchanged
   * - 11:0
     - register address

The node's own number is the top-level parameter ``NODE_ID`` (reset value 1).
A flit sampled from ``ring_in`` on a ring clock edge is driven on ``ring_out``
from the second edge after it, so the next node samples it three edges after
this node did. A request addressed to this node is answered in place: its header
leaves with the response bit set, and its data flit carries the read data (for
a read) or the data flit as received (for a write). Responses and packets for other
nodes pass unchanged. A header that is not followed by a data flit in the next
cycle, or a data flit without a header before it, is dropped, counted in the
ring error flag, and never forwarded. After a ring reset the node discards
flits until a header arrives, without setting the ring error flag, so a packet
cut by a reset on either side never shifts the framing.

Registers
---------

All registers are 32 bits in the ring domain. Writes to read-only registers and
to unused addresses are answered and change nothing; reads of unused addresses
return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - R
     - 0x5744_0100
     - Block identifier and version.
   * - 0x001
     - CONTROL
     - RW
     - 0x1
     - Bit 0 enable: frame starts are accepted only when set. Crosses with the
       shared set.
   * - 0x002
     - COMMIT
     - W
     - 0
     - Bit 0 commits plane 0, bit 1 plane 1, bit 2 the shared set (CONTROL,
       size, noise variances, strengths, parent scales). Reads 0.
   * - 0x003
     - STATUS
     - R
     - 0
     - Bit 0 the core holds the committed bank (copy landed, no transfer
       pending), bit 1 a copy request is outstanding (both bits may read 0
       while a held commit waits for the previous handshake to finish; poll
       bit 0).
   * - 0x004
     - ERROR_FLAGS
     - R/W1C
     - 0
     - Bit 0 frame start dropped, bit 1 input error inside a frame, bit 2
       ring framing error. Sticky; writing 1 clears. Cleared by a ring
       reset and kept through a core reset. Bits 0 and 1 follow the
       counters' snapshot, within 9 ring cycles plus 6 core cycles of the
       event, or of the first snapshot 63 core cycles after a core reset for
       an event before it; an event in that time before a core reset, or
       before a ring reset ends, may set no flag.
   * - 0x008, 0x009
     - FRAMES_IN_0, FRAMES_IN_1
     - R
     - 0
     - Accepted frames of each plane, 16 bits, wrapping. The counters at
       0x008 to 0x00D are kept in the core: a core reset clears them, and a
       ring reset does not (they read 0 from the ring reset until the next
       snapshot lands).
   * - 0x00A, 0x00B
     - FRAMES_OUT_0, FRAMES_OUT_1
     - R
     - 0
     - Frames of each plane whose last beat has left.
   * - 0x00C
     - START_ERRORS
     - R
     - 0
     - Dropped frame starts, 16 bits.
   * - 0x00D
     - INPUT_ERRORS
     - R
     - 0
     - Frames with an input error, 16 bits.
   * - 0x010 + 0x10·p
     - STAB_A_p
     - RW
     - 16384
     - Stabilizer gain A of plane p, unsigned Q8.8, bits 15:0.
   * - 0x011 + 0x10·p
     - STAB_B_p
     - RW
     - 24
     - Stabilizer offset B, signed, bits 23:0.
   * - 0x012 + 0x10·p
     - DESTAB_C_p
     - RW
     - 1024
     - Destabilizer gain C, unsigned, bits 23:0.
   * - 0x013 + 0x10·p
     - DESTAB_D_p
     - RW
     - 0
     - Destabilizer offset D, signed, bits 31:0.
   * - 0x080
     - FRAME_WIDTH
     - RW
     - 2048
     - W, bits 11:0.
   * - 0x081
     - FRAME_HEIGHT
     - RW
     - 2048
     - H, bits 11:0.
   * - 0x088 + i
     - NOISE_VAR_i
     - RW
     - model
     - Noise variance of subband i (0 to 8: L1 LH, L1 HL, L1 HH, L2 LH, L2 HL,
       L2 HH, L3 LH, L3 HL, L3 HH), unsigned Q12.4, bits 15:0.
   * - 0x091 + l
     - STRENGTH_l
     - RW
     - 16
     - Strength of level l+1, unsigned Q4.4, bits 7:0.
   * - 0x094 + i
     - PARENT_SCALE_i
     - RW
     - model
     - Parent scale of subband i (0 to 5: L1 LH to L2 HH), unsigned Q2.14,
       bits 15:0.
   * - staging address + 0x040
     - committed copies
     - R
     - as staging
     - The committed bank: CONTROL at 0x041, plane p at 0x050 + 0x10·p and
       up, the shared set at 0x0C0 and up.

Unused bits of a register read 0 and a write ignores them. The reset values
marked "model" are in the register table of the reference model, and the RTL's
defaults package is generated from it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Frame start on the slot grid, m ≥ H slots after the previous start, same
       size
     - Accepted. Both frames run at their fixed latency; their outputs follow
       with no gap when m = H.
   * - Frame start off the grid, or fewer than H slots after the previous
       start, while frames are in flight
     - Dropped and counted; the frames in flight are unaffected.
   * - Frame start with a new committed size while frames are in flight
     - Dropped and counted. Accepted once the block is empty.
   * - Error inside a frame
     - Counted once; the rest of the frame is zeros; the frame leaves with H
       lines on time.
   * - Parameter write to staging while frames run
     - No effect on any frame until committed.
   * - Commit while frames run
     - Frames that started before the copy landed keep their set; frames that
       start after use the new one. The copy lands within 3 ring cycles plus 3
       core cycles of the edge that samples the commit's data flit, or within
       8 ring cycles plus 9 core cycles when a transfer is in progress.
   * - Two commits of the same set before the first copy lands
     - The second is held until the first transfer ends, then sent; a frame
       gets the first or the second set, never a mix.
   * - Commit and parameter write to the same register in one packet stream
     - Flits act in arrival order. A commit updates the committed bank at
       once; a transfer copies the bank into its own holding register when it
       starts, so a later commit or write never changes a transfer in
       progress.
   * - Core reset alone
     - Output stops by the fourth core clock edge after ``rst_n`` falls, on a
       beat boundary; frames in flight
       are lost; the frame and error counters return to 0; the ring keeps its
       registers and ERROR_FLAGS; after the reset the committed bank is copied
       and frame starts wait for it.
   * - Ring reset alone
     - Staging and committed registers and ERROR_FLAGS return to their
       defaults, and the counters keep the core's counts; frames in flight
       keep their set; the
       default bank is copied to the core after the reset and frame starts wait
       for it. Flits that enter during the reset, or a packet cut by it, may
       still be forwarded or answered, but none of them takes effect.
   * - Both resets together
     - Both of the above; the copy follows the later release.
   * - Beat in the first cycle after a core reset ends
     - A frame start there is dropped and counted (START_ERRORS and
       ERROR_FLAGS bit 0) like any start that breaks the rules, because no
       frame is accepted until the copy has landed. Other beats are ignored.
   * - Flit in the first cycle after a ring reset ends
     - Taken if it is a header, discarded otherwise. The first cycle after a
       reset is the one sampled by the fourth clock edge that samples the pin
       high; input on the three edges before it is ignored.
   * - Read of a counter while it changes
     - The value of a snapshot taken at most 9 ring cycles plus 6 core cycles
       earlier.
