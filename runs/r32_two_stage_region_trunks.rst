r32: two-stage top, region trunks from the front gate and a padding target read from the unloaded trunk
======================================================================================================

Release run r30 left the derivative's core clock at 209.0 ps of skew and 415.2 ps of insertion at SS over all levels,
against 80 ps and 350 ps. It also left utilization after routing at 56.2%, against the plan's 52 to 56%. This run
is a fourth arrangement of the top's clock tree. It was first judged by clock-tree trials on r30's placed top, and
then built to GDS and signed off. Every step before the tree step is r30's (the clean build of commit 4337113),
since none of its inputs changed. The tree step and everything after it ran with this commit's ``flow/top/cts.tcl``,
``flow/top/west_trunk.tcl``, ``flow/top/eco.tcl`` and ``flow/two_stage/settings.tcl`` (8 threads).

Diagnosis
---------

A trace of r30's routed tree from ``core_clk`` to the latest front registers (the replay readers in the west strip,
415 ps) found this path: the port, the trunk, a detour 30 um east to ``clkbuf_1_1__f_core_clk`` and back to the
front gate, then down the channel between the blocks to y = 34 um, back up to y = 74 um, across the first block to
the west strip (one BUFx24), and on to the leaf. That is about 400 um of wire and six buffer levels after the gate,
for registers 226 um from the port. The builder roots each gated tree at the middle of its registers. For the front
branch that middle lies in the channel between the blocks, where the builder may place buffers, so every front
register west of the second block is reached from there.

The trials also showed that the padding target was read too early. The tree step reads the target (the stage pin's
arrival plus the block's mean register insertion) before it pads the always-on loads of the trunk. Those loads
hang on the port net, whose driver is the constraints' BUFx4. Once the loads sit behind their pad chain, the trunk
is lighter and the stage pins arrive 29 ps earlier (146.0 ps against 116.8 ps at the end of the step). The top's
registers were therefore padded to 338.3 ps, while the blocks' registers sat near 309 ps. On routed wires the top's
mean was 350.2 ps and the blocks' 305 to 308 ps (r30).

Changes
-------

- ``flow/top/west_trunk.tcl`` (settings ``west_trunk``, ``west_regions``): after the tree is built, the front
  leaves in the regions west, north and south of the first block leave the builder's upper tree. Each region
  gets a chain of BUFx16f repeaters (SLVT, one for every 70 um) from the front gate, a tap at the middle of its
  leaves, and a BUFx12 sub-tap for each group of about 12 leaves. Builder buffers left without loads are removed
  (6 here). On this top the regions hold 46, 12 and 2 leaves.
- ``flow/top/cts.tcl``, ``isolate_trunk_loads``: one BUFx16f goes ahead of each trunk net's always-on loads
  before the target is read, and the target is then read again: 338.3 ps became 314.6 ps, and 309.1 ps at the
  end of the step.
- ``flow/top/cts.tcl``, ``pad_stage_gate_leaves``: the top's own registers below the two stage gates (the channel
  registers between the blocks, 206 ps in r30) are padded like the other early leaves.
- ``flow/top/eco.tcl``: a fixed or firm clock driver that the routed ECO resizes is legalized with the other resized
  cells and then fixed again. The first ECO attempt grew the front gate from ICGx4 to ICGx5 (106.5 ps of slew at SS
  on its now longer net). The gate then overlapped the firm ``chain_run`` flop beside it, and legalization stopped
  (DPL-0033), twice: the first correction handled only fixed cells, and the gate is firm. Release 1.0's flow does not
  run this resizing.
- ``CTS_TRIAL=1`` also writes ``reports/cts_sinks.txt``: each core register's arrival at SS, its place and its
  leaf driver.

Trials
------

Tree step with ``CTS_TRIAL=1`` on r30's placed top, 4 threads. Arrivals at SS on placement estimates (ps), for the
top's own core registers:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Front branch
     - Always-on
     - Back
     - All top core registers
   * - v0
     - r30's (reproduced r30's report exactly)
     - 320.4 to 392.4, mean 352.1
     - 273.5 to 367.9
     - 325.7 to 346.2
     - 273.5 to 392.4 (118.9)
   * - v1
     - west region only
     - 314.2 to 374.6, mean 337.4
     - as v0
     - as v0
     - 273.5 to 374.6 (101.1); latest now over the first block's north edge
   * - v3
     - trunk loads isolated only
     - 296.7 to 392.4
     - 249.7 to 344.1
     - 286.7 to 355.4
     - 249.7 to 392.4 (142.7)
   * - v2
     - west, north and south regions, isolation, stage-gate leaves padded (this commit)
     - 298.4 to 337.8, mean 315.5
     - 249.7 to 344.1
     - 286.7 to 355.4
     - 249.7 to 355.4 (105.6)

Routed and signed off (v2)
--------------------------

The tree step to GDS took 70 minutes (15:55 to 17:04, including 10 minutes lost to the two failed ECO attempts). The
router left no violations. ``signoff run signoff/grenadier_two_stage.toml -j 12`` passed 30 checks and failed only
``record``: cell area 2,287.2 um\ :sup:`2` against the recorded 2,388.2, and wire length 107,411 um against 110,750,
both smaller. A second run with ``--record`` (10 threads) wrote this layout's row to ``runs/signoff.csv`` and gave
SIGNOFF PASS, with 30 checks passed (``record`` is not applicable while recording). Its DRC passed on 79 of 392
windows, with 76,048 markers in 21 stock rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r32
   * - Setup at SS in func (sign-off; lockup latches borrow)
     - 0
     - 0; +52.7 ps at TT, +33.5 ps at FF
   * - Worst hold (sign-off)
     - +2.6 ps (shift, FF)
     - +7.4 ps (shift, FF); +8.2 ps in func at FF, +17.9 ps at SS
   * - Drop / power on the workload
     - 0.96% / 142.9 mW
     - 0.93% / 142.6 mW
   * - Top cell area
     - 2,388.2 um\ :sup:`2`
     - 2,287.2 um\ :sup:`2`
   * - Core skew over all levels, SS / FF (``scripts/clock_skew``)
     - 209.0 / 165.2 ps
     - **129.0** / 84.4 ps
   * - Core insertion at SS
     - 415.2 ps
     - **351.0** ps
   * - Top's own registers at SS
     - 206.2 to 415.2, mean 350.2
     - 222.0 to 351.0, mean 311.8
   * - Utilization over all levels after routing
     - 56.20%
     - 55.92% (met)
   * - SLVT share
     - 331 of 117,085
     - 298 of 115,830 (0.26%)
   * - Strobe insertion / spread per lane at SS
     - at most 39.7 / 3.4 to 4.1 ps
     - at most 39.8 / 3.5 to 4.2 ps
   * - Flat timing over the top and both stage copies
     - met
     - met: hold +17.9 ps (func, SS), +0.7 ps (func, FF), +35.4 ps (shift, SS), +12.0 ps (shift, FF); setup met
   * - Scan shift through the final netlists / four-state reset check
     - pass
     - pass (16 chains, longest 1,037) / pass (15 control outputs known within 615 core cycles)

Only one register is below 279 ps: ``u_chain_control.stage2_enable`` at 222.0 ps. It is an always-on register that
the builder hung on an inner net of the always-on tree (``clkbuf_1_1_0_core_clk_regs``), and the tree step's
trunk-register move handles only the front and back trees. Without it, the skew over all levels would be 71.6 ps
(279.4 to 351.0). The latest registers are the output unit's position and block index registers, at 350.8 to
351.0 ps, 1.0 ps over the insertion limit. Both targets are therefore still missed, and they stay in
``signoff/pending`` with these figures. Utilization is met, and its row leaves the list.

These figures come from main's flow, not from a release run. Release 1.1 (commit c4a88ca, run r30) is unchanged.
The hand-off views and ``scripts/liberty_check`` were not run on this layout, and neither was the full-die DRC.
The idle ratio is in the table below if its run finished before this record.
