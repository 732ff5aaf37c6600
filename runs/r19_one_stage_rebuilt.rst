r19: release 1.0 rebuilt beside the derivative's flow
=====================================================

The derivative changed scripts that release 1.0 runs too: the top's pin, clock-root and grid scripts, scan
stitching, the floorplan check, the figure scripts and the scan and reset checks. Run r19 rebuilt release 1.0 from a
fresh clone of commit 778ce23 with an empty ``build/`` linked under ``/var/cache``, with ``make stage-synth`` and
then ``make signoff-one-stage``, the release 1.0 half of ``make signoff``, on 8 threads. It ran beside the
derivative's square stage and top placement, so its wall time of 164 minutes says little.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/grenadier_stage.toml``
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals
   * - ``signoff run signoff/grenadier.toml``
     - SIGNOFF PASS, 30 passed; not applicable: lock, frozen, antenna, rebuilt
   * - scan shift simulation and four-state reset check
     - pass at both levels
   * - ``make figures``
     - all six met
   * - ``make handoff`` with ``scripts/liberty_check``
     - views written, check passed

Every figure that r18 recorded came out the same: setup slack 0 at the top and +14.1 ps in the stage, hold +5.0 ps
and +6.4 ps, 1,655.9 and 7,167.2 um\ :sup:`2` of cells, 79.29 and 62.67 mW, an aspect of 1.979, and in the figure
scripts 229 SLVT cells of 61,321, an idle ratio of 2.92% and 55.73% utilization over both levels. So the shared
scripts leave release 1.0's layout as it was.

The lock check was not applicable in this run because ``make signoff-one-stage`` does not run it; it passes on the
same commit in CI. ``signoff run --release`` was not run on r19's build.
