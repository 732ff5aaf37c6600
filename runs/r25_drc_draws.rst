r25: DRC on further draws of windows at each top
================================================

Sign-off's ``drc`` runs the kit's deck on a sample of 10 um windows of the die: the larger of 36 windows and a fifth
of them, 47 of release 1.0's 231 and 79 of the two-stage top's 392. ``--seed`` draws another sample. This run drew
more samples at each top with ``signoff run signoff/NAME.toml --only drc --seed N`` (3 or 4 cores each): on
release 1.0's top from run r23's build (a clean clone of a44ca69), and on the two-stage top from run r24's final
layout. Seed 1 stands for the draw of the full sign-off run, which takes no ``--seed``. ``scripts/drc_windows``
read each run's window files and wrote the lists below (column, row from the south-west corner; a window is
9.72 x 9.38 um on release 1.0's die and 9.70 x 9.78 um on the derivative's).

Every draw passed: no marker outside the rules that stock blocks break too. The stock markers of each draw are
counted below as sign-off printed them.

Release 1.0 top (``signoff/grenadier.toml``)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Seed
     - Stock markers
     - Windows
   * - 1
     - 37,522
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 0,9 0,10 2,2 2,9 2,10 3,0 3,1 3,2 3,6 3,9 4,0 4,9 4,10 5,10 6,0 6,3 6,8 6,10 7,0 7,10 8,0 8,10 9,5 9,10 10,9 10,10 11,0 11,10 13,10 14,10 15,10 16,10 17,1 17,10 20,3 20,6 20,7 20,9 20,10
   * - 2
     - 35,018
     - 0,0 0,2 0,5 0,7 0,8 0,10 1,10 2,1 2,4 2,5 2,7 2,8 2,9 2,10 3,0 3,2 3,3 3,5 3,6 3,7 3,8 3,9 3,10 4,0 5,0 5,10 6,0 6,10 7,0 7,10 8,0 8,10 9,6 9,10 10,10 11,10 12,0 12,6 12,10 13,10 15,10 16,10 17,10 20,5 20,6 20,7 20,9
   * - 3
     - 35,060
     - 0,0 0,2 0,4 0,8 0,9 2,2 2,4 2,7 2,9 3,0 3,1 3,2 3,3 3,6 3,8 3,9 3,10 4,0 4,10 5,0 5,10 6,0 6,10 7,10 8,0 8,10 9,0 9,10 10,9 10,10 11,0 11,6 11,10 12,10 13,10 14,5 14,10 15,4 15,10 17,10 18,10 20,0 20,4 20,6 20,7 20,8 20,10
   * - 4
     - 35,442
     - 0,0 0,4 0,5 0,7 0,8 0,10 1,0 1,10 2,3 2,4 2,5 2,6 3,0 3,1 3,2 3,4 3,5 3,6 3,8 3,9 4,0 4,10 5,0 5,10 6,0 7,0 7,10 8,0 8,6 8,10 9,0 9,10 10,10 11,2 12,9 12,10 13,10 14,10 16,10 17,10 18,9 18,10 20,5 20,7 20,8 20,9 20,10
   * - 5
     - 35,381
     - 0,0 0,2 0,3 0,4 0,7 0,8 0,9 0,10 1,10 2,0 2,1 2,5 2,7 3,0 3,1 3,2 3,3 3,4 3,5 3,6 3,8 3,9 3,10 4,0 4,10 5,0 6,0 6,10 7,0 8,0 8,10 9,0 9,10 10,10 11,10 12,10 14,10 15,2 15,7 15,10 16,10 17,10 20,3 20,7 20,8 20,9 20,10
   * - 6
     - 34,838
     - 0,0 0,2 0,3 0,4 0,5 0,8 0,9 1,10 2,2 2,4 2,8 2,10 3,0 3,1 3,2 3,3 3,4 3,5 3,6 3,7 3,8 3,10 4,0 4,10 5,0 6,0 6,10 7,0 7,10 8,0 9,0 9,10 10,10 11,0 11,10 12,10 13,10 14,10 15,10 16,10 17,6 17,10 20,1 20,3 20,8 20,9 20,10
   * - 7
     - 34,767
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 0,9 0,10 1,0 1,10 2,1 2,2 2,4 2,6 2,10 3,0 3,1 3,3 3,4 3,5 3,7 3,8 3,9 3,10 4,10 5,0 5,10 6,0 7,0 7,10 8,10 9,10 10,10 11,10 12,0 12,10 13,10 14,8 14,10 15,10 16,10 20,3 20,5 20,8 20,10
   * - 8
     - 36,766
     - 0,0 0,1 0,2 0,3 0,5 0,7 0,8 0,10 1,10 2,5 2,10 3,1 3,3 3,4 3,5 3,6 3,8 3,9 3,10 4,0 4,10 5,0 5,10 6,0 6,10 7,0 7,10 8,0 8,1 8,10 9,10 10,1 10,10 11,0 11,9 12,10 13,3 13,10 14,10 15,10 16,10 17,3 20,3 20,4 20,8 20,9 20,10
   * - 9
     - 34,077
     - 0,1 0,2 0,3 0,7 0,8 0,9 0,10 1,0 1,10 2,1 2,3 2,4 2,9 3,0 3,3 3,4 3,6 3,7 3,9 3,10 4,0 4,10 5,0 5,10 6,0 6,10 7,0 7,10 8,0 8,10 9,0 9,9 9,10 10,10 11,10 12,0 12,10 13,10 14,10 15,10 16,0 17,10 20,5 20,6 20,7 20,9 20,10
   * - 10
     - 36,110
     - 0,0 0,1 0,2 0,3 0,6 0,7 0,8 0,10 2,3 2,4 2,5 2,6 2,7 3,0 3,1 3,2 3,3 3,6 3,7 3,8 3,9 4,0 4,10 5,0 5,10 6,0 6,9 6,10 7,10 8,4 8,10 9,10 10,10 11,10 12,0 12,7 12,8 13,10 14,10 16,10 17,10 18,0 20,3 20,6 20,8 20,9 20,10
   * - 11
     - 35,724
     - 0,0 0,1 0,3 0,7 0,8 0,9 1,10 2,0 2,1 2,2 3,0 3,1 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,10 4,0 4,10 5,0 5,10 6,0 6,10 7,0 7,5 7,10 8,0 8,10 9,0 10,10 12,10 13,5 13,10 14,10 15,10 16,10 17,2 17,10 20,4 20,5 20,7 20,9 20,10
   * - 12
     - 35,196
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 0,9 0,10 1,10 2,2 2,4 2,10 3,1 3,2 3,3 3,4 3,6 3,8 3,9 3,10 4,0 5,0 5,10 6,0 6,10 7,0 7,10 8,0 8,10 9,10 10,10 11,0 12,0 12,5 12,10 13,10 14,10 15,10 16,10 17,10 19,10 20,3 20,5 20,7 20,8
   * - 13
     - 37,544
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 0,9 2,3 2,9 2,10 3,0 3,1 3,2 3,5 3,6 3,7 3,8 3,9 3,10 4,0 4,5 4,10 5,0 5,10 6,0 6,10 7,0 8,0 8,10 11,0 11,10 12,9 12,10 13,10 15,4 15,10 16,9 16,10 19,8 19,10 20,3 20,5 20,6 20,8 20,10
   * - 14
     - 36,431
     - 0,0 0,1 0,2 0,3 0,4 0,5 0,7 0,8 2,0 2,4 2,5 2,6 2,10 3,0 3,1 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,10 4,0 4,10 5,0 5,3 6,0 6,10 7,0 7,10 8,0 8,9 8,10 9,5 9,10 10,10 11,10 12,10 13,10 15,10 16,10 17,10 18,10 20,3 20,9 20,10
   * - 15
     - 36,018
     - 0,0 0,1 0,2 0,3 0,5 0,7 0,8 0,10 1,0 2,1 2,3 2,5 2,10 3,1 3,2 3,4 3,5 3,8 3,9 3,10 4,0 4,10 5,0 5,10 6,0 6,10 7,0 7,10 8,1 8,10 9,0 9,10 10,10 11,10 12,0 12,10 13,6 13,10 14,10 15,10 16,8 17,10 20,4 20,7 20,8 20,9 20,10

The 15 draws cover 111 of the 231 windows (48.1%). The sampler favours the die's edges and the west strip: the
north row was drawn in nearly every draw, while most windows over the stage block's interior were drawn once or not
at all, so further seeds add few new windows (the ninth draw brought the union to 93, the fifteenth to 111).

Two-stage top (``signoff/grenadier_two_stage.toml``)
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Seed
     - Stock markers
     - Windows
   * - 1
     - 76,345
     - 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,11 1,1 2,0 2,1 2,2 2,7 2,8 2,9 2,10 2,11 2,12 2,13 3,0 3,1 3,2 3,4 3,6 3,7 3,9 3,11 3,12 3,13 4,0 4,9 4,13 5,13 6,3 6,8 6,9 6,13 7,13 8,13 9,5 9,13 10,5 10,9 10,13 12,13 13,0 13,13 14,13 15,5 15,7 15,8 15,9 15,10 15,11 15,12 15,13 16,13 17,1 17,13 18,13 19,0 19,13 20,3 20,11 20,13 21,13 22,10 23,13 25,1 26,0 26,3 27,0 27,1 27,2 27,3 27,4 27,7
   * - 2
     - 74,985
     - 0,2 0,3 0,4 0,5 0,7 0,8 0,9 0,10 0,11 0,12 1,1 1,2 1,11 1,12 2,0 2,1 2,4 2,5 2,7 2,8 2,9 2,10 2,12 2,13 3,0 3,1 3,2 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,10 3,12 3,13 4,0 4,13 5,13 6,10 6,12 6,13 7,13 8,13 9,6 9,10 9,13 10,10 10,13 11,13 12,6 12,13 13,13 14,13 15,3 15,8 15,10 15,11 15,12 15,13 16,13 17,5 17,13 18,13 19,4 19,13 20,13 21,9 22,1 22,13 23,13 26,0 26,10 27,0 27,3 27,4 27,6 27,7

The two draws cover 105 of the 392 windows (26.8%). Each draw at this top took about 15 to 19 minutes.

Neither top is covered over most of its die: the item stays open in ``signoff/pending`` (row ``drc_coverage``) with
these figures. The windows not drawn are mostly over the stage blocks, whose own sign-off checks them at the block
level on its own draw.
