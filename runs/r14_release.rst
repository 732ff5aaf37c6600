r14: release candidate 454d860, both levels from a clean clone
===============================================================

Run r14 built commit 454d860, the first candidate for release 1.0, from a fresh clone with an empty ``build/``,
linked under ``/var/cache``, on 8 threads, and read every check through sign-off and the project's own scripts. The
candidate was withdrawn for the hand-off views and the two planted faults described below, and release 1.0 is
commit 75e83d3, built by run r18 (:doc:`r18_release`). The figures in ``runs/signoff.csv`` were written with
``--record`` by runs r06 (stage) and r13 (top). r14 reproduced both figure for figure, apart from simulation wall times, and its
record check passed.

How the run went
----------------

The first clone, of commit 26b423f, built and signed off the stage block. It then stopped at the top's floorplan,
because the stage's Liberty views of the three corners had no rule that ran ahead of the top. Commit 114d239 made
``make signoff`` build them after the stage's sign-off. A second fresh clone, of b6983b8, built and signed off the
stage again. It then stopped at the top's floorplan, which also reads the stage's placement report, and
``make signoff`` reaches the stage through its route steps, which do not write that report. Commit 454d860 makes the
report a prerequisite of the top's floorplan. That clone was pulled to 454d860, and ``make signoff`` went on there
with the stage's sign-off step left out (``SIGNOFF_STEPS`` without ``stage-signoff``), since that step had passed on
the same build 20 minutes before. No stage input differs between b6983b8 and 454d860.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - stage block, synthesis to GDS, on b6983b8
     - built
     - 30 min
   * - ``signoff run signoff/grenadier_stage.toml``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
     - 7 min
   * - stage views, then the top from synthesis to GDS, on 454d860
     - built
     - 15 min
   * - ``signoff run signoff/grenadier.toml``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt
     - 8 min
   * - scan shift simulation, both final netlists
     - passes: 16 chains a level, the longest 431 (stage) and 556 (top), 1,536 bits each
     - 
   * - four-state reset check
     - passes: 13 control outputs known within 615 core cycles of reset
     - 
   * - ``make figures``
     - all six met (the README's table)
     - 
   * - ``make handoff`` with ``scripts/liberty_check``
     - on 454d860: views written, check failed (282 output arcs outside the limit); on 0ca0fab: passed
     - 
   * - ``signoff run --release``, stage block
     - SIGNOFF PASS, 29 passed; both planted faults caught
     - 
   * - ``signoff run --release``, top
     - SIGNOFF FAIL: every check passed but ``faults``, 6 of 8 caught and 2 not judged (see below)
     - 

The ``--release`` runs went side by side with the later steps, on 4 threads each, in folders of their own
(``build/signoff_release/``). Sign-off refuses ``--record`` together with ``--release``.

A slip during the run
---------------------

While ``make figures`` was running, ``make layout-pictures`` was started by hand in the same clone without the
routed stage's views on its command line. Its prerequisites reach the top's final database, so it rebuilt the
top's steps from the floorplan to global route against the stage's placement abstract, and stopped at detailed
route on the setup gate. The ``make handoff`` step that followed then began to rebuild from those steps and was
stopped. The top's final database, netlist, DEF and GDS of the run had been saved before anything overwrote them.
The top was rebuilt from its floorplan with the routed stage's views, and its final netlist, DEF and GDS were
compared with the saved ones: the netlist and DEF are identical byte for byte, and the GDS records are identical apart from the dates in the library and structure headers. ``make handoff`` then ran on it. The pictures were
drawn by ``flow/routed_image.py`` straight from the saved GDS.

The top's ``--release`` run had started before the slip, on its own copy of the final database, but its planted
faults copy the build when each of them runs:

- ``stage_gate_open`` found no ``build/grenadier/final/final.odb``, because the folder had just been emptied for the
  rebuild. It was not judged.
- ``core_period_cut`` is a defect of the fault entry, not of the slip. Its clean command, ``scripts/flat_timing`` on
  the two routed databases, times them with placement estimates, which read -0.3 ps of setup in func at SS and
  -92.6 ps of hold in shift at SS. It fails without the fault, so sign-off cannot judge it. It needs the extracted
  parasitics, which sign-off's fault copies do not carry.

Both stand in ``signoff/pending``. The ``--release`` run was not repeated.

The hand-off views
------------------

``scripts/liberty_check`` failed on the views of 454d860. Every stream and AXI4-Lite output arc of the top's models
came out longer than flat timing, by 34 ps at SS, 21 ps at TT and 15 ps at FF (282 arcs), while every input arc
agreed within 0.01 ps. ``flow/views.tcl`` had begun, after r12, to query the registers' clock arrivals for the
stage's mean arrival ahead of ``write_timing_model``. A model of the same database written without that query
matched flat timing (405.8 against 440.5 ps for ``m_axis_tdata[9]`` at SS). Commit 0ca0fab moves the query after
the model. ``make handoff`` from 0ca0fab on the same build rewrote the stage's and the top's views and passed::

    control  setup  128 arcs  worst difference  +3.71 on an arc of   441.8  (s_axil_rdata[10] output setup rise at ctrl_clk ^)
    LIBERTY CHECK PASSED

The mean register arrival that the top's tree aims at is the same from either script (198.02 ps at SS). The stage
views of 454d860, against which the top of r14 was built and signed off, carry the fault at the block's outputs:
a sign-off of the top of r14 against the stage views of 0ca0fab gives the same worst slacks (+1.5 ps of setup in func at SS, from ``m_axis_tready`` into the TDATA registers, and +0.4 ps of hold in shift at FF) and its whole sign-off passes again (SIGNOFF PASS, 31 checks).

Figures
-------

The README's table was first filled from r14. Since release 1.0 its figures, the sign-off excerpts in
``runs/excerpts/`` and the layout pictures in ``runs/figures/`` come from r18, and :doc:`r18_release` sets r14's
top figures beside r18's.

The top's func setup at SS was first quoted here as +78.4 ps. That figure is the worst slack of the lane
crossings' max-delay group, the first group of sign-off's setup report. Over every endpoint the worst is +1.5 ps,
from ``m_axis_tready`` into the TDATA registers (``timing/func/SS/sta.tsv`` of the top's sign-off), and it was
corrected after the run.

Not checked
-----------

- DRC ran on sign-off's default sample of windows: 47 of the top's 231 and 36 of the stage's 153.
- LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck, and the stage block inside
  the top was traced to its pins only.
- Figures at the SRAMs and register files rest on typical-only abstract views and are estimates.
