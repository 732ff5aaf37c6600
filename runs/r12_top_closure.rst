r12 and r13: the top's drop, core insertion and last timing misses
===================================================================

Once the specification's limits named only the replay SRAMs' power at the top, sign-off judged the top's power and
drop for the first time. Both runs rebuilt the top from its power grid step against the stage block of r06. r12 used
the views of r06 as they were, and r13 used views rewritten by the corrected ``flow/views.tcl``. Each was read
through a whole ``signoff run``, and r13 was recorded with ``--record``.

Drop
----

On r10's layout, sign-off read 3.50% on VDD and 3.33% on VSS (limit 1.5%), at one point of the stage block::

    fail drop/VDD: 3.4967 % (at most 1.5), 24.5 mV at u_stage1 (117.09, 51.693)

The solver draws the block's 62.7 mW from the middle of each of its 31 M6 supply pins, about 3 mA a pin. The point
lies on the block's centre line, and the nearest M7 straps stood 5.34 um away on either side, so each pin carried
its 3 mA over 7 ohm of M6 before any via. We copied sign-off's own drop script onto variants of the grid and
rebuilt only the supply nets of r10's layout for each:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - r10: M7 0.544 um at 10.8 um, M8 at 21.6 um
     - 3.50%
     - 3.33%
   * - M7 pair moved to straddle the centre line
     - 2.37%
     - 2.79%
   * - and M8 at 10.8 um
     - 1.47%
     - 1.85%
   * - and M8 at 5.4 um
     - 1.04%
     - 1.37%
   * - M7 at 1.0 um, centred, M8 at 5.4 um
     - 0.83%
     - 0.88%
   * - M7 at 0.608 um, centred, M8 at 5.4 um (kept)
     - 1.04%
     - 1.15%

M7 may be at most 0.64 um wide, and no even multiple of 32 nm, so 0.608 um is the widest strap the rules allow.
``flow/top/pdn.tcl`` now puts a VSS and a VDD strap beside the first stage block's centre line and runs M8 at 5.4 um.
M8 and M9 carry no signals at the top, so the denser M8 costs no routing. Sign-off of r12 and r13: 1.14%, DRC clean.

Core insertion and skew
-----------------------

r10 met the core skew but missed the insertion, 358.5 ps at SS against 350 ps. Two causes had been named after r11,
and r12 found a third:

- The core tree was LVT, about 300 ps from the pin to the registers.
- The top's branches aimed at the stage view's ``max_clock_tree_path``, the block's latest register, which lies
  19 ps after the mean arrival at its registers (198.0 against 217.3 ps at SS with the corrected views).
- The builder legalized the front tree's upper buffers off the stage block into the west channel. The twelve
  leaves of the north channel, beside the root gates, hung on one of them, 95 to 152 um away, and came out 40 ps
  after their branch once routed.

r12 put the core and control trees and their root gates in SLVT (191 cells). The insertion fell to 343.8 ps, but the
core skew at FF rose to 88.5 ps. The north-channel leaves sat behind a long wire whose delay does not scale with the
corner, while the SLVT cells around them do. r13 hangs every leaf within 50 um of its gate that is 15 ps late, or
whose driver stands more than 50 um away, on the gate behind one shared pad chain. It pads the branches to the block
pin plus the block's mean register arrival, which the slow view's session now writes beside the model. The routed
ECO gives back root pads of a branch that came out late, and rereads the port budgets once the tree is balanced.

``scripts/clock_skew`` on the sign-off netlists and SPEF, late arrivals with the 5% derate (ps):

.. list-table::
   :header-rows: 1

   * - Run
     - SS insertion, max
     - SS skew
     - FF skew
     - Top mean against block mean, SS
   * - r10
     - 358.5
     - 63.9
     - 67.2
     - 326.6 / 302.1
   * - r12
     - 343.8
     - 74.5
     - 88.5
     - 299.2 / 276.9
   * - r13
     - 323.0
     - 66.2
     - 46.8
     - 282.1 / 277.9

Timing
------

r12 missed func setup by 11.4 ps at SS, from ``u_lane2.read_pointer[1]`` into ``u_aligner.take_data[9]``. The path
crossed three HB4 delay cells that the shift-hold step had put on the aligner's D input for the lane FIFO words. In
shift every strobe runs on the scan clock about 200 ps ahead of the core tree, so those words need the delay, but
the read pointer does not. The cells now go on the lane side of each cone, at the last net on the worst hold path
that lane registers alone drive: 496 cells, none of them on a core path. r12 also had a scan link at 321.4 ps of
slew (320). The func ECO now upsizes the driver of any net within a tenth of the limit, since ``repair_design``
stops on the routed database (RSZ-0074).

r13's first sign-off missed shift hold at FF by 2.5 ps on seven ``u_regs`` inputs from the AXI4-Lite ports. The
ECO had read +8.0 ps there. Their budgets count from the register nearest the mean scan clock arrival, and the ECO's
two-corner session picks a different register from sign-off's single-corner one. The shift ECO now pads the control
registers to a 20 ps margin (32 cells), which costs nothing in func against an 800 ps budget.

Sign-off of r13 after that ECO: every timing, clock, electrical, drop and power check passes (power 79.4 mW on the
workload, drop 1.14%).
