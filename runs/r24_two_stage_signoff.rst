r24: two-stage top with padded early leaves, lagged lane write sides and a routed port ECO
=========================================================================================

The derivative's top was rebuilt from its floorplan in this session, on the square stage's views of the same
session (the square stage signed off again: SIGNOFF PASS, 28 checks). Against r21 the tree step pads every leaf of
the core trees that arrives more than a pad ahead of the stage target (36 leaves), the lane write sides of the strobe
trees are padded to the core target less 30 ps (9 pads a lane), and the routed ECO takes back only a branch's own
pad chain. Three routed variants were signed off, each with ``signoff run signoff/grenadier_two_stage.toml`` on
8 threads:

.. list-table::
   :header-rows: 1

   * - Variant
     - Routed ECO
     - Setup, SS
     - Worst hold
     - Clock checks failed
   * - a
     - as r21, with the own-chain rule
     - +10.3 ps
     - -6.1 ps, shift FF, 2 endpoints (``scan_in[2]`` into a chain's first register)
     - core port skew 59.2 ps, strobe port skew 225 to 231 ps, clock slew 61.8 ps at TT (4 pins)
   * - b
     - as c, and late port registers moved up their branch with pads on their pins
     - -0.2 ps
     - -85.0 ps, 152 endpoints at FF
     - core port skew 105 ps, strobe port skew, clock slew 73.8 ps
   * - c
     - port registers more than 25 ps early at SS get pads on their clock pins, clock drivers over 66 ps of slew
       at SS take the next size, up to 8 delay cells on each chain's first scan input in shift
     - +10.0 ps
     - -4.1 ps, FF, 4 endpoints (scan links between the output unit's FIFO words)
     - core port skew 62.2 ps, strobe port skew 225 to 231 ps

Variant b was taken back: a register moved two levels up arrived 105 ps late once routed, and the load it added to
a leaf's parent net left 150 hold misses behind. Variant c is the committed flow. Its sign-off passed 27 checks, DRC
among them (79 of 392 windows, 76,345 stock markers, none outside the stock rules), and failed ``levels`` on a
pending row that no longer applied (removed), with slack, clocks and record open. Its other figures: drop 0.96%,
142.8 mW on the workload, 2,368.6 um\ :sup:`2` of top cells, 114,330 cells over all levels, aspect 1.984.

The figure scripts on variant c (``make two-stage-figures``, signed-off netlists and parasitics of both levels):

.. code-block:: text

   SS core           16177 registers  min   206.3  mean   313.1  max   415.0  skew   208.7
   SS top             2379 registers  min   206.3  mean   349.8  max   415.0  skew   208.7
   SS stage2_in_top   6899 registers  min   294.1  mean   305.6  max   341.0  skew    46.9
   SS stage_in_top    6899 registers  min   296.7  mean   308.1  max   343.6  skew    46.9
   FF core           16177 registers  min   138.7  mean   194.4  max   303.6  skew   165.0
   SS lane 0: 10 capture flops, strobe 35.1 to 38.5, data 36.6 to 38.8, spread 3.8
   LVT 35914  RVT 80644  SLVT 328  of 116886 cells
   PENDING utilization  56.1% of the top's core over all levels, outside the planned 52 to 56% around 54%

The idle ratio came to 1.45% (1.043 mW of standard cells parked after traffic over 71.8 mW at full load, TT),
after ``scripts/idle_ratio`` was corrected to read sign-off's ``power.workload`` as a run name: the two-stage
configuration names its run ``test=workload,cases=two_stage``, which the script had passed to the bench as one
plusarg, so its first attempt failed with "unknown run". Flat timing over the top and both stage copies missed:
setup -23.3 ps in func at SS on 8 endpoints and hold -30.4 ps in func at FF on 11 endpoints (shift met), which the
top's sign-off, timing the blocks through their views, does not see.

Scan shift through all 16 chains of both final netlists passed (longest 1,037 at the top, 431 in the stage), the
four-state reset check passed (15 control outputs known within 615 core cycles), and ``make handoff-two-stage``
wrote the views and passed ``scripts/liberty_check`` (worst difference +1.01 ps on an arc of 478.4 ps).

A last trial raised the func ECO's hold margin from 5 to 12 ps on variant c's routed database. Its sign-off
(SIGNOFF OPEN, 28 checks passed, the stale pending row gone) left the same four scan links at -3.9 ps at FF and
every clock item as before, so the change was not kept: the ECO's two-corner session reads those links as met.

What stays open, and why:

- The strobe port-register skew is the price of the lagged write sides. Sign-off holds the registers on port paths
  within 5% of the period of their clock's mean arrival; the capture flops stay at about 40 ps so that the strobe
  insertion and spread figures hold, while the write sides sit near 300 ps so that shift hold into the core needs
  no delay cells. With the core tree near 330 ps on average and 415 ps at worst, there is no setting that meets all
  three; r21 showed what delay cells on the func paths do instead.
- The core port-register skew comes from the output unit's registers beside the back gate (about 62 ps early at SS)
  and the first registers of some top scan chains in the west strip (about 56 ps late at TT and FF).
- Core skew and insertion (208.7 ps and 415.0 ps at SS) come from the west strip, reached across the first block,
  against blocks whose registers sit near 305 ps. At the tree step the earliest top register was an always-on
  register that the builder had hung on a trunk net (``u_chain_control.stage2_enable``, 273 ps on placement
  estimates, against 310 ps for the others); which register is the earliest on routed wires (206 ps) was not
  traced.
