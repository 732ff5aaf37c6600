r08 to r11: the top rebuilt against the signed-off stage
========================================================

The top of r07 had been routed against the stage of r05. It was rebuilt from its floorplan against the routed views
of r06 (commits 2c03a7a and 4f684dd), in three runs, each read through a whole ``signoff run``, and a fourth series, r11, that was not kept. Excerpts:
``runs/excerpts/grenadier_signoff.txt`` (the last run), ``grenadier_cts.txt`` and ``grenadier_eco.txt``.

r08: clock trees and scan entry
-------------------------------

r07's worst misses all came from the output unit. Its 195 flops were strung down the 4 um east strip between the
stage's output pins and the stream pins, which sat lower on the east edge. The back gate's tree reached them with
leaf wires up to 240 um and a spread of 154 ps, and the lockup latches into the stage's scan pins hung on that tree.

- The stream pins now sit level with the stage's output pins, so the output unit packs into the north-east corner.
  The back branch's spread fell to 14 ps.
- Each top segment now ends on the front branch, whose flops lie beside the stage's scan_in pins, and its lockup
  latch into the block hangs on a front leaf there. A latch inside a segment now sits beside its launching flop.
  No lane strobe reaches a block chain any more, so crossings passes.
- The lane input buffers stand level with their pins: the strobe-to-data spread fell from 8, 25 and 35 ps to 7, 7
  and 13 ps at SS.
- A new step after the tree gives the lane synchronizers' D inputs delay cells for shift-mode hold.
- Gate-level simulation passes on both netlists. Verilator had evaluated gates fed only by class-driven bench inputs
  once (``tb/README.rst``).

Sign-off of r08: func setup met at every corner; DRC and LVS clean; crossings, structure and levels pass. Left:
func hold -2.8 ps at FF, shift hold -89 ps at SS where lane FIFO words feed the aligner, slew up to 368 ps on long
scan links (320), and clock slew 63.8 ps at TT (60) on a leaf that crosses a replay SRAM.

r09: hold and slew at their causes
----------------------------------

- The shift step now pads every core D input that lane registers reach through logic: 54 of 79 inputs took 120
  delay cells. With ``scan_en`` held at 1, OpenROAD drops these D checks, while sign-off times them, so the step
  leaves ``scan_en`` free.
- Clock buffers whose loads see more than 72 ps at SS take the next size up (6 buffers). Three leaves beside the root
  gates, which the builder reached out west and back 30 to 40 ps late, hang on their gate behind their own pads.
- Repair at global route works to a fifth under the slew limit.

Sign-off of r09: clocks and electrical pass. Left: func setup -23 ps at SS from ``m_axis_tready`` into the output
unit, func hold -3.3 ps at FF, shift hold -7.2 ps at FF.

The setup miss came from the clock estimate. At placement every clock wire counts as M5, but the long trunk from the
gates to the output unit routes higher, so the back branch arrived 24 ps ahead of the stage's latency once routed.

r10: ECO on the routed wires
----------------------------

Two scripted ECO steps now run between detailed route and the final database, each on wires extracted in a session
of its own (extraction drops the router's patches from the database in memory, and the first attempt then broke
nets in the incremental route). In func, the ECO pads each root branch that routed early at its gate (the back
branch took one pad) and repairs hold (8 buffers). In shift, it pads the lane inputs again on extracted wires, with
19 delay cells, and repairs the shift hold from the scan ports.

.. list-table:: Sign-off of the top, worst slack in ps (setup 0 where met)
   :header-rows: 1

   * - Mode, corner
     - r07 setup / hold
     - r08 setup / hold
     - r09 setup / hold
     - r10 setup / hold
   * - func SS
     - -35.7 / +28.7
     - 0 / +24.4
     - -23.1 / +28.5
     - 0 / +28.5
   * - func FF
     - 0 / -9.7
     - 0 / -2.8
     - 0 / -3.3
     - 0 / +5.1
   * - shift SS
     - 0 / -229
     - 0 / -89.1
     - 0 / +16.1
     - 0 / +26.6
   * - shift FF
     - 0 / -155
     - 0 / -85.7
     - 0 / -7.2
     - 0 / +0.8

r10 gives SIGNOFF OPEN with 27 checks passed; only ``power`` and ``ir`` stay open::

    SIGNOFF OPEN grenadier (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt,
    faults, record

The run was made with ``--record``, so its figures stand in ``runs/signoff.csv``. After r11, the top was rebuilt
from its clock tree step with the scripts of commit 021339a. The tree and ECO reports came out the same as r10's,
and its sign-off passed the record check as well, with every figure within 2% of the recorded one::

    SIGNOFF OPEN grenadier (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt,
    faults Flat timing across both levels
(``scripts/flat_timing``) agrees: setup met, hold +28.1 and +5.1 ps in func and +31.7 and +9.7 ps in shift at SS
and FF. The core skew over both levels is 63.9 ps at SS, but the insertion reaches 358.5 ps at the record registers
in the north channel (350). The top's branches are padded to the stage view's late insertion, so its registers come
out 24 ps after the block's on average.

Sign-off cannot judge the top's power or drop. Its power check stops on a locked limit that names the register
files, which at this level sit inside the stage block (``signoff/pending``). ``scripts/top_ir`` stands in, and it reads 0.85% without the stage block's current and 3.40% with the block's
62.7 mW injected at a single node, which is all that OpenROAD's analysis can do with a hardened block.

r11: the insertion miss, not kept
---------------------------------

r11 tried to bring the core insertion under 350 ps. The tree step re-hung every front leaf that was more than 15 ps
late and within 50 um of its gate (ten leaves, 264 registers) behind one shared pad chain, instead of three leaves
behind chains of their own. The func ECO could also remove pads from a branch that came out late. The clock figures
met their limits (``scripts/clock_skew`` on its sign-off netlist)::

    SS core            8480 registers  min   288.4  mean   304.1  max   349.6  skew    61.1
    FF core            8480 registers  min   151.5  mean   176.4  max   211.9  skew    60.4

The earlier front branch moved the port budgets, which count from the mean register arrival, and each variant left
a small timing miss:

.. list-table::
   :header-rows: 1

   * - Variant
     - Sign-off misses
   * - shared late-leaf chain
     - shift hold -10.1 ps at FF, ``s_axil_rready`` into ``u_regs`` (38 endpoints)
   * - and the shift ECO's hold repair with ``scan_en`` free
     - the same at FF, the repair placed no buffer there
   * - and the control branch unpadded by one pad on routed wires
     - func setup -12.9 ps at SS into the lane read pointers, where a shift ECO hold buffer joined two lane delay
       cells on a shared D input
   * - and the shift ECO's hold repair with ``scan_en`` at 1 again
     - func setup -8.3 ps at SS from ``m_axis_tready``, shift hold -2.5 ps at FF from ``s_axil_awvalid``

The flow was returned to r10's scripts, which meet every timing check, and the insertion miss stays listed. Two
causes were found for the next pass. The lane delay cells sit on D inputs that core paths share, so they tax func
setup, and they would be better placed on the lane side of each cone. The branch targets come from the stage view's
late insertion, which lies about 20 ps above the mean arrival of the block's registers.

