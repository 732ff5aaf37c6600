r15 to r18: release 1.0, both levels from a clean clone
=======================================================

Release 1.0 is commit 75e83d3. Run r18 built it from a fresh clone with an empty ``build/``, linked under
``/var/cache``, with one ``make signoff`` on 8 threads, and ``signoff run --release`` then ran at each level on that
build. Every step passed, and the README's figures come from r18. Runs r15 to r17 were earlier clean clones on the
way to it, and what they found is described below.

The release run
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - stage block, synthesis to GDS
     - built
     - 30 min
   * - ``signoff run signoff/grenadier_stage.toml``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
     - 6 min
   * - stage views, then the top from synthesis to GDS
     - built
     - 15 min
   * - ``signoff run signoff/grenadier.toml``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt
     - 7 min
   * - scan shift simulation and four-state reset check
     - pass: 16 chains a level, the longest 431 (stage) and 557 (top), 1,536 bits each; 13 control outputs known
       within 615 core cycles of reset
     - 1 min
   * - ``make figures``
     - all six met (the README's table)
     - 14 min
   * - ``make handoff`` with ``scripts/liberty_check``
     - views written, check passed: worst difference +0.89 ps on an arc of 431.2 ps
     - 2 min
   * - ``make signoff`` in all
     - exit 0
     - 74 min
   * - ``signoff run --release``, stage block
     - SIGNOFF PASS, 29 passed; both planted faults caught
     - 9 min
   * - ``signoff run --release``, top
     - SIGNOFF PASS, 31 passed; all 8 planted faults caught
     - 32 min

The ``--release`` runs went side by side after ``make signoff``, on 8 (top) and 6 (stage) threads each, in folders of their own
(``build/signoff_release/``). ``runs/signoff.csv`` holds the stage figures of r06, which r18 reproduced, and the top
figures of r13. r18's top figures lie within the record check's 2%, and they were written to the file afterwards
with ``--record`` in a run of their own on the same build (SIGNOFF PASS, 30 passed, the record itself not
applicable while it is written; 9 min).

How it got there
----------------

Run r14 had signed off both levels on commit 454d860, but that candidate left three things open: the hand-off views
had to be written again from a later commit, two of the top's planted faults could not be judged, and the README
quoted the top's func setup at SS as +78.4 ps. That figure belongs to the lane crossings' max-delay group; over every
endpoint the worst was +1.5 ps, from ``m_axis_tready`` into the TDATA registers. Before the next clone:

- The stage block's views are written by the corrected ``flow/views.tcl``, so the top is now synthesised, placed and
  balanced against output arcs that are 14 to 34 ps shorter than r14's. The top's layout differs from r14's from
  synthesis on, while the stage block's is the same as r06's.
- The shift ECO pads the first register of each top scan chain to 20 ps, as it already did the AXI4-Lite control
  registers (r14: ``scan_in[6]`` at +0.4 ps at FF).
- The func ECO resizes drivers that slew over 80 ps on a data input's worst path while the input has less than
  60 ps of setup in the ECO's own view. On r14's layout it turned the BUFx2 that fans ``m_axis_tready`` out to the
  TDATA registers into a BUFx3; on r18's no input was under 60 ps, and nothing was resized.
- A fifth bench configuration, a low-pass from DC, catches the stage mutant that drops the spectrum counter's start
  term (``tb/README.rst``).

**r15, commit 3fc5645.** Both levels were built. The stage signed off (SIGNOFF PASS), and the top failed on one
item only, the ``grenadier:faults`` row of ``signoff/pending``, which the fixed fault entries had left with nothing
to cover. ``scripts/liberty_check`` failed on one arc of the top's views:

    MISS FF s_axil_rdata[11] output setup fall at ctrl_clk ^: model slack 714.4, flat 709.6, arc 233.4, difference +4.8 beyond 4.7

Every output arc of the model came out faster than flat timing, by about 0.4 ps for outputs whose buffer stood
beside its pin and by up to 5.3 ps for those whose buffer placement had left 20 to 44 um away along the channel
above the stage block. The difference grew with that distance and hardly changed from SS to FF, which points at the
wire between the last buffer and the pin, whose resistance the model's arc does not carry. The func ECO now moves every output buffer that stands more than 5 um from its pin to the rows beside it, so the long
wire lies ahead of the buffer, inside the model's arc. Tried on r15's routed top, 31 buffers moved, the router left
no violation, sign-off's slacks moved by 0.2 ps at most, and the check's worst difference fell to +0.88 ps.

``signoff run --release`` on r15's build passed at the stage. At the top, 7 of the 8 planted faults were caught;
``core_period_cut`` could not be judged, because sign-off leaves its own folders out of the copies that faults get,
and the entry read the parasitics from ``build/signoff/``. It now reads the hand-off netlist and SPEF of the top and
the stage's view SPEF, which ``scripts/liberty_check`` also reads.

**r16, commit 522f6fc** (the pending row removed), was stopped during the stage's sign-off, when the output-buffer
fix was ready.

**r17, commit bab49ba** (the output buffers moved), passed every step of ``make signoff`` in 76 minutes, with SIGNOFF
PASS at both levels. Its top ``--release`` run, with the fault entry of 75e83d3, gave SIGNOFF PASS with all 8
planted faults caught. The fault entry changed after bab49ba, so r17 could not be the release, and r18 repeated it
on 75e83d3. Every sign-off figure of r18 equals r17's, simulation wall times aside.

Figures of the top, r14 and r18
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r18
   * - setup at SS in func, paths without latch borrowing
     - +1.5 ps (``m_axis_tready``)
     - +17.6 ps (``scan_in[7]``)
   * - hold in func, SS / FF
     - +18.4 / +7.2 ps
     - +29.7 / +6.7 ps
   * - hold in shift, SS / FF
     - +18.4 / +0.4 ps
     - +29.7 / +5.0 ps
   * - core skew over both levels, SS / FF
     - 66.2 / 46.8 ps
     - 51.2 / 49.3 ps
   * - core insertion at SS
     - 323.0 ps
     - 322.9 ps
   * - strobe-to-data spread at SS, lanes 0 / 1 / 2
     - 6.4 / 7.5 / 8.9 ps
     - 7.8 / 6.4 / 15.2 ps
   * - clock slew at TT
     - 52.1 ps
     - 54.0 ps
   * - power on the workload, both levels
     - 79.4 mW
     - 79.3 mW
   * - static drop, top
     - 1.14%
     - 1.14%
   * - hand-off Liberty against flat timing, worst difference
     - +3.7 ps (views of 0ca0fab)
     - +0.89 ps

The stage block's figures are those of r06 in both runs.

Not checked
-----------

- DRC ran on sign-off's default sample of windows.
- LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck, and the stage block inside
  the top was traced to its pins only.
- Figures at the SRAMs and register files rest on typical-only abstract views and are estimates.
