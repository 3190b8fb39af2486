#!/usr/bin/env python3
"""Distinct windows that the DRC deck ran on, over several sign-off runs of one layout.

Each run's drc folder holds one GDS file a window, with every shape that touches the window. The
die is tiled into square windows, as many as the run's report gives, and each file is placed at
the tile that nearly all of its shapes overlap."""

import argparse
import glob
import json
import math
import os
import re

from checklib import CannotRun, need_file, run

BOUNDARY_LAYER = (235, 0)
# a window's file also holds shapes up to about a micron beyond its edge
MARGIN_UM = 1.0
# the window's tile is overlapped by nearly all of its shapes, and one in twenty of them misses any other
BEST_SHARE = 0.9
LEAD_SHARE = 0.05


def windows_of_report(path):
    with open(need_file(path)) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check:
        raise CannotRun("%s has no drc check" % path)
    texts = [item.get("text", "") for item in check.get("items", [])] + check.get("notes", [])
    for text in texts:
        match = re.search(r"(\d+) of (?:the die's )?(\d+) windows", text)
        if match:
            return int(match.group(1)), int(match.group(2)), check.get("status")
    raise CannotRun("%s gives no 'N of M windows' in its drc check" % path)


def grid(width, height, windows):
    """The split of the die into columns and rows of near-square windows."""
    splits = []
    for columns in range(1, windows + 1):
        if windows % columns:
            continue
        rows = windows // columns
        splits.append((abs(width / columns - height / rows), columns, rows))
    mismatch, columns, rows = min(splits)
    # the compact die's 32 x 10 windows are 9.92 x 9.07 um; each file must then still fall on one tile
    if mismatch > 0.1 * width / columns:
        raise CannotRun("no split of %d windows is square on a die of %.2f x %.2f um" % (windows, width, height))
    return width / columns, height / rows, columns, rows


def place_window(path, klayout):
    layout = klayout.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun("%s has %d top cells" % (path, len(tops)))
    top = tops[0]
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = klayout.Region(top.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die = shapes.bbox().to_dtype(layout.dbu)
            continue
        for polygon in shapes.each():
            box = polygon.bbox().to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
    if die is None:
        raise CannotRun("%s has no die boundary on layer %d/%d" % (path, *BOUNDARY_LAYER))
    if not boxes:
        raise CannotRun("%s holds no shapes" % path)
    return (die.left, die.bottom, die.right, die.top), boxes


def tile_of(path, die, boxes, width, height, columns, rows):
    """The tile that the most shapes overlap, each widened by the deck's margin; it must stand out."""
    import numpy

    boxes = numpy.array(boxes)
    first_columns = numpy.floor((boxes[:, 0] - die[0] - MARGIN_UM) / width).clip(0, columns - 1).astype(int)
    last_columns = numpy.floor((boxes[:, 2] - die[0] + MARGIN_UM) / width).clip(0, columns - 1).astype(int)
    first_rows = numpy.floor((boxes[:, 1] - die[1] - MARGIN_UM) / height).clip(0, rows - 1).astype(int)
    last_rows = numpy.floor((boxes[:, 3] - die[1] + MARGIN_UM) / height).clip(0, rows - 1).astype(int)
    steps = numpy.zeros((columns + 1, rows + 1))
    numpy.add.at(steps, (first_columns, first_rows), 1)
    numpy.add.at(steps, (last_columns + 1, first_rows), -1)
    numpy.add.at(steps, (first_columns, last_rows + 1), -1)
    numpy.add.at(steps, (last_columns + 1, last_rows + 1), 1)
    counts = steps.cumsum(0).cumsum(1)[:columns, :rows] / len(boxes)
    order = numpy.argsort(counts.ravel())[::-1]
    best, second = counts.ravel()[order[0]], counts.ravel()[order[1]]
    tile = tuple(int(index) for index in numpy.unravel_index(order[0], counts.shape))
    if best >= BEST_SHARE and best - second >= LEAD_SHARE:
        return tile, best
    # Over the macro row of the low-profile die a window holds mostly straps and macro pins that run
    # over several tiles, so more than one tile can hold nearly all of its shapes. Each shape then
    # counts once, shared among the tiles it overlaps, and the tile must lead that share too.
    spans = (last_columns - first_columns + 1) * (last_rows - first_rows + 1)
    weights = 1.0 / spans
    shares = numpy.zeros((columns + 1, rows + 1))
    numpy.add.at(shares, (first_columns, first_rows), weights)
    numpy.add.at(shares, (last_columns + 1, first_rows), -weights)
    numpy.add.at(shares, (first_columns, last_rows + 1), -weights)
    numpy.add.at(shares, (last_columns + 1, last_rows + 1), weights)
    shares = shares.cumsum(0).cumsum(1)[:columns, :rows] / weights.sum()
    candidates = [index for index in order if counts.ravel()[index] >= BEST_SHARE]
    ranked = sorted(candidates, key=lambda index: -shares.ravel()[index])
    if len(ranked) >= 2:
        lead = shares.ravel()[ranked[0]] - shares.ravel()[ranked[1]]
        if lead >= LEAD_SHARE:
            tile = tuple(int(index) for index in numpy.unravel_index(ranked[0], counts.shape))
            return tile, counts.ravel()[ranked[0]]
    raise CannotRun("%s: no tile stands out (%.1f%% of shapes on %s, %.1f%% on the next)"
                    % (path, 100 * best, tile, 100 * second))


def changed_tiles(path, die, width, height, columns, rows):
    """Windows that a revision's changed routing pieces touch, with the count of pieces in each."""
    import csv

    tiles = {}
    with open(need_file(path)) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            for column in range(int((x0 - die[0]) // width), int((x1 - die[0]) // width) + 1):
                for row_index in range(int((y0 - die[1]) // height), int((y1 - die[1]) // height) + 1):
                    if 0 <= column < columns and 0 <= row_index < rows:
                        tiles[(column, row_index)] = tiles.get((column, row_index), 0) + 1
    if not tiles:
        raise CannotRun("%s lists no changed routing piece on the die" % path)
    return tiles


def check(arguments, report):
    import klayout.db as klayout

    seen = {}
    rows_out = []
    total = None
    least = 1.0
    for folder in arguments.runs:
        drawn, windows, status = windows_of_report(os.path.join(folder, "report.json"))
        if total is not None and windows != total:
            raise CannotRun("%s has %d windows on the die, an earlier run %d" % (folder, windows, total))
        total = windows
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(files) != drawn:
            raise CannotRun("%s reports %d windows but its drc folder holds %d window files" % (folder, drawn, len(files)))
        tiles = set()
        for path in files:
            die, boxes = place_window(path, klayout)
            width, height, columns, rows = grid(die[2] - die[0], die[3] - die[1], windows)
            tile, share = tile_of(path, die, boxes, width, height, columns, rows)
            least = min(least, share)
            if tile in tiles:
                raise CannotRun("%s: two window files of one run fall on tile %s" % (folder, tile))
            tiles.add(tile)
        new = tiles - set(seen)
        for tile in tiles:
            seen.setdefault(tile, folder)
        rows_out.append([folder, status, str(len(tiles)), str(len(new)), str(len(seen))])
    report.line("die tiled into %d windows of %.2f x %.2f um (%d columns, %d rows)" % (total, width, height, columns, rows))
    report.table(["run", "drc", "windows", "new", "distinct so far"], rows_out)
    report.line("least share of a window's shapes on its tile: %.1f%%" % (100 * least))
    report.line("distinct windows: %d of %d (%.1f%%)" % (len(seen), total, 100.0 * len(seen) / total))
    if arguments.changed:
        changed = changed_tiles(arguments.changed, die, width, height, columns, rows)
        drawn = sorted(tile for tile in changed if tile in seen)
        report.line("windows that hold a changed routing piece: %d, drawn %d, not drawn %d"
                    % (len(changed), len(drawn), len(changed) - len(drawn)))
        report.table(["window (column, row)", "x um", "y um", "pieces", "first drawn in"],
                     [["%d, %d" % tile, "%.2f" % (die[0] + tile[0] * width), "%.2f" % (die[1] + tile[1] * height),
                       str(count), seen.get(tile, "not drawn")] for tile, count in sorted(changed.items())])
    failed = [row[0] for row in rows_out if row[1] != "pass"]
    for folder in failed:
        report.miss("the drc check of %s did not pass" % folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders of one layout, each with report.json and drc/")
    parser.add_argument("--report", default="build/checks/drc_windows.txt")
    parser.add_argument("--changed", help="a revision's changed routing pieces (TSV with x0_um, y0_um, x1_um and y1_um), "
                        "whose windows are listed")
    arguments = parser.parse_args()
    return run("drc windows", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    raise SystemExit(main())
