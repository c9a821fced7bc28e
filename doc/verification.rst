Azolla-WDN verification
=======================

The block is checked against the bit-exact reference model at three levels:
the model's own tests, unit testbenches of the datapath and control blocks,
and the self-checking top-level testbench that sign-off runs. The layout is
checked for its constraints, its floorplan and scan targets, and its
equivalence with the RTL. Every check below runs from make, and
``scripts/ci.sh`` runs them in order on every landing. The tools behind each
target are listed in ``tools/README.rst``.

Landing checks
--------------

``scripts/ci.sh`` runs four lanes side by side, prints each lane's lines as
they come, and fails if any of its 15 steps fails or outlives its time limit.
The layout lane marks when placement and routing are done, and the other two
lanes start their steps from those marks.

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Make target
     - What it covers
   * - simulation
     - Model tests
     - (pytest on ``model/tests``)
     - Lifting, shrinkage, register and schedule functions of the reference
       model.
   * - simulation
     - Unit tests
     - ``unit``
     - Lifting, detail store, shrinkage core, register ring and stabilizer
       against their own models.
   * - simulation
     - Four-state run
     - ``fourstate``
     - No control output of the top is unknown after reset.
   * - simulation
     - Sign-off, lock, design, bench, coverage and mutants
     - ``signoff-quick``
     - The locked limits, the design description, the four runs of the
       top-level testbench, line and branch coverage, and the mutants drawn
       by sign-off.
   * - layout
     - Flow through placement
     - ``place``
     - Synthesis, floorplan, power grid, scan insertion and placement at full
       size.
   * - layout
     - Floorplan and scan targets
     - ``check-floorplan``
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design.
   * - layout
     - Outline
     - ``outline``
     - The floorplan's die against the outline at 61% of the synthesized
       netlist.
   * - layout
     - Flow through detailed routing
     - ``final``
     - Clock tree, repair, routing, ECO and fill. Global routing fails on any
       overfull gcell edge, the detailed-route and ECO stages on a router
       marker that ``signoff/pending`` does not list, and the final stage on
       any signal or clock net with two or more pins and no wire
       (``flow/check_routed.tcl``).
   * - layout
     - Threshold share
     - ``vt-share``
     - SLVT cells at most 25% of the logic instances of the final DEF.
   * - layout
     - Rule audit
     - ``audit``
     - Clock-trunk wire off M6 and M7 beyond the reach of pin access, cells
       missing their padding and block shapes on reserved tracks in the
       final DEF, each held to zero.
   * - layout
     - Clock report after the tree's repair
     - ``clock-report``
     - Register skew, clock slew and the SRAM clock lead at SS and FF on the
       repair stage's estimated wires.
   * - layout
     - Timing of the routed layout
     - ``reports``
     - The project's own timing of both modes at SS, TT and FF on the final
       SPEF, and the clock report at SS and FF. Negative slack fails unless
       ``signoff/pending`` lists it.
   * - layout
     - Equivalence
     - ``equivalence``
     - The routed, scan-stitched netlist against the RTL.
   * - checks
     - Early sign-off
     - ``signoff-early``
     - Unconstrained endpoints, constraints that match nothing, exceptions
       and taps, in both modes at every corner, on the placed DEF, while the
       layout lane routes.
   * - routed
     - Macros and supplies
     - ``signoff-routed-layout``
     - Sign-off's macro and supply-grid checks on the routed layout.

Each build folder sits under ``build/``, which make creates. The landing
checks time the routed layout with the project's own reports. Sign-off's
timing of the routed layout, whose constraint checks need both modes in one
run and took about an hour a mode at this size, runs in the whole run
(``make signoff``), which times both modes at SS, TT and FF
(``signoff/modes-all.toml``) and adds sign-off's own routing check over the
whole die. ``make signoff-routed-func`` and ``signoff-routed-shift`` time one
mode at SS and FF (``signoff/modes-func.toml``, ``signoff/modes-shift.toml``)
outside the landing checks.

The final stage's check for nets without wire failed on a copy of the routed database
of run whole-1 with the wire of one signal net removed. The router marker
check, the strict rule audit and the SLVT check failed on the inputs listed in
run route-4, the pin by pin model comparison on those listed in run route-5.

Scan shift simulation
---------------------

``make scan-sim`` writes a stage's netlist, builds it in Verilator with cell
models read from Liberty and a latch model of the clock gate, shifts a pattern
through every chain with ``scan_en`` at 1, and checks each chain's length,
order and inversion against ``scan_chains.txt`` (the SDFH cells have only an
inverted output, so a chain with an odd number of flops inverts). A list with
two flops swapped fails it. On the routed netlist of run whole-1 all 16 chains
pass: 3,470 or 3,471 flops on the core clock in chains 0 to 14 and 1,677 on
the ring clock in chain 15, 53,736 in all. The build takes about 16 minutes
and 10 GB, so the check runs in ``make signoff`` and not in the landing
checks.

Top-level testbench
-------------------

The top-level testbench (``tb/azolla_wdn_tb.sv``) works through the ports of
the block only. It computes each input frame itself (``wdn_tb_pkg::pixel``),
checks every ring response against a model of the registers
(``tb/wdn_ring_agent.sv``), and compares every output beat with the reference
model's frame and the first beat of each frame with the latency
(``tb/wdn_stream_checker.sv``). The expected frames in ``tests/cases`` are
written by ``python3 tests/cases/generate.py``, and its ``--check`` option
fails on any file that is out of date. Sign-off runs the testbench once for
each entry of the bench plusargs in the design description. The assertions of
the RTL are switched on once both resets have acted.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 18 30 40

   * - Run
     - Ring clock, start
     - Frames
     - Covers
   * - ``workload``
     - 10 ns, random (seed 14)
     - Two of 2048 x 32, planes 0 and 1, back to back, after both resets,
       then one of 1024 x 32 with an input error
     - Both resets together while a frame enters, in both release orders,
       and the sets that the next frames use (DR-8). Throughput and latency
       figures and the same latency on every frame. A start of a new size on
       the grid behind the frames is dropped, and one after the block has
       emptied is taken (DR-6), at the smallest width.
   * - ``traffic``
     - 2.3 ns, random (seed 12)
     - Five of 1088 x 32, planes 0 and 1 in turn, each with an input error,
       and one more cut short by a core reset
     - Frames of both planes with edges and flat regions (DR-2), every
       input error (DR-4), a ring reset in mid-packet (DR-7), each reset
       alone in mid-traffic and the frames after it (DR-8), writes and
       commits while frames run (DR-9, R2-2, R2-3) and the frame start
       rules.
   * - ``ring``
     - 2.3 ns, zeros
     - None
     - Every register, forwarded packets, malformed packets and ring resets
       in mid-packet (DR-7).
   * - ``flags``
     - 10 ns, random (seed 15)
     - 1024 x 32 starts of one beat or a few, each after a core reset of
       8 cycles
     - ERROR_FLAGS bits 0 and 1 after a core reset: a start in the first
       cycle after the reset, starts dropped while disabled 0 to 80 cycles
       after that cycle (dense around the first status snapshot, 63 cycles
       after the reset), and accepted frames whose first beat has TLAST
       set, 39 to 66 cycles after it. Each counter must read 1 and its flag
       be set.

A random start fills every flop, memory and testbench variable that has no
initial value with random bits. The ring clock of 2.3 ns shortens the
register traffic of the runs that use it. The workload keeps the real ratio
of the clocks, on which the release order of its resets depends.

Both random runs begin with both resets at their minimum lengths, 8 core and
4 ring cycles, with a frame start in the first core cycle after them, which
must be dropped, and a read in the first ring cycle, which must be answered.

Workload run
~~~~~~~~~~~~

Sets 0A and 1A and the size 1088 x 32 are committed, and a frame of plane 0
starts. About 1,000 cycles into that frame the ring is reset for 4 ring
cycles, and two ring cycles later the core for 8 core cycles, so the ring is
released last. The ring is then reset for 4 ring cycles and the core for 100
core cycles, so the core is released last. A frame start follows in the
first core cycle after each core reset and a read in the first ring cycle
after each ring reset, and no frame may be taken until the copy that follows
the later release has landed.

Plane 1 then gets set 1A again and the size 2048 x 32 is committed. The first
workload frame, of plane 0, must run on the defaults that the ring reset
brought back, not on set 0A. While the second frame runs the width is changed
to 1024. A start of that size on the grid behind the frames is dropped.

Once the block has emptied, a phantom frame of 1024 x 32 on plane 0 is taken
and compared whole, at the latency of its own width. Its input stops at beat
8 of line 24, so it also counts as an input error, and that beat and every
later pixel are taken as 0. The counters are read while it runs and again
after its last beat has left.

Traffic run
~~~~~~~~~~~

The core is first reset in each core cycle of a commit's transfer. Starts into
the empty block are dropped while ``CONTROL.enable`` is 0 and while the width
is 1056. Sets 0A and 1A and the size 1088 x 32 are committed, and frames 0 to
4 follow:

.. list-table:: Traffic frames
   :header-rows: 1

   * - Frame
     - Plane and image
     - Parameters
     - Input error
   * - 0
     - 1, phantom
     - set 1A
     - no beat on beat 40 of line 0
   * - 1
     - 0, blocks
     - set 0A after the core reset, shared defaults
     - TLAST on beat 100 of line 24
   * - 2
     - 1, bands of extreme values
     - set 1B from the second of two commits, shared set 1
     - no TLAST on the last beat of line 28
   * - 3
     - 0, phantom
     - set 0X (largest A, smallest B), shared set 1
     - a beat off the cadence before beat 17 of line 20
   * - 4
     - 1, blocks
     - defaults after the ring reset
     - TUSER on beat 64 of line 26

A frame of plane 0 (``traffic_cut``) enters on the grid behind frame 0, and
set 0X is written to the plane 0 staging registers without a commit. The
counters are read once that frame has started. A frame of plane 1 follows on
the grid. The core is reset 1,100 cycles into the output of ``traffic_cut``,
while the plane 1 frame enters, with a frame start in its first cycle after
the reset. ``traffic_cut`` must run on set 0A and is compared up to the
reset, which is its first two lines and a few beats of the third. Frame 1
then starts into the empty block and must also run on the committed set 0A.

Frame 0 is compared whole. The interface specification (Errors inside a
frame) defines every output pixel of a frame with an input error. The missing
beat and every later pixel are taken as 0 at the normal cadence, and the
frame leaves with H lines on time, so its expected output is the reference
model's frame for the image with beats 40 and later set to 0. No part of it
is left undefined. The same rule gives the expected output of every other
frame with an input error in both runs.

Frames 1 to 3 follow each other on the slot grid. The plane 0 and shared
commits land while frame 1 runs. The second commit of plane 1 arrives just
over 8 ring and 9 core cycles before frame 2 starts, and a staging write that
frame 2 must not use follows it. A ring reset cuts a write while frames 2 and
3 are in flight, a read follows in the first ring cycle after it, and the ring
is then reset in each ring cycle of a commit's transfer. One slot is left free
between frames 3 and 4 for a start on the grid with the default size that the
ring reset brought back and a start off the grid, and both are dropped. The
counters and error flags are read once frame 4 has left.

Frame sizes and run time
~~~~~~~~~~~~~~~~~~~~~~~~

The workload uses W = 2048 and H = 32, the smallest height that the interface
allows, and ends on one frame of the smallest width, 1024. The traffic run
uses 1088 x 32, which keeps a width other than a power of two in the compared
frames at 6% more cycles than 1024. A frame of 1088 x 32 takes 17,408 cycles
and its first beat leaves 18,048 cycles after its start. The two 2048-wide
frames need 99,424 cycles from their first input beat to their last output
beat.

The simulator takes about the same time for every core cycle, busy or idle,
because nearly all of it goes to evaluating the RTL on each rising clock
edge, so the run time follows the number of core cycles. A frame that
follows another on the slot grid adds its input time, but a frame that must
wait for an empty block, as after a reset, adds its latency as well. Even at
the smallest size that the interface allows, 1024 x 32, such a frame needs
33,376 cycles, about 10 s. The frame compared after both resets is therefore
the first workload frame, which adds only the resets, about 6,100 cycles, to
the workload run. The core reset in mid-traffic comes before frames 1 to 4
instead of after them, which adds about one latency, 18,100 cycles, to the
traffic run.

The frame that the workload takes after the block has emptied must wait for
an empty block anyway, so it is made 1024 wide and is the one frame of the
smallest width, which adds one such frame, 33,376 cycles, to the workload
run. Frame 0 of the traffic run is compared whole because the core reset
cuts the frame behind it, which adds one frame time, 17,408 cycles, to the
traffic run.

.. list-table:: Run times
   :header-rows: 1

   * - Runs
     - Core cycles
     - Time
   * - workload
     - 141,041
     - 31.6 s
   * - traffic
     - 133,414
     - 30.8 s
   * - ring
     - 5,555
     - 1.1 s
   * - flags
     - 22,833
     - 4.5 s
   * - All four (run parts-2)
     - 302,843
     - 68.1 s
   * - The first three in run bench-4, on a machine that other runs shared
     - 280,010
     - 98.2 s
   * - The same three runs without the 1024-wide frame and with two lines of
       frame 0 (run bench-3)
     - 229,209
     - 67.8 s
   * - The seven runs before (run whole-3)
     - 453,267
     - about 130 s

The times are the simulator's processor time in sign-off's bench build. In
run parts-2 the simulator managed 3.1 to 3.6 µs of simulated time a second,
against 1.9 to 2.4 µs in run bench-4 and 2.2 to 2.6 µs in run bench-3, so the
time depends on the machine and its load. Either way the testbench is over
the 40 s guidance, and gate-level simulation and mutants take longer in
proportion. The workload run also gives the activity for sign-off's power
check, which includes the resets at its start and the 1024-wide frame at its
end.

The four runs reach 1,988 of 1,990 lines and 747 of 751 branches of the RTL
(99.9% and 99.5%, runs parts-2, whole-6 and whole-7). The points left
uncovered are ``rtl/wdn_line_store.sv`` lines 103 and 104 with the branch at
line 103, the else branches at ``rtl/wdn_detail_store.sv`` lines 63 and 64,
and one condition at ``rtl/wdn_shrink_core.sv`` line 348.

Every frame that the testbench takes is compared beat by beat with the
reference model, in data, TUSER, TLAST, TID and timing, except where a core
reset drops it. ``traffic_cut`` is compared up to that reset. The frames that
a core reset drops while they enter never reach the output, and the checker
fails on any output beat with no frame due.

Mutants
-------

Sign-off's mutant check runs only the top-level testbench. With the level-one
state ports written as bit selects (the mutant flow's netlist evaluated a
variable-base part-select wrongly in Verilator 5.046), it caught 28 of 30
mutants drawn over all modules, with one more proved equivalent, and 16 of 20
in control logic, against bars of 26 and 14 (run bench-3). The seven runs
before caught 27 and 16. The one that the shorter testbench adds is a macro
grant bit of the level-one detail store (``wdn_detail_store`` line 653), which
the traffic run catches at W = 1088. Runs mutants-1 and mutants-2, before and
after the unit cases below were added, and run mutants-3 with the restored
comparisons of run bench-4, drew the same 30 and 20 mutants with the same
verdicts and the same six survivors. Runs parts-2, whole-6 and whole-7,
with the four-run testbench and the mended status crossing, again caught 28 and 16,
with one more proved equivalent, and left the same six survivors.

Each survivor of the draw now fails a unit case. The mutant was written by
hand into a copy of the RTL outside the repository, and the unit case was run
on that copy and on the unchanged RTL, which passed (run mutants-1). The unit
testbenches are not part of sign-off's check, so its count stays as it was.

.. list-table:: Survivors of sign-off's draw
   :header-rows: 1
   :widths: 22 28 28 22

   * - Mutant
     - Change
     - Unit case that fails on it
     - Outputs of the block
   * - ``wdn_lift_inv`` line 204, level three
     - Bit 7 of ``next_upper_step_q`` inverted in every slot in which frame
       tag 3 has a step
     - ``unit-lifting``, fourth frame: a read of row 262 of frame 2 from the
       level-three state row store
     - Unchanged
   * - ``wdn_multiply_tree`` line 36, lane 1 of the destabilizer's gain
       product, row 6
     - Bit 22 of ``digit[0] ? a : '0`` stuck at 0
     - ``unit-stabilizer``, wide-gain batches: 12 mismatches in lane 1
     - Changed where C has bit 22 set
   * - ``wdn_lift_fwd`` line 205, level three
     - ``row_q`` loaded in every cycle, not only with ``in_start``
     - ``unit-lifting``, frame and row inverted between starts: a read of
       row 2046 of frame 0 from the level-three lifting rows
     - Unchanged
   * - ``wdn_store_arbiter`` line 79, level-one store, macro 8
     - ``|write_request`` stuck at 1, so the read classes keep a fixed
       priority from port 0 and the write pointer returns to port 0 in every
       cycle without a write
     - ``unit-arbiter``, six ports: 2,379 of 20,003 grants differ from the
       model
     - Not shown either way
   * - ``wdn_lift_fwd`` line 350, level one
     - The mirrored step of frame tag 2 labelled as frame 0
     - ``unit-lifting``, also before this change: a read of row 14 of frame
       0 from the level-two lifting rows
     - Unchanged
   * - ``wdn_store_write_port`` line 215, level-one store, shrunk LH writer
     - ``!pending_free`` stuck at 1, so a row's last word is written a second
       time at the next address
     - ``unit-store``, trailing reads: 132 mismatches on the shrunk LH reads
     - Unchanged

The lifting cases stop on the row check of the line stores, an assertion of
the RTL. With that check taken out of the copy, the testbench's own store
model still failed all three, on a read of a row that was never written or on
a raw row written under the wrong frame.

Four of the survivors cannot change an output of the block. The argument for
each is read from the RTL, and only the ring base below was proved by a tool.
The lifting and store mutants still matter, because each breaks the contract
of a port that a later change to a store could start to depend on.

Level-three step number
~~~~~~~~~~~~~~~~~~~~~~~

The mutated multiplexer is that of frame tag 3, the last in the loop over
frames. Whenever tag 3 has a step, the upper step of that slot is off by 128,
so it names detail rows 128 rows away and state and LL2 rows 256 rows away.
That is every step of a tag-3 frame, and the last step of a frame whose slot
it shares with step 0 of a tag-3 frame. The rows go to stores that use only
their parity. The level-three shrunk rings hold two rows, so a read position
is the row's parity plus the frame's base, and the line stores of the state
rows and the rebuilt LL2 rows address by bit 0 alone. The full row number reaches only the row checks, which are assertions
and are not part of the mutant flow's netlist. The lifting testbench had
three frames, tags 0 to 2, so it never ran a tag-3 frame. It now runs four.

Destabilizer partial product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row 6 of the lane-1 gain product is C times bits 13:12 of z², so the mutant
drops 2^34 from the product when C has bit 22 set and z² has bit 12 set. The
output then falls by 2^18, which shows only where ((C·z²) >> 16) + D lies in
range. The random registers of the stabilizer testbench clamp such products
to 0 or 65535 in nearly every case, and with the earlier vectors the mutant
passed. Five batches now pair 20 gains, from 0x000055 to 0xFFFFFF, each with
D = 32768 − ((C·z0²) >> 16) for a chosen z0, and drive the z values near z0
whose results lie in range or just past it, each through both lanes. The
batch with C = 0x400000 and z0 = 64 fails the mutant. A count in Python over
the 1,152 single-bit faults of the digit rows of the 24 by 24 product, stuck at
0 or at 1, found that the new vectors catch every fault that moves the product
by 2^16 or more, except nine faults stuck at 0 in the upper digit of row 0.
That digit is bit 1 of z², which no square sets (run mutants-1).

No top-level run uses a gain with bit 22 set and an offset that keeps the
product in range. A flat frame of x = 4,100 on a plane with A = 256, B = 0,
C = 0x400000 and D = −261,144 rebuilds z = 64 in every pixel and gives 1,000,
where the mutant gives 0 in every odd column.

Forward row register
~~~~~~~~~~~~~~~~~~~~

Level two writes ``ll_frame`` and ``ll_row`` under the same enable as the next
value of ``ll_start``, so the row at level three's input changes only in a
cycle in which ``in_start`` is 1. The mutant's register then holds the value
of the cycle before, which is the value of the last start. The register is
read only with a valid pair. After a reset no pair reaches level three before
a start, because every step run of level two begins with its first beat. The
row stage's first pair after a reset is column 0, and the assertions
``a_phantom_alone`` and ``a_phantom_lockstep`` keep the mirrored step apart
from row steps. A row that level two loads at the first edge of a reset is
replaced at the next start, before it is read.

The unit case breaks that condition on purpose. The lifting testbench inverts
the frame and row of both LL streams in every cycle without a start, which the
unchanged RTL ignores and the mutant takes in. An equivalence check of levels
two and three together, the synthesized mutant against the unchanged RTL with
every input free, found the row outputs different (run mutants-1). That check
compares the row outputs in every cycle, valid or not, and lets level two take
any input, so it could not decide the claim.

Macro arbiter
~~~~~~~~~~~~~

The specification asks for round robin within each class. The mutant leaves
the read pointers at port 0 and sets the write pointer back to port 0 in every
cycle without a write. The arbiter testbench compares every grant with a model
of the rule, for the six ports of the mutant's macro (two writes and four
reads at one coefficient a cycle) and for seven ports with all three classes,
over 20,000 cycles of random and held requests each. Whether the changed order
can delay a read past its buffer in the block has not been shown, so the
mutant stays a weakness of the top-level testbench.

Write port after the last push
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, a row whose last push finds the pending word free is closed
twice, and a copy of its last word is written at the next address. The copy
lands in the row's own unused words unless the row fills its ring position,
which happens only at W = 2048. There a shrunk LH row has 1,024 coefficients,
93 full words and one word of a single coefficient, and the shrinkage unit
pushes in every cycle. The last push then comes one cycle after the word
before it was completed, and a pending word is never granted that soon, so
the pending word is not free and the mutant changes nothing.

In the trailing rounds of the store testbench, the last push of each write
comes eight cycles late, and every read port reads its ring's oldest live row
once the round's writes have ended. That row sits in the position after the
one just written, so the copy overwrites its first word.

Mirror frame tag
~~~~~~~~~~~~~~~~

The mutated constant is that of frame tag 2, so the mirrored last step of a
tag-2 frame at level one carries tag 0. The step itself is unaffected,
because its row reads were started at the last odd row with that row's own
tag, and its data never uses the mirror tag. The tag only labels the step's
outputs. It selects the ring base of the level-one raw rings for the step's
detail row and, through the LL stream, that of the level-two raw ring for one
d[n−1] read, and it reaches the level-two line store, which uses frame tags
only in its row check. Both raw rings hold four rows, and H is a multiple of
16, so H/2 and H/4 are multiples of four and every frame's base is 0. A
formal run (SymbiYosys, k-induction to depth 24) proved that base for both
rings from any height that is a multiple of 16, and failed at step 15 when the
height was only a multiple of 4 (run mutants-1). The traffic run's tag-2
frames therefore give the same output with and without the mutant.

Unit testbenches
----------------

Each testbench has its own folder under ``build/unit/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Testbench
     - Cases in ``unit``
   * - ``unit-lifting``
     - ``tests/unit/lifting``
     - Four frames of 1024 x 32, one for each frame tag, through the forward
       and inverse transform, with the frame and row of each LL stream
       inverted between starts.
   * - ``unit-shrink``
     - ``tests/unit/shrink``
     - The shared core (three register sets, 16 bits) and a level-one core
       (one set, 14 bits).
   * - ``unit-store``
     - ``tests/unit/store``
     - Levels 1 and 3 at width 2048 with seed 1, the trailing reads of level
       1 at width 2048, and the overwrite case.
   * - ``unit-ring``
     - ``tests/unit/ring``
     - All registers in four states, then again from a random start of the
       ring, the configuration crossing and the synchronizers.
   * - ``unit-stabilizer``
     - ``tests/unit/stabilizer``
     - The forward and inverse transforms against the model's vectors, with
       five batches of wide gains whose offsets keep the product in range.
   * - ``unit-arbiter``
     - ``tests/unit/arbiter``
     - Every grant of a macro arbiter against a model of the priority and
       round-robin rule, for six and for seven ports.

Levels 1 and 3 of the detail store cover its narrowest and widest ring
layouts. The overwrite case reads a row after its ring position was taken by
a newer row, and it passes only when the store's live-row assertion stops the
run. A trailing round (``+trail``) delays the last push of each write by eight
cycles and reads each ring's oldest live row once the round's writes have
ended. At W = 2048 every row fills its ring position, so a write that runs
past its row's end shows in the row read. ``make unit-full`` runs the whole
store set instead: levels 1, 2 and 3 at widths 1024 and 2048 with seeds 1 to
3, and the trailing reads of each level, built in Verilator, which takes
about 15 minutes because each level is a separate large model.

Four-state run
--------------

``tests/fourstate/azolla_wdn_fourstate_tb.sv`` drives the top from known
inputs with ``scan_en`` at 0. Both resets are held for 6 ring cycles and
released, a read of ``ID`` goes round the ring, and a frame start with eight
more beats follows at the normal cadence. The run lasts about 750 core cycles
after the resets.

Every rising edge of ``clk`` after ``rst_n`` is released samples
``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tid`` and
``scan_out``, and every rising edge of ``ring_clk`` after ``ring_rst_n`` is
released samples ``ring_out_valid`` and ``ring_out_first``. Any unknown bit
fails the run, as does a missing ring response or any failed assertion of the
RTL.

The check was seen to fail on a copy of the RTL in which ``m_axis_tlast`` of
the top was left unconnected: all 746 sampled core edges reported the output
as unknown.

Equivalence
-----------

The routed netlist is proved equal to the RTL in two steps (``make
equivalence``). The placed and the routed databases are first written out as
netlists without the scan outputs. The reference is written from the RTL, also
without ``scan_out``, and the first proof (``equivalence-rtl``) shows the
placed, scan-stitched netlist equal to it with ``scan_en`` held at 0.
Registers are matched freely, the 36 SRAM macros are compared at their pins,
and the synthesis stages guide the search. An X of the RTL, which arises where
small tables are read past their end, may match either value. The second
proof (``equivalence-layout``) shows the routed netlist equal to the placed
one register by register, with each copy of a clock gate made by the clock
tree standing for its original. Both clocks are listed in both proofs, so
glitches and clock crossings are not checked here. Only a proof passes, and a
run that ends without an answer fails.

The direct proof of the routed netlist against the RTL, with registers free,
ended without an answer after 27 to 40 minutes on the layout of run whole-1,
with the clock gates taken as cells, as enables or as copies, and with the
first ticks left unseen. A run from the named resets was stopped after 23
minutes without an answer (runs/ci-4.rst).

Run times
---------

The times below come from run ci-6, a clean clone of 8babde5, while a whole
sign-off run shared the machine. The flow used eight threads, and sign-off
six jobs in each run (two in the early run).

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - Model tests
     - 6 s
     - 90 passed
   * - ``unit``
     - 76 s
     - passed
   * - ``fourstate``
     - 3 s
     - passed, no unknown control output
   * - ``signoff-quick``
     - 17 min 30 s
     - SIGNOFF PARTIAL, every judged check passed
   * - ``place``
     - 5 min 35 s
     - placed
   * - ``check-floorplan``, ``outline``
     - 25 s, 4 s
     - all checks passed
   * - ``final``
     - 11 min 13 s
     - routed with no router violation and no net without wire
   * - ``signoff-routed``
     - 41 min 26 s
     - every judged check passed
   * - ``signoff-early``
     - 36 min 23 s
     - SIGNOFF PARTIAL, every judged check passed
   * - ``equivalence``
     - 1 min 58 s
     - both proofs equivalent

The whole run of the landing checks took 58 minutes 54 seconds, set by the
layout lane. Each step has a time limit in ``scripts/ci.sh``; the early run
has 55 minutes, since in run ci-5, with more runs beside it, it passed the
former 40.

Early sign-off time
-------------------

In a run on the placed layout of 94c8a79 with four jobs and nothing beside
it, the early run took 20 minutes. Its first minute judges the taps. The timer
then runs the two modes at the three corners, about 3.5 minutes each, and
with four jobs these ran in two waves of 3.5 minutes. The audit of each mode
at the slow corner follows, in one thread: 9 minutes for the functional mode
and 12 for the shift mode. Of the 12 minutes, about 3.5 went to reading the
design and listing 112,000 register data pins, 2 to the search for
unconstrained pins, 3 to tracing the ports and the clock pairs before the
exceptions, with the coverage of each exception, and 3.5 to the same after
them and to the 117,000 timed endpoints.

The audit grows with the number of registers and endpoints, not with the
exceptions, whose coverage is a small part of it. No constraint can be
dropped or narrowed to shorten it, and the single-threaded audit of the shift
mode sets the length of the run.

A second run with six jobs took 19 minutes 24 seconds. The six timer runs
then went in one wave of 4.7 minutes, but the audits took 10 and 12 minutes
beside them, so the gain was under a minute.

Outside CI
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Covers
   * - ``unit-full``
     - Every unit testbench, with the full store set.
   * - ``signoff``
     - Every stage to the GDS and the hand-off views, then the floorplan
       check, the clock report, the rule audit, the scan shift simulation of
       the routed netlist, the four-state run, equivalence of the routed
       netlist and the whole sign-off run, in ``build/signoff/whole``. It
       fails if any of them fails.
   * - ``clock-report``, ``audit``, ``scan-sim``, ``views``
     - Each of those checks alone.
