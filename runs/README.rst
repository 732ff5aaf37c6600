Runs
====

Each row is one run of the flow. A run that decided something has a record beside this file. Slack figures are at
SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in ps. Until the clock tree is built they use ideal
clocks and placement parasitics, and the top level times the stage block through a Liberty model written from the
stage's placed database, so top-level figures that cross the block are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - r01
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,057 (stage), 2,225 (top)
     - :doc:`r01_first_synthesis`
   * - r02
     - stage
     - placement, hierarchical synthesis
     - -94
     - -5,074
     - 
     - 
     - 
     - 
     - :doc:`r02_flat_synthesis`
   * - r03
     - stage
     - placement, 120 x 120 um block
     - 0
     - 0
     - +18.6
     - 
     - 
     - 7,057
     - :doc:`r03_first_placement`
   * - r03
     - top, two stages
     - placement
     - 0
     - 0
     - +40.3
     - 
     - 
     - 2,225
     - :doc:`r03_first_placement`
   * - r04
     - stage
     - placement and scan stitching, 162 x 85 um block
     - -12.6
     - -34.9
     - +17.9
     - 
     - 
     - 7,049
     - :doc:`r04_one_stage_placement`
   * - r04
     - top, one stage
     - placement and scan stitching
     - -15.4
     - -177.4
     - +15.8
     - 
     - 
     - 1,582
     - :doc:`r04_one_stage_placement`
   * - r05
     - stage
     - routed, GDS, sign-off run
     - +22.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 7,169
     - :doc:`r05_stage_routed`
   * - r06
     - stage
     - grid at half the strap pitch, routed, sign-off
     - +14.1
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 7,167
     - :doc:`r06_stage_grid`
   * - r07
     - top, one stage
     - routed, GDS, first sign-off
     - -35.7
     - -305
     - -229 (shift, SS)
     - 0
     - 0
     - 1,633
     - :doc:`r07_top_routed`
