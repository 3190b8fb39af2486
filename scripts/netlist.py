import re

from checklib import CannotRun, open_text

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
                "parameter", "localparam", "defparam", "specify", "endspecify"}


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    """Modules of a structural netlist: name to its ports and its instances (cell, name, pins)."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise CannotRun("%s: expected 'module', found %r" % (path, tokens[position]))
        name = strip_name(tokens[position + 1])
        end = tokens.index("endmodule", position)
        body = tokens[position + 2:end]
        modules[name] = parse_module(path, name, body)
        position = end + 1
    if not modules:
        raise CannotRun("%s holds no module" % path)
    return modules


def statements(body):
    statement = []
    depth = 0
    for token in body:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_module(path, module, body):
    ports = {}
    instances = []
    for number, statement in enumerate(statements(body)):
        if number == 0:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = abs(high - low) + 1
                ports_range = (high, low)
                rest = rest[close + 1:]
            else:
                ports_range = None
            for token in rest:
                if token != ",":
                    ports[strip_name(token)] = (keyword, width, ports_range)
            continue
        if keyword in DECLARATIONS:
            continue
        cell = strip_name(keyword)
        rest = statement[1:]
        if rest and rest[0] == "#":
            raise CannotRun("%s: parameters on instance of %s in %s are not expected in a netlist" % (path, cell, module))
        if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
            raise CannotRun("%s: cannot read the statement %r in %s" % (path, " ".join(statement[:8]), module))
        name = strip_name(rest[0])
        pins = {}
        inner = rest[2:-1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != ".":
                raise CannotRun("%s: instance %s connects by order, which is not read" % (path, name))
            pin = strip_name(inner[index + 1])
            if inner[index + 2] != "(":
                raise CannotRun("%s: cannot read pin %s of %s" % (path, pin, name))
            depth = 1
            end = index + 3
            while depth:
                if inner[end] == "(":
                    depth += 1
                elif inner[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = " ".join(inner[index + 3:end - 1])
            index = end
        instances.append((cell, name, pins))
    return {"ports": ports, "instances": instances}


def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun("expected one top module, found %s" % ", ".join(sorted(tops)))
    return tops[0]


def flat_cells(modules, top):
    """(cell, hierarchical name) of every leaf instance under top."""
    found = []

    def walk(module, prefix):
        for cell, name, _ in modules[module]["instances"]:
            if cell in modules:
                walk(cell, prefix + name + "/")
            else:
                found.append((cell, prefix + name))

    walk(top, "")
    return found


def read_def_components(path):
    """(master, name) of every component of a DEF file."""
    found = []
    expected = None
    with open_text(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    inside = True
                    expected = int(match.group(1))
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise CannotRun("%s: cannot read the component line %r" % (path, statement.strip()[:80]))
                found.append((words[2], words[1]))
                statement = ""
    if expected is None:
        raise CannotRun("%s has no COMPONENTS section" % path)
    if len(found) != expected:
        raise CannotRun("%s: COMPONENTS announces %d, %d were read" % (path, expected, len(found)))
    return found
