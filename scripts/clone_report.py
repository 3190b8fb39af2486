#!/usr/bin/env python3
"""Clone report of a routed layout: the registers whose loads reach more than one lane group, with their copies."""

import argparse
import collections
import os
import re
import subprocess
import sys

from checklib import CannotRun, design_macros, run
from layout import Connectivity, box_of, read_def, read_library
from placed_timing import SLOW, Session, parasitics_text, read_table, run_sessions, slack

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
SAD_GROUPS = [("sad lanes 0-3", r"^sad\.lanes\[[0-3]\]\."), ("sad lanes 4-7", r"^sad\.lanes\[[4-7]\]\.")]
CONTROLS = [("fractional phase", re.compile(r"\.lane_phase_(along|across)\[")),
            ("search offset", re.compile(r"offset")),
            ("valid", re.compile(r"valid")),
            ("template select", re.compile(r"^sad\.template_select\["))]
ALIKE = 0.9
CLONE_COLUMNS = ["register", "copy", "lane_group", "loads", "load_box_um", "box_width_um", "box_height_um",
                 "original_loads", "original_width_um", "original_height_um", "placed_slack_ps"]


def flow_settings(path):
    """The lane groups and the copy suffix of the cloning step, as the flow's settings give them."""
    script = "source {%s}\nforeach group $lane_groups { puts [join $group \\t] }\nputs \"suffix\\t$clone_suffix\"\n" % path
    try:
        process = subprocess.run(["tclsh"], input=script, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 cwd=ROOT, timeout=60)
    except FileNotFoundError:
        raise CannotRun("tclsh is not installed")
    if process.returncode != 0:
        raise CannotRun("%s cannot be read: %s" % (path, process.stdout.strip()))
    groups, suffix = [], None
    for line in process.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise CannotRun("cannot read %r from %s" % (line, path))
        if fields[0] == "suffix":
            suffix = fields[1]
        else:
            groups.append((fields[0], re.compile(fields[1])))
    if not groups or not suffix:
        raise CannotRun("%s gives no lane groups or no copy suffix" % path)
    return groups, suffix


def spread(loads):
    """Larger side of the box of the loads' centres, in um."""
    if not loads:
        return None
    xs = [load[0] for load in loads]
    ys = [load[1] for load in loads]
    return max(max(xs) - min(xs), max(ys) - min(ys))


def spread_text(value):
    return "none" if value is None else "%.1f" % value


def merge(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


class Layout:
    def __init__(self, path, groups, macros):
        self.library = read_library(macros)
        self.design = read_def(path, self.library)
        self.wiring = Connectivity(self.design, self.library)
        self.units = float(self.design.units)
        self.groups = groups
        self.reached = {}
        sys.setrecursionlimit(50000)

    def master(self, instance):
        return self.wiring.master(instance)

    def is_register(self, instance):
        return bool(SEQUENTIAL.match(self.master(instance)))

    def ends_logic(self, instance):
        master = self.master(instance)
        return bool(SEQUENTIAL.match(master) or GATE.match(master)) or self.library.masters[master]["class"] == "BLOCK"

    def group(self, instance):
        return next((name for name, pattern in self.groups if pattern.match(instance)), None)

    def centre(self, instance):
        box = box_of(self.design, self.library, instance)
        return ((box[0] + box[2]) / 2 / self.units, (box[1] + box[3]) / 2 / self.units)

    def outputs(self, instance):
        return [self.wiring.net_of[(instance, pin)] for pin in self.wiring.outputs(instance)
                if (instance, pin) in self.wiring.net_of]

    def reach(self, net):
        """Lane groups whose register data pins a net reaches through logic, and the clock gate enables on the way."""
        if net in self.reached:
            return self.reached[net]
        self.reached[net] = (frozenset(), frozenset())
        groups, gates = set(), set()
        for instance, pin in self.wiring.loads.get(net, []):
            if self.ends_logic(instance):
                if self.is_register(instance) and pin == "D" and self.group(instance):
                    groups.add(self.group(instance))
                elif GATE.match(self.master(instance)) and pin == "ENA":
                    gates.add(instance)
                continue
            for output in self.outputs(instance):
                more_groups, more_gates = self.reach(output)
                groups |= more_groups
                gates |= more_gates
        self.reached[net] = (frozenset(groups), frozenset(gates))
        return self.reached[net]

    def register_reach(self, instance):
        groups, gates = set(), set()
        for net in self.outputs(instance):
            more_groups, more_gates = self.reach(net)
            groups |= more_groups
            gates |= more_gates
        return groups, gates

    def loads(self, instance):
        """Load pins behind a register's output and its buffers and inverters, as the cloning step counts them,
        each with its place and the lane groups that it feeds. Scan inputs are left out, because the chains are
        stitched after the cloning."""
        loads = []
        pending = self.outputs(instance)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.design.nets[net]["ports"]:
                pin = self.design.pins[port]
                loads.append((pin["x"] / self.units, pin["y"] / self.units, frozenset()))
            for load, pin in self.wiring.loads.get(net, []):
                outputs = self.outputs(load)
                if TREE_CELL.match(self.master(load)) and len(self.wiring.inputs(load)) == 1 and len(outputs) == 1:
                    pending.extend(outputs)
                elif self.is_register(load):
                    if pin != "SI":
                        loads.append(self.centre(load) + (frozenset([self.group(load)] if pin == "D" and self.group(load) else []),))
                else:
                    fed = frozenset().union(*[self.reach(output)[0] for output in outputs])
                    loads.append(self.centre(load) + (fed,))
        return loads


    def source(self, instance, pin):
        """The driver behind a pin's net, through buffers, or the port that drives it."""
        net = self.wiring.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net not in self.wiring.driver:
                port = self.wiring.input_port(net)
                return "port %s" % port if port else "undriven net %s" % net
            driver, output = self.wiring.driver[net]
            inputs = self.wiring.inputs(driver)
            if not BUFFER.match(self.master(driver)) or len(inputs) != 1:
                return "%s/%s" % (driver, output)
            net = self.wiring.net_of.get((driver, inputs[0]))
        raise CannotRun("the %s pin of %s passes more than 64 buffers" % (pin, instance))

    def clock_gate(self, instance):
        """The clock gate nearest to a register's clock pin, through buffers and inverters."""
        net = self.wiring.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in self.wiring.driver:
                return "none"
            driver, _ = self.wiring.driver[net]
            if GATE.match(self.master(driver)):
                return driver
            inputs = self.wiring.inputs(driver)
            if len(inputs) != 1:
                return "none"
            net = self.wiring.net_of.get((driver, inputs[0]))
        raise CannotRun("the clock of %s passes more than 64 cells" % instance)


def read_clones(path, allow_empty=False):
    rows = read_table(path, CLONE_COLUMNS)
    if not rows and not allow_empty:
        raise CannotRun("%s lists no register" % path)
    clones = collections.OrderedDict()
    for row in rows:
        entry = dict(zip(CLONE_COLUMNS, row))
        for column in ("box_width_um", "box_height_um", "original_width_um", "original_height_um"):
            try:
                entry[column] = float(entry[column])
            except ValueError:
                raise CannotRun("%s holds %s %r for %s" % (path, column, entry[column], entry["copy"]))
        entry["placed_slack_ps"] = slack(entry["placed_slack_ps"], path)
        clones.setdefault(entry["register"], []).append(entry)
    return clones


CANDIDATE_COLUMNS = ["register", "lane_groups", "loads", "spread_um", "placed_slack_ps", "decision", "reason"]


def read_candidates(path):
    """The placement stage's decision for each register of more than one lane group."""
    candidates = collections.OrderedDict()
    for row in read_table(path, CANDIDATE_COLUMNS):
        entry = dict(zip(CANDIDATE_COLUMNS, row))
        if entry["decision"] not in ("cloned", "kept"):
            raise CannotRun("%s holds the decision %r for %s" % (path, entry["decision"], entry["register"]))
        entry["placed_slack_ps"] = slack(entry["placed_slack_ps"], path)
        candidates[entry["register"]] = entry
    if not candidates:
        raise CannotRun("%s lists no register" % path)
    return candidates


def routed_slack(arguments):
    session = Session(arguments, SLOW, arguments.parasitics, arguments.threads)
    run_sessions([session])
    path = os.path.join(session.out, "registers.tsv")
    return {row[0]: slack(row[2], path)
            for row in read_table(path, ["instance", "cell", "output_slack_ps", "clock_arrival_ps"])}


def kinds(register, gates):
    found = [kind for kind, pattern in CONTROLS if pattern.search(register)]
    if gates:
        found.append("clock-gate enable")
    return ", ".join(found) or "data"


def slack_text(value):
    return "none" if value is None else "%+.1f" % value


def clone_report(arguments, report):
    groups, suffix = flow_settings(arguments.settings)
    groups = groups + [(name, re.compile(pattern)) for name, pattern in SAD_GROUPS]
    # The timing rule can keep every candidate, so an empty list is read only beside the candidates,
    # which must then show no register as cloned.
    candidates = read_candidates(arguments.candidates) if arguments.candidates else None
    clones = read_clones(arguments.clones, allow_empty=candidates is not None)
    layout = Layout(arguments.def_file, groups, design_macros(arguments.design))
    components = layout.design.components
    copy_marker = re.compile(re.escape(suffix) + r"\d+$")

    report.line("# generated by scripts/clone_report.py from %s and %s, run %s" % (arguments.def_file, arguments.clones, arguments.run))

    # every listed register and copy is in the layout and keeps its original's clock, data and scan enable
    copy_of = {}
    for register, entries in clones.items():
        for entry in entries:
            copy_of[entry["copy"]] = register
            if entry["copy"] != register and entry["copy"] not in components:
                report.miss("%s of clones.tsv is missing from the layout" % entry["copy"])
        if register not in components:
            report.miss("the register %s of clones.tsv is missing from the layout" % register)
    for register, entries in clones.items():
        if register not in components:
            continue
        reference = {"clock": layout.wiring.clock_of(register), "clock gate": layout.clock_gate(register),
                     "D": layout.source(register, "D"), "SE": layout.source(register, "SE")}
        for entry in entries:
            copy = entry["copy"]
            if copy == register or copy not in components:
                continue
            found = {"clock": layout.wiring.clock_of(copy), "clock gate": layout.clock_gate(copy),
                     "D": layout.source(copy, "D"), "SE": layout.source(copy, "SE")}
            for what in reference:
                if found[what] != reference[what]:
                    report.miss("%s has the %s %s, its original %s" % (copy, what, found[what], reference[what]))
    unlisted = [name for name in components if copy_marker.search(name) and layout.is_register(name) and name not in copy_of]
    for name in unlisted:
        report.miss("the copy %s is not in clones.tsv" % name)
    if candidates is not None:
        for register, entry in candidates.items():
            if (entry["decision"] == "cloned") != (register in clones):
                report.miss("%s is %s in %s but %s clones.tsv" % (register, entry["decision"], arguments.candidates,
                                                                "in" if register in clones else "not in"))
        for register in clones:
            if register not in candidates:
                report.miss("%s of clones.tsv is not among the candidates of %s" % (register, arguments.candidates))
    if report.misses:
        return

    # registers, copies merged, whose loads reach more than one lane group
    copies = collections.defaultdict(list)
    clocked = collections.defaultdict(set)
    for name in components:
        if layout.is_register(name):
            copies[copy_of.get(name, name)].append(name)
            if layout.group(name):
                clocked[layout.clock_gate(name)].add(layout.group(name))
    reaching = collections.OrderedDict()
    gate_enables = {}
    for register in sorted(copies):
        reached, gates = set(), set()
        for name in copies[register]:
            more_groups, more_gates = layout.register_reach(name)
            reached |= more_groups
            gates |= more_gates
        gate_enables[register] = {gate for gate in gates if clocked.get(gate)}
        if len(reached) > 1:
            reaching[register] = reached
    if not reaching:
        raise CannotRun("no register reaches more than one lane group, so the lane names no longer match")
    for register in clones:
        if register not in reaching:
            report.miss("%s of clones.tsv reaches one lane group or none in this layout" % register)
    slacks = routed_slack(arguments)

    cloned = [register for register in reaching if register in clones]
    uncloned = [register for register in reaching if register not in clones]
    group_names = [name for name, _ in groups]
    sad_registers = [name for name in components if layout.is_register(name) and layout.group(name) in group_names[-2:]]
    sad_box = None
    for name in sad_registers:
        x, y = layout.centre(name)
        sad_box = merge(sad_box, (x, y, x, y))

    report.line("lane groups: %s (those of the cloning step in %s), %s" % (", ".join(group_names[:-2]), arguments.settings,
                                                                        ", ".join(group_names[-2:])))
    report.line("routed slack: setup at %s, parasitics %s, %s clocks, mode %s"
                % (SLOW, parasitics_text(arguments.parasitics), "propagated" if arguments.propagated else "ideal",
                   arguments.mode))
    report.line("A register's loads are the cell pins behind its output and its buffers and inverters, scan inputs left out.")
    report.line("Its lane groups are those whose register data pins it reaches through logic. The spread is the larger side")
    report.line("of the box of the loads' centres, before cloning and at placement as clones.tsv gives it, routed as measured here.")
    least = min((slacks.get(register) for register in uncloned if slacks.get(register) is not None), default=None)
    if candidates is not None:
        report.line("At placement (%s), each register of more than one of the cloning step's lane groups was cloned or kept by"
                    % arguments.candidates)
        report.line("the step's rule, with its output slack at global placement and the spread of its loads then; the SAD's")
        report.line("groups are not the step's, and are reported here only.")
    report.line("%d registers reach more than one lane group: %d cloned with %d copies, %d not cloned%s"
                % (len(reaching), len(cloned), sum(len(clones[register]) - 1 for register in cloned), len(uncloned),
                   "" if least is None else " (least routed slack %+.1f ps)" % least))
    report.line()

    report.line("cloned registers, one row for the register and each copy")
    rows = []
    for register in cloned:
        for entry in clones[register]:
            loads = layout.loads(entry["copy"])
            first = entry is clones[register][0]
            rows.append([register if first else "", kinds(register, gate_enables[register]) if first else "",
                         entry["copy"][len(register):] or "(register)", entry["lane_group"], len(loads),
                         "%.1f" % max(entry["original_width_um"], entry["original_height_um"]) if first else "",
                         "%.1f" % max(entry["box_width_um"], entry["box_height_um"]), spread_text(spread(loads)),
                         slack_text(entry["placed_slack_ps"]) if first else "", slack_text(slacks.get(entry["copy"]))])
    report.table(["register", "kind", "copy", "lane group", "loads", "before um", "placed um", "routed um",
                  "placed slack ps", "routed slack ps"], rows)
    if candidates is not None:
        report.line("why each was cloned, at placement:")
        for register in cloned:
            report.line("  %s: %s" % (register, candidates[register]["reason"]))
    report.line()

    report.line("registers not cloned")
    rows = []
    for register in uncloned:
        loads = layout.loads(register)
        whole = spread(loads)
        by_group = [spread([load for load in loads if load[2] == frozenset([group])]) for group in sorted(reaching[register])]
        value = slacks.get(register)
        if set(reaching[register]) <= set(group_names[-2:]):
            reason = "the SAD's lanes lie together in the centre (x %.1f to %.1f um), so " % (sad_box[0], sad_box[2])
        elif candidates is not None and register in candidates:
            reason = "kept at placement, %s (placed slack %s ps); " % (candidates[register]["reason"],
                                                                    slack_text(candidates[register]["placed_slack_ps"]))
        else:
            reason = "not cloned at placement, and "
        if all(part is not None and part >= ALIKE * whole for part in by_group):
            reason += "a copy for each group would spread its loads about as wide (%s against %.1f um)"
        else:
            reason += "a copy for each group would spread its loads over %s against %.1f um"
        reason = reason % (" and ".join(spread_text(part) for part in by_group), whole)
        if value is not None and value > 0:
            reason += "; positive slack of %.1f ps" % value
        rows.append([register, kinds(register, gate_enables[register]), ", ".join(sorted(reaching[register])),
                     len(loads), spread_text(whole), slack_text(value), reason])
        if value is None or value <= 0:
            report.miss("%s reaches %s with routed slack %s ps and has no copy"
                        % (register, ", ".join(sorted(reaching[register])), slack_text(value)))
    report.table(["register", "kind", "lane groups", "loads", "spread um", "routed slack ps", "reason"], rows)
    report.line()

    report.line("lane-wide controls: registers of each kind, and how many of them reach more than one lane group")
    rows = []
    for kind in [name for name, _ in CONTROLS] + ["clock-gate enable"]:
        members = [register for register in copies
                   if kind in kinds(register, gate_enables[register]).split(", ")]
        reached = sorted(set().union(*[layout.register_reach(name)[0] for register in members for name in copies[register]]))
        many = [register for register in members if register in reaching]
        rows.append([kind, len(members), len(many), len([register for register in many if register in clones]),
                     ", ".join(reached) or "none"])
    report.table(["kind", "registers", "in several groups", "cloned", "lane groups reached"], rows)
    report.line("a clock-gate enable reaches the lanes only through its gate, which is its one load there:")
    for gate in sorted(gate for gate in clocked if gate != "none"):
        enables = sorted(register for register in copies if gate in gate_enables[register])
        report.line("  %s clocks %s, enabled by %d registers" % (gate, ", ".join(sorted(clocked[gate])), len(enables)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("--clones", required=True, help="the clone list that the placement stage wrote with this layout")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--parasitics", required=True, help="the SPEF at the slow corner, or placement or extract")
    parser.add_argument("--propagated", action="store_true", help="time with the built clock tree")
    parser.add_argument("--mode", default="func", help="the SDC's mode (SIGNOFF_MODE)")
    parser.add_argument("--sdc", default="constraints/maracas.sdc")
    parser.add_argument("--design", default="design.json", help="the design file, which names the macros")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, with the lane groups")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/checks/clone_timing", help="folder of the timing session")
    parser.add_argument("--candidates", help="the placement stage's decisions for the registers of more than one lane group")
    parser.add_argument("--report", default="runs/clone_report.txt")
    arguments = parser.parse_args()
    return run("clone report", arguments.report, lambda report: clone_report(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
