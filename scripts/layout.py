import os
import re

from checklib import CannotRun, open_text

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
             "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
ROUTING_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def platform_lefs(macros):
    lefs = [os.path.join(PLATFORM, name) for name in LEF_FILES]
    return lefs + [os.path.join(PLATFORM, "lef", macro + ".lef") for macro in macros]


class Library:
    """Layers, vias and cell masters of LEF files."""

    def __init__(self):
        self.layers = []
        self.vias = {}
        self.masters = {}
        self.sites = {}

    def read(self, path):
        with open_text(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                kind = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    index += 1
                if name not in [layer for layer, _ in self.layers]:
                    self.layers.append((name, kind))
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers = set()
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["LAYER"]:
                        layers.add(inner[1])
                    index += 1
                self.vias[name] = layers
            elif words[0] == "SITE" and len(words) == 2:
                name = words[1]
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["SIZE"]:
                        self.sites[name] = (float(inner[1]), float(inner[3]))
                    index += 1
            elif words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._macro(words[1], lines, index)

    def _macro(self, name, lines, index):
        master = {"class": None, "size": None, "pins": {}}
        pin = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if words[0] == "CLASS" and pin is None and master["class"] is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": None, "rects": []}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                master["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
        if master["size"] is None:
            raise CannotRun("LEF macro %s has no SIZE" % name)
        self.masters[name] = master
        return index

    def routing_layers(self):
        return [name for name, kind in self.layers if kind == "ROUTING"]


def read_library(macros, paths=None):
    library = Library()
    for path in paths or platform_lefs(macros):
        library.read(path)
    return library


def unescape(name):
    return name.replace("\\", "")


def statements(handle, first_words):
    """Token lists of the statements of a DEF section, up to its END line."""
    tokens = []
    for line in handle:
        words = line.split()
        if not tokens and words[:1] == ["END"]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
        elif tokens and tokens[-1].endswith(";") and tokens[0] == "-":
            tokens[-1] = tokens[-1][:-1]
            tokens.append(";")
            yield tokens
            tokens = []
    raise CannotRun("the DEF ends inside a %s section" % first_words)


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.special_vias = {}
        self.vias = {}
        self.blockages = []
        self.sections = set()

    def core(self):
        if not self.rows:
            raise CannotRun("the DEF has no rows")
        return (min(row["x"] for row in self.rows), min(row["y"] for row in self.rows),
                max(row["x1"] for row in self.rows), max(row["y1"] for row in self.rows))


def read_def(path, library):
    design = Design()
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CannotRun("cannot read the die area %r" % line.strip())
                design.die = tuple(numbers)
            elif keyword == "ROW":
                if words[2] not in library.sites:
                    raise CannotRun("the row site %s is in no LEF" % words[2])
                site = library.sites[words[2]][1]
                x, y = int(words[3]), int(words[4])
                count_x, count_y, step_x = int(words[7]), int(words[9]), int(words[11])
                width = step_x * count_x
                design.rows.append({"x": x, "y": y, "x1": x + width,
                                    "y1": y + int(round(site * (design.units or 1000))) * count_y})
            elif keyword == "VIAS":
                design.sections.add("VIAS")
                for tokens in statements(handle, "VIAS"):
                    layers = set()
                    for position, token in enumerate(tokens):
                        if token == "RECT" or token == "POLYGON":
                            layers.add(tokens[position + 1])
                        if token == "LAYERS":
                            layers.update(tokens[position + 1:position + 4])
                    design.vias[tokens[1]] = layers
            elif keyword == "COMPONENTS":
                design.sections.add("COMPONENTS")
                for tokens in statements(handle, "COMPONENTS"):
                    read_component(design, tokens)
            elif keyword == "PINS":
                design.sections.add("PINS")
                for tokens in statements(handle, "PINS"):
                    read_pin(design, tokens)
            elif keyword == "BLOCKAGES":
                for tokens in statements(handle, "BLOCKAGES"):
                    if "PLACEMENT" in tokens and "RECT" in tokens:
                        at = tokens.index("RECT")
                        design.blockages.append(tuple(int(tokens[at + offset]) for offset in (2, 3, 6, 7)))
            elif keyword == "SPECIALNETS":
                design.sections.add("SPECIALNETS")
                for tokens in statements(handle, "SPECIALNETS"):
                    name = unescape(tokens[1])
                    layers, vias = routing_of(tokens, library, design)
                    design.special_layers.setdefault(name, set()).update(layers)
                    design.special_vias.setdefault(name, set()).update(vias)
            elif keyword == "NETS":
                design.sections.add("NETS")
                for tokens in statements(handle, "NETS"):
                    read_net(design, tokens, library)
    for needed in ("COMPONENTS", "PINS"):
        if needed not in design.sections:
            raise CannotRun("%s has no %s section" % (path, needed))
    if "NETS" not in design.sections:
        raise CannotRun("%s has no NETS section" % path)
    if design.die is None or design.units is None:
        raise CannotRun("%s has no DIEAREA or UNITS" % path)
    return design


def read_component(design, tokens):
    if tokens[0] != "-" or len(tokens) < 4:
        raise CannotRun("cannot read the component %r" % " ".join(tokens[:8]))
    component = {"master": tokens[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
    for position, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "FIRM") and tokens[position + 1] == "(":
            component["status"] = token
            component["x"] = int(tokens[position + 2])
            component["y"] = int(tokens[position + 3])
            component["orient"] = tokens[position + 5]
        elif token == "HALO":
            offset = position + 1
            if tokens[offset] == "SOFT":
                offset += 1
            component["halo"] = tuple(int(value) for value in tokens[offset:offset + 4])
    design.components[unescape(tokens[1])] = component


def read_pin(design, tokens):
    pin = {"net": None, "direction": None, "use": None, "layers": set(), "x": None, "y": None, "status": None}
    for position, token in enumerate(tokens):
        if token == "NET":
            pin["net"] = unescape(tokens[position + 1])
        elif token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
        elif token == "USE":
            pin["use"] = tokens[position + 1]
        elif token == "LAYER":
            pin["layers"].add(tokens[position + 1])
        elif token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(" and pin["x"] is None:
            pin["status"] = token
            pin["x"] = int(tokens[position + 2])
            pin["y"] = int(tokens[position + 3])
    design.pins[unescape(tokens[1])] = pin


def routing_of(tokens, library, design):
    layers = set()
    vias = set()
    routing = False
    known_layers = set(library.routing_layers()) | {name for name, _ in library.layers}
    for position, token in enumerate(tokens):
        if token in ROUTING_KEYWORDS:
            routing = True
            if position + 1 < len(tokens) and tokens[position + 1] in known_layers:
                layers.add(tokens[position + 1])
            continue
        if token in ("RECT", "POLYGON") and position + 1 < len(tokens) and tokens[position + 1] in known_layers:
            layers.add(tokens[position + 1])
            continue
        if routing and (token in design.vias or token in library.vias):
            vias.add(token)
    return layers, vias


def read_net(design, tokens, library):
    name = unescape(tokens[1])
    connections = []
    ports = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        first, second = tokens[position + 1], tokens[position + 2]
        if tokens[position + 3] != ")":
            raise CannotRun("cannot read the connections of net %s" % name)
        if first == "PIN":
            ports.append(unescape(second))
        elif first != "*":
            connections.append((unescape(first), second))
        position += 4
    layers, vias = routing_of(tokens[position:], library, design)
    use = None
    if "USE" in tokens[position:]:
        use = tokens[tokens.index("USE", position) + 1]
    design.nets[name] = {"connections": connections, "ports": ports, "layers": layers, "vias": vias, "use": use}


def via_layers(design, library, via):
    if via in design.vias:
        return design.vias[via]
    if via in library.vias:
        return library.vias[via]
    raise CannotRun("unknown via %s" % via)


def box_of(design, library, name):
    component = design.components[name]
    width, height = library.masters[component["master"]]["size"]
    width = int(round(width * design.units))
    height = int(round(height * design.units))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Connectivity:
    """Pin to net, net drivers and net loads of a DEF, with pin directions from the LEF."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for name, net in design.nets.items():
            loads = []
            for component, pin in net["connections"]:
                self.net_of[(component, pin)] = name
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[name] = (component, pin)
                else:
                    loads.append((component, pin))
            self.loads[name] = loads

    def master(self, component):
        return self.design.components[component]["master"]

    def direction(self, component, pin):
        master = self.library.masters.get(self.master(component))
        if master is None:
            raise CannotRun("cell %s of %s is in no LEF" % (self.master(component), component))
        return master["pins"].get(pin, {}).get("direction")

    def inputs(self, component):
        master = self.library.masters[self.master(component)]
        return [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def outputs(self, component):
        master = self.library.masters[self.master(component)]
        return [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]

    def input_port(self, net):
        for port in self.design.nets[net]["ports"]:
            if self.design.pins[port]["direction"] == "INPUT":
                return port
        return None

    def clock_of(self, component, pin="CLK", depth=64):
        """The clock port that reaches a clock pin through buffers, inverters and clock gates."""
        net = self.net_of.get((component, pin))
        for _ in range(depth):
            if net is None:
                return "none"
            port = self.input_port(net)
            if port and net not in self.driver:
                return port
            if net not in self.driver:
                return "none"
            driver, _ = self.driver[net]
            master = self.master(driver)
            if master.startswith("ICG"):
                net = self.net_of.get((driver, "CLK"))
                continue
            inputs = self.inputs(driver)
            if len(inputs) != 1:
                return "logic"
            net = self.net_of.get((driver, inputs[0]))
        raise CannotRun("the clock of %s passes more than %d cells" % (component, depth))
