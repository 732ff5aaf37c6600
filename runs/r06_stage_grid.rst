r06: stage power grid at half the strap pitch
=============================================

r05 left one real miss at the stage: a static drop of 1.18% against the block's 0.5% share. The grid in
``flow/stage/pdn.tcl`` now has M5 and M6 straps at 2.7 um instead of 5.4 um, and an M5 strap every 1.08 um over each
register file, so each of its 19 M4 supply rails is tapped about eight times rather than once or twice. The block
was rebuilt from its power grid step through placement, stitching, clock tree, routing, the clock ECO, final and
views (commit c0cc014), and signed off again.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - static drop, worst rail
     - 1.18%
     - 0.33% (2.3 mV)
   * - func setup at SS
     - +22.8 ps
     - +14.1 ps
   * - func hold at FF
     - +5.0 ps
     - +6.4 ps
   * - power on the workload
     - 62.6 mW
     - 62.7 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0

From the run::

    SIGNOFF FAIL grenadier_stage (not signed off): 26 passed; failed: ir; open: record

``ir`` failed only because its pending row had become stale; the row was removed. A run with ``--record`` wrote the
figures to ``runs/signoff.csv`` (its ``record`` item then failed only on its own stale pending row, which was removed),
and the next whole run passed (``runs/excerpts/grenadier_stage_signoff_r06.txt``)::

    SIGNOFF PASS grenadier_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The register files have abstract views with typical-only timing and no power of their own beyond the 1.5 mW each
that the specification assigns, so the timing and drop figures at their pins are estimates.
