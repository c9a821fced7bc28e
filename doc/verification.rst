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

``scripts/ci.sh`` runs three lanes side by side, prints each lane's lines as
they come, and fails if any step fails or outlives its time limit. The layout
lane marks when placement and routing are done, and the third lane starts its
steps from those marks.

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
     - The locked limits, the design description, the three runs of the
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
       overfull gcell edge, detailed routing on any router violation, and the
       final stage on any signal or clock net with two or more pins and no
       wire (``flow/check_routed.tcl``).
   * - layout
     - Sign-off on the routed layout
     - ``signoff-routed`` (with ``make -j 3``)
     - Slack on extracted parasitics at SS and FF, in a run for each mode,
       beside a third run for macros and supply connections. A miss fails
       unless ``signoff/pending`` lists it.
   * - checks
     - Early sign-off
     - ``signoff-early``
     - Unconstrained endpoints, constraints that match nothing, exceptions
       and taps, in both modes at every corner, on the placed DEF, while the
       layout lane routes.
   * - checks
     - Equivalence
     - ``equivalence``
     - The routed, scan-stitched netlist against the RTL.

Each build folder sits under ``build/``, which make creates. The landing
checks time each mode at SS and FF only, in a run of its own
(``signoff/modes-func.toml`` and ``signoff/modes-shift.toml``). Sign-off's
constraint checks need both modes in one run, and took about an hour a mode
on the routed layout at this size, so the landing checks judge them on the
placed layout, and the whole run (``make signoff``) on the routed one. The
whole run times both modes at SS, TT and FF (``signoff/modes-all.toml``), and
adds sign-off's own routing check, which repeats the router's check over the
whole die and takes over an hour at this size.

The final stage's check for nets without wire was seen to fail on a copy of
the routed database of run whole-1 with the wire of one signal net removed.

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
     - Two of 2048 x 32, planes 0 and 1, back to back, after both resets
     - Both resets together while a frame enters, in both release orders,
       and the sets that the next frames use (DR-8). Throughput and latency
       figures and the same latency on every frame. A start of a new size on
       the grid behind the frames is dropped, and one after the block has
       emptied is taken (DR-6).
   * - ``traffic``
     - 2.3 ns, random (seed 12)
     - Five of 1088 x 32, planes 0 and 1 in turn, each with an input error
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

A random start fills every flop, memory and testbench variable that has no
initial value with random bits. The ring clock of 2.3 ns shortens the
register traffic of the runs that use it. The workload keeps the real ratio
of the clocks, on which the release order of its resets depends.

Both random runs begin with both resets at their minimum lengths, 8 core and
4 ring cycles, with a frame start in the first core cycle after them, which
must be ignored, and a read in the first ring cycle, which must be answered.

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
to 1088. A start of that size on the grid behind the frames is dropped, and
one after the block has emptied is taken and cut short after eight beats.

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

A frame of plane 0 enters on the grid behind frame 0, and set 0X is written
to the plane 0 staging registers without a commit. The counters are read
once that frame has started. The core is reset 1,100 cycles into the output
of frame 0, with a frame start in its first cycle after the reset. Only the
first two output lines of frame 0 are compared, which is enough to show
where its zeros begin. Frame 1 then starts into the empty block and must run
on the committed set 0A.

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
allows. The traffic run uses 1088 x 32, which keeps a width other than a
power of two in the compared frames at 6% more cycles than 1024. A frame of
1088 x 32 takes 17,408 cycles and its first beat leaves 18,048 cycles after
its start. The workload needs 99,424 cycles from its first input beat to its
last output beat.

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

.. list-table:: Run times
   :header-rows: 1

   * - Runs
     - Core cycles
     - Time
   * - workload
     - 107,651
     - 30.1 s
   * - traffic
     - 116,003
     - 35.9 s
   * - ring
     - 5,555
     - 1.8 s
   * - All three (run bench-3)
     - 229,209
     - 67.8 s
   * - The shortened testbench before this change, four runs
     - 211,736
     - 68.3 s
   * - The seven runs before (run whole-3)
     - 453,267
     - about 130 s

Run bench-3 used sign-off's bench build with two jobs on a machine that other
runs shared, where the simulator managed 2.2 to 2.6 µs of simulated time a
second. The time depends on that load. In two more rounds from the same
builds, with each run of the shortened testbench beside its counterpart, the
three runs took 71.3 s and 75.7 s against 62.9 s and 72.6 s, 8% more on
average, as the core cycles predict. The workload run also gives the
activity for sign-off's power check, which now includes the resets at its
start.

The three runs reach 1,987 of 1,989 lines and 745 of 749 branches of the RTL
(99.9% and 99.5%, run bench-3), and leave the same points uncovered as the
shortened testbench before this change and the seven runs before it.

Against the seven runs that the testbench had before, three checks are
weaker. The frame that the workload run takes after the block has emptied is
counted and not compared, because comparing it would add a frame of its own,
35,456 cycles or about 11 s. Frame 0 of the traffic run, the one with the
missing beat, is compared for its first two output lines only. No frame of
the smallest width, 1024, is compared at the top level.

Mutants
-------

With the level-one state ports written as bit selects (the mutant flow's
netlist evaluated a variable-base part-select wrongly in Verilator 5.046),
sign-off caught 28 of 30 mutants drawn over all modules, with one more proved
equivalent, and 16 of 20 in control logic, against bars of 26 and 14 (run
bench-3). The seven runs before caught 27 and 16. The one that the shorter
testbench adds is a macro grant bit of the level-one detail store
(``wdn_detail_store`` line 653), which the traffic run catches at W = 1088.
The survivors are weaknesses of the bench and stay listed here until a run
catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``wdn_lift_inv`` line 204, bit 7 of the level-three step number
     - Level-three steps reach 128 only in frames of over 1,024 rows.
   * - ``wdn_multiply_tree`` line 36, bit 22 of a destabilizer partial product
     - Needs large products that the bench's pixel ranges do not reach.
   * - ``wdn_lift_fwd`` line 205, ``in_start`` stuck at 1 in level three
     - Restarting the row register each beat gives the same data in the
       bench's frames.
   * - ``wdn_store_arbiter`` line 79, write request stuck at 1
     - The fast-priority register only changes the order of requests that
       never meet in the bench.
   * - ``wdn_lift_fwd`` line 350, bit 1 of the mirror frame tag
     - The traffic run uses tags 2 and 3, and the mutant still survives.
       Why the mirrored step of those frames is unaffected has not been
       found.
   * - ``wdn_store_write_port`` line 215, ``!pending_free`` stuck at 1
     - The pending word is always free when the last push comes in the
       bench's timing.

The reasons are read from the mutated lines and not proved.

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
     - Three frames of 1024 x 32 through the forward and inverse transform.
   * - ``unit-shrink``
     - ``tests/unit/shrink``
     - The shared core (three register sets, 16 bits) and a level-one core
       (one set, 14 bits).
   * - ``unit-store``
     - ``tests/unit/store``
     - Levels 1 and 3 at width 2048 with seed 1, and the overwrite case.
   * - ``unit-ring``
     - ``tests/unit/ring``
     - All registers in four states, then again from a random start of the
       ring, the configuration crossing and the synchronizers.
   * - ``unit-stabilizer``
     - ``tests/unit/stabilizer``
     - The forward and inverse transforms against the model's vectors.

Levels 1 and 3 of the detail store cover its narrowest and widest ring
layouts. The overwrite case reads a row after its ring position was taken by
a newer row, and it passes only when the store's live-row assertion stops the
run. ``make unit-full`` runs the whole store set instead: levels 1, 2 and 3
at widths 1024 and 2048 with seeds 1 to 3, built in Verilator, which takes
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
