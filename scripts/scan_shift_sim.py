#!/usr/bin/env python3
"""Scan shift simulation of the tile netlist alone and of the top netlist with the tile's."""

import glob
import gzip
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "scripts", "scan_shift_sim.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
TILE_CHAINS = 4
TOP_CHAINS = 36
MATCH_WINDOW = 96
TIMEOUT_SECONDS = 3600


class Failure(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value.strip() == "":
        raise Failure(f"{name} is not set")
    return value.strip()


def input_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty input {path}")
    return path


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed with exit code {result.returncode}, see {log}")


# Cell models
# Yosys builds each cell's function from the platform's Liberty. It leaves out the clock gates,
# whose behaviour is a statetable, so they are written here as a latch on the low phase.
def liberty_files():
    folder = os.path.join(setting("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        for flavor in ("RVT", "LVT", "SLVT"):
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {flavor} TT Liberty in {folder}")
            files.append(sorted(found)[-1])
    return files


def write_cell_models(folder):
    os.makedirs(folder, exist_ok=True)
    unpacked = []
    clock_gates = []
    for path in liberty_files():
        target = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        with open(target, "w") as copy:
            copy.write(text)
        unpacked.append(target)
        clock_gates += re.findall(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", text, re.M)

    cells = os.path.join(folder, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(unpacked)}; write_verilog -noattr {cells}"
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(folder, "yosys.log"), "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT,
                                env=environment, timeout=TIMEOUT_SECONDS)
    if result.returncode != 0 or not os.path.isfile(cells):
        raise Failure(f"yosys could not build cell models, see {folder}/yosys.log")
    for path in unpacked:
        os.remove(path)

    gates = os.path.join(folder, "clock_gates.v")
    with open(gates, "w") as stream:
        for name in sorted(set(clock_gates)):
            stream.write(f"module {name} (output GCLK, input CLK, input ENA, input SE);\n"
                         "  reg enable_latched;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n")
    if not clock_gates:
        raise Failure("no ICG cell found in the Liberty")
    return [cells, gates]


# Netlist queries
def module_text(text, name):
    match = re.search(rf"^module\s+{name}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"module {name} not found")
    return match.group(1)


def module_ports(text, name):
    body = module_text(text, name)
    ports = []
    for direction, msb, lsb, port in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, port, width))
    return ports


def instances(text):
    pattern = r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?"
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    return [(master, bool(empty)) for master, _, empty in re.findall(pattern, text, re.M)
            if master not in keywords]


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    return names


# Physical cells (taps, fill, decap) have no function, so each gets an empty module.
def write_physical_stubs(netlists, known, path):
    stubs = set()
    for netlist in netlists:
        with open(netlist) as stream:
            text = stream.read()
        for master, empty in instances(text):
            if master in known:
                continue
            if not empty:
                raise Failure(f"no model for {master} in {netlist}")
            stubs.add(master)
    with open(path, "w") as stream:
        for name in sorted(stubs):
            stream.write(f"module {name};\nendmodule\n")
    return sorted(stubs)


# Expected chains, from the stitch's own report
def stitched_lengths(report):
    lengths = {}
    with open(input_file(report)) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise Failure(f"no chain in {report}")
    return lengths


def scan_flop_count(netlist, module):
    with open(netlist) as stream:
        body = module_text(stream.read(), module)
    return len(re.findall(r"^\s*SDFH\w+\s", body, re.M))


# Testbench port list
def write_dut(path, module, ports, chains):
    lines = [f"  {module} dut ("]
    connections = []
    for direction, port, width in ports:
        if port in ("core_clk", "mem_clk"):
            value = "shift_clk"
        elif port in ("core_rst_n", "mem_rst_n", "tile_rst_n"):
            # Resets stay released, so that only scan_en opens the clock gates.
            value = "1'b1"
        elif port == "scan_en":
            value = "scan_en"
        elif port in ("scan_in", "scan_out"):
            if width != chains:
                raise Failure(f"{module} has {width} {port} ports, not {chains}")
            value = port
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Simulation
# Verilator is two-state, so each build runs from three start states: all zeros, all ones and random.
# A bit that hangs on the start state (an X in four states) then differs in one of the runs. Icarus
# (SCAN_SIMULATOR=icarus) runs once in four states instead, at about a minute per thousand shift
# cycles of the tile.
START_STATES = {
    "zeros": ["+verilator+rand+reset+0"],
    "ones": ["+verilator+rand+reset+1"],
    "random": ["+verilator+rand+reset+2", "+verilator+seed+7"],
}


def read_streams(log, module, chains, cycles):
    with open(log) as stream:
        text = stream.read()
    if "SHIFT DONE" not in text:
        raise Failure(f"the simulation of {module} did not finish, see {log}")
    stream_in = ["" for _ in range(chains)]
    stream_out = ["" for _ in range(chains)]
    for line in text.splitlines():
        if not line.startswith("S "):
            continue
        _, bits_in, bits_out = line.split()
        for chain in range(chains):
            stream_in[chain] += bits_in[chains - 1 - chain]
            stream_out[chain] += bits_out[chains - 1 - chain]
    if len(stream_in[0]) != cycles:
        raise Failure(f"{len(stream_in[0])} lines of {cycles} in {log}")
    return stream_in, stream_out


def simulate(work, module, sources, chains, cycles):
    parameters = [f"CHAINS={chains}", f"CYCLES={cycles}"]
    if os.environ.get("SCAN_SIMULATOR", "verilator") == "icarus":
        command_file = os.path.join(work, "iverilog.cmd")
        with open(command_file, "w") as stream:
            stream.write("+timescale+1ns/1ps\n")
        binary = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-c", command_file, "-I", work, "-s", "ccx_scan_shift_tb",
             *[f"-Pccx_scan_shift_tb.{value}" for value in parameters],
             "-o", binary, *sources, TESTBENCH], os.path.join(work, "iverilog.log"))
        log = os.path.join(work, "icarus.log")
        run(["vvp", "-n", binary], log)
        return {"four-state": read_streams(log, module, chains, cycles)}

    build = os.path.join(work, "verilator")
    run(["verilator", "--binary", "--timing", "-j", "4", "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "ccx_scan_shift_tb",
         *[f"-G{value}" for value in parameters], "-I" + work, "--Mdir", build, "-o", "scan_shift",
         *sources, TESTBENCH], os.path.join(work, "verilator.log"))
    streams = {}
    for start, arguments in START_STATES.items():
        log = os.path.join(work, f"{start}.log")
        run([os.path.join(build, "scan_shift"), *arguments], log)
        streams[start] = read_streams(log, module, chains, cycles)
    return streams


# Length and parity of a chain from its streams: the last bits out are found in the stream in, plain
# or inverted, and every bit out after the chain's length must then follow.
def measure(bits_in, bits_out):
    cycles = len(bits_in)
    window = bits_out[cycles - MATCH_WINDOW:]
    if re.search(r"[^01]", window):
        return None, None, f"unknown values at the end of scan_out ({window[-16:]})"
    inverted_in = bits_in.translate(str.maketrans("01", "10"))
    found = []
    for parity, reference in ((0, bits_in), (1, inverted_in)):
        start = reference.find(window)
        while start >= 0:
            found.append((cycles - MATCH_WINDOW - start, parity))
            start = reference.find(window, start + 1)
    if not found:
        return None, None, "scan_out does not follow scan_in"
    if len(found) > 1:
        return None, None, f"scan_out follows scan_in at {len(found)} offsets"
    length, parity = found[0]
    reference = inverted_in if parity else bits_in
    expected = reference[:cycles - length]
    received = bits_out[length:]
    unknown = len(re.findall(r"[^01]", received))
    mismatches = sum(1 for a, b in zip(expected, received) if a != b)
    if unknown or mismatches:
        return length, parity, f"{mismatches} mismatches and {unknown} unknown bits after the first {length}"
    return length, parity, None


def run_level(level, work, sources, module, ports, expected):
    chains = len(expected)
    write_dut(os.path.join(work, "scan_shift_dut.svh"), module, ports, chains)
    longest = max(expected.values())
    cycles = 3 * longest + 2 * MATCH_WINDOW
    started = time.time()
    streams = simulate(work, module, sources, chains, cycles)
    seconds = time.time() - started

    failures = 0
    for chain in range(chains):
        results = {start: measure(stream_in[chain], stream_out[chain])
                   for start, (stream_in, stream_out) in streams.items()}
        length, parity, _ = next(iter(results.values()))
        starts_by_problem = {}
        for start, (_, _, problem) in results.items():
            if problem:
                starts_by_problem.setdefault(problem, []).append(start)
        problems = [f"{problem} ({', '.join(starts)})" for problem, starts in starts_by_problem.items()]
        if not problems and len({result[:2] for result in results.values()}) > 1:
            problems.append("length or parity differs between start states")
        if not problems and length == 0:
            problems.append("zero length")
        if not problems and length != expected[chain]:
            problems.append("length differs from the stitch report")
        verdict = "FAIL" if problems else "PASS"
        measured = "-" if length is None else str(length)
        sense = "-" if parity is None else ("inverted" if parity else "true")
        print(f"{verdict}  {level} chain {chain:2d}  length {measured:>5}  expected {expected[chain]:5d}"
              f"  {sense}{'  ' + '; '.join(problems) if problems else ''}")
        failures += bool(problems)
    runs = "one four-state run" if len(streams) == 1 else f"runs from {', '.join(streams)}"
    print(f"{level}: {chains} chains, {cycles} shift cycles, {runs}, {seconds:.0f} s to build and run")
    return failures


# Cell models for every netlist given, with an empty module for each physical cell
def cell_models(folder, netlists):
    cells = write_cell_models(folder)
    known = defined_modules(cells + MACRO_MODELS + netlists)
    stubs = os.path.join(folder, "physical_cells.v")
    write_physical_stubs(netlists, known, stubs)
    return cells + [stubs]


def flop_count(level, netlist, module, lengths):
    found = scan_flop_count(netlist, module)
    stitched = sum(lengths.values())
    verdict = "PASS" if found == stitched else "FAIL"
    print(f"{verdict}  {level} scan flops  {found} in the netlist, {stitched} on the stitched chains")
    return found != stitched


def main():
    if sys.argv[1:2] == ["cells"]:
        if len(sys.argv) < 3:
            raise Failure("cells needs a folder")
        folder = os.path.abspath(sys.argv[2])
        cell_models(folder, [input_file(path) for path in sys.argv[3:]])
        print(f"cell models in {folder}")
        sys.exit(0)

    levels = sys.argv[1:] or ["tile", "top"]
    if not set(levels) <= {"tile", "top"}:
        raise Failure(f"unknown level in {levels}")
    work = os.path.abspath(setting("SCAN_WORK", os.path.join(ROOT, "build", "scan_shift")))
    tile_netlist = input_file(setting("SCAN_TILE_NETLIST"))
    tile_lengths = stitched_lengths(setting("SCAN_TILE_CHAINS"))
    if sorted(tile_lengths) != list(range(TILE_CHAINS)):
        raise Failure(f"the tile's report lists chains {sorted(tile_lengths)}")
    netlists = [tile_netlist]

    # Top chains, with chain i of tile k at bit 4k + i and the top's own from its report
    if "top" in levels:
        top_netlist = input_file(setting("SCAN_TOP_NETLIST"))
        top_lengths = stitched_lengths(setting("SCAN_TOP_CHAINS"))
        expected = {index: tile_lengths[index % TILE_CHAINS] for index in range(8 * TILE_CHAINS)}
        for index, length in top_lengths.items():
            if index in expected:
                raise Failure(f"the top's report stitches chain {index}, which belongs to a tile")
            expected[index] = length
        if sorted(expected) != list(range(TOP_CHAINS)):
            raise Failure(f"chains {sorted(set(range(TOP_CHAINS)) - set(expected))} are in no report")
        netlists.append(top_netlist)

    models = cell_models(os.path.join(work, "cells"), netlists) + MACRO_MODELS
    failures = 0

    if "tile" in levels:
        failures += flop_count("tile", tile_netlist, "ccx_tile", tile_lengths)
        folder = os.path.join(work, "tile")
        os.makedirs(folder, exist_ok=True)
        with open(tile_netlist) as stream:
            ports = module_ports(stream.read(), "ccx_tile")
        failures += run_level("tile", folder, models + [tile_netlist], "ccx_tile", ports, tile_lengths)

    if "top" in levels:
        failures += flop_count("top", top_netlist, "ccx_top", top_lengths)
        folder = os.path.join(work, "top")
        os.makedirs(folder, exist_ok=True)
        with open(top_netlist) as stream:
            ports = module_ports(stream.read(), "ccx_top")
        failures += run_level("top", folder, models + netlists, "ccx_top", ports, expected)

    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL  scan_shift_sim: {error}")
        sys.exit(1)
    print("PASS  scan_shift_sim" if failures == 0 else f"FAIL  scan_shift_sim: {failures} failures")
    sys.exit(1 if failures else 0)
