r30: release 1.1 run, all four levels from a clean clone, and the kit's deck on every window of both tops
=========================================================================================================

One ``make signoff`` from a fresh clone of commit 4337113 with an empty ``build/`` (under ``/var/cache``), on 8
threads for each level's steps, built release 1.0 (``grenadier_stage``, ``grenadier``) and the two-stage derivative
(``grenadier_stage_square``, ``grenadier_two_stage``) side by side, as ``mk/signoff.mk`` runs them: each level to
GDS, its sign-off, the scan-shift and four-state reset checks, the figure scripts and the hand-off views with
``scripts/liberty_check``. It took 4 hours 42 minutes (06:56 to 11:38), sharing the machine with a CI run (niced), the
``--release`` runs of the levels already built and the full-die DRC runs below. The clone stood beside the specification's folder, so that ``lock`` is judged.

Commit 4337113 holds run r29's flow: the derivative's last hold round pads the register D inputs that data input
ports reach. The commits from 4337113 to the release commit c4a88ca change no step that ``make signoff`` runs: ``.ci/run``
(a check that KLayout is installed), ``model/check_vectors.py`` and the vector README (a case folder of another
test), ``scripts/full_drc``, its self-test and the recipes of its make targets, and ``signoff/pending``. ``signoff run --release`` then ran at each
level on that build, from a clone of c4a88ca whose ``build/`` is a link to it, 4 threads each, side by side, each
with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, release 1.0
     - exit 0: both levels SIGNOFF PASS (stage 29 checks, top 31), scan shift and reset check pass, all six
       figures met, hand-off views written and ``liberty_check`` passed
   * - ``make signoff``, derivative
     - exit 2: both levels SIGNOFF PASS (square stage 28 checks, top 31), scan shift, reset check and
       ``scan_in_cone`` pass, flat timing met, hand-off views written and ``liberty_check`` passed (worst +1.01 ps
       on an arc of 478.4 ps at SS); two figure scripts report misses (core skew and insertion, utilization)
   * - ``signoff run --release``, ``grenadier_stage``
     - SIGNOFF PASS, 29 passed (faults 2 of 2), 38 minutes
   * - ``signoff run --release``, ``grenadier``
     - SIGNOFF PASS, 31 passed (faults 8 of 8, the release ones included; record 23 of 23), 99 minutes
   * - ``signoff run --release``, ``grenadier_stage_square``
     - SIGNOFF PASS, 28 passed (record 21 of 21), 34 minutes
   * - ``signoff run --release``, ``grenadier_two_stage``
     - SIGNOFF PASS, 31 passed (faults 2 of 2; record 23 of 23 within 2% of ``runs/signoff.csv``), 56 minutes

Every figure of release 1.0 equals r18's (stage: setup +14.1 ps, hold +6.4 ps, 62.7 mW, drop 0.33%; top: hold
+5.0 ps, 79.3 mW, drop 1.14%; core skew 49.3 ps at FF, SLVT 229 of 61,321 cells, idle 2.92%, flat hold +28.1 /
+6.7 / +33.1 / +8.6 ps, ``liberty_check`` worst +0.89 ps on the 431.2 ps stream arc at SS). Those of the square stage
equal r24's sign-off of that level (setup +14.2 ps, hold +0.7 ps, 61.6 mW, drop 0.33%), and those of the two-stage
top equal r29's: setup +10.0 ps at SS in func, hold +2.6 ps (shift, FF) and +8.1 ps in func at FF, 142.9 mW, drop
0.96%, 2,388.2 um\ :sup:`2` of top cells, 114,330 cells over all levels; flat timing met (hold +15.2 / +0.7 ps in
func at SS / FF, +35.8 / +12.1 ps in shift); strobes met; SLVT 331 of 117,085 cells.

Two of the derivative's figure targets stay missed, as in r26 and r29, and stand in ``signoff/pending``: core skew
209.0 ps and insertion 415.2 ps at SS over all levels (against 80 ps and 350 ps, finding D1), and utilization 56.2%
after routing (against 52 to 56%). Sign-off does not judge these figures, so ``--release`` passes at the
derivative's levels with them open.

Full-die DRC
------------

Sign-off's ``drc`` checks a draw of the die's 10 um windows, 47 of release 1.0's 231 and 79 of the two-stage top's
392 in each run. Further ``--seed`` draws (run r25) covered 111 of 231 windows of release 1.0's top in 15 draws, the
last ones adding about three windows each, and 122 of 392 of the two-stage top in 3 draws (r26): the draw ranks the
windows by the top's own signal wires, which it counts over the hardened blocks as almost none, so the windows over
the stage blocks are seldom drawn. ``scripts/full_drc`` stands in for the rest: it cuts the die into its windows
(10 um nominal, the same grid), writes each with every shape that touches it within 0.6 um, whole, and the tap cells
within 30 um, runs the flow's deck (``platforms/asap7/drc/asap7.lydrc``) flat on each, and counts each marker that
touches its window once. It fails on a rule with markers that sign-off's drc of the same layout did not list among
the rules that stock blocks break too. Its self-test (``make full-drc-selftest``, in CI) fails on a layout with two
M2 wires under the width rule, one across a window border, and counts two markers; with the count of a marker found
by two windows not merged it counted three and failed.

The deck over the whole die in one run did not serve: in its hierarchical mode it had not passed a third of its
rules after 40 minutes on a top, and in its flat tiled mode the rule GATE.AUX.2, which grows each gate
by 1 mm, ran 20 minutes on the stage block alone before it was stopped.

Both tops ran from the same checkout (commit f54a83d's script, 4 to 10 windows at a time, beside the release runs), on r30's final GDS, against the rules of r30's sign-off draw of each top (seed 1: 19 rules at release 1.0's
top, 21 at the two-stage top).

Release 1.0 top (``make full-drc``'s command with ``--jobs 10``), excerpt with the markers' places left out:

::

    deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, flat, on all 231 windows (21 x 11) of build/grenadier/final/final.gds, 258 rules, 10 at a time, in 45.5 minutes (5.7 of them cutting the windows)
    rules that sign-off's windows show (1 draws): 19
    black boxes: 2 (fakeram_256x64)
      GATE.ACTIVE.S.4                13 markers      0 on black boxes  in sign-off windows
      GATE.S.1                       44 markers      0 on black boxes  NOT IN SIGN-OFF WINDOWS
      M1.S.2                       9459 markers      0 on black boxes  in sign-off windows
      M5.S.5                         22 markers      0 on black boxes  in sign-off windows
      V7.M8.AUX.2                107128 markers   7744 on black boxes  in sign-off windows
    FIGURE full_drc_markers 220520
    FIGURE full_drc_rules_beyond 1
    FULL DRC FAILED: markers in 1 rules that sign-off's windows do not show: GATE.S.1

The one rule beyond the draw's is GATE.S.1, the gate pitch, with 44 markers, the first at (86.51, 92.38) in the
stage block's rows. Sign-off's drc lists it among the rules that the kit's cells and their abutment break in stock
blocks, so a draw that reached those windows would have passed it too; the script knows only the rules that the
draws given to it show, and so fails. No other rule has markers beyond the draw's. The two black boxes are the
replay SRAMs; their markers are the supply grid's vias over them.

The first pass of this run kept pin shapes on their own datatype, which the deck does not read; once its reports were
read, it showed M5.S.2
(64 markers) where the top's wires meet the stage block's pins at its north edge: the block's M5 wires end at
y = 93.684 um, the top's start at 93.712, and only the block's pin shapes (93.642 to 93.726) join them. Sign-off
counts pin shapes as metal, and the script now does too; the integration notes state it. That pass also stopped on
the deck's blank rule name (M1.S.2's), which the script now reads; each window's report was kept, and
``--resume`` re-checked the windows that hold pin shapes (212 of 231) with the new cut.

Two-stage top: the run had checked 119 of 392 windows when this record was written (``--resume --partial`` counts the
reports so far, prints ``FULL DRC NOT COMPLETE`` and exits 2), with no rule beyond the draw's among them and 111,425
markers in the draw's rules. The rest of the die is not covered; the row ``drc_coverage`` of ``signoff/pending``
stays open. (Run r31 completed both tops' runs on these layouts.)

Each window took about 75 s of one core here, so a top of 392 windows needs about an hour on 8 cores;
``make full-drc`` and ``make two-stage-full-drc`` are therefore not part of ``make signoff``. The cut adds only the
tap cells within 30 um and shapes within 0.6 um of each window, so a rule that reaches further than 0.6 um, other
than the latch-up rule, is judged on part of its context; the script has no test case of its own for the pin shapes
that it writes as metal.
