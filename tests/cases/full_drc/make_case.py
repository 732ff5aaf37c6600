#!/usr/bin/env python3
"""Writes a small layout for scripts/full_drc's own test: two M2 wires 10 nm wide, under the deck's M2 width of 18
nm, the second across the border of the die's two windows (a mark on layer 235, which the deck does not
read, makes the die 20 um wide), so that both windows find it and it must count once
(two markers in all), with an empty DEF beside it and a sign-off violations list that shows only M1.S.2. full_drc must fail on it
(exit 1), naming the M2 rule; with that rule added to the list it must pass.

A pair of M5 wires, 24 nm wide, ends 28 nm apart on one track (the deck's M5.S.2 wants 40 nm), joined only by a pin shape (datatype
251) across the gap, as where a top's wire meets a hardened block's pin. full_drc writes pin shapes as metal, so the
pair is one wire and adds no marker; without that step the deck finds the gap, and the marker count and the
passing run both fail.

    $PYTHON_EXE tests/cases/full_drc/make_case.py DIR
"""

import os
import sys

import klayout.db as kdb

folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("full_drc_case")
m2 = layout.layer(20, 0)
top.shapes(m2).insert(kdb.DBox(0.0, 0.0, 2.0, 0.010))
top.shapes(m2).insert(kdb.DBox(8.0, 0.0, 12.0, 0.010))
# Two M5 wires on one track, 28 nm apart end to end, and a pin shape across the gap
m5 = layout.layer(50, 0)
top.shapes(m5).insert(kdb.DBox(3.0, 5.0, 3.024, 6.0))
top.shapes(m5).insert(kdb.DBox(3.0, 6.028, 3.024, 7.0))
top.shapes(layout.layer(50, 251)).insert(kdb.DBox(3.0, 5.9, 3.024, 6.128))
# A mark on a layer that the deck does not read stretches the die to 20 um: two windows of 10 um
top.shapes(layout.layer(235, 0)).insert(kdb.DBox(19.9, 0.0, 20.0, 0.1))
layout.write(os.path.join(folder, "case.gds"))
with open(os.path.join(folder, "case.def"), "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN full_drc_case ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
with open(os.path.join(folder, "drc", "violations.txt"), "w") as handle:
    handle.write("M1.S.2 0.0 0.0 0.1 0.1\n")
