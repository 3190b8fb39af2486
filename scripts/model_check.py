#!/usr/bin/env python3
"""Slack at the block's ports from the hand-off timing model against the routed block."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from checklib import CannotRun, design_macros, run as run_check

# a few ports of each interface; the scan ports are left out because the models hold the
# functional mode, in which scan_en is held low
PORTS = {
    "pat0_": ["pat0_data[0]", "pat0_data[200]", "pat0_valid", "pat0_last", "pat0_ready"],
    "pat1_": ["pat1_data[17]", "pat1_data[255]", "pat1_tag[3]", "pat1_valid", "pat1_ready"],
    "cand_": ["cand_valid", "cand_last", "cand_mv1_y[17]", "cand_width[1]", "cand_ready"],
    "res_": ["res_ready", "res_valid", "res_cost[127]", "res_mv0_x[5]", "res_order[0]"],
    "tpl_": ["tpl_data[0]", "tpl_data[127]", "tpl_tag[7]", "tpl_valid", "tpl_ready"],
    "ring_in_": ["ring_in_valid", "ring_in_hop[3]", "ring_in_data[31]"],
    "ring_out_": ["ring_out_valid", "ring_out_done", "ring_out_data[0]"],
}

CHECKS = {"SS": ["setup", "hold"], "TT": ["setup", "hold"], "FF": ["hold"]}
PATH_DELAY = {"setup": "max", "hold": "min"}
THRESHOLDS = ["R", "L", "SL"]


# arrival of each clock's reference register, early and late
REFERENCE_QUERY = r"""
set handle [open SDC_FILE]
set text [read $handle]
close $handle
set references {}
set pattern {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(.+)\}\] \[get_ports}
foreach {- clock pin} [regexp -all -inline -line -- $pattern $text] {
    dict set references $clock $pin
}
dict for {clock pin} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts "REFERENCE $clock $early $late $pin"
}
"""


def libraries(platform, corner, macros):
    folder = platform / "lib" / "NLDM"
    names = []
    for vt in THRESHOLDS:
        names += [
            f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
        ]
    names += [f"{macro}.lib" for macro in macros]
    paths = [folder / name for name in names]
    for path in paths:
        if not path.is_file():
            raise CannotRun(f"library {path} not found")
    return paths


def braced(name):
    return "{" + name + "}"


def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = Path(log).read_text()
    if result.returncode != 0 or "SCRIPT DONE" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"{command[0]} stopped (exit {result.returncode}), see {log}:\n{tail}")
    return text


def slack_queries(ports):
    lines = [
        "proc port_slack {port direction check side} {",
        "    set port_object [get_ports -quiet $port]",
        "    if {$port_object eq \"\"} { puts \"SLACK $port $check missing\"; return }",
        "    set where [expr {$direction eq \"input\" ? \"-from\" : \"-to\"}]",
        "    set worst \"\"",
        "    foreach end [find_timing_paths $where $port_object -path_delay $side -group_path_count 1] {",
        "        set slack [get_property $end slack]",
        "        if {$worst eq \"\" || $slack < $worst} { set worst $slack }",
        "    }",
        "    puts \"SLACK $port $check [expr {$worst eq {} ? {none} : $worst}]\"",
        "}",
    ]
    for port, direction, check in ports:
        lines.append(f"port_slack {braced(port)} {direction} {check} {PATH_DELAY[check]}")
    return lines


def routed_script(arguments, ports):
    platform = arguments.platform
    lines = [f"read_lef {platform / 'lef' / 'asap7_tech_1x_201209.lef'}"]
    lines += [f"read_lef {platform / 'lef' / f'asap7sc7p5t_28_{vt}_1x_220121a.lef'}" for vt in THRESHOLDS]
    macros = design_macros(arguments.design)
    lines += [f"read_lef {platform / 'lef' / f'{macro}.lef'}" for macro in macros]
    lines += [f"read_liberty {path}" for path in libraries(platform, arguments.corner, macros)]
    lines += [
        f"read_def {arguments.routed_def}",
        f"read_spef {arguments.spef}",
        "set ::clock_tree_built 1",
        f"set ::env(SIGNOFF_MODE) {arguments.mode}",
        f"read_sdc {arguments.sdc}",
        f"write_sdc -no_timestamp {arguments.work / 'routed.sdc'}",
    ]
    lines += REFERENCE_QUERY.replace("SDC_FILE", str(arguments.work / "routed.sdc")).splitlines()
    lines += slack_queries(ports)
    lines.append("puts \"SCRIPT DONE\"")
    return "\n".join(lines) + "\n"


def model_ports(model):
    """(name, direction, width or None) of the cell's ports, from the Liberty text."""
    text = model.read_text()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([\w$]+)"?\s*\)\s*\{([^}]*)\}', text):
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if first and last:
            widths[name] = (int(first.group(1)), int(last.group(1)))
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
    if not cell:
        raise CannotRun(f"{model}: no cell group")
    ports = []
    depth = 0
    group = None
    for line in text[cell.end():].splitlines():
        stripped = line.strip()
        opened = re.match(r'(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if depth == 0 and opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "direction": None, "type": None}
        elif depth == 1 and group and group["kind"] == "bus":
            found = re.match(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", stripped)
            if found:
                group["type"] = found.group(1)
        if group and depth <= 1:
            found = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
            if found and group["direction"] is None:
                group["direction"] = found.group(1)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            break
        if depth == 0 and group:
            if group["direction"] not in ("input", "output"):
                raise CannotRun(f"{model}: port {group['name']} has no direction")
            width = None
            if group["kind"] == "bus":
                if group["type"] not in widths:
                    raise CannotRun(f"{model}: bus {group['name']} has no type with its range")
                width = widths[group["type"]]
            ports.append((group["name"], group["direction"], width))
            group = None
    if not ports:
        raise CannotRun(f"{model}: the cell has no ports")
    return cell.group(1), ports


def wrapper(cell, ports):
    names = ", ".join(name for name, _, _ in ports)
    lines = [f"module {cell}_model_top ({names});"]
    for name, direction, width in ports:
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {cell} block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_delays(sdc_text):
    """{port: {'clock', 'kind', 'min', 'max'}} from the written constraints."""
    delays = {}
    pattern = re.compile(
        r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(-min|-max)?.*"
        r"\[get_ports\s+\{([^}]+)\}\]\s*$"
    )
    for line in sdc_text.replace("\\\n", " ").splitlines():
        found = pattern.match(line.strip())
        if not found:
            continue
        kind, value, clock, side, port = found.groups()
        entry = delays.setdefault(port, {"clock": clock, "kind": kind})
        for key in ([side[1:]] if side else ["min", "max"]):
            entry[key] = float(value)
    return delays


def model_script(arguments, cell, routed_sdc, references, delays, chosen):
    driver, load = port_conditions(arguments.config)
    library = arguments.platform / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_RVT_{arguments.corner}_nldm_220122.lib.gz"
    lines = [
        f"read_liberty {library}",
        f"read_liberty {arguments.model}",
        f"read_verilog {arguments.work / 'model_top.v'}",
        f"link_design {cell}_model_top",
    ]
    for line in routed_sdc.splitlines():
        if re.match(r"(create_clock|set_clock_uncertainty|set_propagated_clock)\b", line):
            lines.append(line)
    # The model's clock-to-output arcs carry no on-chip variation, while its setup and hold values
    # already do, so the block's derates go on cell and net delays only, as a top puts them.
    derates = re.findall(r"^set_timing_derate(?: -cell_delay| -net_delay)* (-early|-late) ([\d.]+)\s*$", routed_sdc, re.M)
    if not {side for side, _ in derates} >= {"-early", "-late"}:
        raise CannotRun("the routed constraints give no early and late derate for every cell and net")
    for side, value in derates:
        lines.append(f"set_timing_derate {side} -cell_delay {value}")
        lines.append(f"set_timing_derate {side} -net_delay {value}")
    lines += [
        f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]",
        f"set_load {load} [all_outputs]",
    ]
    for port, direction in sorted({(port, direction) for port, direction, _ in chosen}):
        entry = delays[port]
        early, late = references[entry["clock"]]
        target = f"[get_ports {braced(port)}]"
        if direction == "input":
            lines.append(f"set_input_delay -clock {entry['clock']} -max {late + entry['max']:.4f} {target}")
            lines.append(f"set_input_delay -clock {entry['clock']} -min {early + entry['min']:.4f} {target}")
        else:
            lines.append(f"set_output_delay -clock {entry['clock']} -max {entry['max'] - late:.4f} {target}")
            lines.append(f"set_output_delay -clock {entry['clock']} -min {entry['min'] - early:.4f} {target}")
    lines += slack_queries(chosen)
    lines.append("puts \"SCRIPT DONE\"")
    return "\n".join(lines) + "\n"


def port_conditions(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for entry in settings.get("timing", {}).get("port", []):
        if entry.get("name") == ["*"] and "driver" in entry and "load_ff" in entry:
            return entry["driver"], entry["load_ff"]
    raise CannotRun(f"{config}: no [[timing.port]] entry for every port with its driver and load")


def slacks(text, source):
    found = {}
    for port, check, value in re.findall(r"^SLACK (\S+) (\w+) (\S+)$", text, re.M):
        if value in ("missing", "none"):
            raise CannotRun(f"{source}: port {port} has {'no such port' if value == 'missing' else 'no ' + check + ' path'}")
        try:
            found[(port, check)] = float(value)
        except ValueError:
            raise CannotRun(f"{source}: slack '{value}' of {port} is not a number")
    return found


def compare(arguments, report):
    for path in (arguments.model, arguments.routed_def, arguments.spef, arguments.sdc, arguments.config):
        if not path.is_file():
            raise CannotRun(f"missing file {path}")
    checks = arguments.checks.split(",") if arguments.checks else CHECKS[arguments.corner]
    for check in checks:
        if check not in PATH_DELAY:
            raise CannotRun(f"unknown check '{check}'")

    cell, model_port_list = model_ports(arguments.model)
    directions = {}
    for name, direction, width in model_port_list:
        if width:
            low, high = sorted(width)
            for bit in range(low, high + 1):
                directions[f"{name}[{bit}]"] = direction
        else:
            directions[name] = direction
    chosen = []
    for interface, names in PORTS.items():
        for port in names:
            if port not in directions:
                raise CannotRun(f"{arguments.model}: port {port} of {interface}* not found in the model")
            for check in checks:
                chosen.append((port, directions[port], check))

    # routed block on the sign-off run's parasitics
    routed_log = arguments.work / "routed.log"
    (arguments.work / "routed.tcl").write_text(routed_script(arguments, chosen))
    environment = dict(os.environ, SIGNOFF_MODE=arguments.mode)
    routed_text = run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
                       str(arguments.work / "routed.tcl")], routed_log, environment)
    references = {}
    for clock, early, late, pin in re.findall(r"^REFERENCE (\S+) (\S+) (\S+) (.+)$", routed_text, re.M):
        references[clock] = (float(early), float(late))
        report.line(f"reference of {clock}: {pin}, arrival {float(early):.1f} early, {float(late):.1f} late (ps)")
    routed = slacks(routed_text, routed_log)
    routed_sdc = (arguments.work / "routed.sdc").read_text()
    delays = port_delays(routed_sdc)
    for port, _, _ in chosen:
        entry = delays.get(port)
        if not entry or "min" not in entry or "max" not in entry:
            raise CannotRun(f"{arguments.sdc}: no minimum and maximum delay for {port} in mode {arguments.mode}")
        if entry["clock"] not in references:
            raise CannotRun(f"{arguments.sdc}: {port} counts from {entry['clock']}, which has no reference register")

    # The model is timed as one cell, driven and loaded as the sign-off configuration gives, with each
    # budget counted from the reference register's arrival in the routed timing: the late arrival for
    # setup and the early one for hold, as the routed timing counts it.
    (arguments.work / "model_top.v").write_text(wrapper(cell, model_port_list))
    (arguments.work / "model.tcl").write_text(
        model_script(arguments, cell, routed_sdc, references, delays, chosen))
    model_log = arguments.work / "model.log"
    model_text = run(["sta", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
                      str(arguments.work / "model.tcl")], model_log)
    modelled = slacks(model_text, model_log)

    report.line(f"model {arguments.model}, corner {arguments.corner}, mode {arguments.mode}, "
                f"routed {arguments.routed_def} with {arguments.spef}")
    report.line(f"slack in ps; difference is model less routed, at most +{arguments.tolerance:.1f} ps "
                f"and -{arguments.pessimism:.1f} ps")
    report.line(f"{'port':<18} {'clock':<9} {'dir':<4} {'budget':>7} {'check':<6} "
                f"{'routed':>9} {'model':>9} {'diff':>7}")
    worst = {}
    misses = []
    for port, direction, check in chosen:
        key = (port, check)
        for name, table in (("routed", routed), ("model", modelled)):
            if key not in table:
                raise CannotRun(f"the {name} timing gave no {check} slack for {port}")
        difference = modelled[key] - routed[key]
        entry = delays[port]
        budget = entry["max"] if check == "setup" else entry["min"]
        mark = ""
        if difference > arguments.tolerance or difference < -arguments.pessimism:
            mark = "  over"
            misses.append(f"{port} {check}: model {modelled[key]:.1f} ps against routed {routed[key]:.1f} ps, "
                          f"{difference:+.1f} ps")
        elif difference < -arguments.tolerance:
            mark = "  pessimistic"
        if check not in worst or abs(difference) > abs(worst[check][1]):
            worst[check] = (port, difference)
        report.line(f"{port:<18} {entry['clock']:<9} {direction[:3]:<4} {budget:7.0f} {check:<6} "
                    f"{routed[key]:9.1f} {modelled[key]:9.1f} {difference:+7.1f}{mark}")
    for check, (port, difference) in worst.items():
        report.line(f"largest {check} difference: {difference:+.1f} ps at {port}")
    for text in misses:
        report.miss(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", type=Path, help="Liberty model of the block at one corner")
    parser.add_argument("--corner", required=True, choices=sorted(CHECKS))
    parser.add_argument("--def", dest="routed_def", type=Path, required=True, help="routed DEF")
    parser.add_argument("--spef", type=Path, required=True, help="the sign-off run's parasitics at the corner")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/maracas.sdc"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--config", type=Path, default=Path("signoff/maracas-base3.toml"))
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="the design file, which names the macros")
    parser.add_argument("--checks", help="comma-separated, from setup and hold; default by corner")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="ps by which the model's slack may exceed the routed slack")
    parser.add_argument("--pessimism", type=float, default=5.0,
                        help="ps by which the model's slack may fall below the routed slack")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    for name in ("model", "routed_def", "spef", "sdc", "config", "design", "work", "report"):
        setattr(arguments, name, getattr(arguments, name).resolve())
    arguments.platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    arguments.work.mkdir(parents=True, exist_ok=True)
    return run_check(f"model {arguments.corner}", str(arguments.report), lambda report: compare(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
