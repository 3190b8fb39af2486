#!/usr/bin/env python3
"""Scan shift simulation of every chain of a netlist, with Verilator and cell models from the kit's Liberty."""

import argparse
import os
import re
import subprocess
import sys

from checklib import CannotRun, design_macros, need_file, open_text, run
from netlist import read_verilog, top_module

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY_GROUPS = [("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                  ("INVBUF", "220122.lib.gz"), ("SEQ", "220123.lib")]
MACRO_MODEL_DIR = "sim/macros"
# the clocks differ in period, so that a chain that mixes them returns a wrong pattern
CLOCKS = {"clk": 10.0, "ring_clk": 13.0}
PATTERN_BITS = 256
BUILD_SECONDS = 1800
RUN_SECONDS = 600

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def command(arguments, log, seconds, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            process = subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        raise CannotRun("%s is not installed" % arguments[0])
    except subprocess.TimeoutExpired:
        raise CannotRun("%s ran past %d s, see %s" % (arguments[0], seconds, log))
    return process.returncode


def netlist_of(arguments, build, macros):
    if not arguments.netlist.endswith(".def"):
        return need_file(arguments.netlist)
    need_file(arguments.netlist)
    verilog = os.path.join(build, "netlist.v")
    log = os.path.join(build, "def_to_verilog.log")
    environment = dict(os.environ, CHECK_DEF=os.path.abspath(arguments.netlist), CHECK_VERILOG=verilog,
                       CHECK_MACROS=" ".join(macros))
    try:
        process = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads),
                                  os.path.join(ROOT, "scripts", "def_to_verilog.tcl")], cwd=ROOT, env=environment,
                                 stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun("openroad ran past %d s writing the netlist" % RUN_SECONDS)
    if process.returncode != 0 or not os.path.isfile(verilog):
        raise CannotRun("openroad could not write the netlist of %s, see %s" % (arguments.netlist, log))
    return verilog


def cell_models(build, cells, modules, macros):
    models = os.path.join(build, "cells.v")
    if not os.path.isfile(models):
        script = os.path.join(build, "cells.ys")
        with open(script, "w") as handle:
            for vt in ("RVT", "LVT", "SLVT"):
                for group, suffix in LIBERTY_GROUPS:
                    path = os.path.join(LIBRARY, "asap7sc7p5t_%s_%s_SS_nldm_%s" % (group, vt, suffix))
                    handle.write("read_liberty -ignore_miss_func %s\n" % need_file(path))
            handle.write("write_verilog -noattr %s.tmp\n" % models)
        if command(["yosys", "-q", "-s", script], os.path.join(build, "cells.log"), RUN_SECONDS) != 0:
            raise CannotRun("yosys could not read the Liberty files, see %s" % os.path.join(build, "cells.log"))
        os.rename(models + ".tmp", models)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))

    extra = []
    pinless = {cell for module in modules.values() for cell, _, pins in module["instances"] if not pins}
    for cell in sorted(cells):
        if cell in defined or cell in macros or cell in modules:
            continue
        if re.match(r"^ICG\w+_ASAP7_75t_(R|L|SL)$", cell):
            extra.append(CLOCK_GATE.format(name=cell))
        elif cell in pinless:
            extra.append("module %s ();\nendmodule\n" % cell)
        else:
            raise CannotRun("no model for the cell %s" % cell)
    path = os.path.join(build, "extra_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(extra))
    return [models, path]


def read_chains(path):
    chains = {}
    with open_text(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise CannotRun("%s does not start with the header 'chain position clock instance'" % path)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit():
                raise CannotRun("%s line %d cannot be read" % (path, number))
            chain = int(fields[0])
            clock = fields[2]
            if clock not in CLOCKS:
                raise CannotRun("%s line %d: unknown clock %s" % (path, number, clock))
            length, seen = chains.get(chain, (0, clock))
            if seen != clock:
                raise CannotRun("%s lists chain %d on both %s and %s" % (path, chain, seen, clock))
            chains[chain] = (length + 1, clock)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CannotRun("%s must list chains 0 to N - 1" % path)
    return chains


def harness(path, ports, chains):
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, width, bits) in sorted(ports.items()):
        declaration = "logic" if direction == "input" else "wire"
        vector = "[%d:%d] " % bits if bits else ""
        lines.append("  %s %s%s;" % (declaration, vector, name))
    lines.append("")
    for name, (direction, width, bits) in sorted(ports.items()):
        if direction == "input" and name not in CLOCKS and name != "scan_in":
            value = "'1" if name == "scan_en" or name.endswith("_n") else "'0"
            lines.append("  assign %s = %s;" % (name, value))
    lines.append("")
    lines.append("  maracas dut (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)))
    lines.append("  );")
    lines.append("")
    for clock, period in CLOCKS.items():
        lines.append("  initial %s = 1'b0;" % clock)
        lines.append("  always #%.3f %s = !%s;" % (period / 2, clock, clock))
    lines.append("  initial scan_in = '0;")
    lines.append("")
    lines.append("  localparam int CHAINS = %d;" % count)
    lines.append("  localparam int PATTERN = %d;" % PATTERN_BITS)
    lines.append("  logic [CHAINS-1:0] finished = '0;")
    lines.append("")
    for chain in range(count):
        length, clock = chains[chain]
        # each chain shifts a pseudo-random pattern of its own, so that crossed chains show too
        lines.append("""  if (1) begin : chain_%(chain)d
    localparam int LENGTH = %(length)d;
    logic [15:0] state = 16'h%(seed)04x;
    logic sent [0:PATTERN-1];
    int cycle = 0;
    int compared = 0;
    int mismatches = 0;
    int first = -1;
    always @(negedge %(clock)s) begin
      if (cycle >= LENGTH && cycle < LENGTH + PATTERN) begin
        compared = compared + 1;
        if (scan_out[%(chain)d] !== (sent[cycle - LENGTH] ^ LENGTH[0])) begin
          mismatches = mismatches + 1;
          if (first < 0)
            first = cycle - LENGTH;
        end
      end
      if (cycle < PATTERN) begin
        sent[cycle] = state[0];
        scan_in[%(chain)d] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end else begin
        scan_in[%(chain)d] = 1'b0;
      end
      if (cycle == LENGTH + PATTERN && !finished[%(chain)d]) begin
        $display("CHAIN %(chain)d CLOCK %(clock)s LENGTH %%0d COMPARED %%0d MISMATCHES %%0d FIRST %%0d", LENGTH, compared, mismatches, first);
        finished[%(chain)d] = 1'b1;
      end
      cycle = cycle + 1;
    end
  end
""" % {"chain": chain, "length": length, "clock": clock, "seed": 0xACE1 ^ (chain * 0x1F3D + 1) & 0xFFFF or 1})
    longest = max(length for length, _ in chains.values())
    limit = (longest + PATTERN_BITS + 10) * max(CLOCKS.values())
    lines.append("  always @(posedge clk)")
    lines.append("    if (&finished) begin")
    lines.append("      $display(\"SCAN SHIFT DONE\");")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #%.1f;" % limit)
    lines.append("    $display(\"SCAN SHIFT TIMEOUT\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(arguments, report):
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    macros = design_macros(arguments.design)
    chains = read_chains(arguments.chains)
    netlist = netlist_of(arguments, build, macros)
    modules = read_verilog(netlist)
    top = top_module(modules)
    if top != "maracas":
        raise CannotRun("the netlist's top is %s, not maracas" % top)
    ports = modules[top]["ports"]
    for name in ("scan_in", "scan_out", "scan_en", "clk", "ring_clk"):
        if name not in ports:
            raise CannotRun("the netlist has no port %s" % name)
    if ports["scan_in"][1] < len(chains) or ports["scan_out"][1] < len(chains):
        raise CannotRun("the chain list has %d chains, the netlist %d scan ports" % (len(chains), ports["scan_in"][1]))

    cells = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    models = cell_models(build, cells, modules, macros)
    bench = os.path.join(build, "scan_shift_tb.sv")
    harness(bench, ports, chains)

    objects = os.path.join(build, "obj")
    macro_models = [need_file(os.path.join(ROOT, MACRO_MODEL_DIR, macro + ".v")) for macro in macros]
    sources = macro_models + models + [os.path.abspath(netlist), bench]
    status = command(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
                      "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
                      "-Mdir", objects, "-o", "scan_shift_tb"] + sources,
                     os.path.join(build, "verilator_build.log"), BUILD_SECONDS)
    if status != 0:
        raise CannotRun("the Verilator build failed, see %s" % os.path.join(build, "verilator_build.log"))
    log = os.path.join(build, "run.log")
    status = command([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed],
                     log, RUN_SECONDS)
    with open(log) as handle:
        output = handle.read()
    if status != 0:
        raise CannotRun("the simulation exited with %d, see %s" % (status, log))
    if "SCAN SHIFT DONE" not in output:
        raise CannotRun("the simulation did not finish every chain, see %s" % log)

    results = {}
    for line in output.splitlines():
        if line.startswith("CHAIN "):
            match = re.match(r"CHAIN (\d+) CLOCK (\S+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+) FIRST (-?\d+)$", line)
            if not match:
                raise CannotRun("cannot read the line %r" % line)
            results[int(match.group(1))] = [int(value) if value.lstrip("-").isdigit() else value for value in match.groups()]
    if sorted(results) != sorted(chains):
        raise CannotRun("the simulation reported chains %s" % sorted(results))

    report.line("netlist %s, chains %s" % (arguments.netlist, arguments.chains))
    report.line("each chain shifts %d pseudo-random bits in and out with scan_en high, clk at %.0f ns and ring_clk at %.0f ns;"
                % (PATTERN_BITS, CLOCKS["clk"], CLOCKS["ring_clk"]))
    report.line("a chain of odd length returns the complement, because every SDFH has only QN")
    rows = []
    for chain in sorted(results):
        _, clock, length, compared, mismatches, first = results[chain]
        rows.append([chain, clock, length, "complement" if length % 2 else "true", compared, mismatches,
                     "" if first < 0 else first])
        if compared != PATTERN_BITS:
            report.miss("chain %d compared %d bits, not %d" % (chain, compared, PATTERN_BITS))
        if mismatches:
            report.miss("chain %d returns %d of %d bits wrong, the first at bit %d" % (chain, mismatches, compared, first))
    report.table(["chain", "clock", "flops", "returned", "bits", "wrong", "first wrong"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist with stitched chains (Verilog, or a DEF that openroad turns into one)")
    parser.add_argument("--chains", default="build/pnr/scan_chains.tsv", help="the flow's scan chain list")
    parser.add_argument("--design", default="design.json", help="the design file, which names the macros")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", default="build/checks/scan_shift.txt")
    arguments = parser.parse_args()
    return run("scan shift", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
