r33: two-stage top, a clock window in the last hold round (skew and insertion met, clock slew missed)
=====================================================================================================

Run r32 left two things between the derivative and its core clock targets. One always-on register
(``u_chain_control.stage2_enable``, 222.0 ps at SS) hung on an inner net of the always-on tree. The output
unit's late leaf arrived at 351.0 ps, 1.0 ps over the insertion limit. This run adds a clock window to the last hold
round (``ECO_MODE=hold`` in ``flow/top/eco.tcl``) and runs that round and ``final`` again from r32's ``eco_shift``
database. The settings were ``eco_clock_floor_ps`` 290.0, ``eco_clock_ceiling_ps`` 344.0 and
``eco_hold_clock_slew_ps`` 60.0:

- a core register or latch of the top below the floor at SS gets BUFx4 pads on its own clock pin, up to four;
- the first pad above a register over the ceiling takes the next drive strength, up to three rounds;
- clock buffers whose loads see more than ``eco_hold_clock_slew_ps`` at SS take the next size;
- the round's own hold repair then mends what these moves change.

The commit leaves these settings off (``flow/two_stage/settings.tcl`` says why), so main's derivative is still r32's.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Round
     - Result
   * - a
     - floor and ceiling only
     - 118 floor pads, on 84 registers and lockup latches (``stage2_enable`` 222.0 to 300.8 ps with 3 pads); two
       pads grew (BUFx4 to BUFx5 on the output unit's late leaf, BUFx5 to BUFx8). The round's report read the top's
       registers at 289.2 to 343.5 ps. Router violations 0. ``scripts/clock_skew``: skew 58.9 ps, insertion
       344.4 ps at SS, **met**. Sign-off failed ``clocks``: slew 62.4 ps at TT (limit 60) on 4 pins of
       ``clkbuf_leaf_13_core_clk_front``, a BUFx10 leaf of 26 registers in the west strip, whose wires the round
       had routed again. The run was stopped there.
   * - b
     - as a, with the slew resizing at 60 ps
     - 10 clock buffers grew (that leaf and one more from BUFx10 to BUFx12, eight pads from BUFx5 or BUFx8 to BUFx8 or BUFx10); 288.2 to 343.5 ps
       in the round's report; router violations 0. Sign-off (``-j 14 --record``): ``clocks`` failed again, 60.49 ps at
       TT on 3 pins of the same leaf, which has no larger size in its family (BUFx12). ``slack`` and every other
       check that had run by then passed (``slack`` 42 of 42).

Figures of pass b, from the project's scripts on sign-off's netlist and parasitics of this layout and r30's square
stage:

::

    SS core           16177 registers  min   286.6  mean   305.8  max   343.9  skew    57.3
    SS top             2379 registers  min   286.6  mean   307.5  max   334.3  skew    47.7
    SS stage2_in_top   6899 registers  min   291.0  mean   302.4  max   337.9  skew    46.9
    SS stage_in_top    6899 registers  min   297.1  mean   308.5  max   343.9  skew    46.9
    FF core           16177 registers  min   166.3  mean   187.5  max   225.9  skew    59.6
    CLOCK SKEW MET

    func  SS  setup worst     14.2   hold worst     15.6
    func  FF  setup worst     33.3   hold worst      0.7
    shift SS  setup worst     90.6   hold worst     35.5
    shift FF  setup worst     33.3   hold worst     11.7
    FLAT TIMING MET

Utilization 55.95%, SLVT 298 of 115,950 cells. Scan shift through both final netlists passed, and so did the
four-state reset check.

What it shows, and what is next
-------------------------------

The derivative's core clock targets can be met on this arrangement: with the window, the latest register of all levels
is the second block's own (343.9 ps), and the top's registers sit inside the blocks' spread. What stops it is one
west-strip leaf whose wire the hold round routes again: 26 registers on a BUFx12, at 60.49 ps of slew at TT. The
next step is to mend that leaf at the tree step, where the region trunk's sub-taps group the west leaves. A sub-tap
for each dozen leaves leaves room to split a leaf of 26 registers in two, or to let ``next_size`` reach the BUFx16f
family. After that the window can be switched on and the derivative signed off again. Until then
``two_stage_clock_skew`` stays open with r32's figures, which are main's.
