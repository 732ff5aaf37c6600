r34: three RTL repairs at the top, and new layouts of both tops
================================================================

Three faults of the top level's RTL were mended: TVALID stayed 1 after the first core edge of a core reset, a read of
a counter against a clear of it returned the cleared value, and the block after a single-lane strobe pause was lost
as misaligned. These units sit in the top of release 1.0 (``grenadier``) and of the two-stage derivative
(``grenadier_two_stage``), so both tops were laid out again from synthesis. The stage block does not change. This
machine started with an empty ``build/``, so both stage levels were rebuilt too, from the same inputs as release run
r30. Every step ran on 8 threads a level, two levels side by side, except the square stage's back end (7 threads).
The runs went step by step through the make targets, not as one ``make signoff``. The verdict lines of both tops'
last sign-off runs are in ``runs/excerpts/r34_grenadier_signoff.txt`` and
``runs/excerpts/r34_grenadier_two_stage_signoff.txt``.

RTL repairs
-----------

- TVALID in a core reset. The output unit reset its stream register from ``core_reset``, which ``chain_control``
  registers from the core reset synchronizer, so the register saw the reset only at the second core edge and one more
  sample of the dropped block could be transferred. The stream output register now also resets from the
  synchronizer's output, and the back root gate's enable is forced by it, so the first edge reaches the register
  even with an unknown enable after power-up. The bench checks TVALID from the first core edge of every core reset,
  power-up included, drops the reset 100 ps after the edge of a block's 50th transfer, and sends a reset pulse
  across one core edge.
- Counter read against its clear. ``axil_regs`` cleared the counters in both core cycles of the write's control
  cycle, before RDATA of a read taken on the same edge was loaded. The clear is now registered and acts in the next
  control cycle. The bench reads ``BLOCKS_SENT`` with AR, AW and W of its clear on one ctrl_clk edge.
- Marker wait after a pause. The aligner counted its 4-cycle wait from the head of each lane FIFO, so idle nibbles
  queued on the other lanes during one lane's pause made the next block time out. Each lane receiver now reports a
  marker anywhere in its readable entries (a fall-nibble marker one cycle later, to keep the bit-time tolerance),
  the wait runs from there, and lanes that time out drop their marker when it reaches the head. Lane skew at the
  pins is accepted or lost as before (same outcome in 2,373 skew and phase cases against the old RTL). The bench's
  ``strobe_stop`` run adds pauses of 5 to 12 bit times on each lane at three strobe phases, each followed at once
  by a good block.

On the old RTL ``reset_core``, ``regwrite`` and ``strobe_stop`` fail on these cases (TVALID high after core edge 1 of
a core reset; ``BLOCKS_SENT`` read against its clear returns 0, expected 14; block 18 missing). On the new RTL all
twelve runs pass with one stage and with two, at lines and branches 100% / 100% for release 1.0's top.

Two more RTL changes came out of this run. With two stages, the 12-bit-time pause overruns the other lanes' FIFOs
(eight entries of nibble pairs), and a discard mark whose marker had been taken into a block in the same cycle then
dropped the next block's marker (BENCH FAIL block 27). A mark now goes once its lane shows no marker, and no
misalignment is counted in the cycle a block begins. And resetting the whole output unit from the synchronizer
pulled its input side to the middle of the derivative's die (see below), so only the stream register takes that
reset.

Derivative top
--------------

The first build stopped at the route step: -140.7 ps of setup after global route and repair, on ``chain_run`` paths
into the output unit's input side and the replay readers. Two causes were read from the paths:

- One repeater of the tree builder's wire repair stood at the south edge (``wire2447``, 94 um from the die's left
  edge, 7 um up), feeding the always-on leaves that the tree step had moved to the chain control's registers on the
  north edge. Their clock came in at 379.7 ps at SS with 454.7 ps of slew on one leaf's input, against about 293 ps
  at the output unit. The tree step now takes the builder's repeaters out after the leaves move and repairs the
  clock wires again (``clock_wire_repair_after_leaves``; 6 removed, 8 inserted).
- A trial with that alone still ended at -107.3 ps, with the output unit's ``block_index`` and ``sample_start``
  placed next to the reset synchronizer mid-die. Only the stream register now takes the synchronizer's reset.

The rebuilt top reached +8.0 ps after global route and repair, and went to GDS without other change.

.. list-table:: Derivative top, before and after (SS unless marked)
   :header-rows: 1

   * - Figure
     - r32 (old RTL, r30's placement)
     - r34
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup / hold (sign-off)
     - 0 / +7.4 ps
     - +4.6 / +8.5 ps
   * - core skew, SS / FF
     - 129.0 / 84.4 ps
     - 74.9 / 46.0 ps (met)
   * - core insertion
     - 351.0 ps
     - 350.7 ps (0.7 ps over 350)
   * - strobe insertion, whole trees
     - not measured (39.8 ps at the capture flops)
     - 315.2 to 333.4 ps (150 ps)
   * - strobe spread at the capture flops
     - 3.5 to 4.2 ps
     - 3.3 to 4.2 ps
   * - utilization, all levels
     - 55.92%
     - 55.99%
   * - idle standard-cell power / flat timing
     - r30: 1.46% / met
     - 1.50% / met (hold +0.7 ps at FF in func)
   * - SLVT share
     - 298 of 115,830
     - 320 of 115,931 (0.28%)
   * - top cells / wire / power
     - 2,287.2 um\ :sup:`2` / 107,411 um / 142.6 mW
     - 2,313.8 um\ :sup:`2` / 108,455 um / 142.6 mW

Sign-off of the derivative ran twice. The first run, with ``--record``, wrote the top's row of ``runs/signoff.csv``
and passed every check but ``levels``: the square stage's sign-off report was older than the repaired RTL files. Both
stage levels were signed off again on the final RTL (``grenadier_stage`` 29 checks, ``grenadier_stage_square`` 28,
every recorded figure as in r30), and the second run of the top passed all 31 checks, ``record`` 23 of 23 among them.

Release 1.0's top
-----------------

The first rebuilt top failed sign-off on ``slack``, ``clocks`` and hold:

.. code-block:: text

   fail setup/func/SS: -0.13138 ns (at least 0), u_front_end.u_lane2.u_fifo.entry[6][4]$_DFFE_PP_/QN to
        u_front_end.u_lane0.read_pointer[2]$_SDFFE_PN0P_/D; 35 of 4281 endpoints miss
   fail port_skew/func/SS/core_clk: 0.070878 ns (at most 0.044444), u_output.m_axis_tdata[7]$_SDFFE_PP0P_/CLK
   fail slew/func/TT: 66.588 ps (at most 60), u_chain_control.chain_run$_SDFF_PN0_/CLK

- The setup paths run from a lane FIFO's start bit through the read mux into the read pointers, one core period
  at most. The shift-mode hold step had put 32 delay cells on the lane side of the cones of the new discard marks
  and fall-marker flops, a few gates from those start bits, and the same cells sat on the long paths. Those inputs
  now take their cells at D (``lane_hold_at_d`` in the top's settings): 2 or 3 cells each, and the max_delay group
  stood at +18.8 ps after global route.
- An upper buffer of the always-on tree stood 84 um off the way from its driver to its leaves (legalized into the
  west strip), and two of the back tree's 50 to 65 um. The tree step now moves such buffers to the centre of their
  loads (``clock_inner_buffers_follow``). The spread of the core registers at the tree step fell from 101.9 ps to
  66.6 ps, and on routed wires the chain control's leaf has 56.0 ps of slew at TT.

A trial of these on a top that a stray ``make scan-shift`` (without the routed stage views) had placed again on the
stage's placed abstract showed the fixes, and also that sign-off's ``macros`` check catches such a layout (the
abstract has no SLVT implant obstructions). That top was discarded, and the top was rebuilt from the floorplan on
the routed views. Its first ECO stopped in detailed route with DRT-1231 on a scan enable pin of an untouched net,
as 'signoff help closing' warns. The ECO now clears the named net, or every net when the log does not yet name the
pin, and routes again: here every net (11,627) was cleared, 7 router violations were left, and the shift ECO's
route cleared them. The log did not name the pin when the retry read it, so the cheaper branch is not exercised.

.. list-table:: Release 1.0's top, release run r18 (old RTL) and r34
   :header-rows: 1

   * - Figure
     - r18
     - r34
   * - sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks (``record`` 23 of 23 on a second run)
   * - hold, func FF / shift FF
     - +6.7 / +5.0 ps
     - +5.4 / +1.4 ps
   * - static drop
     - 1.14%
     - 1.14%
   * - power on the workload
     - 79.3 mW
     - 79.5 mW
   * - clock slew at TT
     - 54.0 ps
     - 56.0 ps
   * - core skew SS / FF, insertion SS
     - 51.2 / 49.3 ps, 322.9 ps
     - 73.6 / 54.6 ps, 331.3 ps
   * - strobe insertion, whole trees
     - not measured (53.3 ps at the capture flops)
     - at most 105.4 ps
   * - strobe spread per lane
     - 7.8, 6.4, 15.2 ps
     - 4.9, 17.4, 7.0 ps
   * - SLVT share
     - 229 of 61,321
     - 263 of 61,591
   * - utilization, all levels
     - 55.7%
     - 55.88%
   * - idle standard-cell power
     - 2.92%
     - 3.02%
   * - flat hold, func SS / FF, shift SS / FF
     - +28.1 / +6.7 / +33.1 / +8.6 ps
     - +19.4 / +5.4 / +28.3 / +8.3 ps

Release run and full-die DRC on these layouts
---------------------------------------------

Later, on the same databases:

- ``signoff run signoff/grenadier.toml --release -j 4`` first failed one check:

  .. code-block:: text

     FAIL  faults       8 of 9 items passed, 1968 s
             fail clock_buffer_moved: the command exited with 0 and did not print 'CLOCK SKEW MISSED'

  The fault case moved the buffer ``clkbuf_4_5__f_core_clk_regs`` by 100 um, a name from r18's tree. On r34's tree
  that buffer clocks 11 registers, and ``scripts/clock_skew`` read 76.9 ps of skew on the faulty copy, under the
  80 ps limit, so the case no longer planted a fault. ``tests/faults/clock_buffer_moved.tcl`` now takes the core
  clock leaf buffer that clocks the most registers (``clkbuf_leaf_15_core_clk_front``, 25 registers); moved so, it
  gives 106.9 ps at SS and 109.1 ps at FF and ``CLOCK SKEW MISSED``. The second ``--release`` run passed, 31 checks,
  ``faults`` 9 of 9, the new ``strobe_register_late`` among them (``runs/excerpts/r34_grenadier_release.txt``).
- ``scripts/full_drc`` (after sign-off's drc with seeds 14, 16 and 17 at release 1.0's top and 4 at the two-stage
  top) passed on all 231 windows of release 1.0's top in 47.5 minutes and all 392 of the two-stage top in
  72.5 minutes; every marker is in a rule that sign-off's draws of the same layout list among those that stock
  blocks break (``runs/excerpts/r34_full_drc.txt``).

What was not run
----------------

- ``signoff run --release`` at the stage levels and the two-stage top, and one clean ``make signoff``: r34 went
  through the make targets step by step, with restarts named above. The stage levels' back ends ran on 8 and 7
  threads.
- The derivative's hand-off views. Release 1.0's ``make handoff`` ran, and ``scripts/liberty_check`` passed on its
  views (worst +1.11 ps on a 439.0 ps stream arc).
- The ECO's retry that clears only the named net.
- The FIFO capacity: with a pause of 12 bit times the other lanes' FIFOs overrun, and a later block with a pause of
  its own was seen to leave with wrong samples in a sweep outside the bench, on the old RTL and the new. The
  interface now allows a pause of at most 9 bit times, since up to two bit times of lane skew also sit in the FIFOs;
  the bench's pause cases (5 to 12 bit times, lanes without skew) pass, and no bench case pauses at two bit times
  of skew.
