r03: first placement of both levels, two stages
===============================================

This run took both levels through detailed placement with the plan's first floorplan: a square stage block and a
top with two stage instances (``STAGES`` = 2), before the stage count was settled (r01).

From the reports (``flow/report.tcl``)::

    grenadier_stage: core_um 117.72 x 117.72, start_utilization 0.589
    grenadier_stage: all cells 49596 7043.4, LVT 32.00%, RVT 68.00%
    grenadier_stage: wns max 0.0, tns max 0.0, worst slack min 18.5
    grenadier: core_um 282.96 x 141.48, start_utilization 0.489
    grenadier: wns max 0.0, tns max 0.0, worst slack min 40.3

The worst stage path was the twiddle ROM's address decode after the fourth butterfly (+38 ps). The SRAM loops kept
+108 ps (IFFT, 64 words) to +191 ps (FFT, 128 words), with their logic within 10 um of the macro pins. At the top
the worst core path ran from ``m_axis_tready`` to the skid FIFO's level (+50 ps).

Two problems showed here. The first report had its worst paths from ``scan_en`` and a 35 ns slew on its net,
because the flow held ``scan_en`` at 0 by case analysis and repair then skipped the net. Repair now runs with the
enable free, so its tree is buffered, and the reports time the functional mode with it held at 0. Second, the top
could not reach 54% of its core: two 120 um square blocks with their channels left it at 49%.

With one stage (r01) the outline was redrawn: the stage became a rectangle long in x, and the top a 2:1 die with one
block in its middle (r04).
