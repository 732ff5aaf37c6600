Runs
====

Each row is one run of the flow. A run that decided something has a record beside this file. Slack figures are at
SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in ps. Until the clock tree is built they use ideal
clocks and placement parasitics, and the top level times the stage block through a Liberty model written from the
stage's placed database, so top-level figures that cross the block are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - r01
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,057 (stage), 2,225 (top)
     - :doc:`r01_first_synthesis`
   * - r02
     - stage
     - placement, hierarchical synthesis
     - -94
     - -5,074
     - 
     - 
     - 
     - 
     - :doc:`r02_flat_synthesis`
   * - r03
     - stage
     - placement, 120 x 120 um block
     - 0
     - 0
     - +18.6
     - 
     - 
     - 7,057
     - :doc:`r03_first_placement`
   * - r03
     - top, two stages
     - placement
     - 0
     - 0
     - +40.3
     - 
     - 
     - 2,225
     - :doc:`r03_first_placement`
   * - r04
     - stage
     - placement and scan stitching, 162 x 85 um block
     - -12.6
     - -34.9
     - +17.9
     - 
     - 
     - 7,049
     - :doc:`r04_one_stage_placement`
   * - r04
     - top, one stage
     - placement and scan stitching
     - -15.4
     - -177.4
     - +15.8
     - 
     - 
     - 1,582
     - :doc:`r04_one_stage_placement`
   * - r05
     - stage
     - routed, GDS, sign-off run
     - +22.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 7,169
     - :doc:`r05_stage_routed`
   * - r06
     - stage
     - grid at half the strap pitch, routed, sign-off
     - +14.1
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 7,167
     - :doc:`r06_stage_grid`
   * - r07
     - top, one stage
     - routed, GDS, first sign-off
     - -35.7
     - -305
     - -229 (shift, SS)
     - 0
     - 0
     - 1,633
     - :doc:`r07_top_routed`
   * - r08
     - top, one stage
     - rebuilt against the stage of r06, routed, sign-off
     - 0
     - 0
     - -89.1 (shift, SS)
     - 0
     - 0
     - 1,622
     - :doc:`r08_top_rebuilt`
   * - r09
     - top, one stage
     - lane hold, clock drive, routed, sign-off
     - -23.1
     - -221
     - -7.2 (shift, FF)
     - 0
     - 0
     - 1,628
     - :doc:`r08_top_rebuilt`
   * - r10
     - top, one stage
     - ECO on the routed wires, sign-off with figures recorded
     - 0
     - 0
     - +0.8 (shift, FF)
     - 0
     - 0
     - 1,630
     - :doc:`r08_top_rebuilt`
   * - r11
     - top, one stage
     - late leaves on a shared chain, ECO unpadding; not kept
     - -8.3
     - -42
     - -2.5 (shift, FF)
     - 0
     - 
     - 
     - :doc:`r08_top_rebuilt`
   * - r12
     - top, one stage
     - SLVT core tree, straps at the block's centre line, routed, sign-off
     - -11.4
     - -27
     - +5.0
     - 0
     - 0
     - 1,631
     - :doc:`r12_top_closure`
   * - r13
     - top, one stage
     - late leaves on their gate, mean-arrival target, lane-side shift hold, routed, SIGNOFF PASS
     - 0 (+1.5 without latch borrowing)
     - 0
     - +0.4 (shift, FF)
     - 0
     - 0
     - 1,656
     - :doc:`r12_top_closure`
   * - r14
     - both, release candidate
     - clean clone of 454d860 to GDS, sign-off, project checks and hand-off views; reproduces r06 and r13; the
       candidate was withdrawn
     - 0 (top), +14.1 (stage)
     - 0
     - +0.4 (top, shift, FF)
     - 0
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r14_release`
   * - r15
     - both
     - clean clone to GDS and hand-off views; top against the corrected stage views, scan inputs padded; a stale
       pending row failed the top's sign-off and one hand-off arc missed by 0.1 ps
     - 0 (top), +14.1 (stage)
     - 0
     - +5.0 (top, shift, FF)
     - 0
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r18_release`
   * - r16
     - stage
     - clean clone with the pending row closed; stopped during the stage's sign-off for the output-buffer fix
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r18_release`
   * - r17
     - both
     - clean clone, output buffers beside their pins; every step passed
     - 0 (top), +14.1 (stage)
     - 0
     - +5.0 (top, shift, FF)
     - 0
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r18_release`
   * - r18
     - both, release 1.0
     - clean clone of 75e83d3 to GDS, sign-off, project checks and hand-off views, ``--release`` at both levels;
       reproduces r17
     - 0 (top, +17.6 without latch borrowing), +14.1 (stage)
     - 0
     - +5.0 (top, shift, FF)
     - 0
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r18_release`
   * - r19
     - both, release 1.0
     - clean clone of 778ce23, after the derivative's flow changes, to GDS, sign-off, project checks and hand-off
       views; reproduces r18
     - 0 (top), +14.1 (stage)
     - 0
     - +5.0 (top, shift, FF)
     - 0
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r19_one_stage_rebuilt`
   * - r20
     - two-stage top
     - placement and clock-tree trials; stage pins balanced within 1.1 ps, the front branch misses insertion and skew
     - 0 (placement)
     - 
     - 
     - 
     - 
     - 
     - :doc:`r20_two_stage_clock_trial`
   * - r21
     - two-stage top
     - routed and signed off; 26 checks pass, slack, clocks and record fail
     - -389.0 (func)
     - 
     - -7.9 (func), -74.6 (shift)
     - 
     - 0 router violations
     - 
     - :doc:`r21_two_stage_routed`
   * - r22
     - two-stage top
     - clock-tree trials with regional taps; all later than r20
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r22_two_stage_clock_taps`
   * - r23
     - both, one stage
     - release 1.0 from a clean clone of a44ca69, to the hand-off views; reproduces r18
     - 0
     - 0
     - +5.0
     - 
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r23_one_stage_rebuilt`
   * - r24
     - two-stage top
     - routed, ECO and sign-off: 27 checks pass; clocks (port skew), slack (hold on four scan links) and record open
     - +10.0
     - 
     - -4.1 (FF)
     - 
     - 0, clean
     - 2,369 (top)
     - :doc:`r24_two_stage_signoff`
   * - r25
     - both tops
     - further DRC draws: 15 at release 1.0's top, 2 at the two-stage top, all clean
     - 
     - 
     - 
     - 
     - clean
     - 
     - :doc:`r25_drc_draws`
   * - r26
     - two-stage top
     - rebuilt from synthesis with the scan inputs held at sign-off in func, the lane capture flops listed as
       clocked apart, sign-off's port-register measure in the ECO and a last hold round: SIGNOFF PASS, 30 checks
     - +10.0
     - 
     - +2.6
     - 
     - 0, clean
     - 2,388 (top)
     - :doc:`r26_two_stage_signoff`
   * - r27
     - both, one stage
     - release 1.0 from a clean clone of e1f14b0, to the hand-off views; reproduces r18
     - 0
     - 0
     - +5.0
     - 
     - 0
     - 1,656 (top), 7,167 (stage)
     - :doc:`r27_one_stage_rebuilt`
   * - r28
     - all four levels
     - release 1.1 candidate (ba0b6bf, superseded by r30): one clean ``make signoff`` and ``signoff run
       --release`` at each level, all SIGNOFF PASS; the derivative's figure misses of r26 stand
     - 0 / +10.0
     - 
     - +5.0 / +2.6
     - 
     - 0, clean
     - 1,656 / 2,388 (tops)
     - :doc:`r28_release_1_1`
   * - r29
     - two-stage top
     - r26's layout with the last hold round padding the D inputs that data input ports reach to 50 ps
       (6 delay cells): SIGNOFF PASS, 30 checks; flat timing met (hold +0.7 ps at FF, +15.2 ps at SS)
     - +10.0
     - 
     - +2.6
     - 
     - 0, clean
     - 2,388 (top)
     - :doc:`r29_two_stage_input_hold`
   * - r30
     - all four levels
     - release 1.1 run on the r29 flow: one clean ``make signoff``, ``signoff run --release`` at each level,
       and ``scripts/full_drc`` on every window of both tops
     - 0 / +10.0
     - 
     - +5.0 / +2.6
     - 
     - 0, clean; full-die: GATE.S.1 beyond the draw (1.0), 119 of 392 windows (two-stage)
     - 1,656 / 2,388 (tops)
     - :doc:`r30_release_1_1`
   * - r31
     - both tops
     - r30's layouts: ``scripts/full_drc`` on all windows of both tops, with further sign-off draws (seeds 14, 16,
       17 at release 1.0's top, 4 at the two-stage top)
     - 
     - 
     - 
     - 
     - full-die: passed on both tops (231 and 392 windows), no rule beyond the draws'
     - 
     - :doc:`r31_full_die_drc`
   * - r32
     - two-stage top
     - tree step to GDS on r30's placement with region trunks from the front gate and the padding target read from
       the unloaded trunk: SIGNOFF PASS, 30 checks; core skew 129.0 ps, insertion 351.0 ps at SS (r30: 209.0 and
       415.2); utilization 55.92%
     - 0
     - 
     - +7.4
     - 
     - 0, clean
     - 2,287 (top)
     - :doc:`r32_two_stage_region_trunks`
   * - r33
     - two-stage top
     - last hold round and final again from r32's ``eco_shift``, with a clock window (floor pads, ceiling
       resizing): skew 57.3 ps and insertion 343.9 ps at SS (met), flat timing met; sign-off failed ``clocks`` on
       one west-strip leaf's slew, 60.49 ps at TT on 3 pins; the window is left off
     - 0
     - 
     - 
     - 
     - 0
     - 
     - :doc:`r33_two_stage_clock_window`
   * - r34
     - both stage levels
     - rebuilt from synthesis on an empty ``build/`` (inputs as in r30) and signed off on the repaired RTL:
       SIGNOFF PASS, 29 and 28 checks, every recorded figure as in r30 (figures here: ``grenadier_stage``; the
       square stage +14.2 and +0.7)
     - +14.1
     - 
     - +6.4
     - 
     - 0, clean
     - 7,057
     - :doc:`r34_rtl_repairs_layouts`
   * - r34
     - top, release 1.0's arrangement
     - repaired RTL from synthesis to GDS; tree step with upper clock buffers moved off their detours, shift-hold
       cells at D for the aligner's discard marks and fall-marker flops, ECO route retried after DRT-1231:
       SIGNOFF PASS; core skew 73.6 ps, insertion 331.3 ps, strobe insertion at most 105.4 ps at SS
     - 0
     - 
     - +1.4
     - 
     - 0, clean
     - 1,686 (top)
     - :doc:`r34_rtl_repairs_layouts`
   * - r34
     - two-stage top
     - repaired RTL from synthesis to GDS; the builder's clock wire repeaters re-made after the leaves move:
       SIGNOFF PASS, 31 checks; core skew 74.9 ps (met), insertion 350.7 ps at SS; strobe insertion 315.2 to
       333.4 ps over the whole trees; utilization 55.99%
     - +4.6
     - 
     - +8.5
     - 
     - 0, clean
     - 2,314 (top)
     - :doc:`r34_rtl_repairs_layouts`
   * - r35
     - two-stage top
     - three trials from r34's placement with strobe trees under 150 ps (unpadded, padded to 125 ps, shift-hold
       cells at D): one-period lane paths -58.3 and -76.0 ps, or core setup -63.0 ps at SS; not adopted
     - -76.0
     - 
     - 
     - 
     - 
     - 
     - :doc:`r35_two_stage_strobe_trials`

RTL freeze
----------

The RTL was frozen at commit 14b1228; the freeze was declared with run r10. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and in its run record. Run r34 changed the
top's units for three faults seen at the ports (the output stream, the register block, the lane receivers and the
aligner), each with a bench case that fails before the change; its record gives them, and both tops were laid out
again from synthesis. Coverage runs in CI from the freeze on. The outline at freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um\ :sup:`2`)
     - Core (um)
     - Core area (um\ :sup:`2`)
   * - ``grenadier``
     - 204.12 x 103.14
     - 21,053
     - 201.96 x 100.98
     - 20,394
   * - ``grenadier_stage``
     - 161.89 x 84.51
     - 13,681
     - 159.73 x 82.35
     - 13,154

