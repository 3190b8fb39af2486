#!/usr/bin/env python3
"""Writes two small sign-off run folders for the DRC window count's cases, each with a report.json
whose drc check ran on 1 of the die's 350 windows and one window file on a 340.2 x 97.2 um die:
good/ holds shapes around the window at column 3, row 2; spread/ holds shapes spread evenly over
four windows, which no count can place; prime/ is good/ on a die said to have 347 windows, which
no split into columns and rows tiles with near-square windows. straps/ holds 40 straps running the
die's height through column 3 and two shapes inside row 2, so every tile of the column holds over
95% of the shapes and only the straps' shared count places the window; bare/ holds the straps
alone, which no count can place."""

import json
import os
import sys

import klayout.db as klayout

PITCH = 9.72


def write_run(folder, boxes, windows=350):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    report = {"checks": {"drc": {"status": "pass", "items": [],
                                 "notes": ["the deck ran on 1 of the die's %d windows; --seed draws others" % windows]}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    layout = klayout.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("maracas")
    top.shapes(layout.layer(235, 0)).insert(klayout.DBox(0, 0, 340.2, 97.2))
    metal = layout.layer(19, 0)
    for box in boxes:
        top.shapes(metal).insert(klayout.DBox(*box))
    layout.write(os.path.join(folder, "drc", "window0.gds"))


root = sys.argv[1]
inside = [(3 * PITCH + 0.5 + step, 2 * PITCH + 0.5 + step, 3 * PITCH + 1.0 + step, 2 * PITCH + 1.0 + step)
          for step in (0.0, 2.0, 4.0, 6.0, 8.0)]
spread = [(column * PITCH + 2.0, 2 * PITCH + 2.0, column * PITCH + 3.0, 2 * PITCH + 3.0) for column in (3, 4, 5, 6)]
write_run(os.path.join(root, "good"), inside)
write_run(os.path.join(root, "spread"), spread)
write_run(os.path.join(root, "prime"), inside, 347)
straps = [(3 * PITCH + 0.2 + 0.2 * index, 0.5, 3 * PITCH + 0.3 + 0.2 * index, 96.7) for index in range(40)]
write_run(os.path.join(root, "straps"), straps + inside[:2])
write_run(os.path.join(root, "bare"), straps)
