r01: first synthesis and the stage count
========================================

The first synthesis of the full RTL counted the cells of each level before any floorplan was drawn. The stage block
came out at about twice the plan's 23,000 cells, almost all of it in the two transforms.

.. list-table:: Cells at the first synthesis (Yosys with the ASAP7 SS libraries, no adder map)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``fft_pipeline``
     - 20,498
     - 3,078
   * - ``ifft_pipeline``
     - 21,000
     - 3,078
   * - window, mask, square-scale-subtract and stage control
     - 5,068
     - 759
   * - ``grenadier_stage`` in all
     - 49,426
     - 6,915
   * - top level's own logic, one stage
     - 8,754
     - 1,979
   * - top level's own logic, two stages
     - 12,206
     - 2,778

Each transform holds three general complex multipliers (the fourth butterfly's twiddle and the two W16 rotations,
which share the twiddle ROM), at about 5,000 cells each. Placement later settled the stage at 46,000 cells
without taps (r03).

Decision. One stage gives about 60,000 cells against the planned 52,000, and two stages about 110,000, so the top is
built with ``STAGES`` = 1. The vectors in ``tests/cases`` were regenerated for one stage, and reader C of the replay
buffer is only built with two stages.

A second finding of this synthesis: without ``(* keep *)`` on the levels of the parallel-prefix adders and the
carry-save rows, ABC rebuilt them as ripple chains, because it does not see the SRAM's access time at the loop's
start. The SRAM feedback loop then read -251 ps before placement. With the attributes it read +58 ps (IFFT) and
+99 ps (FFT), and the flow keeps them.

Not checked here: timing with wires, which r03 gives.
