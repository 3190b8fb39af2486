#!/usr/bin/env python3
"""Static IR drop map of both rails from sign-off's voltage files, drawn over the die and its macros as a PNG."""

import argparse
import math
import os
import struct
import sys
import zlib

from checklib import CANNOT_RUN, CannotRun, design_macros, need_file, open_text
from layout import PLATFORM, Design, Library, box_of, read_component, statements, unescape

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
TEMPLATE_CELL = "fakeregfile_128x64"

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (222, 222, 222)
# more of the ramp goes to the low end, where most of the die lies
RAMP = [(0.0, (28, 32, 110)), (0.1, (32, 112, 200)), (0.25, (80, 186, 120)), (0.5, (244, 204, 48)),
        (1.0, (196, 28, 28))]

# 5 x 8 glyphs, one byte a row from the top, bit 4 the left column
GLYPHS = {
    " ": "0000000000000000", ".": "00000000000c0c00", ",": "00000000000c0408", "-": "0000001f00000000",
    "_": "0000000000001f00", ":": "000c0c000c0c0000", "/": "0101020408101000", "%": "1819020408130300",
    "(": "0204080808040200", ")": "0804020202040800", "[": "0e08080808080e00", "]": "0e02020202020e00",
    "=": "00001f001f000000", "+": "0004041f04040000",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "A": "0e11111f11111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1c12111111121c00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "1111110a0a040400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000f100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}
UNKNOWN_GLYPH = "1f11111111111f00"


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def fill(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if right <= left:
            return
        run = bytes(colour) * (right - left)
        for row in range(top, bottom):
            self.rows[row][3 * left:3 * right] = run

    def frame(self, left, top, right, bottom, colour):
        """A one-pixel outline whose last row and column are right - 1 and bottom - 1."""
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    def text(self, left, top, words, scale=2, colour=BLACK):
        for character in words:
            glyph = bytes.fromhex(GLYPHS.get(character, UNKNOWN_GLYPH))
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        x = left + column * scale
                        y = top + row * scale
                        self.fill(x, y, x + scale, y + scale, colour)
            left += 6 * scale
        return left

    def png(self, comments):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
                        for key, value in comments)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def ramp(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(round(a + (b - a) * part)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_macros(def_path, lef_paths):
    library = Library()
    for path in lef_paths:
        library.read(path)
    design = Design()
    with open_text(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                design.units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise CannotRun("cannot read the die area %r" % line.strip())
                design.die = tuple(numbers)
            elif words[:1] == ["COMPONENTS"]:
                for tokens in statements(handle, "COMPONENTS"):
                    read_component(design, tokens)
                break
    if design.units is None or design.die is None:
        raise CannotRun("%s has no UNITS or DIEAREA ahead of its COMPONENTS" % def_path)
    if not design.components:
        raise CannotRun("%s has no COMPONENTS" % def_path)

    macros = []
    for name, component in sorted(design.components.items()):
        master = library.masters.get(component["master"])
        if master is None or not (master["class"] or "").startswith("BLOCK"):
            continue
        if component["x"] is None:
            raise CannotRun("macro %s is not placed" % name)
        box = tuple(value / design.units for value in box_of(design, library, name))
        macros.append({"name": name, "cell": component["master"], "box": box})
    # A layout of another outline places macros that no LEF given here names, and they would be
    # left out of the picture unseen, so every macro given must be placed.
    missing = sorted(set(library.masters) - {macro["cell"] for macro in macros})
    if missing:
        raise CannotRun("%s places no %s" % (def_path, ", ".join(missing)))
    die = tuple(value / design.units for value in design.die)
    return die, macros


def read_rail(path, rail, supply):
    points = []
    with open(need_file(path), newline="") as handle:
        header = handle.readline().rstrip("\r\n")
        if header != HEADER:
            raise CannotRun("%s does not start with the header %r" % (path, HEADER))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != 6:
                raise CannotRun("line %d of %s has %d fields, not 6: %r" % (number, path, len(fields), line.rstrip()))
            if not line.endswith("\n"):
                raise CannotRun("line %d of %s is cut off: %r" % (number, path, line))
            instance, terminal, _, x, y, volts = fields
            try:
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise CannotRun("line %d of %s has no number where one is due: %r" % (number, path, line.rstrip()))
            if terminal != rail:
                raise CannotRun("line %d of %s is of %s, not %s" % (number, path, terminal, rail))
            drop = supply - volts if rail == "VDD" else volts
            points.append((drop, x, y, unescape(instance)))
    if not points:
        raise CannotRun("%s holds no points of %s" % (path, rail))
    return points


def worst_point(points):
    """The largest drop, the first in file order among equals."""
    return max(points, key=lambda point: point[0])


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def areas(points, macros, halo):
    """The worst point of each area: template macros, their surroundings, patch macros, the rest."""
    templates = [macro["box"] for macro in macros if macro["cell"] == TEMPLATE_CELL]
    patches = [macro["box"] for macro in macros if macro["cell"] != TEMPLATE_CELL]
    groups = {"template macros": [], "beside template macros": [], "patch macros": [], "elsewhere": []}
    for point in points:
        _, x, y, _ = point
        if any(inside(box, x, y) for box in templates):
            groups["template macros"].append(point)
        elif any(inside(box, x, y, halo) for box in templates):
            groups["beside template macros"].append(point)
        elif any(inside(box, x, y) for box in patches):
            groups["patch macros"].append(point)
        else:
            groups["elsewhere"].append(point)
    return groups


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def figures(point, supply):
    drop, x, y, instance = point
    return ["%.2f" % (drop * 1e3), "%.2f%%" % (100.0 * drop / supply), "%.2f" % x, "%.2f" % y, instance]


def binned(points, die, macros, size):
    """Worst drop of each bin. An empty bin between cells takes the worst of its neighbours, because a cell has
    one point only, in its middle on the rail, and wide cells leave empty bins that are no gap in the grid."""
    columns = int(math.ceil((die[2] - die[0]) / size - 1e-9))
    rows = int(math.ceil((die[3] - die[1]) / size - 1e-9))
    bins = {}
    for drop, x, y, _ in points:
        column = min(int((x - die[0]) / size + 1e-6), columns - 1)
        row = min(int((y - die[1]) / size + 1e-6), rows - 1)
        if drop > bins.get((column, row), -math.inf):
            bins[(column, row)] = drop

    # only within the rows and outside the macros
    low_x = min(point[1] for point in points)
    high_x = max(point[1] for point in points)
    low_y = min(point[2] for point in points)
    high_y = max(point[2] for point in points)
    filled = {}
    for column in range(columns):
        for row in range(rows):
            x = die[0] + (column + 0.5) * size
            y = die[1] + (row + 0.5) * size
            if (column, row) in bins or not (low_x <= x <= high_x and low_y <= y <= high_y):
                continue
            if any(inside(macro["box"], x, y) for macro in macros):
                continue
            around = [bins[(column + step_x, row + step_y)] for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                      if (column + step_x, row + step_y) in bins]
            if around:
                filled[(column, row)] = max(around)
    bins.update(filled)
    return {"columns": columns, "rows": rows, "drops": bins, "filled": len(filled)}


def draw(rails, die, macros, arguments, scale_top, title):
    columns, rows = rails[0][2]["columns"], rails[0][2]["rows"]
    margin = 30
    pixels = max(1, int(round((arguments.width - 2 * margin) / columns)))
    per_um = pixels / arguments.bin
    width = max(arguments.width, 2 * margin + columns * pixels)
    panel_height = rows * pixels
    label_height = 30
    height = 40 + len(rails) * (label_height + panel_height + 10) + 70
    canvas = Canvas(width, height)
    canvas.text(margin, 12, title)

    # one panel a rail, north up
    top = 40
    for rail, points, grid in rails:
        worst = worst_point(points)
        canvas.text(margin, top + 6, "%s  worst %.2f mV (%.2f%%) at (%.1f, %.1f) um"
                    % (rail, worst[0] * 1e3, 100.0 * worst[0] / arguments.supply, worst[1], worst[2]))
        top += label_height
        canvas.fill(margin, top, margin + columns * pixels, top + panel_height, EMPTY)
        for (column, row), drop in grid["drops"].items():
            left = margin + column * pixels
            upper = top + (rows - 1 - row) * pixels
            canvas.fill(left, upper, left + pixels, upper + pixels, ramp(drop / scale_top))

        def place(x, y):
            return (margin + int(round((x - die[0]) * per_um)), top + panel_height - int(round((y - die[1]) * per_um)))

        for macro in macros:
            left, bottom = place(macro["box"][0], macro["box"][1])
            right, upper = place(macro["box"][2], macro["box"][3])
            canvas.frame(left, upper, right + 1, bottom + 1, BLACK)
        canvas.frame(margin - 1, top - 1, margin + columns * pixels + 1, top + panel_height + 1, BLACK)

        x, y = place(worst[1], worst[2])
        for ring, colour in ((9, BLACK), (8, BLACK), (7, WHITE)):
            canvas.frame(x - ring, y - ring, x + ring + 1, y + ring + 1, colour)
        top += panel_height + 10

    # colour scale with its quarters, empty bins and the worst-point mark
    top += 8
    bar = 400
    for offset in range(bar):
        canvas.fill(margin + offset, top, margin + offset + 1, top + 14, ramp(offset / (bar - 1)))
    canvas.frame(margin - 1, top - 1, margin + bar + 1, top + 15, BLACK)
    for quarter in range(5):
        x = margin + int(round(quarter * (bar - 1) / 4.0))
        canvas.fill(x, top + 15, x + 1, top + 20, BLACK)
        label = "%.2f" % (scale_top * 1e3 * quarter / 4.0) if quarter else "0"
        canvas.text(x - 6 * len(label) + 1 if quarter else x, top + 24, label)
    canvas.text(margin + bar + 36, top + 24, "mV")
    left = margin + bar + 90
    canvas.fill(left, top, left + 14, top + 14, EMPTY)
    canvas.frame(left - 1, top - 1, left + 15, top + 15, BLACK)
    left = canvas.text(left + 22, top, "no point") + 30
    canvas.frame(left, top - 1, left + 17, top + 16, BLACK)
    canvas.frame(left + 1, top, left + 16, top + 15, BLACK)
    canvas.frame(left + 2, top + 1, left + 15, top + 14, WHITE)
    canvas.text(left + 26, top, "worst point")
    return canvas


def drop_map(arguments):
    lefs = arguments.lef or [os.path.join(PLATFORM, "lef", cell + ".lef") for cell in design_macros(arguments.design)]
    die, macros = read_macros(arguments.def_file, lefs)
    if not any(macro["cell"] == TEMPLATE_CELL for macro in macros):
        raise CannotRun("%s places no %s" % (arguments.def_file, TEMPLATE_CELL))
    vdd = read_rail(arguments.vdd, "VDD", arguments.supply)
    vss = read_rail(arguments.vss, "VSS", arguments.supply)
    rails = []
    for rail, points in (("VDD", vdd), ("VSS", vss)):
        outside = [point for point in points if not inside(die, point[1], point[2])]
        if outside:
            raise CannotRun("%d points of %s lie outside the die, the first %s at (%.3f, %.3f)"
                            % (len(outside), rail, outside[0][3], outside[0][1], outside[0][2]))
        rails.append((rail, points, binned(points, die, macros, arguments.bin)))

    scale_top = max(worst_point(points)[0] for _, points, _ in rails)
    if scale_top <= 0:
        scale_top = 1e-6
    source = "%s, %s and %s, run %s" % (arguments.vdd, arguments.vss, arguments.def_file, arguments.run)
    title = "Static IR drop (estimate), run %s, worst point of each %.2f um bin" % (arguments.run, arguments.bin)
    canvas = draw(rails, die, macros, arguments, scale_top, title)

    lines = ["# generated by scripts/drop_map.py from %s" % source]
    grid = rails[0][2]
    lines.append("picture %s: %d x %d bins of %.2f um over the die of %.2f x %.2f um, each in the colour of its "
                 "worst point"
                 % (arguments.png, grid["columns"], grid["rows"], arguments.bin, die[2] - die[0], die[3] - die[1]))
    lines.append("colour scale from 0 to %.2f mV, the larger worst drop of the two rails: dark blue at 0, blue at %s, "
                 "green at %s, yellow at %s and red at %s mV"
                 % tuple([scale_top * 1e3] + ["%.2f" % (scale_top * 1e3 * share) for share, _ in RAMP[1:]]))
    lines.append("an empty bin between cells takes the worst of its eight neighbours (%s), and the bins "
                 "left grey hold no point" % ", ".join("%s %d" % (rail, bins["filled"]) for rail, _, bins in rails))
    lines.append("drop of VDD is %.2f V less its voltage, drop of VSS its voltage" % arguments.supply)
    lines.append("every drop is an estimate, because the macros' power is assumed and their views are typical only")
    lines.append("")
    lines.extend(table(["rail", "points", "worst mV", "of supply", "x um", "y um", "instance"],
                       [[rail, len(points)] + figures(worst_point(points), arguments.supply)
                        for rail, points, _ in rails]))
    lines.append("")

    template_count = sum(1 for macro in macros if macro["cell"] == TEMPLATE_CELL)
    lines.append("worst drop by area: %d template macros (%s) within their outlines and within %.2f um of them, "
                 "%d patch macros within their outlines, and the rest of the die"
                 % (template_count, TEMPLATE_CELL, arguments.halo, len(macros) - template_count))
    rows_by_area = []
    own_entries = True
    names = {macro["name"] for macro in macros}
    for rail, points, _ in rails:
        for area, members in areas(points, macros, arguments.halo).items():
            if not members:
                rows_by_area.append([rail, area, 0, "-", "-", "-", "-", "-"])
                continue
            rows_by_area.append([rail, area, len(members)] + figures(worst_point(members), arguments.supply))
            if area in ("template macros", "patch macros"):
                own_entries = own_entries and all(member[3] in names for member in members)
    lines.extend(table(["rail", "area", "points", "worst mV", "of supply", "x um", "y um", "instance"], rows_by_area))
    if own_entries:
        lines.append("Every point within a macro outline is that macro's own entry in the voltage file, "
                     "so the macro rows give one value a macro and not the drop across its area.")
    text = "\n".join(lines) + "\n"

    # write both, or neither
    for path, data in ((arguments.png, canvas.png([("Comment", lines[0][2:]), ("Software", "scripts/drop_map.py")])),
                       (arguments.summary, text.encode())):
        folder = os.path.dirname(os.path.abspath(path))
        os.makedirs(folder, exist_ok=True)
        with open(path + ".new", "wb") as handle:
            handle.write(data)
    os.replace(arguments.png + ".new", arguments.png)
    os.replace(arguments.summary + ".new", arguments.summary)
    sys.stdout.write(text)
    print("wrote %s (%d x %d px, %d bytes) and %s" % (arguments.png, canvas.width, canvas.height,
                                                     os.path.getsize(arguments.png), arguments.summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of sign-off's ir check")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of sign-off's ir check")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run judged")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--lef", action="append", help="LEF of a macro cell (default: those of the design's macros)")
    parser.add_argument("--design", default="design.json", help="the design file, which names the macros")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD supply in volts")
    parser.add_argument("--bin", type=float, default=1.08, help="bin edge in um, four rows")
    parser.add_argument("--halo", type=float, default=5.4,
                        help="reach around the template macros in um, one strap pitch")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--png", default="runs/ir_drop.png")
    parser.add_argument("--summary", help="text summary (default: the PNG's name with .txt)")
    arguments = parser.parse_args()
    if arguments.summary is None:
        arguments.summary = os.path.splitext(arguments.png)[0] + ".txt"
    try:
        drop_map(arguments)
    except CannotRun as error:
        print("cannot run: %s" % error)
        return CANNOT_RUN
    return 0


if __name__ == "__main__":
    sys.exit(main())
