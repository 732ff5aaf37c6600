r21: two-stage top routed and signed off, first pass
====================================================

The derivative's top was taken from the clock-tree arrangement of r20 (the builder's trees, each stage's root gate
over its pin) through routing, the routed ECO and the final layout, with the flow as committed in 5e0d6ad, on the
routed square stage's views. ``signoff run signoff/grenadier_two_stage.toml`` then ran on 8 threads (about 25
minutes). The build has not been kept; the figures below are those of the sign-off report, which
``signoff/pending`` quotes.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - routing
     - 0 router violations
   * - sign-off
     - 26 checks passed; slack, clocks and record failed (levels read the square stage's report of an earlier
       run)
   * - func setup, SS
     - -389.0 ps, 53 of 5,950 endpoints, from lane 1's FIFO entries into lane 2's read pointer
   * - func hold, FF
     - -7.9 ps, configuration registers into the block records
   * - shift hold, TT / FF
     - -38.3 / -74.6 ps, lane FIFO entries into the aligner's ``take_data``
   * - clocks
     - port register skew 169.4 ps at SS (at most 44.4 ps): stage 2's record registers at 155 ps against a mean of
       325 ps
   * - drop, power
     - 1.10% at the top; 142.4 mW on the workload
   * - die
     - 37,182 um\ :sup:`2`, aspect 1.984

What each miss came from, as read after the run:

- The func setup miss and the shift hold misses are one problem. In shift every clock pin carries the scan clock,
  so the lane registers launch at the strobe tree's 50 to 90 ps and the core registers capture at the core tree's
  270 to 390 ps. The shift-hold step puts delay cells on the lane side of each core input that the lane registers
  feed (32 cells at most per input). With the derivative's later core tree, the aligner's inputs needed about
  180 ps, and 32 cells spread over the eight FIFO words of each input left them 50 to 70 ps short; the same cells
  sit on the one-period func paths from the FIFO words through the aligner into the read pointers, which they broke.
- The port skew came from the routed ECO. It takes pads off a branch that arrives more than half a pad late, and
  took the first pad it found on the front gate's net. That was the chain of the late leaves beside the gates,
  which holds the block records, so they fell 170 ps early.

Both are changed for the next run: the lane write sides of the strobe trees are padded to the core target, less a
lag, so that shift hold needs few delay cells (``strobe_lag`` in the derivative's settings), and the ECO takes back
only a branch's own pad chain.
