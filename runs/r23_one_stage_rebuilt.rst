r23: release 1.0 rebuilt from a clean clone of a44ca69
======================================================

Commit a44ca69 changed the planted-fault scripts of ``tests/faults`` (a database, instance, buffer or netlist can
now be named through the environment, for the derivative's faults) without running them. Run r23 rebuilt release
1.0 from a fresh clone of a44ca69, on a new machine with an empty ``build/``, with ``make stage-synth`` and then
``make signoff-one-stage`` on 8 threads, beside the derivative's runs (81 minutes from synthesis to the hand-off
check).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/grenadier_stage.toml``
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals
   * - ``signoff run signoff/grenadier.toml``
     - SIGNOFF PASS, 30 passed (faults 2 of 2); not applicable: lock, frozen, antenna, rebuilt
   * - scan shift simulation and four-state reset check
     - pass at both levels
   * - ``make figures``
     - all six met; core skew 51.2 ps and insertion 322.9 ps at SS
   * - ``make handoff`` with ``scripts/liberty_check``
     - views written, check passed (output hold stated, not compared: 219.8 against 226.5 ps and 224.6
       against 229.6 ps)

The planted faults of both levels are caught with the changed scripts and nothing set in the environment. Every
figure equals r18's and r19's: setup slack 0 at the top and +14.1 ps in the stage, hold +5.0 ps and +6.4 ps,
1,655.9 and 7,167.2 um\ :sup:`2` of cells, 79.29 and 62.67 mW, drop 1.14% and 0.33%, and 37,522 stock DRC markers
at the top. The bench and vectors of bcd24af, which add two saturation blocks, leave release 1.0's bench figures as
they were (run separately: 19 of 19 runs, 256 cycles a block, 621 cycles of latency, mutants 100% and 90% in
control).
