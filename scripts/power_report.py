#!/usr/bin/env python3
"""Power of a sign-off run by part, unit and macro, with each macro's access duty and each clock
gate's enable duty on the workload, from the run's power and activity files."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

from checklib import CannotRun, design_macros

# top-level units by instance name; the rest are the tree, repair and spare cells of the layout
UNITS = [
    ("patch RAMs", r"^patch_list\[\d\]\.patch_bank\[\d\]\.patch_ram\.ram(_low|_high)?$"),
    ("template files", r"^template_half\[\d\]\.template_ram\.macro$"),
    ("patch RAM wrappers", r"^patch_list\["),
    ("template file wrappers", r"^template_half\["),
    ("patch write", r"^patch_write_\d\."),
    ("template queue", r"^template_queue\."),
    ("sequencer", r"^sequencer\."),
    ("patch read", r"^read_list\[\d\]\.patch_read\."),
    ("interpolators", r"^read_list\[\d\]\.interp_lane\["),
    ("SAD", r"^sad\."),
    ("sorter", r"^sorter\."),
    ("result", r"^result\."),
    ("ring", r"^ring\."),
    ("resets", r"^(core|ring|handshake)_reset_sync\."),
]

# clock pins of each kind of macro, with the enable that marks an access on each
MACRO_ACCESS = {
    "fakeram": {"clk": ["ce_in"]},
    "fakeregfile": {"wclk": ["wen_in"], "rclk": ["ren_in"]},
}


def fail(message):
    sys.exit(f"power_report: {message}")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                # the annotation loop that follows the table
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: line not understood")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def macro_access(path):
    """The clock pins and enables of each macro cell that the design file names."""
    try:
        macros = design_macros(path)
    except CannotRun as error:
        fail(str(error))
    access = {}
    for cell in macros:
        kind = cell.split("_")[0]
        if kind not in MACRO_ACCESS:
            fail(f"{path}: the macro {cell} is of no kind that the report knows")
        access[cell] = MACRO_ACCESS[kind]
    return access


def part_of(instance, cell, access):
    if cell in access:
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(SDFH|DFF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"^(clkbuf|clkinv|clkload)", instance.split(".")[-1]) or instance.startswith("clkbuf"):
        return "clock buffers"
    if re.match(r"^(DECAP|FILLER|TAP)", cell):
        return "fill"
    return "logic"


def unit_of(instance):
    for unit, pattern in UNITS:
        if re.search(pattern, instance):
            return unit
    return "top-level buffers and spares"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder with power/ and activity/")
    parser.add_argument("--name", required=True, help="name of the run in the report")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--design", default="design.json", help="the design file, which names the macros")
    arguments = parser.parse_args()
    access = macro_access(arguments.design)

    report = json.loads((arguments.run / "report.json").read_text())
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "workload_ns"):
        if figure not in figures:
            fail(f"{arguments.run}/report.json has no {figure}")
    rows = list(csv.DictReader(open(arguments.run / "power" / "instances.tsv"), delimiter="\t"))
    if not rows:
        fail("power/instances.tsv is empty")
    # a run of another outline holds macros that the design file does not name, which would count as logic
    others = sorted({row.get("cell") for row in rows if str(row.get("cell")).split("_")[0] in MACRO_ACCESS} - set(access))
    if others:
        fail(f"power/instances.tsv holds {', '.join(others)}, which {arguments.design} does not name")

    activity = read_activity(arguments.run / "activity" / "activity.tcl")
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0.0:
        fail("no activity on clk")

    fields = ("internal_w", "switching_w", "leakage_w", "total_w")
    by_part = collections.defaultdict(lambda: [0.0] * 4)
    by_unit = collections.defaultdict(lambda: [0.0] * 4)
    macros = []
    for row in rows:
        try:
            values = [float(row[field]) * 1e3 for field in fields]
        except (KeyError, ValueError):
            fail(f"power/instances.tsv: row not understood: {row}")
        part = part_of(row["instance"], row["cell"], access)
        by_part[part] = [a + b for a, b in zip(by_part[part], values)]
        unit = "clock tree" if part == "clock buffers" else unit_of(row["instance"])
        by_unit[unit] = [a + b for a, b in zip(by_unit[unit], values)]
        if row["cell"] in access:
            macros.append((row["instance"], row["cell"], values))

    cells_mw = sum(values[3] for values in by_part.values())
    added_mw = figures["power_mw"] - cells_mw
    lines = [f"written by scripts/power_report.py from the sign-off run {arguments.name}", ""]
    lines += [f"power of run {arguments.name} at TT on the workload ({figures['workload_ns']:.1f} ns, clk toggle rate "
             f"{clock_rate / 1e9:.4f} per ns)", ""]
    lines.append(f"{'part':<34}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}  mW")
    for part in ("macros", "registers", "clock buffers", "clock gates", "logic", "fill"):
        values = by_part.get(part, [0.0] * 4)
        lines.append(f"{part + ' (Liberty)' if part == 'macros' else part:<34}"
                     + "".join(f"{value:>{width}.2f}" for value, width in zip(values, (10, 11, 9, 9))))
    lines.append(f"{'macros, the limits file macro_mw':<34}{'':>10}{'':>11}{'':>9}{added_mw:>9.2f}")
    lines.append(f"{'power_mw':<34}{'':>10}{'':>11}{'':>9}{figures['power_mw']:>9.2f}")
    lines.append("")

    lines.append(f"{'unit':<30}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}  mW")
    for unit, values in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        lines.append(f"{unit:<30}" + "".join(f"{value:>{width}.2f}" for value, width in zip(values, (10, 11, 9, 9))))
    lines.append("")

    lines.append("macros: clock pins, their toggle rate against clk, the access duty (cycles with an access over all")
    lines.append("cycles, the enable pin's probability) and the Liberty internal power of the instance")
    width = max([44] + [len(instance) + 2 for instance, _, _ in macros])
    lines.append(f"{'instance':<{width}}{'pin':>5}{'clock':>8}{'access':>8}{'write':>8}{'read':>8}{'internal':>10}")
    for instance, cell, values in sorted(macros):
        for clock_pin, enables in access[cell].items():
            pin_rate = activity.get(f"{instance}.{clock_pin}")
            enable = activity.get(f"{instance}.{enables[0]}")
            if pin_rate is None or enable is None:
                fail(f"no activity for {instance}.{clock_pin} or {instance}.{enables[0]}")
            if clock_pin == "clk":
                write = activity.get(f"{instance}.we_in")
                if write is None:
                    fail(f"no activity for {instance}.we_in")
                write_duty = write[1]
                read_duty = enable[1] - write[1]
            elif clock_pin == "wclk":
                write_duty, read_duty = enable[1], 0.0
            else:
                write_duty, read_duty = 0.0, enable[1]
            lines.append(f"{instance:<{width}}{clock_pin:>5}{pin_rate[0] / clock_rate:>8.3f}{enable[1]:>8.3f}"
                         f"{write_duty:>8.3f}{read_duty:>8.3f}{values[0]:>10.3f}")
    lines.append("")

    lines.append("clock gates: enable duty (ENA's probability) and the gated clock's toggle rate against clk")
    gates = sorted(name[:-4] for name in activity if name.endswith(".ENA") and ".gate" in name)
    if not gates:
        fail("no clock gate in the activity")
    for gate in gates:
        enable = activity[f"{gate}.ENA"]
        gated = activity.get(f"{gate}.GCLK")
        rate = f"{gated[0] / clock_rate:8.3f}" if gated else "     n/a"
        lines.append(f"{gate:<60}{enable[1]:>8.3f}{rate}")

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
