r04: one stage, both levels placed and stitched
===============================================

With ``STAGES`` = 1 (r01) both outlines were redrawn and the flow ran from synthesis through scan stitching at
both levels, commit 3916765. The figures and the three worst paths of each level are in
``runs/excerpts/grenadier_stage_place.txt`` and ``runs/excerpts/grenadier_place.txt``.

Outline. The top's core must hold all levels' cells and the six macros at 54%, which with one stage gives a core
of about 202 x 101 um. Two 8 um channels leave the stage block 85 um of height, so the stage is a rectangle of
162 x 85 um, 61% full, with the FFT's SRAMs stacked at its west edge and the IFFT's at its east edge. The top's west
strip holds the lane receivers, the two replay SRAMs (mirrored, pins east) and the readers.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Cells (taps)
     - Cell area (um\ :sup:`2`)
     - WNS / TNS (ps)
     - Hold (ps)
   * - ``grenadier_stage``
     - 161.89 x 84.51
     - 61.4%
     - 49,772 (1,408)
     - 7,049
     - -12.6 / -34.9
     - +17.9
   * - ``grenadier``
     - 204.12 x 103.14
     - 54.3% over all levels
     - 12,470 (2,287)
     - 1,582
     - -15.4 / -177.4
     - +15.8

Both levels are within the 45 ps that the trial netlist allows at placement. From the reports::

    grenadier_stage: wns max -12.6, tns max -34.9, worst slack min 17.9
    grenadier:       wns max -15.4, tns max -177.4, worst slack min 15.8

Worst paths. In the stage, Yosys moved the IFFT twiddle rotator's angle register behind its ROM, so the path runs
from the position counter through the index product and the ROM decode into the ROM word flops, 16 levels
(-12.6 ps). At the top, ``armed_b`` in the replay buffer is an x1 flop driving 13 loads, and its decoded load
enable fans out to 48 flops of reader B (-15.4 ps). Both are left to timing repair after the clock tree. If repair
does not clear them, the rotator's index can be registered a cycle earlier, since positions 0 to 3 have index 0
under every rule, and ``armed_b`` can be duplicated.

Scan. The stage has 16 chains of 430 to 431 flops and no lockup latch. The top has 16 chains of 555 to 556 shift
cycles, each through the stage, with 25 lockup latches between clock branches. Buffering the scan ports after
stitching removed 29 slew violations and a -6.2 ps hold path from ``scan_in``.

Not checked here: clock trees, routing and anything after them.
