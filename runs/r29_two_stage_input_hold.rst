r29: two-stage top, hold margin on the data input ports for flat timing
======================================================================

Run r26 signed off the two-stage top, but ``scripts/flat_timing`` over the top and both stage copies found hold
short in func on two paths from ``m_axis_tready`` into the output unit (commit 3071f8f's flow):

::

    func  SS  setup worst      5.8 total        0.0 on     0 endpoints  hold worst     -7.1 total       -7.1 on     1 endpoints
    func  FF  setup worst     47.6 total        0.0 on     0 endpoints  hold worst    -23.6 total      -36.4 on     2 endpoints

Diagnosis
---------

Sign-off and the flat figure count the input ports' budgets from the register nearest the mean core arrival
(``at_mean_arrival``), but over different registers. Sign-off sees the top's own 2,379 core registers, whose mean
is 224.5 ps at FF; flat timing sees all 16,177, and the stage blocks' 13,798 arrive earlier (185.5 to 187.6 ps
mean at FF against 239.7 ps for the top's, ``scripts/clock_skew``). The port registers sit near the top's mean,
where the routed ECO puts them, so flat timing counts ``m_axis_tready``'s minimum input delay of 0 from a clock
about 39 ps earlier than sign-off does. The top's sign-off had +15.7 ps of hold at FF into
``u_output.m_axis_tvalid``, and flat timing -23.6 ps on the same path. A query of r26's layout with sign-off's
libraries and parasitics gave the worst hold at FF from each data input port: 15.7 ps from ``m_axis_tready``
(292.9 ps of setup at SS on that path), 29.8 ps from ``s_axil_bready``, 35.0 ps from ``s_axil_awvalid``, 46.8 ps
from ``s_axil_wvalid``, and more than 50 ps from every other.

Fix
---

The derivative's last hold round (``eco_hold`` in ``flow/top/eco.tcl``) now also gives each register D input that
a data input port reaches 50 ps of hold at the top (``eco_input_hold_margin_ps`` in
``flow/two_stage/settings.tcl``), with one ``HB4xp67`` delay cell at a time at the D input, and only where setup at
the pin keeps 150 ps (``eco_input_setup_floor_ps``). Clocks, resets, the lanes and the scan inputs are left out.
The first attempt crashed the flow's timer (a segmentation fault): it read a pin's setup slack while it still held
the paths that ``find_timing_paths`` had returned, and that query frees them. The round now collects the names
first. Release 1.0's flow does not run this round.

The ECO's own report (``reports/eco_hold.txt``):

::

    D inputs under 50.0 ps of hold from data input ports, before and after (ps)
    u_output.fifo_level[3]$_SDFFE_PP0P_/D                                27.9     69.0   1 cells,  1 at D
    u_output.m_axis_tvalid$_SDFFE_PP0P_/D                                17.1     58.3   1 cells,  1 at D
    u_regs.s_axil_awready$_SDFF_PN0_/D                                   30.2     71.3   1 cells,  1 at D
    u_regs.s_axil_wready$_SDFF_PN0_/D                                    30.1     71.3   1 cells,  1 at D
    u_regs.write_address_held$_SDFF_PN0_/D                               35.2     74.7   1 cells,  1 at D
    u_regs.write_data_held$_SDFF_PN0_/D                                  47.1     88.4   1 cells,  1 at D
    port endpoints 6, delay cells 6, left for setup: 0
    nets routed again: 315
    router violations after the ECO 0

Only ``eco_hold`` and ``final`` ran again, from r26's ``eco_shift`` database; neither the settings line nor the new
branch of ``eco.tcl`` is read by the steps before it. The release run that follows rebuilds every step from a clean clone.

Results
-------

``signoff run signoff/grenadier_two_stage.toml --record``: SIGNOFF PASS, 30 checks passed (record not applicable
while recording). Against r26:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r29
   * - Setup, SS func (sign-off)
     - +10.0 ps
     - +10.0 ps
   * - Hold, worst mode and corner (sign-off)
     - +2.6 ps (shift, FF)
     - +2.6 ps (shift, FF)
   * - Top cell area
     - 2,387.6 um\ :sup:`2`
     - 2,388.2 um\ :sup:`2`
   * - Power on the workload
     - 142.9 mW
     - 142.9 mW
   * - Flat timing, func hold at SS / FF
     - -7.1 / -23.6 ps
     - +15.2 / +0.7 ps
   * - Flat timing, func setup at SS; shift hold at SS / FF
     - +5.8 ps; +35.8 / +12.1 ps
     - +5.8 ps; +35.8 / +12.1 ps

``scripts/flat_timing`` now prints ``FLAT TIMING MET``:

::

    func  SS  setup worst      5.8 total        0.0 on     0 endpoints  hold worst     15.2 total        0.0 on     0 endpoints
    func  FF  setup worst     47.6 total        0.0 on     0 endpoints  hold worst      0.7 total        0.0 on     0 endpoints
    shift SS  setup worst    118.6 total        0.0 on     0 endpoints  hold worst     35.8 total        0.0 on     0 endpoints
    shift FF  setup worst     47.6 total        0.0 on     0 endpoints  hold worst     12.1 total        0.0 on     0 endpoints

The worst flat hold, +0.7 ps at FF, is now inside stage 1, into a register file of its FFT, the same path on which
the square stage's own sign-off reads +0.7 ps. The other figure scripts read as in r26: core skew 209.0 ps and
insertion 415.2 ps at SS (missed, finding D1), strobes met, SLVT 0.28%, utilization 56.2% (missed).
