r27: release 1.0 rebuilt from a clean clone of e1f14b0
======================================================

Commit e1f14b0 changed files that release 1.0's build reads: ``constraints/grenadier.sdc`` (a case analysis on the
scan inputs in func, taken only where ``SCAN_IN_IDLE`` is 1, which release 1.0 never sets), ``flow/top/corners.tcl``
(a new procedure that only the derivative's settings call) and ``flow/top/eco.tcl`` (new steps that only the
derivative's settings switch on). Run r27 rebuilt release 1.0 from a fresh clone of e1f14b0 with an empty
``build/``, with ``make stage-synth`` and then ``make signoff-one-stage`` on 8 threads, beside the derivative's top
(about 85 minutes from synthesis to the hand-off check).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/grenadier_stage.toml``
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals
   * - ``signoff run signoff/grenadier.toml``
     - SIGNOFF PASS, 30 passed (faults 2 of 2); not applicable: lock, frozen, antenna, rebuilt
   * - scan shift simulation and four-state reset check
     - pass at both levels (16 chains, longest 557 at the top and 431 in the stage; 13 control outputs known in
       615 core cycles)
   * - ``make figures``
     - all six met; core skew 51.2 ps and insertion 322.9 ps at SS
   * - ``make handoff`` with ``scripts/liberty_check``
     - views written, check passed (output hold stated, not compared: 219.8 against 226.5 ps and 224.6 against
       229.6 ps at FF)

Every figure equals r18's and r23's: setup slack 0 at the top and +14.1 ps in the stage, hold +5.0 ps and +6.4 ps,
1,655.9 and 7,167.2 um\ :sup:`2` of cells, 79.29 and 62.67 mW, drop 1.14% and 0.33%.

The later commits a013b91 and those after it change ``flow/top/eco.tcl`` again: a third ECO round that only the
derivative's make rules run, and the name of the variable that holds the ECO's mode (the SDC sets a global variable
``mode``, which had overwritten it for that round). Release 1.0's func and shift rounds read the same values as
before, so r27 stands for them by reasoning, not by a further run.
