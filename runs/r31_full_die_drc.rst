r31: full-die DRC of both tops completed, and sign-off's draw tried again
========================================================================

This run finishes the full-die DRC that release run r30 left incomplete, on r30's final layouts (the clean build of
commit 4337113, the layouts of release 1.1), and tries sign-off's ``drc`` draw again under ``signoff`` 1.6d. The
scripts are those of commit 1b66c77: ``scripts/full_drc`` is as in r30 (commit cb4f409), and its self-test gained a
case for pin shapes (below). Nothing was rebuilt; no figure of either release changes.

Sign-off's draw, tried again
----------------------------

Each draw is ``signoff run signoff/NAME.toml --only drc --seed N -j 2`` (3 cores for the two-stage top), each with
its own ``--out``, from a clone of the release commit c4a88ca whose ``build/`` is r30's. Every draw passed, with
no marker outside the rules that stock blocks break; sign-off counted those as not judged. ``scripts/drc_windows``
read the windows.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Top
     - Seed
     - Stock markers
     - Rules with markers, beyond seed 1's
   * - ``grenadier`` (release 1.0)
     - 14
     - 36,431
     - GATE.S.1 (11 markers, window 8,9, over the stage block's north rows)
   * - ``grenadier``
     - 16
     - 34,522
     - none
   * - ``grenadier``
     - 17
     - 33,808
     - none
   * - ``grenadier_two_stage``
     - 4
     - 73,646
     - none (GATE.S.1 was in seed 1's list already)

Seeds 1 and 14 drew the same 47 windows on r30's release 1.0 top as on run r23's rebuild in run r25: the draw is
unchanged in this version of ``signoff``, and it still ranks windows by the top's own signal wires. On r30's layouts
the four draws of release 1.0's top cover 76 of 231 windows (32.9%), and the two of the two-stage top 105 of 392
(26.8%). Further seeds do not change the reason of the ``tool:`` row ``drc_coverage``: windows over the hardened
blocks carry almost no top wires and are seldom drawn.

Windows drawn on r30's layouts (seed 1 is the full sign-off run of r30, which takes no ``--seed``), from
``scripts/drc_windows --die 204.12 103.14`` and ``--die 271.62 136.89``:

Release 1.0 top (21 x 11 windows of 9.72 x 9.38 um); union 76 of 231:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Seed
     - Windows (column,row from the south-west corner)
   * - 1
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 0,9 0,10 2,2 2,9 2,10 3,0 3,1 3,2 3,6 3,9 4,0 4,9 4,10 5,10 6,0 6,3 6,8 6,10 7,0 7,10 8,0 8,10 9,5 9,10 10,9 10,10 11,0 11,10 13,10 14,10 15,10 16,10 17,1 17,10 20,3 20,6 20,7 20,9 20,10
   * - 14
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 2,0 2,4 2,5 2,6 2,10 3,0 3,1 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,10 4,0 4,10 5,0 5,3 6,0 6,10 7,0 7,10 8,0 8,9 8,10 9,5 9,10 10,10 11,10 12,10 13,10 15,10 16,10 17,10 18,10 20,3 20,9 20,10
   * - 16
     - 0,1 0,3 0,4 0,5 0,7 0,8 0,10 1,0 1,10 2,1 2,2 2,3 2,5 2,10 3,0 3,1 3,3 3,5 3,6 3,8 3,9 3,10 4,0 5,0 5,10 6,0 6,10 7,0 8,10 10,10 11,0 12,0 12,5 12,6 12,10 13,10 14,10 15,0 15,10 16,10 17,9 17,10 19,10 20,3 20,5 20,7 20,10
   * - 17
     - 0,0 0,1 0,2 0,3 0,4 0,7 0,9 0,10 1,10 2,1 2,2 2,4 2,5 2,8 2,10 3,0 3,1 3,2 3,6 3,7 3,9 3,10 4,0 4,10 5,0 5,10 6,0 6,10 7,0 7,10 8,0 9,10 10,10 11,0 11,10 12,0 12,10 13,10 14,10 15,10 16,10 17,10 20,4 20,5 20,8 20,9 20,10

Two-stage top (28 x 14 windows of 9.70 x 9.78 um); union 105 of 392:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Seed
     - Windows (column,row from the south-west corner)
   * - 1
     - 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,11 1,1 2,0 2,1 2,2 2,7 2,8 2,9 2,10 2,11 2,12 2,13 3,0 3,1 3,2 3,4 3,6 3,7 3,9 3,11 3,12 3,13 4,0 4,9 4,13 5,13 6,3 6,8 6,9 6,13 7,13 8,13 9,5 9,13 10,5 10,9 10,13 12,13 13,0 13,13 14,13 15,5 15,7 15,8 15,9 15,10 15,11 15,12 15,13 16,13 17,1 17,13 18,13 19,0 19,13 20,3 20,11 20,13 21,13 22,10 23,13 25,1 26,0 26,3 27,0 27,1 27,2 27,3 27,4 27,7
   * - 4
     - 0,2 0,3 0,4 0,5 0,6 0,7 0,8 0,12 1,1 1,2 1,11 1,13 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,9 2,11 2,12 2,13 3,0 3,1 3,2 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,12 3,13 4,0 4,13 5,0 5,13 6,13 7,7 7,13 8,6 8,13 9,0 9,13 10,13 11,2 12,9 12,13 13,1 13,13 14,13 15,2 15,5 15,8 15,9 15,11 15,12 16,13 17,13 18,9 18,13 19,13 20,9 20,13 21,0 21,12 21,13 22,13 23,10 23,13 27,1 27,2 27,3 27,4 27,7 27,9

Full-die DRC (``scripts/full_drc``)
-----------------------------------

The two-stage top's run resumed from r30's 119 windows (``--resume``, 8 windows at a time) and checked the other
273 in 67.1 minutes, beside the draws above. The counts below come from every window's report, read again with the
draws of this run added (``--resume`` on complete work folders runs no deck):

.. code-block:: text

   release 1.0 top, sign-off draws seeds 1, 14, 16, 17:
   deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, flat, on all 231 windows (21 x 11) of .../grenadier/final/final.gds, 258 rules, 4 at a time
   rules that sign-off's windows show (4 draws): 20
   black boxes: 2 (fakeram_256x64)
     GATE.S.1                       44 markers      0 on black boxes  in sign-off windows
   FIGURE full_drc_markers 220520
   FIGURE full_drc_rules_beyond 0
   FULL DRC PASSED

   two-stage top, sign-off draws seeds 1 and 4 (seed 1 alone gives the same verdict):
   deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, flat, on all 392 windows (28 x 14) of .../grenadier_two_stage/final/final.gds, 258 rules, 8 at a time, in 67.1 minutes
   rules that sign-off's windows show (2 draws): 21
   black boxes: 2 (fakeram_256x64)
     GATE.S.1                       99 markers      0 on black boxes  in sign-off windows
     M1.S.4-5                        2 markers      0 on black boxes  in sign-off windows
   FIGURE full_drc_markers 411886
   FIGURE full_drc_rules_beyond 0
   FULL DRC PASSED

Each top has markers only in rules that sign-off's draws of the same layout list among those that stock blocks
break too: 20 rules at release 1.0's top and 21 at the two-stage top. On release 1.0's top the one rule that r30 had
flagged, GATE.S.1, lies at (86.51, 92.36 to 92.50) um, in the stage block's row at its local y = 83.16 um, where a
half-width filler (FILLERxp5) stands between two buffers (BUFx2). Seed 14's draw reaches that window and lists the rule as stock, so the script now
knows it. ``make full-drc`` and ``make two-stage-full-drc`` run these draws first (``FULL_DRC_SEEDS_grenadier`` =
14 16 17, ``FULL_DRC_SEEDS_grenadier_two_stage`` = 4) and pass each draw's folder to the script.

Self-test
---------

``tests/cases/full_drc/make_case.py`` now also draws two M5 wires, 24 nm wide, that end 28 nm apart on one track
and are joined only by a pin shape (datatype 251). This is the case seen at release 1.0's north pins. With the pins
written as metal they add no marker, and ``make full-drc-selftest`` passes. With that step removed from a copy of
the script, the case gives M5.S.2 (2 markers), and the self-test fails (make exit 2).

What stays open
---------------

- ``drc_coverage`` stays a ``tool:`` row: sign-off's draws do not reach most of either die. The full-die runs
  above stand in for them and pass on both tops.
- The script's cut keeps shapes within 0.6 um of each window (as sign-off's own cut does) and tap cells within
  30 um. A rule that reaches further, other than the latch-up rule, is judged on part of its context.
- The script judges a rule as stock only where a draw of sign-off lists it, so its verdict depends on the draws
  that it is given.
