Design review
=============

The plan was reviewed against the requirements before design work began. Each finding was worked out as a concrete
case, and the fix now stands in the specification (:doc:`plan` and :doc:`interface`). The last column names the
testbench run or flow run that covers the case. A second review of the plan added cases S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four streams in 52-word slots on a 5-cycle schedule get 51.2 accesses per block each, so at one block every
       256 cycles the writer loses 4 cycles per block and a lane FIFO overflows after about five blocks.
     - serious
     - One ring of 2,560 samples packed continuously, 51.2 words per block, on a 4-cycle schedule of one write and
       three reads, with a two-word buffer in each reader.
     - bench ``workload`` (40 blocks at 256 cycles, ``cycles_per_block`` = 256, nothing dropped)
   * - R2
     - With stages that never stall, TREADY low for 40 cycles inside a kept window lost 24 samples and a short block
       still left with TLAST.
     - serious
     - One registered ``chain_run`` from the skid FIFO level stops both stages at their root gates and paces the
       replay readers and the output input side. The writer keeps running and the ring absorbs over 1,000 cycles.
     - bench ``stall`` (TREADY low 10, 40 and 1,500 cycles, 4-in-5 sink)
   * - R3
     - Restarting a 128-word ring address at the next block start (spacing 288) read gap samples in place of the
       previous block's differences, so all its bins were wrong. Spacing 256 hides it.
     - serious
     - Ring addresses run freely from reset. Only butterfly modes and rotation counters restart, each at the start
       token delayed to its own input.
     - bench ``spacing`` (288, 300) and ``sweep``
   * - R4
     - A control reset or a scale write 400 cycles into a block gave it stage 1's new band with stage 1's old scale
       and stage 2's defaults, and split three other blocks in flight.
     - serious
     - A per-block record snapshots both stages' configuration at acceptance. Each stage samples its block's record
       with ``in_start`` and carries it with the start token.
     - bench ``regwrite`` and ``reset_ctrl``
   * - R5
     - A parked lane's write pointer survived a core reset (no strobe edge) while the read pointer cleared, so six
       stale entries were read and the lanes came out 16 samples apart.
     - serious
     - Each lane's read side stays in reset until the lane's own reset synchronizer, passed back through a core
       synchronizer, shows the lane out of reset.
     - bench ``reset_core`` (core reset with strobes stopped)
   * - R6
     - Strobes stopping after sample 99 let the block leave with TLAST and wrong samples. A stop right after sample
       255 stranded the last pair in the capture flops.
     - serious
     - A bad mark in the block's record when sample 255 is late, and the output drops a marked block whole. The
       sender keeps the strobe running four cycles past a block and starts it four cycles before a marker.
     - bench ``strobe_stop``
   * - R7
     - About 10,280 scan flops at 0.36 um\ :sup:`2` alone take 58% of the planned 6,500 um\ :sup:`2`, leaving an
       average below the smallest NAND2 for the other cells.
     - serious
     - Cell area estimated at 7,500 um\ :sup:`2` or more and the outline redrawn from the first synthesis.
     - first synthesis counts and the floorplan check in CI
   * - R8
     - At about 40 mW the top's drop scales to 1.3% to 1.8% against a 1.2% share, while the block's 0.8% share was
       four times what a hardened block needs.
     - serious
     - 0.5% inside a stage block and 1.5% at the top. The top's M8 and M9 straps are sized from an early drop run.
     - sign-off ``ir`` at both levels
   * - R9
     - A one-cycle framing-error pulse from an even core edge falls between two ``ctrl_clk`` edges and is never
       counted.
     - minor
     - Status bits and event counters live on ``core_clk``. The AXI4-Lite slave reads them over the timed 2:1 path.
     - bench ``errors``
   * - R10
     - The loop budget left out the 5% derate, and hold repair at the SRAM's ``wdata_in`` would put about 100 ps of
       buffers inside the loop.
     - minor
     - The logic budget is 537 ps before derate, and hold delay goes on the flop side of the select.
     - placed and routed loop paths at SS and FF in each stage
   * - S1
     - At a chain spacing of 257 to 271 the twiddle counter after the fourth butterfly restarted while the old block
       still left the butterfly, so its last outputs took the new block's twiddles.
     - serious
     - Every rotation counter restarts on the start token delayed to the rotation's own input.
     - bench ``sweep`` (every spacing from 257 to 287)
   * - S2
     - A core reset during a long stall found both stage clocks stopped. The stages' synchronous reset never acted,
       and an old block later left with a new block's record.
     - serious
     - Every root gate is forced open while the core reset is asserted, and the internal reset is stretched by
       8 cycles so the registered stage resets see edges.
     - bench ``reset_core`` (reset during a 1,500-cycle stall and in idle)
   * - S3
     - A one-cycle synchronizer slip delays sample 255 by one cycle, and a due cycle without margin marks a good
       block bad.
     - serious
     - Sample 255 is due 8 cycles late at most, and reader A starts 22 cycles after acceptance, late enough for a sample 8 cycles late to reach it.
     - bench ``jitter``
   * - S4
     - A marker at sample 200 either spliced two blocks into one good-looking block or started a block only 200
       cycles after the previous one.
     - serious
     - An early marker counts a framing error, marks the current block bad and starts nothing. The current block
       keeps its 256 ring samples and the aligner waits for the next marker after it.
     - bench ``errors``

Review of the built design
--------------------------

The built design (``STAGES`` = 1, the stage block of run r06) was checked again once sign-off could judge the top's
power and drop. Each finding below changed the layout, the flow or a project check, and names the run that covers
it. Runs r12 and r13 are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Sign-off draws the stage block's 62.7 mW from the middle of each of its M6 supply pins, about 3 mA a pin, and
       the nearest M7 straps stood 5.3 um away. The top's drop was 3.50% on VDD and 3.33% on VSS (limit 1.5%).
     - serious
     - A VSS and a VDD strap on M7 meet at the block's centre line, 0.608 um wide (the widest M7 the rules allow), and
       M8 runs at a 5.4 um pitch.
     - sign-off ``ir`` of r12 and r13 (1.14%), DRC clean
   * - B2
     - The tree builder legalized its upper front buffers into the west channel, so twelve north-channel leaves were
       reached out west and back, 40 ps after their branch once routed. Core insertion was 358.5 ps at SS (limit
       350 ps), and with an SLVT tree the core skew at FF reached 88.5 ps (limit 80 ps).
     - serious
     - Core and control trees in SLVT; those leaves hang on their gate behind one shared pad chain; branches aim at
       the block's mean register arrival, which the stage's slow view writes, not at its latest register.
     - ``scripts/clock_skew`` on r13 (323.0 ps, skew 66.2 ps at SS and 46.8 ps at FF)
   * - B3
     - Shift-mode delay cells sat on aligner D inputs that the lane read pointers also reach, three HB4 cells on one
       path: func setup -11.4 ps at SS.
     - moderate
     - The cells go on the lane side of each cone, at the last net that only lane registers drive.
     - sign-off ``slack`` of r13
   * - B4
     - ``write_timing_model`` counted each input driver's delay into the block's arcs (up to 17 ps at SS), and an
       undriven clock pin made the first tree buffer about 10 ps too fast. The top was timed against those views.
     - moderate
     - Each input keeps its driver's transition without its delay while a view is written.
     - ``scripts/liberty_check`` (fails on a view written the old way)
   * - B5
     - The idle ratio ran the stopped strobe trees at their clock rate and counted every net's first traced value as
       a toggle, 3.75% instead of 2.93%.
     - minor
     - No clocks are defined in the power session, as in sign-off's, and two traces from time zero are subtracted.
     - ``scripts/idle_ratio`` on r12 (agrees with sign-off's power within 0.25% per level)
   * - B6
     - None of the project's own checks had been seen to fail.
     - moderate
     - A planted fault for each, run by sign-off's ``faults`` check.
     - ``signoff run --release`` of the release build

Review of the two-stage derivative
----------------------------------

The derivative (``STAGES`` = 2, two copies of the square stage block) was reviewed against release 1.0's layout
before it was built. Each row names what covers the case so far, and what does not cover it yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.0 reached 322.9 ps of core insertion at SS, and the stage's own tree takes about 217 ps. A second
       block 85 to 93 um farther from the root, with no buffer sites across the first block, gives about 355 to
       365 ps against 350 ps.
     - serious
     - The root sits in the north channel midway between the two blocks' clock pins, and each block's root gate
       stands over its pin.
     - open. ``scripts/clock_skew`` on the signed-off top of run r26: both blocks' registers within 2.7 ps of
       each other (stage 1 at a mean of 308.1 ps, stage 2 at 305.4 ps), but the west strip's registers reach
       415.2 ps at SS and the skew over all levels is 209.0 ps (r24 and release run r30 alike). Regional taps (run
       r22) came out later. Region trunks from the front gate (r32) and, on the repaired RTL, re-made clock wire
       repeaters (r34) brought skew to 74.9 ps, within 80 ps, and insertion to 350.7 ps at SS, 0.7 ps over.
       The top's own sign-off passes (r26): its clock-port checks hold every core port register within 44.4 ps of
       the mean at every corner
   * - D2
     - Two 161.9 x 84.5 um stage blocks need about 370 um side by side (3.7:1) or 193 um stacked, so the 2:1 die at
       54% cannot hold them.
     - serious
     - The stage netlist is hardened a second time as ``grenadier_stage_square``, 108.81 x 117.99 um at 65%, and
       the two copies stand side by side in a 271.62 x 136.89 um die.
     - the square stage's sign-off (every check passed), the top's aspect of 1.98 in sign-off's ``size`` and the
       floorplan check
   * - D3
     - A third channel flop on the stage 1 to stage 2 path alone, or on replay reader c's path alone, subtracts
       each estimate from the neighbouring replayed sample in every block.
     - serious
     - Flops are added to both paths together, in equal numbers, and the bench compares stage 2's output bit for
       bit.
     - bench with two stages against the model's vectors (19 of 19 runs pass); the planted case
       ``tests/faults/channel_flop_one_path.patch``, a fault of the top's sign-off, fails the bench (runs r24
       and r26)
   * - D4
     - Rotated by 90 degrees, the stage's M6 supply pins run parallel to the top's M7 straps and no via lands.
     - serious
     - Both copies are placed R0.
     - the top's floorplan check and sign-off's ``grid`` and ``macros`` checks, which pass on the routed top
   * - D5
     - Straps centred on one block leave the second block's centre line about 2.9 um off a strap pair, about 2.2%
       of drop against 1.5%.
     - serious
     - The M7 pitch is stretched so that each block's centre line gets a strap pair, placed by query of the
       block instances.
     - sign-off's ``ir`` check on the routed top, which passes (0.96% in runs r24 and r26)
