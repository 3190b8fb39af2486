#!/usr/bin/env python3
"""Floorplan, spare cell and scan targets of a placed or routed DEF, its scan chain list and the flow's settings."""

import argparse
import collections
import math
import re
import sys

from checklib import CannotRun, design_macros, need_file, open_text, run
from layout import Connectivity, box_of, read_def, read_library, via_layers
from spare_cells import group_mix, spare_groups, spare_settings

STARTING_UTILIZATION_PCT = 52.0
# The outline is sized for 52% from the synthesized cells, so a placed design below 50% was sized
# from another netlist. Scan flops, taps and the 25 to 50% cell growth that the plan allows up to
# routing add at most about 7 points, so above 60% the design has outgrown its outline.
# The compact outline is held to the slot's area instead, and starts at about 60% with the same
# growth to come.
# The low-profile outline is held to its slot's area at 5:1 as well. Its 16 half-width macros cover
# the same 11,797.6 um2 as release 3.0's eight, and with the synthesized cells they fill 54.5% of
# its 29,883 um2 core at the start, so its band lies 2 points below and 8 above that start, as the
# others do. Release 3.0's routed cells (5,943 um2) would fill 59.4% of it.
UTILIZATION_BAND_PCT = {"base": (50.0, 60.0), "compact": (58.0, 68.0), "low": (52.5, 62.5)}
DIE_LIMIT_UM2 = {"compact": 29760.0, "low": 33160.0}
ASPECT_RATIO = {"base": 3.5, "compact": 3.5, "low": 5.0}
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 5.0
# macros are snapped to their own grid, so edges and mirror positions are held to half a micron
PLACE_TOLERANCE_UM = 0.5
TOP_LAYER = "M7"
CHAINS = 24
CHAIN_LIMIT = 500
CHAIN_CLOCKS = {0: "ring_clk"}
DEFAULT_CLOCK = "clk"
EDGES = [("pat0_", "north"), ("pat1_", "north"), ("cand_", "south"), ("res_", "south"), ("tpl_", "west"),
         ("ring_", "east"), ("scan_", "east"), ("clk", "south"), ("rst_n", "south")]
PATCH_LISTS = 2
PATCH_BANKS = 4
SCAN_FLOP = re.compile(r"^SDFH")
# Metal revision 1 used every flop, OAI22 and AO22 of the groups at the ring and at the snapshot
# registers, so each of these two groups holds at least two of each, and its flops are on the
# clock of the registers that it serves.
LARGER_GROUP_CLOCKS = {"ring": "ring_clk", "snapshot": "clk"}
LARGER_GROUP_LEAST = {"SDFHx1_ASAP7_75t_R": 2, "OAI22x1_ASAP7_75t_R": 2, "AO22x1_ASAP7_75t_R": 2}
NOT_PLACED_CELLS = re.compile(r"^(FILLER|DECAP)")


def read_settings(path):
    settings = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name):
    if name not in settings:
        raise CannotRun("the flow's settings have no %s" % name)
    return settings[name]


def layer_index(layers, name):
    if name not in layers:
        raise CannotRun("unknown layer %s" % name)
    return layers.index(name)


class Checker:
    def __init__(self, arguments, report):
        self.arguments = arguments
        self.report = report
        self.library = read_library(design_macros(arguments.design))
        self.design = read_def(need_file(arguments.def_file), self.library)
        self.units = self.design.units
        self.core = self.design.core()
        self.layers = self.library.routing_layers()
        self.top = layer_index(self.layers, TOP_LAYER)
        order = [name for name, _ in self.library.layers]
        self.above = set(order[order.index(TOP_LAYER) + 1:])
        self.settings = {}
        for path in arguments.settings:
            self.settings.update(read_settings(path))
        self.outline_name = arguments.outline
        self.aspect_ratio = ASPECT_RATIO[self.outline_name]
        self.die_limit = DIE_LIMIT_UM2.get(self.outline_name)

    def um(self, value):
        return value / self.units

    def master(self, name):
        master = self.design.components[name]["master"]
        if master not in self.library.masters:
            raise CannotRun("cell %s of %s is in no LEF" % (master, name))
        return self.library.masters[master]

    def result(self, ok, text):
        if ok:
            self.report.line("ok   " + text)
        else:
            self.report.miss(text)

    def settings_check(self):
        self.report.line("flow settings %s, outline %s" % (", ".join(self.arguments.settings), self.arguments.outline))
        if self.die_limit:
            limit = float(setting(self.settings, "die_area_limit"))
            self.result(limit == self.die_limit, "die area limit setting %.0f um2 (%.0f)" % (limit, self.die_limit))
        else:
            utilization = float(setting(self.settings, "starting_utilization")) * 100
            self.result(abs(utilization - STARTING_UTILIZATION_PCT) < 0.01,
                        "starting utilization %.0f%% (the specification's %.0f%%)" % (utilization, STARTING_UTILIZATION_PCT))
        ratio = float(setting(self.settings, "aspect_ratio"))
        self.result(ratio == self.aspect_ratio, "aspect ratio setting %.2f (%.1f)" % (ratio, self.aspect_ratio))
        for name in ("signal_layers", "clock_layers"):
            value = setting(self.settings, name)
            highest = value.split("-")[-1]
            self.result(layer_index(self.layers, highest) <= self.top, "%s %s (none above %s)" % (name, value, TOP_LAYER))
        chains = int(setting(self.settings, "scan_chains"))
        self.result(chains == CHAINS, "scan chains setting %d (%d)" % (chains, CHAINS))
        limit = int(setting(self.settings, "scan_chain_limit"))
        self.result(limit <= CHAIN_LIMIT, "scan chain limit setting %d (at most %d)" % (limit, CHAIN_LIMIT))
        halo = float(setting(self.settings, "macro_halo"))
        self.result(halo > 0, "macro keep-out setting %.3f um (more than 0)" % halo)
        self.halo = int(round(halo * self.units))

    def outline(self):
        left, bottom, right, top = self.core
        width, height = self.um(right - left), self.um(top - bottom)
        die_width = self.um(self.design.die[2] - self.design.die[0])
        die_height = self.um(self.design.die[3] - self.design.die[1])
        self.report.line("core %.3f x %.3f um, die %.3f x %.3f um" % (width, height, die_width, die_height))
        # the top places the die, so the die holds the slot's aspect ratio
        ratio = die_width / die_height
        self.result(abs(ratio - self.aspect_ratio) <= ASPECT_TOLERANCE,
                    "die aspect ratio %.3f (%.1f within %.2f)" % (ratio, self.aspect_ratio, ASPECT_TOLERANCE))
        if self.die_limit:
            self.result(die_width * die_height <= self.die_limit,
                        "die area %.1f um2 (at most %.0f)" % (die_width * die_height, self.die_limit))

        areas = collections.Counter()
        unplaced = []
        for name, component in self.design.components.items():
            master = self.master(name)
            if component["x"] is None:
                unplaced.append(name)
                continue
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                areas["macros"] += width * height
            elif component["master"].startswith("TAPCELL"):
                areas["taps"] += width * height
            elif not NOT_PLACED_CELLS.match(component["master"]):
                areas["cells"] += width * height
        if unplaced:
            self.report.miss("%d cells are not placed, %s first" % (len(unplaced), unplaced[0]))
        core_area = area_um2(self.core, self.units)
        utilization = 100.0 * sum(areas.values()) / core_area
        low, high = UTILIZATION_BAND_PCT[self.outline_name]
        self.report.line("area: cells %.1f, taps %.1f, macros %.1f um2, core %.1f um2 (fill and decaps left out)"
                         % (areas["cells"], areas["taps"], areas["macros"], core_area))
        self.result(low <= utilization <= high, "utilization %.1f%% (%g%% to %g%%)" % (utilization, low, high))

    def macros(self):
        left, bottom, right, top = self.core
        patch_cell = setting(self.settings, "patch_ram_cell")
        template_cell = setting(self.settings, "template_ram_cell")
        pattern = re.compile(setting(self.settings, "patch_ram_pattern"))
        # an outline that splits each bank over several macros names the parts, the pattern's third group
        parts = self.settings.get("patch_ram_halves", "").split() or [None]
        patches = {}
        templates = []
        for name, component in self.design.components.items():
            if component["master"] == patch_cell:
                match = pattern.search(name)
                if not match:
                    raise CannotRun("cannot tell the list of the patch RAM %s" % name)
                part = match.group(3) if parts != [None] else None
                patches[(int(match.group(1)), int(match.group(2)), part)] = name
            elif component["master"] == template_cell:
                templates.append(name)
        expected = PATCH_LISTS * PATCH_BANKS * len(parts)
        if len(patches) != expected or len(templates) != 2:
            raise CannotRun("expected %d patch RAMs and 2 template RAMs, found %d and %d"
                            % (expected, len(patches), len(templates)))

        misses = len(self.report.misses)
        boxes = {name: box_of(self.design, self.library, name) for name in list(patches.values()) + templates}
        tolerance = PLACE_TOLERANCE_UM * self.units
        axis_sum = self.mirror_sum(left + right, patches, boxes)
        self.axis = axis_sum / 2.0
        rows = []
        for (list_index, bank, part), name in sorted(patches.items()):
            box = boxes[name]
            orient = self.design.components[name]["orient"]
            half = "west" if box[2] <= self.axis else ("east" if box[0] >= self.axis else "centre")
            rows.append([name, orient, "%.3f" % self.um(box[0]), "%.3f" % self.um(box[1]), half])
            self.check_upright(name, orient)
            wanted = "west" if list_index == 0 else "east"
            if half != wanted:
                self.report.miss("%s lies in the %s, not the %s half" % (name, half, wanted))
            if abs(box[3] - top) > tolerance:
                self.report.miss("%s top edge at %.3f um, not flush with the core's north edge at %.3f um"
                                 % (name, self.um(box[3]), self.um(top)))
        for name in sorted(templates):
            box = boxes[name]
            orient = self.design.components[name]["orient"]
            rows.append([name, orient, "%.3f" % self.um(box[0]), "%.3f" % self.um(box[1]), "west edge"])
            self.check_upright(name, orient)
        self.report.table(["macro", "orient", "x um", "y um", "place"], rows)

        for bank in range(PATCH_BANKS):
            for part in parts:
                pair = [patches.get((list_index, bank, part)) for list_index in range(PATCH_LISTS)]
                which = "bank %d" % bank if part is None else "bank %d, %s half," % (bank, part)
                if None in pair:
                    raise CannotRun("patch RAM of %s missing in a list" % which)
                west, east = boxes[pair[0]], boxes[pair[1]]
                mirrored = abs((west[0] + east[2]) - axis_sum) <= tolerance
                flipped = {self.design.components[name]["orient"] for name in pair} == {"N", "FN"}
                if not (mirrored and flipped):
                    self.report.miss("patch RAMs of %s are not mirror images about x = %.3f um" % (which, self.um(self.axis)))

        template_boxes = [boxes[name] for name in templates]
        if min(box[0] for box in template_boxes) - left > tolerance:
            self.report.miss("no template RAM touches the core's west edge")
        if max(box[2] for box in template_boxes) >= min(boxes[name][0] for name in patches.values()):
            self.report.miss("a template RAM lies east of a patch RAM")

        for name, box in boxes.items():
            self.check_channel(name, box, boxes)
        if len(self.report.misses) == misses:
            self.report.line("ok   macro places: list 0 west, list 1 east and mirrored, flush north, templates at the west edge "
                             "(within %.1f um), pins facing a channel of at least %.0f um" % (PLACE_TOLERANCE_UM, CHANNEL_UM))

    def mirror_sum(self, core_sum, patches, boxes):
        # The lists' mirror line in DEF units, twice over: the core's centre line, the settings' axis,
        # or the centre of the span from the first patch RAM of list 0 to the strip east of list 1.
        if self.outline_name == "compact":
            return 2.0 * float(setting(self.settings, "list_mirror_axis")) * self.units
        if self.outline_name == "low":
            first = min(boxes[name][0] for key, name in patches.items() if key[0] == 0)
            return first + self.core[2] - float(setting(self.settings, "east_strip")) * self.units
        return core_sum

    def check_upright(self, name, orient):
        # N and FN keep the read data at the south end, toward the aligners
        if orient not in ("N", "FN"):
            self.report.miss("%s has orientation %s, not N or FN" % (name, orient))

    def check_channel(self, name, box, boxes):
        master = self.master(name)
        width = master["size"][0]
        xs = [rect[0] for pin in master["pins"].values() if pin["use"] != "POWER" and pin["use"] != "GROUND"
              for rect in pin["rects"]]
        if not xs:
            raise CannotRun("%s has no signal pins in its LEF" % name)
        side = "west" if max(xs) < width / 2 else "east"
        if self.design.components[name]["orient"] == "FN":
            side = "east" if side == "west" else "west"
        channel = int(round(CHANNEL_UM * self.units))
        if side == "west":
            strip = (box[0] - channel, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + channel, box[3])
        if strip[0] < self.core[0] or strip[2] > self.core[2]:
            self.report.miss("the pins of %s face the core edge" % name)
        for other, other_box in boxes.items():
            if other != name and overlap(strip, other_box):
                self.report.miss("the pins of %s face %s closer than %.0f um" % (name, other, CHANNEL_UM))

    def keep_outs(self):
        macros = [(name, box_of(self.design, self.library, name)) for name in self.design.components
                  if self.master(name)["class"].startswith("BLOCK")]
        closest = {}
        for name, component in self.design.components.items():
            if self.master(name)["class"].startswith("BLOCK") or component["x"] is None:
                continue
            box = box_of(self.design, self.library, name)
            for macro, macro_box in macros:
                distance = max(macro_box[0] - box[2], box[0] - macro_box[2], macro_box[1] - box[3], box[1] - macro_box[3])
                if distance < self.halo and (macro not in closest or distance < closest[macro][0]):
                    closest[macro] = (distance, name)
        halos = [name for name, _ in macros if self.design.components[name]["halo"]]
        for macro, (distance, name) in sorted(closest.items()):
            self.report.miss("%s lies %.3f um from %s, inside its keep-out of %.3f um"
                             % (name, self.um(distance), macro, self.um(self.halo)))
        if not closest:
            self.report.line("ok   keep-outs: no cell within %.3f um of any of the %d macros (%d carry a DEF halo)"
                             % (self.um(self.halo), len(macros), len(halos)))

    def pin_edges(self):
        left, bottom, right, top = self.design.die
        axis = self.axis
        tolerance = self.units
        counts = collections.Counter()
        wrong = []
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge = next((wanted for prefix, wanted in EDGES if name.startswith(prefix)), None)
            if edge is None:
                wrong.append("port %s has no edge rule" % name)
                continue
            if pin["x"] is None:
                wrong.append("port %s is not placed" % name)
                continue
            distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
            found = min(distances, key=distances.get)
            if distances[found] > tolerance or found != edge:
                wrong.append("port %s at (%.3f, %.3f) um is on the %s edge, not the %s"
                             % (name, self.um(pin["x"]), self.um(pin["y"]), found, edge))
            if name.startswith("pat0_") and pin["x"] >= axis or name.startswith("pat1_") and pin["x"] <= axis:
                wrong.append("port %s lies over the other list's half" % name)
            if any(layer_index(self.layers, layer) > self.top for layer in pin["layers"]):
                wrong.append("port %s is on %s, above %s" % (name, ",".join(sorted(pin["layers"])), TOP_LAYER))
            counts[edge] += 1
        self.report.line("ports by edge: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
        for text in wrong[:20]:
            self.report.miss(text)
        if len(wrong) > 20:
            self.report.miss("and %d more misplaced ports" % (len(wrong) - 20))

    def routing_layers(self):
        above = collections.Counter()
        for name, net in self.design.nets.items():
            layers = set(net["layers"])
            for via in net["vias"]:
                layers |= via_layers(self.design, self.library, via)
            for layer in layers:
                if layer in self.above:
                    above[name] += 1
        for name in self.design.special_layers:
            layers = set(self.design.special_layers[name])
            for via in self.design.special_vias[name]:
                layers |= via_layers(self.design, self.library, via)
            for layer in layers:
                if layer in self.above:
                    above[name] += 1
        for name in sorted(above)[:20]:
            self.report.miss("net %s has wires or vias above %s" % (name, TOP_LAYER))
        if len(above) > 20:
            self.report.miss("and %d more nets above %s" % (len(above) - 20, TOP_LAYER))
        routed = sum(1 for net in self.design.nets.values() if net["layers"])
        if not above:
            self.report.line("ok   routing layers: %d routed signal nets and %d supply nets, none above %s"
                             % (routed, len(self.design.special_layers), TOP_LAYER))

    def spares(self):
        settings = spare_settings(self.arguments.settings[0], self.outline_name)
        self.wiring = Connectivity(self.design, self.library)
        groups = spare_groups(self.design, settings["prefix"])
        self.spare_names = {name for names in groups.values() for name in names}
        used = used_spares(self.arguments.used) if self.arguments.used else set()
        self.used_spares = used
        unknown = sorted(used - self.spare_names)
        if unknown:
            raise CannotRun("the revision's mapping names %s, which is no spare of the layout" % unknown[0])
        if used:
            self.report.line("used by the revision (%s): %d spares, %s" % (self.arguments.used, len(used), ", ".join(sorted(used))))
        planned = list(settings["groups"]) + ["cover%d" % index for index in range(1, settings["further"] + 1)]
        larger = [name for name in planned if name in settings["larger"]]
        self.result(len(groups) == len(planned), "spare groups: %d placed, %d set (%d named, %d of them larger, and %d further)"
                    % (len(groups), len(planned), len(settings["groups"]), len(larger), settings["further"]))
        for name in settings["groups"]:
            if name not in groups:
                self.report.miss("the spare group %s is missing" % name)

        # each kind of group holds its own mix
        small_mix = group_mix(settings, "")
        larger_mix = group_mix(settings, larger[0]) if larger else small_mix
        wanted = collections.Counter()
        for name in planned:
            wanted.update(group_mix(settings, name))
        counts = collections.Counter(self.design.components[name]["master"] for name in self.spare_names)
        rows = []
        for cell in sorted(set(wanted) | set(counts)):
            rows.append([cell, small_mix[cell], larger_mix[cell], counts[cell], wanted[cell]])
            if counts[cell] != wanted[cell]:
                self.report.miss("spare %s: %d placed, %d set (%d in each of %d groups and %d in each of %d larger)"
                                 % (cell, counts[cell], wanted[cell], small_mix[cell], len(planned) - len(larger),
                                    larger_mix[cell], len(larger)))
        self.report.table(["spare cell", "a group", "a larger group", "placed", "set"], rows)
        uneven = [group for group, names in groups.items()
                  if collections.Counter(self.design.components[name]["master"] for name in names) != group_mix(settings, group)]
        for group in uneven[:5]:
            self.report.miss("the spare group %s does not hold the cells that the settings give a%s group"
                             % (group, " larger" if group in settings["larger"] else ""))

        # the two larger groups: enough cells, and flops on the clock of their registers
        for group, clock in sorted(LARGER_GROUP_CLOCKS.items()):
            if group not in settings["larger"]:
                self.report.miss("the settings give the spare group %s no extra cells" % group)
            names = groups.get(group)
            if not names:
                if group not in settings["groups"]:
                    self.report.miss("the spare group %s is missing" % group)
                continue
            held = collections.Counter(self.design.components[name]["master"] for name in names)
            flops = [name for name in names if SCAN_FLOP.match(self.design.components[name]["master"])]
            misses = len(self.report.misses)
            for cell, least in sorted(LARGER_GROUP_LEAST.items()):
                if held[cell] < least:
                    self.report.miss("the spare group %s holds %d %s, fewer than %d" % (group, held[cell], cell, least))
            for name in flops:
                if self.wiring.clock_of(name) != clock:
                    self.report.miss("the spare %s is clocked from %s, not %s as its group's registers"
                                     % (name, self.wiring.clock_of(name), clock))
            if len(self.report.misses) == misses:
                self.report.line("ok   spare group %s: %s, its %d flops on %s"
                                 % (group, ", ".join("%d %s" % (held[cell], cell) for cell in sorted(LARGER_GROUP_LEAST)),
                                    len(flops), clock))

        # every input on its own group's tie, the flop's clock from a clock port, every output open
        wrong = []
        for group, names in groups.items():
            ties = [name for name in names if self.design.components[name]["master"] == settings["tie"]]
            tie_nets = {self.wiring.net_of.get((name, pin)) for name in ties for pin in self.wiring.outputs(name)}
            for name in names:
                for pin in self.wiring.inputs(name):
                    net = self.wiring.net_of.get((name, pin))
                    if name in used and pin != "CLK":
                        continue
                    if pin == "CLK":
                        if self.wiring.clock_of(name) not in ("clk", "ring_clk"):
                            wrong.append("the spare %s is clocked from %s, not a clock port" % (name, self.wiring.clock_of(name)))
                    elif net is None or net not in tie_nets:
                        wrong.append("%s/%s is on %s, not on its group's tie" % (name, pin, net))
                if name in ties or name in used:
                    continue
                for pin in self.wiring.outputs(name):
                    net = self.wiring.net_of.get((name, pin))
                    if net is not None and (self.wiring.loads.get(net) or self.design.nets[net]["ports"]):
                        wrong.append("the spare %s drives %s" % (name, net))
        for text in wrong[:10]:
            self.report.miss(text)
        if len(wrong) > 10:
            self.report.miss("and %d more spare pins not as set" % (len(wrong) - 10))

        # distance from each register's centre to the centre of its nearest group
        centres = {}
        for group, names in groups.items():
            boxes = [box_of(self.design, self.library, name) for name in names]
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)
        if not centres:
            self.report.miss("no spare group to measure the registers' distance from")
            return
        worst = (0.0, None, None)
        far = []
        for name, component in self.design.components.items():
            if not SCAN_FLOP.match(component["master"]) or name in self.spare_names:
                continue
            box = box_of(self.design, self.library, name)
            x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
            group = min(centres, key=lambda group: math.hypot(x - centres[group][0], y - centres[group][1]))
            distance = self.um(math.hypot(x - centres[group][0], y - centres[group][1]))
            if distance > worst[0]:
                worst = (distance, name, group)
            if distance > settings["distance"]:
                far.append((distance, name, group))
        for distance, name, group in sorted(far, reverse=True)[:5]:
            self.report.miss("register %s lies %.1f um from its nearest spare group (%s), more than %.1f um"
                             % (name, distance, group, settings["distance"]))
        if len(far) > 5:
            self.report.miss("and %d more registers farther than %.1f um from every spare group" % (len(far) - 5, settings["distance"]))
        self.report.line("greatest distance from a register to its nearest spare group %.1f um (%s, group %s), limit %.1f um"
                         % (worst[0], worst[1], worst[2], settings["distance"]))
        if used:
            self.unused_reach(settings, used)

    def unused_reach(self, settings, used):
        """What the spares that a revision left unused still reach: for each cell, the greatest distance
        from a register to the nearest unused spare of that cell, against the plan's distance."""
        spares = collections.defaultdict(list)
        for name in self.spare_names - used:
            master = self.design.components[name]["master"]
            if master == settings["tie"]:
                continue
            box = box_of(self.design, self.library, name)
            spares[master].append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
        registers = []
        for name, component in self.design.components.items():
            if SCAN_FLOP.match(component["master"]) and name not in self.spare_names:
                box = box_of(self.design, self.library, name)
                registers.append((name, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
        rows = []
        for master in sorted(set(settings["cells"])):
            places = spares.get(master, [])
            if not places:
                rows.append([master, 0, "none left", ""])
                continue
            worst = max((min(math.hypot(x - px, y - py) for px, py in places), name) for name, x, y in registers)
            rows.append([master, len(places), "%.1f" % self.um(worst[0]), worst[1]])
        self.report.line("after the revision, the nearest unused spare of each cell, from the farthest register "
                         "(the plan's %.1f um holds for the groups, not for each cell once some are used):" % settings["distance"])
        self.report.table(["spare cell", "unused", "greatest distance um", "register"], rows)

    def scan_chains(self):
        chains = read_chains(self.arguments.chains)

        listed = collections.Counter(name for chain in chains.values() for _, name in chain)
        # a spare flop that a revision uses belongs on the chains only where the revision stitches it
        flops = {name for name, component in self.design.components.items()
                 if SCAN_FLOP.match(component["master"])
                 and (name not in self.spare_names or (name in self.used_spares and name in listed))}
        twice = [name for name, count in listed.items() if count > 1]
        missing = sorted(flops - set(listed))
        unknown = sorted(set(listed) - flops)
        if twice:
            self.report.miss("%d flops are listed twice, %s first" % (len(twice), twice[0]))
        if missing:
            self.report.miss("%d scan flops are on no chain, %s first" % (len(missing), missing[0]))
        if unknown:
            self.report.miss("%d listed flops are not scan flops of the DEF, %s first" % (len(unknown), unknown[0]))
        if sorted(chains) != list(range(CHAINS)):
            self.report.miss("chains %s listed, expected 0 to %d" % (",".join(str(chain) for chain in sorted(chains)), CHAINS - 1))

        rows = []
        for chain in sorted(chains):
            entries = chains[chain]
            wanted = CHAIN_CLOCKS.get(chain, DEFAULT_CLOCK)
            clocks = collections.Counter()
            broken = 0
            inversions = 0
            previous = ("port", "scan_in[%d]" % chain)
            for position, (clock, name) in enumerate(entries):
                if clock != wanted:
                    self.report.miss("chain %d lists %s on %s, not %s" % (chain, name, clock, wanted))
                if name not in flops:
                    continue
                clocks[self.wiring.clock_of(name)] += 1
                source, count = self.source(self.wiring.net_of.get((name, "SI")))
                inversions += count
                if source != previous:
                    broken += 1
                    if broken <= 3:
                        self.report.miss("chain %d position %d: %s/SI comes from %s, not %s"
                                         % (chain, position, name, describe(source), describe(previous)))
                previous = ("flop", name)
                inversions += 1
            source, count = self.source(self.design.pins.get("scan_out[%d]" % chain, {}).get("net"))
            inversions += count
            if source != previous:
                broken += 1
                self.report.miss("chain %d: scan_out[%d] comes from %s, not %s" % (chain, chain, describe(source), describe(previous)))
            domains = sorted(clocks)
            if domains != [wanted]:
                self.report.miss("chain %d holds flops clocked from %s, not only %s" % (chain, ", ".join(domains) or "nothing", wanted))
            if len(entries) > CHAIN_LIMIT:
                self.report.miss("chain %d has %d flops, more than %d" % (chain, len(entries), CHAIN_LIMIT))
            rows.append([chain, "/".join(domains), len(entries), "odd" if inversions % 2 else "even", "broken" if broken else "connected"])
        self.report.table(["chain", "clock", "flops", "inversions", "path"], rows)
        self.report.line("scan flops %d, listed %d" % (len(flops), sum(listed.values())))

    def source(self, net):
        """What drives a scan input, through buffers and inverters, and the inversions on the way."""
        wiring = self.wiring
        inversions = 0
        for _ in range(64):
            if net is None or net not in self.design.nets:
                return ("nothing", str(net)), inversions
            port = wiring.input_port(net)
            if port and net not in wiring.driver:
                return ("port", port), inversions
            if net not in wiring.driver:
                return ("nothing", net), inversions
            component, _ = wiring.driver[net]
            master = wiring.master(component)
            if SCAN_FLOP.match(master):
                return ("flop", component), inversions
            inputs = wiring.inputs(component)
            if len(inputs) != 1 or not re.match(r"^(BUF|INV|HB)", master):
                return ("cell", "%s (%s)" % (component, master)), inversions
            if master.startswith("INV"):
                inversions += 1
            net = wiring.net_of.get((component, inputs[0]))
        raise CannotRun("a buffer chain longer than 64 cells ends at %s" % net)


def describe(source):
    kind, name = source
    return "%s %s" % (kind, name)


def read_chains(path):
    chains = collections.defaultdict(list)
    with open_text(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise CannotRun("%s does not start with the header 'chain position clock instance'" % path)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CannotRun("%s line %d cannot be read: %r" % (path, number, line.strip()[:80]))
            chain, position = int(fields[0]), int(fields[1])
            if position != len(chains[chain]):
                raise CannotRun("%s line %d: chain %d position %d out of order" % (path, number, chain, position))
            chains[chain].append((fields[2], fields[3].replace("\\", "")))
    if not chains:
        raise CannotRun("%s lists no chain" % path)
    return dict(chains)


def used_spares(path):
    """Spare instances that a revision's mapping rewires (its first column)."""
    names = set()
    with open(need_file(path)) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name = line.split("\t")[0]
            if name.startswith("spare_"):
                names.add(name)
    if not names:
        raise CannotRun("%s names no spare" % path)
    return names


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area_um2(box, units):
    return (box[2] - box[0]) * (box[3] - box[1]) / float(units * units)


def check(arguments, report):
    checker = Checker(arguments, report)
    report.line("design %s" % arguments.def_file)
    checker.settings_check()
    checker.outline()
    checker.macros()
    checker.keep_outs()
    checker.pin_edges()
    checker.routing_layers()
    report.line("spare cells, settings %s" % arguments.settings)
    checker.spares()
    report.line("scan chains %s" % arguments.chains)
    checker.scan_chains()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--chains", default="build/pnr/scan_chains.tsv", help="the flow's scan chain list")
    parser.add_argument("--settings", action="append", help="the flow's settings, and files that change them (flow/settings.tcl alone if none is given)")
    parser.add_argument("--outline", choices=sorted(ASPECT_RATIO), default="base")
    parser.add_argument("--design", default="design.json", help="the design file, which names the macros")
    parser.add_argument("--report", default="build/checks/floorplan.txt")
    parser.add_argument("--used", help="a metal revision's spare mapping, whose spares are exempt from the tie and open rules")
    arguments = parser.parse_args()
    arguments.settings = arguments.settings or ["flow/settings.tcl"]
    return run("floorplan", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
