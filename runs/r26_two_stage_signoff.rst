r26: two-stage top signed off
=============================

The derivative's top was rebuilt from synthesis on the square stage's views (the square stage's flow and views as
in r24), with the flow of commit 3071f8f, on 8 threads, and signed off with ``signoff run
signoff/grenadier_two_stage.toml --record -j 8``: **SIGNOFF PASS, 30 checks** (not applicable: frozen, antenna,
rebuilt, and record, whose 21 figures this run wrote to ``runs/signoff.csv``).

What changed against r24, and why
---------------------------------

r24 failed sign-off's ``clocks`` (port-register skew) and ``slack`` (hold on four scan links). Three causes were read
from its reports:

- **Lane strobes.** The ten capture flops of each lane sit about 230 ps ahead of their strobe's mean arrival, since
  the lane write sides are padded for shift hold and the capture flops keep one buffer from the strobe pin for pin
  timing. The derivative's sign-off configuration now lists them under ``[[timing.offset]]`` (registers clocked
  apart for pin timing). On r24's layout that alone made the three strobe items pass.
- **Core port registers, late.** The first register of each top scan chain is on a port path in func only through
  its SI input, and several lie in the west strip, 30 to 56 ps after the mean. Sign-off and the figure scripts now
  hold the scan inputs at 0 in func (``SCAN_IN_IDLE``, ``constraints/grenadier.sdc``); ``scripts/scan_in_cone``
  checks on the final netlist that each scan input reaches SI inputs alone (16 of 16 here), and a planted fault
  that moves a D input onto a scan input makes it fail (sign-off's ``faults``, 2 of 2). The core port registers
  went from 39 to 26.
- **Core port registers, early.** r24's ECO measured each port register at its late arrival, sign-off midway
  between early and late, about 17 ps apart at SS, and it balanced them before resizing the clock drivers. The
  ECO now measures as sign-off does, after the resizing; it padded 26 registers of the output unit.

A first build with the scan inputs held in the flow too (the same commit's first form) showed two more things, read
from sign-off's timing group: ``buffer_ports`` left the scan inputs unbuffered (a port-buffer and slew failure), and
no step saw their hold into the chain heads in shift (-124 ps at SS), because the flow's timer drops the clock
through a root gate whose test enable is held at 1. The flow therefore keeps timing the scan inputs in func, where
its repair with ``scan_en`` free gives the heads their shift hold, and only sign-off and the figure scripts hold
them. A second build showed that the SDC's global variable ``mode`` overwrote the ECO's own, so the new last hold
round ran as a second func round; the ECO's variable was renamed and the ECO rounds ran again.

The last hold round (``eco_hold``, the derivative's make rules only) added 5 delay cells on chain heads and 136 on
scan links, then ``repair_timing -hold`` at 8 ps (9 buffers), and routed 303 nets again. The func and shift rounds
routed 405 and 532. The func round's 40 ps of extra setup margin into the stage blocks, for one round of repair,
left the blocks' inputs at +31.8 ps with the margin and +71.8 ps without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r26
     - r24
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - 27 passed; slack, clocks and record open
   * - setup, SS
     - +10.0 ps (func)
     - +10.0 ps
   * - hold
     - +2.6 ps (shift, FF); +8.1 ps in func at FF
     - -4.1 ps (func and shift, FF)
   * - clock-port registers
     - every item passes: core within 44.4 ps at SS, TT and FF; strobes' listed capture flops apart
     - core 62.2 ps, strobes 225 to 231 ps
   * - drop, power
     - 0.96%, 142.9 mW on the workload
     - 0.96%, 142.8 mW
   * - DRC
     - clean, 79 of 392 windows
     - clean, 79 of 392 windows
   * - top cells
     - 2,387.6 um\ :sup:`2` (sign-off), 114,330 cells over all levels
     - 2,368.6 um\ :sup:`2`
   * - die
     - 271.62 x 136.89 um, aspect 1.984
     - the same

The project's own checks on this layout:

.. code-block:: text

   make two-stage-scan-in-cone   SCAN IN CONE PASSED: 16 scan inputs reach SI inputs alone
   make two-stage-scan-shift     SCAN SHIFT PASS: 16 chains, longest 1037 at the top (1036 to 1037), 431 in the stage
   make two-stage-xcheck         XCHECK PASS: 15 control outputs known in 615 core cycles from cycle 16
   make two-stage-figures
     SS core           16177 registers  min   206.2  mean   313.2  max   415.2  skew   209.0   (MISSED: 80 / 350)
     FF core           16177 registers  min   138.6  mean   194.4  max   303.8  skew   165.2
     SS lane 0..2: strobe at most 39.7 ps, spread 3.4 to 4.1 ps                                (MET: 150 / 25)
     LVT 35944  RVT 80804  SLVT 331  of 117079 cells                                          (MET: 25%)
     utilization 56.2% of the top's core over all levels                                      (MISSED: 52 to 56%)
     idle 1.046 / 71.897 mW = 1.46% of the standard cells' full load                          (MET: 15%)
     flat timing: func SS setup +5.8, hold -7.1 (1 endpoint); func FF hold -23.6 (2 endpoints);
                  shift met                                                                   (MISSED)

Flat timing's setup miss of r24 (-23.3 ps into stage 1's configuration inputs) is gone: the extra margin into the
blocks made repair strengthen the top's drivers of those inputs. Its hold misses are now two paths from
``m_axis_tready`` into the output unit's ``m_axis_tvalid`` and ``fifo_level[3]``. They differ from sign-off by the
register that the port budget counts from: flat timing takes the mean clock arrival over both levels, which the
stage blocks' registers bring about 30 ps earlier at FF (``u_output.sample_data[14]`` at 170.5 ps), while sign-off
of the top, which times the blocks through their views, counts from the top's own registers (mean 224.5 ps at FF)
and passes. The ECO's pads on the output unit's clock pins, which sign-off's port-register window asked for, take
the same registers 34 ps later, which is the rest of the miss. The item stays open in ``signoff/pending``.

Core skew and insertion over all levels are as in r24: finding D1, after the three arrangements of r20, r22 and r24.

``make handoff-two-stage`` wrote the views of both levels and ran ``scripts/liberty_check``; its result is in the
README's derivative table.

DRC draws on this layout
------------------------

r25's draws at the two-stage top were of r24's layout. On r26's layout, ``signoff run
signoff/grenadier_two_stage.toml --only drc --seed N -j 3`` drew two more samples of 79 windows (seeds 2 and 3;
the full sign-off run's draw stands as seed 1). All passed, with 76,393, 75,037 and 76,338 markers in the rules
that stock blocks break too. ``scripts/drc_windows`` reads their union as 122 of the die's 392 windows (31.1%), on
a grid of 28 x 14 windows of 9.70 x 9.78 um. As in r25 the draws favour the die's edges: every draw takes the
north and south rows and the west column, so further seeds add few windows, and most of the die stays unchecked
(row ``drc_coverage`` of ``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Seed
     - Windows (column, row from the south-west corner)
   * - 1
     - 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,11 1,1 2,0 2,1 2,2 2,7 2,8 2,9 2,10 2,11 2,12 2,13 3,0 3,1 3,2 3,4 3,6
       3,7 3,9 3,11 3,12 3,13 4,0 4,9 4,13 5,13 6,3 6,8 6,9 6,13 7,13 8,13 9,5 9,13 10,5 10,9 10,13 12,13 13,0 13,13
       14,13 15,5 15,7 15,8 15,9 15,10 15,11 15,12 15,13 16,13 17,1 17,13 18,13 19,0 19,13 20,3 20,11 20,13 21,13
       22,10 23,13 25,1 26,0 26,3 27,0 27,1 27,2 27,3 27,4 27,7
   * - 2
     - 0,2 0,3 0,4 0,5 0,7 0,8 0,9 0,10 0,11 0,12 1,1 1,2 1,11 1,12 2,0 2,1 2,4 2,5 2,7 2,8 2,9 2,10 2,12 2,13 3,0
       3,1 3,2 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,10 3,12 3,13 4,0 4,13 5,13 6,10 6,12 6,13 7,13 8,13 9,6 9,10 9,13 10,10
       10,13 11,13 12,6 12,13 13,13 14,13 15,3 15,8 15,10 15,11 15,12 15,13 16,13 17,5 17,13 18,13 19,4 19,13 20,13
       21,9 22,1 22,13 23,13 26,0 26,10 27,0 27,3 27,4 27,6 27,7
   * - 3
     - 0,2 0,3 0,4 0,7 0,8 0,9 0,11 0,12 1,11 1,12 1,13 2,0 2,1 2,2 2,4 2,6 2,7 2,9 2,11 2,12 2,13 3,0 3,1 3,2 3,3
       3,4 3,6 3,7 3,8 3,9 3,10 3,12 3,13 4,0 4,13 5,10 5,12 6,13 7,13 8,13 9,11 9,13 10,6 10,9 10,10 10,13 11,6
       11,13 12,13 13,5 13,13 14,13 15,4 15,8 15,9 15,10 15,11 15,12 15,13 16,13 18,10 18,13 19,13 20,0 20,12 20,13
       21,13 22,8 22,13 23,2 23,9 24,3 26,0 27,0 27,1 27,2 27,3 27,7 27,12
