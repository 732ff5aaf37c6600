r02: hierarchical against flat synthesis of the stage
=====================================================

The stage block was synthesized twice from the same RTL, once with ``SYNTH_HIERARCHICAL`` = 1 and once flat, and
both were placed with the same settings.

From the hierarchical run's reports (``flow/report.tcl``)::

    logic           45201       5858.6
    tie              5860        256.3
    all cells       70920       9320.5
    wns max -94.4
    tns max -5169.9
    Startpoint: u_subtract/block_scale[12]$_DFFE_PP_
    Endpoint: u_subtract/scale_high_product[33]$_DFF_P_
                                 -94.4   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um\ :sup:`2`)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - hierarchical
     - 63,349
     - 8,561
     - -94
     - -5,074 to -5,170
   * - flat
     - 45,959
     - 6,154
     - 0
     - 0

Diagnosis. Constants do not cross the kept module boundaries, so the hierarchical netlist needed about 5,400 tie
cells and kept logic that flat synthesis folds away, such as the zero imaginary input of the first butterflies and
the constant twiddles of the W16 rotations. The extra area spread the placement and lengthened the subtractor's
scale product.

Decision. The stage is synthesized flat. The worst path of this run was in an earlier version of the
square-scale-subtract unit, which was later cut into carry-save stages.
