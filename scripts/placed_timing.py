#!/usr/bin/env python3
"""Per-stage setup and hold slack, port register clocks and template copy timing of a placed or routed DEF."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

from checklib import CANNOT_RUN, CannotRun, design_macros, need_file, open_text, run
from layout import Connectivity, box_of, read_def, read_library, unescape

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["S%d" % stage for stage in range(9)]
OPENROAD_SECONDS = 1800
SEQUENTIAL = re.compile(r"^(SDFH|DFF)")
EXCLUDED_PORTS = re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)(\[|$)")
SLOW, FAST = "SS", "FF"
SIGNOFF_MATCH_PS = 5.0
DERATE = re.compile(r"^set_timing_derate(?: -(cell_delay|net_delay|cell_check))? -(early|late) ([0-9.]+)"
                    r"(?: \[get_lib_cells \{[^/}]+/([^/}]+)\}\])?$")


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


def parasitics_text(parasitics):
    return {"placement": "estimated from placement", "extract": "extracted by this check from the routed wires"}.get(
        parasitics, "read from %s" % parasitics)


class Session:
    """One openroad session at one corner, setup at the slow corner or hold at the fast one."""

    def __init__(self, arguments, corner, parasitics, threads):
        self.arguments = arguments
        self.corner = corner
        self.delay = "max" if corner == SLOW else "min"
        self.check = "setup" if corner == SLOW else "hold"
        self.parasitics = parasitics
        if parasitics not in ("placement", "extract"):
            self.parasitics = os.path.abspath(need_file(parasitics))
        self.threads = threads
        self.def_file = os.path.abspath(need_file(arguments.def_file))
        self.sdc = os.path.abspath(need_file(arguments.sdc))
        self.out = os.path.join(os.path.abspath(arguments.out), corner)
        self.log = os.path.join(self.out, "openroad.log")
        self.macros = design_macros(arguments.design)

    def start(self):
        os.makedirs(self.out, exist_ok=True)
        for name in ("done", "unannotated.txt"):
            if os.path.exists(os.path.join(self.out, name)):
                os.remove(os.path.join(self.out, name))
        environment = dict(os.environ, CHECK_DEF=self.def_file, CHECK_OUT=self.out, CHECK_SDC=self.sdc,
                           CHECK_PARASITICS=self.parasitics,
                           CHECK_PROPAGATED="1" if self.arguments.propagated else "0", CHECK_CORNER=self.corner,
                           CHECK_DELAY=self.delay, CHECK_MODE=self.arguments.mode, CHECK_MACROS=" ".join(self.macros),
                           CHECK_STAGE_MAP=os.path.abspath(need_file(getattr(self.arguments, "stage_map", None)
                                                                     or os.path.join(ROOT, "scripts", "stage_map.tsv"))))
        try:
            self.handle = open(self.log, "w")
            self.process = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", str(self.threads),
                                             os.path.join(ROOT, "scripts", "placed_timing.tcl")],
                                            cwd=ROOT, env=environment, stdout=self.handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CannotRun("openroad is not installed")

    def finish(self):
        try:
            code = self.process.wait(timeout=OPENROAD_SECONDS)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
            raise CannotRun("openroad at %s ran past %d s, see %s" % (self.corner, OPENROAD_SECONDS, self.log))
        finally:
            self.handle.close()
        if code != 0 or not os.path.exists(os.path.join(self.out, "done")):
            raise CannotRun("openroad at %s stopped with %d, see %s" % (self.corner, code, self.log))

    def facts(self):
        path = os.path.join(self.out, "session.tsv")
        worst, derates = None, []
        with open_text(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst" and len(fields) == 4:
                    worst = (slack(fields[1], path), fields[2], fields[3])
                elif fields[0] == "derate" and len(fields) == 2:
                    derates.append(fields[1])
                else:
                    raise CannotRun("%s line %d cannot be read" % (path, number))
        if worst is None or worst[0] is None:
            raise CannotRun("%s gives no worst path" % path)
        if not derates:
            raise CannotRun("the constraints as read at %s set no timing derate" % self.corner)
        return worst, derates

    def endpoints(self):
        path = os.path.join(self.out, "endpoints.tsv")
        rows = read_table(path, ["pin", "slack_ps", "start"])
        if not rows:
            raise CannotRun("%s lists no endpoint" % path)
        return [(pin, slack(value, path), start) for pin, value, start in rows]


def run_sessions(sessions):
    for session in sessions:
        session.start()
    failures = []
    for session in sessions:
        try:
            session.finish()
        except CannotRun as error:
            failures.append(str(error))
    if failures:
        raise CannotRun("; ".join(failures))


class Context:
    def __init__(self, arguments):
        self.arguments = arguments
        self._design = None

    def run_openroad(self, report):
        arguments = self.arguments
        fast = arguments.fast_parasitics
        if fast is None:
            if arguments.parasitics not in ("placement", "extract"):
                raise CannotRun("a SPEF for the slow corner needs --fast-parasitics, the fast corner's own")
            fast = arguments.parasitics
        threads = max(1, arguments.threads // 2)
        self.sessions = {SLOW: Session(arguments, SLOW, arguments.parasitics, threads),
                         FAST: Session(arguments, FAST, fast, threads)}
        run_sessions(list(self.sessions.values()))
        for session in self.sessions.values():
            report.line("%s at %s: parasitics %s, %s clocks, mode %s, log %s"
                        % (session.check, session.corner, parasitics_text(session.parasitics),
                           "propagated" if arguments.propagated else "ideal", arguments.mode, session.log))
        self.analysis = "%s clocks, mode %s, %s corner, parasitics %s" % (
            "propagated" if arguments.propagated else "ideal", arguments.mode, SLOW, parasitics_text(arguments.parasitics))

    def design(self):
        if self._design is None:
            self.library = read_library(design_macros(self.arguments.design))
            self._design = read_def(self.arguments.def_file, self.library)
            self.wiring = Connectivity(self._design, self.library)
        return self._design

    def centre(self, instance):
        box = box_of(self._design, self.library, instance)
        units = float(self._design.units)
        return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)

    def registers(self):
        path = os.path.join(self.sessions[SLOW].out, "registers.tsv")
        return {row[0]: (row[1], slack(row[2], path), slack(row[3], path))
                for row in read_table(path, ["instance", "cell", "output_slack_ps", "clock_arrival_ps"])}


def unannotated_nets(context, session):
    """Nets with loads whose driver the SPEF left without parasitics."""
    path = os.path.join(session.out, "unannotated.txt")
    design = context.design()
    wiring = context.wiring
    loaded = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or re.match(r"^Found \d+ (partially )?unannotated drivers\.$", line.strip()):
                continue
            if not line.startswith(" "):
                raise CannotRun("%s line %d cannot be read" % (path, number))
            pin = unescape(line.strip())
            if "/" in pin:
                net = wiring.net_of.get(tuple(pin.rsplit("/", 1)))
                ports = design.nets[net]["ports"] if net else []
            else:
                net = design.pins.get(pin, {}).get("net")
                ports = []
            if net and (wiring.loads.get(net) or ports):
                loaded.append(net)
    return loaded


def derate_text(lines):
    """The derates of the constraints as written back, grouped by the delays and cells that they cover."""
    factors = collections.defaultdict(dict)
    for line in lines:
        match = DERATE.match(line)
        if not match:
            raise CannotRun("cannot read the derate %r" % line)
        kind, side, factor, cell = match.groups()
        covered = {"cell_delay": "cells", "net_delay": "nets", "cell_check": "cell checks", None: "cells and nets"}[kind]
        if cell:
            covered = "%s %s" % (cell, covered)
        factors[covered][side] = float(factor)
    return ", ".join("%s early %.2f late %.2f" % (covered, sides.get("early", 1.0), sides.get("late", 1.0))
                     for covered, sides in sorted(factors.items()))


def read_stage_map(path):
    patterns = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise CannotRun("%s line %d cannot be read" % (path, number))
            patterns.append((glob_regex(fields[0]), fields[1]))
    return patterns


def worst_by_stage(endpoints, patterns):
    worst = {}
    counts = collections.Counter()
    untimed = collections.Counter()
    unmapped = []
    for pin, value, start in endpoints:
        group = next((group for pattern, group in patterns if pattern.match(pin)), None)
        if group is None:
            unmapped.append(pin)
            continue
        counts[group] += 1
        if value is None:
            untimed[group] += 1
        elif group not in worst or value < worst[group][0]:
            worst[group] = (value, start, pin)
    return worst, counts, untimed, unmapped


def signoff_figures(path, mode):
    with open(need_file(path)) as handle:
        try:
            result = json.load(handle)
        except json.JSONDecodeError as error:
            raise CannotRun("%s is not JSON: %s" % (path, error))
    slack_check = result.get("checks", {}).get("slack")
    if not isinstance(slack_check, dict):
        raise CannotRun("the sign-off run %s did not run the check slack" % path)
    figures = {}
    for check, corner in (("setup", SLOW), ("hold", FAST)):
        name = "%s_slack_%s_%s_ns" % (check, mode, corner)
        value = slack_check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise CannotRun("%s has no figure %s" % (path, name))
        item = next((item for item in slack_check.get("items", []) if item.get("name") == "%s/%s/%s" % (check, mode, corner)), None)
        if item is None:
            raise CannotRun("%s has no item %s/%s/%s" % (path, check, mode, corner))
        figures[corner] = (value * 1000.0, item.get("text", "").split(", ", 1)[-1])
    return figures


PARTS = ["stage", "end", "slack_ps", "start", "launch_ps", "clock_to_output_ps", "cells_ps", "cell_stages", "wires_ps",
         "capture_ps", "end_check_ps"]


def path_parts(session, report):
    """The three worst setup paths of each stage, split into their parts."""
    path = os.path.join(session.out, "path_parts.tsv")
    rows = read_table(path, PARTS)
    by_stage = collections.defaultdict(list)
    for row in rows:
        by_stage[row[0]].append(row)
    missing = [group for group in STAGES if group not in by_stage]
    if missing:
        raise CannotRun("%s has no path of %s" % (path, ", ".join(missing)))
    report.line("worst setup paths of each stage at %s, split: launch clock arrival + clock to output + cells + wires "
                "= data arrival; capture clock arrival; end check = period + capture - required (setup or gate check "
                "and uncertainty, less the common-path credit); in ps" % session.corner)
    table = []
    for group in STAGES + sorted(set(by_stage) - set(STAGES)):
        for row in by_stage[group]:
            for index in (2, 4, 5, 6, 8, 9, 10):
                slack(row[index], path)
            table.append([row[0], row[2], row[4], row[5], "%s/%s" % (row[6], row[7]), row[8], row[9], row[10], row[3], row[1]])
    report.table(["stage", "slack", "launch", "clk-q", "cells/n", "wires", "capture", "end check", "start", "end"], table)
    report.line()


def stage_table(context, report):
    arguments = context.arguments
    patterns = read_stage_map(arguments.stage_map)
    report.line("design %s, mode %s, %s clocks" % (arguments.def_file, arguments.mode,
                                                  "propagated" if arguments.propagated else "ideal"))
    results = {}
    for corner, session in context.sessions.items():
        worst, derates = session.facts()
        report.line("%s at %s: libraries of the %s corner, parasitics %s" % (session.check, corner, corner,
                                                                          parasitics_text(session.parasitics)))
        if session.parasitics not in ("placement", "extract"):
            loaded = unannotated_nets(context, session)
            if loaded:
                raise CannotRun("the SPEF %s leaves %d nets with loads unannotated, for example %s"
                                % (session.parasitics, len(loaded), ", ".join(loaded[:3])))
            report.line("  every net with loads is annotated")
        report.line("  derates as read: %s" % derate_text(derates))
        results[corner] = (worst, worst_by_stage(session.endpoints(), patterns))
    report.line("endpoints: register data pins, macro inputs and clock gate enables, by %s" % arguments.stage_map)
    report.line()

    for corner, session in context.sessions.items():
        worst, (stages, counts, untimed, unmapped) = results[corner]
        report.line("worst %s slack of each stage at %s, in ps" % (session.check, corner))
        rows = []
        for group in STAGES + sorted(set(counts) - set(STAGES)):
            if group in stages:
                value, start, end = stages[group]
                rows.append([group, counts[group], untimed[group], "%+.1f" % value, start, end])
            else:
                rows.append([group, counts[group], untimed[group], "none", "", ""])
            if group == STAGES[-1]:
                rows.append(["", "", "", "", "", ""])
        report.table(["stage", "endpoints", "untimed", "slack", "start", "end"], rows)
        report.line("worst %s path of the session at %s: %+.1f ps, %s to %s (%s)"
                    % (session.check, corner, worst[0], worst[1], worst[2], os.path.join(session.out, "worst_path.rpt")))
        report.line()
        if corner == SLOW:
            path_parts(session, report)
        for group in STAGES:
            if group not in stages:
                report.miss("stage %s has no timed endpoint at %s" % (group, corner))
            elif stages[group][0] <= 0:
                report.miss("stage %s has negative %s slack %.1f ps at %s, %s" % (group, session.check, stages[group][0],
                                                                                  corner, stages[group][2]))
        if unmapped:
            report.miss("%d endpoints match no pattern of %s, for example %s"
                        % (len(unmapped), arguments.stage_map, ", ".join(unmapped[:3])))

    setup_stages = results[SLOW][1][0]
    timed = [group for group in STAGES if group in setup_stages]
    if not arguments.signoff_report or not timed:
        report.line("no sign-off report given, so the table is not compared with sign-off")
        return
    figures = signoff_figures(arguments.signoff_report, arguments.mode)
    # Sign-off's worst path can lie outside the stages, on a port's skid register say, so the
    # table's worst group of any kind is compared with it.
    least = min(setup_stages, key=lambda group: setup_stages[group][0])
    rows = []
    checks = [("setup", SLOW, "worst %s %s" % ("stage" if least in STAGES else "group", least), setup_stages[least][0]),
              ("hold", FAST, "worst path of the session", results[FAST][0][0])]
    for check, corner, what, value in checks:
        signoff, path = figures[corner]
        rows.append(["%s %s" % (check, corner), "%+.1f" % signoff, what, "%+.1f" % value,
                     "%+.1f" % (round(value - signoff, 1) + 0.0), path])
    report.line("sign-off %s, mode %s" % (arguments.signoff_report, arguments.mode))
    report.table(["check", "sign-off ps", "here", "ps", "difference", "sign-off path"], rows)
    for check, corner, what, value in checks:
        signoff = figures[corner][0]
        if abs(value - signoff) > SIGNOFF_MATCH_PS:
            report.miss("%s at %s: %s reads %+.1f ps, sign-off %+.1f ps, %.1f ps apart (at most %.1f)"
                        % (check, corner, what, value, signoff, abs(value - signoff), SIGNOFF_MATCH_PS))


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


def template_path(context, report):
    context.design()
    out = context.sessions[SLOW].out
    path = os.path.join(out, "template_path.tsv")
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
    report.line("paths: %s and %s" % (os.path.join(out, "template_read.rpt"), os.path.join(out, "template_copy.rpt")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--parasitics", default="placement",
                        help="at the slow corner: placement (estimated from placement), extract (from the routed wires), or a SPEF file")
    parser.add_argument("--fast-parasitics", help="at the fast corner, as --parasitics; by default the same method")
    parser.add_argument("--propagated", action="store_true", help="time with the built clock tree")
    parser.add_argument("--mode", default="func", help="the SDC's mode (SIGNOFF_MODE)")
    parser.add_argument("--signoff-report", help="a sign-off report.json to compare the worst slack with")
    parser.add_argument("--sdc", default="constraints/maracas.sdc")
    parser.add_argument("--design", default="design.json", help="the design file, which names the macros")
    parser.add_argument("--stage-map", default="scripts/stage_map.tsv")
    parser.add_argument("--threads", type=int, default=2, help="threads of both corner sessions together")
    parser.add_argument("--out", default="build/checks/timing")
    parser.add_argument("--reports", default="build/checks")
    arguments = parser.parse_args()

    context = Context(arguments)
    status = run("openroad timing", os.path.join(arguments.reports, "timing_run.txt"), context.run_openroad)
    if status:
        return CANNOT_RUN
    statuses = [run(name, os.path.join(arguments.reports, file_name), lambda report, body=body: body(context, report))
                for name, file_name, body in [("stage slack", "stage_slack.txt", stage_table),
                                              ("port clocks", "port_clocks.txt", port_clocks),
                                              ("template path", "template_path.txt", template_path)]]
    return max(statuses)


if __name__ == "__main__":
    sys.exit(main())
