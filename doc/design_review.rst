Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it and worked concrete cases through it. Each fault they could show is
listed with its failing case, its severity, the fix now in the specification,
and the test or run that covers it. A second set of cases, found later by
reading the plan, is numbered R2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Shrinking in place destroys raw rows that the next row's 3x3 window
       still needs, and the corrected lifetimes need more than 36 macros at
       16-bit words.
     - Separate raw and shrunk rings with their own formats (raw level-1 rows
       14-bit, shrunk 11-bit with an LSB of 4) in the map of the
       specification, 8,962 of 9,216 words.
     - Row-lifetime run of the reference model over back-to-back full frames;
       live-row assertions in every store; the frames of the workload and
       traffic runs compared with the model.
   * - DR-2
     - high
     - The product s·(y1² + y2²) reaches about 2^61; a 32-bit radicand wraps
       (y1 = y2 = 256, s = 2^15 gives 0) and s = 0 divides by zero.
     - Each factor is normalized to a 16-bit mantissa with an even total
       shift before the square root, the shift is undone in the divide, and
       the gain is 0 where the radicand is 0.
     - Model unit tests at the edge values; the shrinkage unit test against
       the model; traffic run frames of both planes with edges and flat
       regions.
   * - DR-3
     - high
     - A late SRAM clock makes hold worse: at FF the driving flop's clock to
       Q is below the SRAM's 50 ps hold, so each of 4,968 input pins would
       need buffers.
     - The SRAM clock pins are taken from the tree about 30 ps ahead of the
       register leaves and kept out of the flop skew figure.
     - Clock report (SRAM lead) and the count of hold buffers on SRAM inputs
       after the tree: 84 buffers on 48 of 4,968 pins in run whole-1, down
       from 375 with the first tree (cts-1). The lead misses its 15 ps floor
       at FF on the earliest SRAMs (13.3 ps), which stays open.
   * - DR-4
     - high
     - An error found on input line 1000 comes after output rows 0 to about
       970 have left, so a frame cannot be dropped whole.
     - A started frame always leaves with H lines on time; input after a
       later error is replaced by zeros and counted. Only a start that breaks
       the rules is dropped, before any processing.
     - Traffic run: five frames, one for each input error, and the error
       counters.
   * - DR-5
     - high
     - The first budget assumed SLVT flops and no skew; with RVT scan flops,
       skew and derate about 460 ps of logic remain per stage.
     - One result bit a stage in the square root and the divide, the stage
       budget in the specification, and trial synthesis of one shrinkage unit
       at SS.
     - Trial synthesis of the shrinkage unit; placed timing of the block
       within 36 ps of the period.
   * - DR-6
     - high
     - A frame of a new width starting back to back overlaps the previous
       frame on the output and in every stage.
     - Width and height are shared by both planes, and a frame of a new size
       is accepted only into an empty block.
     - Workload run: a start of a new size on the grid behind its frames
       is dropped, and one after the block has emptied is taken.
   * - DR-7
     - high
     - With two-flit packets and only a valid signal, a ring reset between
       header and data makes the node read data as a header from then on.
     - ``ring_in_first`` and ``ring_out_first`` mark headers, and after a ring
       reset the node discards flits until a header arrives.
     - Ring run with ring resets in mid-packet, traffic run with one in
       mid-packet while frames run, each with a ring access in the first
       cycle after it; ring unit test.
   * - DR-8
     - high
     - After a ring reset the registers read as defaults while frames keep
       the old constants; after a core reset the shadows are at defaults or
       unknown.
     - After either reset the committed bank is copied to the core, and no
       frame start is accepted until the copy has landed.
     - Traffic run with each reset alone in mid-traffic, workload run with
       both together, each at the minimum lengths from a random start state
       and with the next frames compared with the model; four-state
       simulation with no unknown control output after reset.
   * - DR-9
     - medium
     - Four separate writes of a plane's constants let a frame start between
       them and run on half of an update.
     - Staging registers per plane, a commit that moves the whole set, and a
       frame that uses the shadow as it stands at its start.
     - Traffic run with writes and commits while frames of both planes run.
   * - DR-10
     - medium
     - The 5/3 subbands carry unequal noise, so the raw parent sets the
       threshold about 21% high for L2 LH.
     - The parent is scaled by sqrt(n_child/n_parent), a register per
       subband with its default from the model.
     - Model unit test of the gain against a floating-point bivariate
       reference with the parent scaled.
   * - DR-11
     - high
     - A single minimum-width M6 spine from mid-south has about 75 ps between
       its middle and end ribs, more than the 60 ps skew target.
     - A balanced H-tree on M6 and M7 from the clock pin at mid-south, with
       the skew budget split between trunk, ribs and leaves.
     - Clock report after the tree: skew 48.8 ps at SS and 38.8 ps at FF,
       insertion 438 ps and 279 ps (run whole-1).
   * - DR-12
     - medium
     - The strip between the two fields in the east half would hold the
       inverse path, output and two shrinkage units at about 90% density.
     - The south field moves to the middle third in two groups of six, so
       both ends keep the full core height; the floorplan states each
       region's density.
     - Region densities from the floorplan check after placement, in the
       runs table.
   * - R2-1
     - high
     - A reset asserted asynchronously reaches the synchronous-reset flops of
       a transfer at different times, so ``ring_out_valid`` can capture 1
       while data bits capture the reset value, and the next node takes a
       corrupted word.
     - Both edges of each reset are synchronized to its clock, so assertion
       reaches every flop on one edge as a timed path; the minimum reset
       length counts the synchronizer's cycles.
     - Ring unit test with a reset in mid-packet; traffic and workload
       runs; the reset paths are timed as ordinary paths.
   * - R2-2
     - high
     - A core reset during an uncommitted update clears the only committed
       copy, and the copy after the reset would then load half-written
       staging values.
     - The ring domain keeps a committed bank per plane, loaded from staging
       only by a commit, and every crossing, the copy after a reset included,
       reads that bank.
     - Traffic run with a core reset in mid-traffic between parameter writes
       and the commit, checking that the next frame uses the old set.
   * - R2-3
     - medium
     - Frame size and noise variances are shared by both planes while commits
       were per plane, so software could commit a new size with one plane
       and send a frame of the other.
     - The shared registers have their own staging and commit, and take
       effect at the next frame start of either plane.
     - Traffic run that commits the shared set and sends frames of both
       planes.
