r05: stage block through clock tree, routing, GDS and sign-off
==============================================================

The stage block went from its placed and stitched database (r04) through the clock tree, timing repair, global
and detailed routing, a clock ECO, the final database, GDS and one timing view per corner, and then through a whole
``signoff run`` (commit eb48e84). Excerpts: ``runs/excerpts/grenadier_stage_cts.txt``, ``_route.txt``,
``_signoff_timing.txt``, ``_signoff_layout.txt`` and ``_signoff_verdict.txt``.

Clock tree. The tree starts at the block's ``core_clk`` pin at the middle of its north edge: LVT buffers, five
levels, 331 buffers, clock wires estimated on M5. The four register files' clock pins were taken off before the tree
and hung on the nearest leaf afterwards, so they are clocked with their own butterflies.

.. list-table:: Late clock arrival at the registers (ps)
   :header-rows: 1

   * - Point
     - SS min / mean / max
     - FF min / mean / max
   * - after the tree, placement wires
     - 219 / 227 / 265
     - 125 / 130 / 149
   * - routed
     - 200 / 207 / 216
     - 116 / 122 / 128

Sign-off reads a mean arrival of 193 ps at SS and a skew of 13.7 ps, so the top's trunk and gate have about 150 ps
left of the 350 ps insertion limit.

First sign-off run. ``clocks`` failed on clock slew at TT, 101 ps against 60, on the 96 flops of the four leaves
that also drove a register file's two clock pins::

    fail slew/func/TT: 101.26 ps (at most 60), out_start$_SDFF_PP0_/CLK; 96 of 6895 pins over

A scripted ECO on the routed database (``flow/eco.tcl``) gives each register file its own LVT buffer from the leaf
buffer's input and reroutes only the touched nets; clock slew fell to 31 ps.

Second run::

    SIGNOFF FAIL grenadier_stage (not signed off): 25 passed; failed: clocks; open: ir, record

``clocks`` failed only because its pending row was stale, and the row was removed. Setup and hold hold in both modes
at both corners: func setup +22.8 ps at SS, hold +5.0 ps at FF. Routing, DRC and LVS are clean (0 router
violations, 0 markers outside the rules that stock blocks also break), and power on the workload is 62.6 mW.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +22.8 ps
     - +24.5 ps
     - +308 ps
     - +5.0 ps
   * - shift
     - +6.67 ns
     - +24.5 ps
     - +6.82 ns
     - +5.0 ps

The one real miss is the static drop: 1.18% on VSS and 1.16% on VDD against the block's 0.5% share::

    fail drop/VDD: 1.164 % (at most 0.5), 8.15 mV at u_fft.u_span64.g_memory.g_ram64.u_ram.u_macro (5.26, 15.024)

Diagnosis. At 62.6 mW in 13,700 um\ :sup:`2` the block draws 4.6 W/mm\ :sup:`2`, half again the 40 mW that the plan
took for the whole design. The grid had M5 and M6 straps at a 5.4 um pitch, and each register file draws 1.5 mW
through 19 thin M4 rails per supply that met an M5 strap only once or twice. The fix halves the strap pitch on M5 and
M6 and adds M5 straps every 1.08 um over the register files (r06).

The FF hold margin of 5 ps is thin: flat timing across the hierarchy has read 4 to 6 ps worse than a block alone.
