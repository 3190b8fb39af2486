#!/usr/bin/env python3
"""Pin edges, layers and places of the block's abstract LEF, and the layers left to the top."""

import argparse
import collections
import math
import os
import re
import sys

from checklib import CannotRun, need_file, open_text, run

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TEMPLATE_LEF = os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef")
SUPPLY_LAYER = "M7"
TOP_LAYERS = {"M8", "M9", "V7", "V8"}
EDGE_TOLERANCE_UM = 0.001
SCAN_PIN = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def read_settings(path):
    settings = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CannotRun("the flow's settings have no %s" % name)
    return kind(settings[name])


def read_abstract(path):
    """The first block macro: its size, pins with their shapes by layer, and obstructions by layer."""
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
            continue
        if words[:2] == ["END", macro["name"]]:
            break
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and pin is None and not in_obstruction:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            layer = None
        elif pin and words[:2] == ["END", pin["name"]]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise CannotRun("%s line %d: unreadable rectangle" % (path, number))
            if layer is None:
                raise CannotRun("%s line %d: rectangle without a layer" % (path, number))
            if pin:
                pin["shapes"].append((layer, rect))
            elif in_obstruction:
                macro["obstructions"][layer].append(rect)
    if macro is None:
        raise CannotRun("%s has no macro" % path)
    if macro["size"] is None:
        raise CannotRun("macro %s has no SIZE" % macro["name"])
    if not macro["pins"]:
        raise CannotRun("macro %s has no pins" % macro["name"])
    return macro


def layer_pitch(path, name):
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    pitch = re.search(r"PITCH\s+([\d.]+)", match.group(1)) if match else None
    if not pitch:
        raise CannotRun("%s gives no pitch for %s" % (path, name))
    return float(pitch.group(1))


def macro_size(path, name):
    with open_text(path) as handle:
        match = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, handle.read(), re.S)
    if not match:
        raise CannotRun("%s gives no size for %s" % (path, name))
    return float(match.group(1)), float(match.group(2))


def list_axis(settings, core, width):
    """The line about which list 1 mirrors list 0, as the floorplan stage sets it: the settings' axis,
    the centre of the span from the first patch RAM to the strip east of list 1, or the die's centre."""
    if "list_mirror_axis" in settings:
        return setting(settings, "list_mirror_axis", float)
    if "east_strip" in settings:
        # Each RAM is moved east by under one M5 pitch onto its track, which is left out here, since
        # the first patch RAM's place is rounded up to the macro step after the template RAMs.
        template_width = macro_size(TEMPLATE_LEF, setting(settings, "template_ram_cell"))[0]
        template_right = core[0] + 2 * template_width + setting(settings, "template_channel", float)
        step = setting(settings, "macro_step", float)
        first = math.ceil((template_right + setting(settings, "template_gap", float)) / step) * step
        return (first + core[2] - setting(settings, "east_strip", float)) / 2.0
    return width / 2.0


class Rules:
    """Edge, layer and span of each interface, from the floorplan's settings."""

    def __init__(self, settings, width, height):
        margin = setting(settings, "core_margin", float)
        self.width = width
        self.height = height
        self.core = (margin, margin, width - margin, height - margin)
        self.vertical = setting(settings, "pin_layer_vertical")
        self.horizontal = setting(settings, "pin_layer_horizontal")
        self.chains = setting(settings, "scan_chains", int)
        share = setting(settings, "centre_pin_share", float)
        centre = width / 2.0
        half_span = share * (self.core[2] - self.core[0]) / 2.0
        self.centre = centre
        self.axis = list_axis(settings, self.core, width)
        self.south_span = (centre - half_span, centre + half_span)
        template_bottom = self.core[3] - macro_size(TEMPLATE_LEF, setting(settings, "template_ram_cell"))[1]
        self.west_span = (self.core[1], template_bottom - setting(settings, "macro_halo", float))
        # a pin is moved to the nearest track of its layer, so at most half a pitch
        self.scan_tolerance = layer_pitch(TECH_LEF, self.horizontal) / 2.0 + 1e-6

    def of(self, name):
        """(interface, edge, layer, span along the edge or None) of a signal pin, or None."""
        if name.startswith("pat0_"):
            return "patch stream 0", "north", self.vertical, (0.0, self.axis)
        if name.startswith("pat1_"):
            return "patch stream 1", "north", self.vertical, (self.axis, self.width)
        if name.startswith(("cand_", "res_")) or name in ("clk", "rst_n"):
            return "candidates, results, clock and reset", "south", self.vertical, self.south_span
        if name.startswith("tpl_"):
            return "templates", "west", self.horizontal, self.west_span
        if name.startswith("ring_") or name == "scan_en":
            return "ring and scan enable", "east", self.horizontal, None
        match = SCAN_PIN.match(name)
        if match:
            chain = int(match.group(2))
            band = self.core[1] + (chain + 0.5) * (self.core[3] - self.core[1]) / self.chains
            wanted = band - 0.5 if match.group(1) == "in" else band + 0.5
            return "scan chains", "east", self.horizontal, (wanted, wanted)
        return None


def edges_of(rect, width, height):
    left, bottom, right, top = rect
    found = []
    for edge, distance in (("west", left), ("south", bottom), ("east", width - right), ("north", height - top)):
        if abs(distance) <= EDGE_TOLERANCE_UM:
            found.append(edge)
    return found


def check(arguments, report):
    macro = read_abstract(need_file(arguments.lef))
    width, height = macro["size"]
    settings = {}
    for path in arguments.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(need_file(path)))
    rules = Rules(settings, width, height)
    report.line("abstract %s, macro %s, %.3f x %.3f um" % (arguments.lef, macro["name"], width, height))

    counts = collections.Counter()
    spans = {}
    scan_worst = 0.0
    wrong = []
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            wrong.append("pin %s has no shape" % name)
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                wrong.append("supply pin %s is on %s, not %s alone" % (name, ",".join(sorted(layers)), SUPPLY_LAYER))
            counts["supply pins"] += 1
            continue
        rule = rules.of(name)
        if rule is None:
            wrong.append("pin %s belongs to no interface" % name)
            continue
        interface, edge, layer, span = rule
        for shape_layer, rect in pin["shapes"]:
            found = edges_of(rect, width, height)
            if edge not in found:
                wrong.append("pin %s of the %s at (%.3f, %.3f) um lies on %s, not on the %s edge"
                             % (name, interface, rect[0], rect[1], " and ".join(found) or "no edge", edge))
                continue
            if shape_layer != layer:
                wrong.append("pin %s of the %s is on %s, not %s" % (name, interface, shape_layer, layer))
            along = (rect[0] + rect[2]) / 2.0 if edge in ("north", "south") else (rect[1] + rect[3]) / 2.0
            if span:
                low, high = span
                if interface == "scan chains":
                    off = abs(along - low)
                    scan_worst = max(scan_worst, off)
                    if off > rules.scan_tolerance:
                        wrong.append("pin %s at y %.3f um is %.3f um from its chain's place %.3f um (at most %.3f)"
                                     % (name, along, off, low, rules.scan_tolerance))
                elif not low <= along <= high:
                    wrong.append("pin %s of the %s at %.3f um lies outside %.3f to %.3f um of the %s edge"
                                 % (name, interface, along, low, high, edge))
            extent = spans.setdefault((interface, edge, layer), [along, along])
            extent[0] = min(extent[0], along)
            extent[1] = max(extent[1], along)
        counts[interface] += 1

    report.line("pins by interface, edge and layer, with their span along the edge in um:")
    rows = []
    for (interface, edge, layer), (low, high) in sorted(spans.items(), key=lambda item: item[0][1]):
        rows.append([interface, edge, layer, str(counts[interface]), "%.3f to %.3f" % (low, high)])
    report.table(["interface", "edge", "layer", "pins", "span"], rows)
    report.line("supply pins: %d" % counts["supply pins"])
    report.line("scan pins: largest distance from the chain's place %.3f um (at most %.3f)"
                % (scan_worst, rules.scan_tolerance))
    for interface in ("patch stream 0", "patch stream 1", "candidates, results, clock and reset", "templates",
                      "ring and scan enable", "scan chains"):
        if not counts[interface]:
            wrong.append("no pin of the %s" % interface)

    obstructed = sorted(macro["obstructions"])
    report.line("obstructions on: %s" % (", ".join(obstructed) or "none"))
    for layer in sorted(set(obstructed) & TOP_LAYERS):
        wrong.append("the abstract obstructs %s, which the top keeps for its supply" % layer)
    for name, pin in sorted(macro["pins"].items()):
        for layer in sorted({layer for layer, _ in pin["shapes"]} & TOP_LAYERS):
            wrong.append("pin %s has a shape on %s, which the top keeps for its supply" % (name, layer))

    for text in wrong[:40]:
        report.miss(text)
    if len(wrong) > 40:
        report.miss("and %d more" % (len(wrong) - 40))
    if not wrong:
        report.line("ok   every pin on its edge, layer and place; nothing on %s" % ", ".join(sorted(TOP_LAYERS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", metavar="LEF", help="the block's abstract")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings, and files that change them (flow/settings.tcl alone if none is given)")
    parser.add_argument("--report", default="build/checks/lef_pins.txt")
    arguments = parser.parse_args()
    return run("abstract pins", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
