r35: two-stage top, strobe trees inside 150 ps (three trials, not adopted)
=========================================================================

Three trials rebuilt the two-stage top from r34's placed database (``scan_place``) through the tree, the shift-hold
step, routing, the three ECO rounds and the final step, in a scratch level folder, with only the settings below
changed. None signed off; the derivative stays on r34's layout and the row ``two_stage_strobe_insertion`` of
``signoff/pending`` stays open.

.. list-table::
   :header-rows: 1

   * - Trial
     - Strobe trees (tree step, SS, max)
     - Shift-hold cells at D
     - Func SS after the last hold round
   * - A: no strobe padding
     - 92.6, 116.9, 92.0 ps
     - discard marks, fall-marker flops (release 1.0's set)
     - ``path delay`` -58.3 ps (+5.3 at global route); core_clk +3.5 ps
   * - B: lane write sides padded to a mean of 125 ps
     - 116.3, 116.9, 116.1 ps
     - A's set, the misalign event and the wait count
     - ``path delay`` -76.0 ps (+7.6 at global route); 4 router violations after the last round
   * - C: as B, every lane-fed core input's cells at D
     - as B
     - all 85 lane-fed core D inputs
     - ``path delay`` +33.6 ps; core_clk -63.0 ps

The group ``path delay`` holds the one-period bounds from the lane FIFOs into the aligner and the read pointers.
In A the worst path ran from a FIFO start bit through three lane-side delay cells (346 ps, put there for other
endpoints' shift hold) and the discard mark's two cells at D (218 ps):

.. code-block:: text

   u_front_end.u_lane2.u_fifo.entry[5][4]$_DFFE_PP_/CLK  ->  u_front_end.u_aligner.discard[2]$_SDFF_PP0_/D
   shift_hold_6253660, shift_hold_6093644, eco_shift_hold_643859 (HB4xp67)  ...  shift_hold_303065, shift_hold_313066
   arrival 939.0 ps, required 876.0 ps (max_delay 888.9), slack -63.0 ps

In B the routed shift round put one cell at D on seven read pointers, on top of two lane-side cells on the start
bit: ``u_front_end.u_lane2.read_pointer[1]`` reached 950.1 ps against 874.1. In C the shift hold of every
lane-fed input is met at D and the one-period paths keep 33.6 ps, but the same cells sit on the core paths into
those registers, which then miss by 63.0 ps at SS. Shift hold into the aligner and the read pointers needs 50 to
90 ps there with strobe trees under 150 ps, and the func paths through the same registers have less than that to
give; the derivative's r34 answer (write sides padded to the core target less 30 ps) keeps shift hold small but
puts the trees at 315 to 333 ps.

Not run: sign-off, the figure scripts and DRC on any trial; each was judged from the flow's own reports after the
last ECO round. The settings of the trials are not committed.
