#!/usr/bin/env python3
"""Per-stage slack table, port register clocks, clone report and template copy timing of a placed or routed DEF."""

import argparse
import collections
import os
import re
import subprocess
import sys

from checklib import CANNOT_RUN, CannotRun, need_file, open_text, run
from layout import Connectivity, box_of, read_def, read_library

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["S%d" % stage for stage in range(9)]
OPENROAD_SECONDS = 1800
SEQUENTIAL = re.compile(r"^(SDFH|DFF)")
EXCLUDED_PORTS = re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)(\[|$)")
LANE_GROUPS = [(re.compile(r"^read_list\[(\d)\]\.interp_lane\[(\d+)\]\."), "list {0} lane {1}"),
               (re.compile(r"^sad\.lanes\[(\d+)\]\."), "sum lane {0}")]
COPY_MARKER = re.compile(r"_(copy|clone|split)\d*$")


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_table(path, columns):
    rows = []
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise CannotRun("%s has the columns %s, not %s" % (path, header, columns))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise CannotRun("%s line %d cannot be read" % (path, number))
            rows.append(fields)
    return rows


def slack(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun("%s holds the slack %r" % (path, text))


def register_name(pin):
    return pin.rsplit("/", 1)[0]


def bit_key(instance):
    """(register stem, bit) of a flop, with the synthesis suffix and any copy marker removed."""
    name = re.sub(r"\$_.*$", "", instance)
    name = COPY_MARKER.sub("", name)
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    stem = COPY_MARKER.sub("", match.group(1))
    return stem, match.group(2)


class Context:
    def __init__(self, arguments):
        self.arguments = arguments
        self.out = os.path.abspath(arguments.out)
        self._design = None

    def run_openroad(self):
        need_file(self.arguments.def_file)
        parasitics = self.arguments.parasitics
        if parasitics not in ("placement", "extract"):
            parasitics = os.path.abspath(need_file(parasitics))
        os.makedirs(self.out, exist_ok=True)
        done = os.path.join(self.out, "done")
        if os.path.exists(done):
            os.remove(done)
        environment = dict(os.environ, CHECK_DEF=os.path.abspath(self.arguments.def_file), CHECK_OUT=self.out,
                           CHECK_SDC=os.path.abspath(need_file(self.arguments.sdc)), CHECK_PARASITICS=parasitics,
                           CHECK_PROPAGATED="1" if self.arguments.propagated else "0")
        log = os.path.join(self.out, "openroad.log")
        try:
            with open(log, "w") as handle:
                process = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(self.arguments.threads),
                                          os.path.join(ROOT, "scripts", "placed_timing.tcl")],
                                         cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                         timeout=OPENROAD_SECONDS)
        except FileNotFoundError:
            raise CannotRun("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun("openroad ran past %d s, see %s" % (OPENROAD_SECONDS, log))
        if process.returncode != 0 or not os.path.exists(done):
            raise CannotRun("openroad stopped with %d, see %s" % (process.returncode, log))
        with open(done) as handle:
            self.analysis = handle.read().strip()

    def design(self):
        if self._design is None:
            self.library = read_library()
            self._design = read_def(self.arguments.def_file, self.library)
            self.wiring = Connectivity(self._design, self.library)
        return self._design

    def centre(self, instance):
        box = box_of(self._design, self.library, instance)
        units = float(self._design.units)
        return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)

    def registers(self):
        path = os.path.join(self.out, "registers.tsv")
        return {row[0]: (row[1], slack(row[2], path), slack(row[3], path))
                for row in read_table(path, ["instance", "cell", "output_slack_ps", "clock_arrival_ps"])}


def stage_table(context, report):
    patterns = []
    with open_text(context.arguments.stage_map) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise CannotRun("%s line %d cannot be read" % (context.arguments.stage_map, number))
            patterns.append((glob_regex(fields[0]), fields[1]))
    path = os.path.join(context.out, "endpoints.tsv")
    endpoints = read_table(path, ["pin", "slack_ps"])
    if not endpoints:
        raise CannotRun("%s lists no endpoint" % path)

    worst = {}
    counts = collections.Counter()
    untimed = collections.Counter()
    unmapped = []
    for pin, text in endpoints:
        value = slack(text, path)
        group = next((group for pattern, group in patterns if pattern.match(pin)), None)
        if group is None:
            unmapped.append(pin)
            continue
        counts[group] += 1
        if value is None:
            untimed[group] += 1
        elif group not in worst or value < worst[group][0]:
            worst[group] = (value, pin)

    report.line("design %s, %s, slow corner, functional mode" % (context.arguments.def_file, context.analysis))
    report.line("worst setup slack at the endpoints of each stage (register data pins, macro inputs, clock gate enables)")
    rows = []
    for group in STAGES + sorted(set(counts) - set(STAGES)):
        if group in worst:
            rows.append([group, counts[group], untimed[group], "%.1f" % worst[group][0], worst[group][1]])
        else:
            rows.append([group, counts[group], untimed[group], "none", ""])
        if group == STAGES[-1]:
            rows.append(["", "", "", "", ""])
    report.table(["stage", "endpoints", "untimed", "slack ps", "worst endpoint"], rows)
    for group in STAGES:
        if group not in worst:
            report.miss("stage %s has no timed endpoint" % group)
        elif worst[group][0] <= 0:
            report.miss("stage %s has negative slack %.1f ps at %s" % (group, worst[group][0], worst[group][1]))
    if unmapped:
        report.miss("%d endpoints match no pattern of %s, for example %s"
                    % (len(unmapped), context.arguments.stage_map, ", ".join(unmapped[:3])))


def port_registers(context):
    design = context.design()
    wiring = context.wiring
    found = collections.defaultdict(set)
    for port, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or EXCLUDED_PORTS.match(port):
            continue
        interface = re.match(r"^(ring_in|ring_out|[a-z]+\d?)_", port)
        interface = interface.group(1) if interface else port
        net = pin["net"]
        if pin["direction"] == "INPUT":
            pending, seen = [net], set()
            while pending:
                net = pending.pop()
                if net in seen or net not in design.nets:
                    continue
                seen.add(net)
                for component, load in wiring.loads[net]:
                    master = wiring.master(component)
                    if SEQUENTIAL.match(master):
                        if load == "D":
                            found[interface].add(component)
                    elif not master.startswith("ICG") and not master.startswith("fake"):
                        pending += [wiring.net_of[(component, output)] for output in wiring.outputs(component)
                                    if (component, output) in wiring.net_of]
        else:
            pending, seen = [net], set()
            while pending:
                net = pending.pop()
                if net in seen or net not in wiring.driver:
                    continue
                seen.add(net)
                component, _ = wiring.driver[net]
                master = wiring.master(component)
                if SEQUENTIAL.match(master):
                    found[interface].add(component)
                elif not master.startswith("ICG") and not master.startswith("fake"):
                    pending += [wiring.net_of[(component, pin_name)] for pin_name in wiring.inputs(component)
                                if (component, pin_name) in wiring.net_of]
    return found


def port_clocks(context, report):
    registers = context.registers()
    found = port_registers(context)
    if not found:
        raise CannotRun("no port register found")
    report.line("design %s, %s" % (context.arguments.def_file, context.analysis))
    report.line("clock arrival at the clock pins of the registers that ports feed or that drive ports, in ps")
    rows = []
    by_clock = collections.defaultdict(list)
    for interface in sorted(found):
        arrivals = collections.defaultdict(list)
        for register in found[interface]:
            if register not in registers:
                raise CannotRun("no timing for the port register %s" % register)
            arrival = registers[register][2]
            if arrival is None:
                raise CannotRun("no clock arrival at %s" % register)
            clock = context.wiring.clock_of(register)
            arrivals[clock].append(arrival)
            by_clock[clock].append(arrival)
        for clock, values in sorted(arrivals.items()):
            rows.append([interface, clock, len(values), "%.1f" % min(values), "%.1f" % (sum(values) / len(values)),
                         "%.1f" % max(values), "%.1f" % (max(values) - min(values))])
    report.table(["ports", "clock", "registers", "min", "mean", "max", "skew"], rows)
    for clock, values in sorted(by_clock.items()):
        mean = sum(values) / len(values)
        report.line("%s: %d port registers, insertion %.1f to %.1f ps, mean %.1f, largest distance from the mean %.1f ps"
                    % (clock, len(values), min(values), max(values), mean, max(abs(value - mean) for value in values)))
    if not context.arguments.propagated:
        report.line("clocks are ideal here, so every arrival is zero; the tree's insertion and skew show after it is built")
    report.line("the bound on these registers is judged by sign-off (check clocks)")


def lane_group(instance):
    for pattern, label in LANE_GROUPS:
        match = pattern.match(instance)
        if match:
            return label.format(*match.groups())
    return None


def clone_report(context, report):
    design = context.design()
    wiring = context.wiring
    registers = context.registers()
    sys.setrecursionlimit(20000)
    memo = {}

    def reach(net):
        """Lane groups and the box of their registers that a net reaches through logic."""
        if net in memo:
            return memo[net]
        memo[net] = (frozenset(), None)
        groups = set()
        box = None
        for component, pin in wiring.loads.get(net, []):
            master = wiring.master(component)
            if SEQUENTIAL.match(master):
                group = lane_group(component) if pin == "D" else None
                if group:
                    groups.add(group)
                    x, y = context.centre(component)
                    box = merge(box, (x, y, x, y))
            elif not master.startswith("ICG") and not master.startswith("fake"):
                for output in wiring.outputs(component):
                    if (component, output) in wiring.net_of:
                        more, more_box = reach(wiring.net_of[(component, output)])
                        groups |= more
                        box = merge(box, more_box)
        memo[net] = (frozenset(groups), box)
        return memo[net]

    bits = collections.defaultdict(list)
    for name, component in design.components.items():
        if not SEQUENTIAL.match(component["master"]):
            continue
        net = wiring.net_of.get((name, "QN"))
        if net is None:
            continue
        groups, box = reach(net)
        if len(groups) < 2:
            continue
        if name not in registers:
            raise CannotRun("no timing for the register %s" % name)
        loads = len(wiring.loads[net]) + len(design.nets[net]["ports"])
        bits[bit_key(name)].append((name, loads, len(groups), box, registers[name][1]))

    detail = os.path.join(context.out, "clones.tsv")
    with open(detail, "w") as handle:
        handle.write("register\tbit\tcopy\tfanout\tlane_groups\tbox_width_um\tbox_height_um\toutput_slack_ps\n")
        for (stem, bit), copies in sorted(bits.items()):
            for name, loads, groups, box, value in copies:
                handle.write("%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%s\n" % (stem, bit, name, loads, groups, box[2] - box[0],
                                                                         box[3] - box[1], "none" if value is None else "%.1f" % value))

    stems = collections.defaultdict(list)
    for (stem, bit), copies in bits.items():
        stems[stem].append(copies)
    report.line("design %s, %s" % (context.arguments.def_file, context.analysis))
    report.line("registers whose loads reach registers of more than one lane group (one lane of one list, or one lane of the sum);")
    report.line("copies share the register's name apart from a _copyN, _cloneN or _splitN marker; the box holds the lane registers reached")
    rows = []
    for stem in sorted(stems):
        entries = stems[stem]
        copies = [len(copies) for copies in entries]
        flat = [copy for copies in entries for copy in copies]
        slacks = [copy[4] for copy in flat if copy[4] is not None]
        rows.append([stem, len(entries), "%d" % min(copies) if min(copies) == max(copies) else "%d-%d" % (min(copies), max(copies)),
                     max(copy[1] for copy in flat), max(copy[2] for copy in flat),
                     "%.1f x %.1f" % (max(copy[3][2] - copy[3][0] for copy in flat), max(copy[3][3] - copy[3][1] for copy in flat)),
                     "%.1f" % min(slacks) if slacks else "none"])
    report.table(["register", "bits", "copies", "fanout", "groups", "box um", "slack ps"], rows)
    report.line("each copy with its loads: %s" % detail)
    uncloned = [(stem, bit, copies[0]) for (stem, bit), copies in sorted(bits.items())
                if len(copies) == 1 and copies[0][4] is not None and copies[0][4] < 0]
    for stem, bit, copy in uncloned[:10]:
        report.miss("%s[%s] reaches %d lane groups with %.1f ps slack and has no copy" % (stem, bit, copy[2], copy[4]))
    if len(uncloned) > 10:
        report.miss("and %d more register bits with negative slack and no copy" % (len(uncloned) - 10))
    if not bits:
        raise CannotRun("no register reaches more than one lane group, so the lane names no longer match")


def merge(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def template_path(context, report):
    context.design()
    path = os.path.join(context.out, "template_path.tsv")
    rows = read_table(path, ["segment", "slack_ps", "start", "end"])
    if [row[0] for row in rows] != ["read", "copy"]:
        raise CannotRun("%s lacks a segment" % path)
    report.line("design %s, %s" % (context.arguments.def_file, context.analysis))
    table = []
    for segment, value, start, end in rows:
        first, last = context.centre(register_name(start)), context.centre(register_name(end))
        table.append([{"read": "queue read data to staging register", "copy": "staging register to template register"}[segment],
                      value, start, end, "%.1f" % (abs(first[0] - last[0]) + abs(first[1] - last[1]))])
    report.table(["segment", "slack ps", "start", "end", "distance um"], table)
    report.line("paths: %s and %s" % (os.path.join(context.out, "template_read.rpt"), os.path.join(context.out, "template_copy.rpt")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--parasitics", default="placement",
                        help="placement (estimated from placement), extract (from the routed wires), or a SPEF file")
    parser.add_argument("--propagated", action="store_true", help="time with the built clock tree")
    parser.add_argument("--sdc", default="constraints/maracas.sdc")
    parser.add_argument("--stage-map", default="scripts/stage_map.tsv")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/checks/timing")
    parser.add_argument("--reports", default="build/checks")
    arguments = parser.parse_args()

    context = Context(arguments)
    status = run("openroad timing", os.path.join(arguments.reports, "timing_run.txt"), lambda report: context.run_openroad())
    if status:
        return CANNOT_RUN
    statuses = [run(name, os.path.join(arguments.reports, file_name), lambda report, body=body: body(context, report))
                for name, file_name, body in [("stage slack", "stage_slack.txt", stage_table),
                                              ("port clocks", "port_clocks.txt", port_clocks),
                                              ("clones", "clones.txt", clone_report),
                                              ("template path", "template_path.txt", template_path)]]
    return max(statuses)


if __name__ == "__main__":
    sys.exit(main())
