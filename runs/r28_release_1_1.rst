r28: release 1.1 run, all four levels from a clean clone
========================================================

One ``make signoff`` from a fresh clone with an empty ``build/`` (under ``/var/cache``), on 8 threads for each
level's steps, built release 1.0 (``grenadier_stage``, ``grenadier``) and the two-stage derivative
(``grenadier_stage_square``, ``grenadier_two_stage``) side by side, as ``mk/signoff.mk`` runs them: each level to
GDS, its sign-off, the scan-shift and four-state reset checks, the figure scripts and the hand-off views with
``scripts/liberty_check``. It took 2 hours 18 minutes (02:32 to 04:49), sharing the machine with other runs.

The clone was made at commit 3071f8f and brought forward to a5393e6 and then ba0b6bf while it ran, before each
level's sign-off read them; those two commits change only documents, ``runs/signoff.csv`` (the two-stage top's
recorded figures, which its ``record`` check compares against) and the wording of ``signoff/pending``, and no file
that the build reads. ``signoff run --release`` then ran at each level on that build, from a clone of ba0b6bf
whose ``build/`` is a link to it (placed beside the specification's folder, so that ``lock`` is judged; in the
first clone it was not applicable), 4 threads each, side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, release 1.0
     - exit 0: both levels SIGNOFF PASS (stage 28 checks, top 30), scan shift and reset check pass, all six
       figures met, hand-off views written and ``liberty_check`` passed
   * - ``make signoff``, derivative
     - exit 2: both levels SIGNOFF PASS (square stage 27 checks, top 30), scan shift, reset check and
       ``scan_in_cone`` pass, hand-off views written and ``liberty_check`` passed; three figure scripts report
       misses (core skew and insertion, utilization, flat timing)
   * - ``signoff run --release``, ``grenadier_stage``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run --release``, ``grenadier``
     - SIGNOFF PASS, 31 passed (faults 8 of 8, the release ones included)
   * - ``signoff run --release``, ``grenadier_stage_square``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --release``, ``grenadier_two_stage``
     - SIGNOFF PASS, 31 passed (record 23 of 23 within 2% of ``runs/signoff.csv``)

Every figure of the two-stage top equals run r26's (setup +10.0 ps, hold +2.6 ps, 142.9 mW, 2,387.6 um\ :sup:`2` of
top cells, drop 0.96%; the six figure scripts' outputs are the same line for line), those of the square stage equal
r24's sign-off of that level (setup +14.2 ps, hold +0.7 ps, 61.6 mW, drop 0.33%), and every figure of release 1.0
equals r18's and r27's.

The derivative's figure misses are those of r26 and stand in ``signoff/pending``: core skew 209.0 ps and insertion
415.2 ps at SS over all levels (against 80 ps and 350 ps, finding D1), utilization 56.2% after routing (against 52
to 56%), and flat timing's hold on two paths from ``m_axis_tready`` (-23.6 ps at FF). Sign-off does not judge
these figures, so ``--release`` passes at the derivative's levels with them open.
