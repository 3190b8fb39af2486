#!/usr/bin/env python3
"""Runs testbench runs on a routed netlist in Verilator, with the kit's cell models and the macro models."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

from checklib import CannotRun, need_file, run
from netlist import read_verilog, top_module

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["sim/macros/fakeram_256x128.v", "sim/macros/fakeregfile_128x64.v"]
# the low-profile derivative's patch RAM halves, added only for a netlist that holds them, so that
# other netlists build from the same files as before
HALF_MACRO_MODELS = ["sim/macros/fakeram_256x64.v"]
BUILD_SECONDS = 3600
RUN_SECONDS = 3600


def command(arguments, log, seconds):
    try:
        with open(log, "w") as handle:
            process = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        raise CannotRun("%s is not installed" % arguments[0])
    except subprocess.TimeoutExpired:
        raise CannotRun("%s ran past %d s, see %s" % (os.path.basename(arguments[0]), seconds, log))
    return process.returncode


# Verilator turns the kit's sequential UDP tables into blocking logic, and runs that logic with
# the clock edge when it feeds a clock gate's enable. A macro or flop on the same edge then samples
# the enable flops' new values, so every UDP instance is replaced by a module that updates its
# state with a nonblocking assignment, as a flop does in a zero-delay simulation.
STATE_MODELS = """
module altos_dff_model (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;
  always @(posedge clk)
    q <= d;
endmodule

module altos_dff_sr_0_model (q, v, clk, d, s, r, xcr);
  output reg q;
  input v, clk, d, s, r, xcr;
  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule

module altos_latch_model (q, v, clk, d);
  output reg q;
  input v, clk, d;
  always @(clk or d)
    if (clk)
      q <= d;
endmodule

module altos_dff_err_model (q, clk, d);
  output q;
  input clk, d;
  assign q = 1'b0;
endmodule

module altos_dff_sr_err_model (q, clk, d, s, r);
  output q;
  input clk, d, s, r;
  assign q = 1'b0;
endmodule
"""


def replace_primitives(text, source):
    text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.M | re.S)
    modeled = set(re.findall(r"^module\s+(\w+)_model\b", STATE_MODELS, flags=re.M))
    used = set(re.findall(r"^\s*(altos_\w+)\s*\(", text, flags=re.M))
    if used - modeled:
        raise CannotRun("%s uses the primitives %s, which have no model here" % (source, ", ".join(sorted(used - modeled))))
    return re.sub(r"^(\s*)(altos_\w+)\s*\(", r"\1\2_model \2_state (", text, flags=re.M)


# the kit models only its RVT cells, so the LVT and SLVT cells, which have the same functions,
# get renamed copies of those models
def cell_models(build, cells):
    text = ""
    for name in CELL_FILES:
        source = need_file(os.path.join(CELL_DIR, name))
        with open(source) as handle:
            text += replace_primitives(handle.read(), source) + "\n"
    thresholds = {match.group(1) for match in (re.search(r"_ASAP7_75t_(R|L|SL)$", cell) for cell in cells) if match}
    sources = [os.path.join(build, "state_models.v")]
    with open(sources[0], "w") as output:
        output.write(STATE_MODELS.lstrip())
    for threshold in sorted(thresholds | {"R"}):
        path = os.path.join(build, "cells_%s.v" % threshold)
        with open(path, "w") as output:
            output.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + threshold))
        sources.append(path)
    defined = set()
    for source in sources:
        with open(source) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    return sources, defined


def bench_runs(design, tests):
    with open(need_file(design)) as handle:
        description = json.load(handle)
    runs = []
    for test in tests:
        entries = [entry for entry in description["bench"]["plusargs"] if ("+test=%s" % test) in entry.split()]
        if not entries:
            raise CannotRun("%s has no bench run +test=%s" % (design, test))
        runs += entries
    return runs, description["clocks"][0]["period_ns"]


def verdict(status, output):
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return "exit %d" % status
    if not lines or lines[-1] != "BENCH PASS":
        return lines[-1][:60] if lines else "no output"
    return "pass"


def check(arguments, report):
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    netlist = need_file(arguments.netlist)
    bench = need_file(arguments.bench)
    macros = [need_file(os.path.join(ROOT, path)) for path in MACRO_MODELS]
    runs, period = bench_runs(arguments.design, arguments.tests.split(","))
    if arguments.period:
        period = arguments.period

    modules = read_verilog(netlist)
    top = top_module(modules)
    if top != "maracas":
        raise CannotRun("the netlist's top is %s, not maracas" % top)
    for name in ("scan_en", "scan_in", "scan_out", "clk", "ring_clk", "rst_n", "ring_rst_n"):
        if name not in modules[top]["ports"]:
            raise CannotRun("the netlist has no port %s" % name)
    cells = {cell for module in modules.values() for cell, _, _ in module["instances"]} - set(modules)
    models, defined = cell_models(build, cells)
    macros += [need_file(os.path.join(ROOT, path)) for path in HALF_MACRO_MODELS
               if os.path.basename(path)[:-2] in cells]
    macro_names = {os.path.basename(path)[:-2] for path in MACRO_MODELS + HALF_MACRO_MODELS}
    missing = sorted(cells - defined - macro_names)
    if missing:
        raise CannotRun("no model for the cells %s" % ", ".join(missing[:8]))

    files = os.path.join(build, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(models + macros + [os.path.abspath(netlist), os.path.abspath(bench)]) + "\n")
    objects = os.path.join(build, "obj")
    build_log = os.path.join(build, "verilator_build.log")
    status = command(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "maracas_tb",
                      "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O%s OPT_SLOW=-O0" % arguments.optimize,
                      "-Mdir", objects, "-o", "maracas_tb", "-f", files],
                     build_log, BUILD_SECONDS)
    if status != 0:
        raise CannotRun("the Verilator build failed, see %s" % build_log)

    with open(netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    report.line("netlist %s (sha256 %s), %d cell types, bench %s" % (arguments.netlist, digest[:16], len(cells),
                                                                    arguments.bench))
    report.line("core clock %g ns; every flop starts from a random value" % period)
    rows = []
    for entry in runs:
        plusargs = entry.split()
        if not any(argument.startswith("+verilator+rand+reset+") for argument in plusargs):
            plusargs.append("+verilator+rand+reset+2")
        plusargs.append("+period_ns=%g" % period)
        label = entry.replace("+", "").replace(" ", "_").replace("=", "-")
        log = os.path.join(build, "%s.log" % label)
        status = command([os.path.join(objects, "maracas_tb")] + plusargs, log, RUN_SECONDS)
        with open(log) as handle:
            output = handle.read()
        result = verdict(status, output)
        rows.append([" ".join(plusargs), result])
        if result != "pass":
            report.miss("%s: %s, see %s" % (entry, result, log))
            for line in [line for line in output.splitlines() if "mismatch:" in line][:arguments.lines]:
                report.line("  " + line)
    report.table(["run", "verdict"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="routed netlist (Verilog)")
    parser.add_argument("--bench", default="tb/maracas_tb.sv", help="testbench source")
    parser.add_argument("--design", default="design.json", help="design description with the bench runs")
    parser.add_argument("--tests", default="held,registers", help="tests to run, by the name of +test=")
    parser.add_argument("--period", type=float, default=0.0, help="core clock period in ns (the description's by default)")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the Verilator build")
    parser.add_argument("--optimize", default="1", choices=["0", "1", "2", "s"],
                        help="optimization level of the compiled model")
    parser.add_argument("--lines", type=int, default=12, help="mismatch lines quoted for each failed run")
    parser.add_argument("--build", default="build/gate_bench")
    parser.add_argument("--report", default="build/gate_bench.txt")
    parser.add_argument("--write-models", metavar="DIR", help="write the cell models into DIR and stop")
    arguments = parser.parse_args()
    if arguments.write_models:
        os.makedirs(arguments.write_models, exist_ok=True)
        sources, _ = cell_models(arguments.write_models, set())
        print("\n".join(sources))
        return 0
    if not arguments.netlist:
        parser.error("give the netlist")
    return run("gate bench", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
