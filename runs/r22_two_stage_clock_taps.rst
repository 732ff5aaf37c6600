r22: two-stage top, clock trees from regional taps
==================================================

r20 found the front branch's registers in two places: the west strip (1,113 registers: lanes, aligner, replay,
stage 1's records) and the north channel with the channel between the blocks (824: the readers' word buffers,
stage 2's records). The builder rooted the whole branch at the middle of all of them, in the channel between the
blocks at (149, 69) um, so the west strip was reached down that channel and back over the first block, and the
north-channel registers, a few microns from the gate, arrived first (268 ps at SS).

``flow/top/clock_taps.tcl`` splits each branch of the core clock (front, back, and the always-on loads of the
clock pin) by region: west of the first block, over each block, east of the last. Each region gets a tap buffer at
the middle of its registers and a chain of repeaters from the branch's driver, along the driver's row and then to
the tap, and the builder builds only below the taps (``-clk_nets``). The padding then reads each region's mean, pads
the stage pins until the latest region is met, and pads every region to that target. Each trial ran the release
tree script on the placed top of this session's build (the same placement as r20), with placement parasitics and
clock wires on M5; arrivals are at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions and repeaters
     - Latest region before padding
     - Stage pins
     - Core registers of the top
   * - r20, for comparison
     - none
     - 
     - 116.8
     - 223.3 to 392.4 (spread 169.1)
   * - 1
     - west, middle, east; BUFx12 every 45 um
     - back, middle: 385.2
     - 187.7
     - 349.9 to 464.6 (114.7)
   * - 2
     - west, over block 1, over block 2, east
     - back, over block 2: 385.2
     - 188.6
     - 341.5 to 492.6 (151.1)
   * - 3
     - as 2, regions under 16 registers joined to the largest; BUFx16f every 60 um
     - back, east: 418.0
     - 215.1
     - 382.4 to 510.9 (128.5)
   * - 4
     - as 2, regions under 16 registers left on the driver
     - back, over block 2: 452.8
     - 241.3
     - 216.8 to 566.7 (349.9)

Every trial missed the insertion limit by more than the builder's own tree. The delays show why. Each buffer level
costs 25 to 35 ps at SS, SLVT included, and the port to a root gate's output already takes 84 ps (two trunk levels
and the gate). Below a tap the builder still made three to five levels for a few dozen registers, and the chain to
a far region added four repeaters. The west strip's registers came out at about 340 to 370 ps before any padding,
against a stage target of about 310 ps (116.8 ps at the pin and 192.3 ps inside the block), and the back
registers in the south channel under the second block, 210 um of wire from the back gate, at 385 to 450 ps. Padding
the blocks to the latest region then lifted every register past 380 ps. Small regions (5 and 6 registers) drew
long leaf wires whichever way they were treated.

A fifth trial kept the builder's trees with the early-leaf padding of run r24 and padded the stage pins until the
blocks' registers met the front branch's mean (``stage_pins_follow``, left off): the stage pins came to 160.2 ps and
the top's core registers to 325.4 to 421.9 ps (spread 96.6 ps), against 273.5 to 392.4 ps without it. The pads that
lift the early leaves overshoot by up to 50 ps, so raising the target raised the latest registers too.

The taps are left in the flow, switched off in the derivative's settings (``clock_taps 0``). The next run keeps the
builder's trees and pads each leaf that arrives more than a pad ahead of the target (``pad_early_leaves``), which
lifts the early registers beside the root gates without moving the late ones.
