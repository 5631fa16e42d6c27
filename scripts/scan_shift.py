#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's gate-level netlist."""

import argparse
import glob
import os
import random
import re
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BLOCK_LEVEL = {"elbe_mtt": "mtt_slice"}

# The testbench drives these ports itself and ties every other input low.
CONTROLS = {"clk", "ring_clk", "scan_en", "test_mode", "rst_n", "ring_rst_n", "scan_in", "scan_out"}
CLOCKS = ("clk", "ring_clk")

# shift margin and fewest compared bits
MARGIN = 500
COMPARED = 200

PASS_THROUGH = re.compile(r"(BUF|CKINV|INV|HB)")
DEPTH = 1024


class ScanFailure(Exception):
    pass


def fail(message):
    raise ScanFailure(message)


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")

        # The whole process group is killed, since Verilator leaves make and
        # the compiler running if only it is stopped.
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} timed out after {timeout} s (log: {log})")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {status} (log: {log})")
    return time.monotonic() - start


# chain files

def read_chains(path):
    chains = {}
    with open(existing(path, "chain file")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: cannot read '{text}'")
            bit = int(fields[0])
            if bit in chains:
                fail(f"{path}:{number}: scan bit {bit} listed twice")
            chains[bit] = (fields[1], int(fields[2]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# netlist reading

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def inputs(self):
        return {bit for port in self.ports if self.directions[port] == "input" for bit in self.bits(port)}


def identifier(token):
    if token.startswith("\\") and SIMPLE_NAME.fullmatch(token[1:]):
        return token[1:]
    return token


def constant_bits(token):
    width, value = token.split("'")
    digits = value[1:].replace("_", "")
    if value[0] in "bB":
        text = digits.rjust(int(width), "0")
    elif set(digits.lower()) & set("xz"):
        fail(f"cannot expand the constant {token}")
    else:
        base = {"h": 16, "d": 10, "o": 8}[value[0].lower()]
        text = format(int(digits, base), f"0{width}b")
    return [f"1'b{character.lower()}" for character in text[-int(width):]]


class Parser:
    def __init__(self, text, source):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.source}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def modules(self):
        modules = {}
        module = None
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = Module(identifier(self.take()))
                modules[module.name] = module
                if self.peek() == "(":
                    self.take("(")
                    while self.peek() != ")":
                        name = self.take()
                        if name != ",":
                            module.ports.append(identifier(name))
                    self.take(")")
                self.take(";")
            elif token == "endmodule":
                module = None
            elif module is None:
                fail(f"{self.source}: '{token}' outside a module")
            elif token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = identifier(self.take())
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                module.assigns.update(zip(left, right))
            else:
                name = identifier(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = identifier(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))
        return modules


def read_netlist(path, top):
    text = existing(path, "netlist").read_text()
    modules = Parser(text, path).modules()
    if top not in modules:
        fail(f"{path} has no module {top}")
    return modules


# cell models

def liberty_files(flow_home):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            pattern = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail(f"expected one Liberty file for {pattern}, found {len(found)}")
            files.append(found[0])
    return files


def build_models(work, timeout):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set; it must name the ORFS flow folder with the ASAP7 platform")
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(flow_home)]
    script.append(f"write_verilog -noattr {work / 'cells.v'}")
    run(["yosys", "-q", "-l", str(work / "cells.log"), "-p", "; ".join(script)], work / "cells.run.log", timeout)

    # Yosys drops the clock gates, whose enable latch is only a state table.
    ignored = re.findall(r"Ignoring cell (\S+) with missing function", (work / "cells.log").read_text())
    gates = sorted(name for name in ignored if name.startswith("ICG"))
    with open(work / "clock_gates.v", "w") as handle:
        for name in gates:
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  scan_clock_gate gate (.clk(CLK), .enable(ENA), .test_enable(SE), .gated_clk(GCLK));\n"
                         f"endmodule\n\n")

    directions = {}
    text = (work / "cells.v").read_text()
    for match in re.finditer(r"^module (\S+)\((.*?)^endmodule", text, re.S | re.M):
        directions[match.group(1)] = dict(
            (name, kind) for kind, name in re.findall(r"^\s*(input|output)\s+(\S+);", match.group(2), re.M))
    for name in gates:
        directions[name] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    if not any(name.startswith("SDFH") for name in directions):
        fail("the Liberty models have no SDFH scan flop")
    return directions, [work / "cells.v", work / "clock_gates.v"]


def memory_models():
    files = sorted((ROOT / "tb" / "models").glob("*.sv"))
    if not files:
        fail("no SRAM models in tb/models")
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names, files


# clock domains

class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.inputs = module.inputs()
        self.drivers = {}
        for instance in module.instances:
            master, _, pins = instance
            for pin, bits in pins.items():
                if directions.get(master, {}).get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (instance, pin)

    def clock_port(self, net):
        for _ in range(DEPTH):
            if net in self.inputs:
                return net
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net not in self.drivers:
                return None
            (master, _, pins), _ = self.drivers[net]
            if master.startswith("ICG"):
                net = pins["CLK"][0]
            elif PASS_THROUGH.match(master):
                sources = [pin for pin, kind in self.directions[master].items() if kind == "input"]
                if len(sources) != 1:
                    return None
                net = pins[sources[0]][0]
            else:
                return None
        return None


def scan_flops_by_clock(module, directions, blocks):
    """Scan flops of a module by the input port that clocks them, with those of hardened blocks added."""
    connectivity = Connectivity(module, directions)
    counts = {}
    for master, name, pins in module.instances:
        if master.startswith("SDFH"):
            port = connectivity.clock_port(pins["CLK"][0]) if pins.get("CLK") else None
            if port is None:
                fail(f"{module.name}: no clock port found behind the clock pin of {name}")
            counts[port] = counts.get(port, 0) + 1
        elif master in blocks:
            for block_port, count in blocks[master].items():
                port = connectivity.clock_port(pins[block_port][0]) if pins.get(block_port) else None
                if port is None:
                    fail(f"{module.name}: no clock port found behind {name}.{block_port}")
                counts[port] = counts.get(port, 0) + count
    return counts


# testbench files

def write_wrapper(module, path):
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.directions:
            fail(f"{module.name} has no port {port}")
    width = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        if port in CONTROLS:
            connections.append(f".{port}({port})")
        elif module.directions[port] == "input":
            connections.append(f".{port}({len(module.bits(port))}'d0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as handle:
        handle.write("module scan_shift_dut (\n"
                     "  input clk, input ring_clk, input scan_en, input test_mode, input rst_n, input ring_rst_n,\n"
                     f"  input [{width - 1}:0] scan_in,\n"
                     f"  output [{width - 1}:0] scan_out\n"
                     ");\n\n"
                     f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\n"
                     "endmodule\n")
    return width


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[bit][cycle]) for bit in reversed(range(chains))) + "\n")
    return streams


def read_outputs(path, chains, cycles):
    lines = existing(path, "simulation output").read_text().split()
    if len(lines) != cycles:
        fail(f"{path}: {len(lines)} cycles recorded, {cycles} expected")
    for number, line in enumerate(lines, 1):
        if len(line) != chains or not set(line) <= set("01xXzZ"):
            fail(f"{path}:{number}: cannot read '{line}'")
    return ["".join(line[chains - 1 - bit] for line in lines).lower() for bit in range(chains)]


def simulate(options, work, sources, parameters):
    sources = [str(path) for path in sources]
    if options.simulator == "icarus":
        binary = work / "scan_shift.vvp"
        build = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"]
        build += [f"-Pscan_shift_tb.{name}={value}" for name, value in parameters.items()]
        shift = ["vvp", "-n", str(binary)]
    else:
        # Verilator drops the logic that only feeds the unconnected functional
        # outputs, which keeps the top's build and shift to minutes.
        build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                 "--Mdir", str(work / "verilator"),
                 "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
        build += [f"-G{name}={value}" for name, value in parameters.items()]
        shift = [str(work / "verilator" / "Vscan_shift_tb")]
    build_time = run(build + sources, work / "build.log", options.timeout)
    shift_time = run(shift, work / "simulate.log", options.timeout, cwd=work)
    return build_time, shift_time


# delay and polarity

def measure(sent, received):
    """Every delay at which the received stream is the sent one, as it is or inverted."""
    cycles = len(sent)
    sent_bits = sum(bit << cycle for cycle, bit in enumerate(sent))
    ones = sum(1 << cycle for cycle, value in enumerate(received) if value == "1")
    known = sum(1 << cycle for cycle, value in enumerate(received) if value in "01")
    full = (1 << cycles) - 1
    matches = []
    best = (0.0, None)
    for delay in range(cycles - COMPARED + 1):
        window = full ^ ((1 << delay) - 1)
        difference = (ones ^ (sent_bits << delay)) & window
        if known & window == window:
            if difference == 0:
                matches.append((delay, False))
            elif difference == window:
                matches.append((delay, True))
        agree = bin(~difference & window & known).count("1")
        disagree = bin(difference & known).count("1")
        score = max(agree, disagree) / (cycles - delay)
        if score > best[0]:
            best = (score, delay)
    return matches, best


def diagnose(received, best):
    tail = received[-COMPARED:]
    if not set(tail) & set("01"):
        return f"output unknown ({tail[-1]})"
    if len(set(tail)) == 1:
        return f"output stuck at {tail[-1]}"
    score, delay = best
    return f"no delay fits; best {100 * score:.1f}% of bits at {delay}"


# main

def arguments():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=["mtt_slice", "elbe_mtt"])
    parser.add_argument("--netlist", required=True, help="the level's gate-level Verilog")
    parser.add_argument("--block-netlist", help="the hardened block's gate-level Verilog (elbe_mtt)")
    parser.add_argument("--chains", help="the level's scan_chains.txt")
    parser.add_argument("--block-chains", help="the hardened block's scan_chains.txt (elbe_mtt)")
    parser.add_argument("--out", help="the level's build folder; default build/LEVEL")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="Icarus keeps unknown values but takes about 20 minutes on the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    options = parser.parse_args()
    block = BLOCK_LEVEL.get(options.level)
    if block:
        if not options.block_netlist:
            parser.error(f"{options.level} needs --block-netlist with the {block} netlist")
        options.block_chains = options.block_chains or ROOT / "build" / block / "reports" / "scan_chains.txt"
    elif options.block_netlist or options.block_chains:
        parser.error(f"{options.level} has no hardened block")
    options.block = block
    options.chains = options.chains or ROOT / "build" / options.level / "reports" / "scan_chains.txt"
    # absolute, since the simulator runs inside the work folder: a relative
    # --out (build/elbe_mtt_eco) named the built model from there, and the
    # release run's scan check of the changed top stopped on it
    options.out = Path(options.out or ROOT / "build" / options.level).resolve()
    return options


def expected_chains(options, top, block_module):
    chains = {bit: (clock, length, None) for bit, (clock, length) in read_chains(options.chains).items()}
    if not options.block:
        return chains
    block_chains = read_chains(options.block_chains)
    per_block = len(block_chains)
    if sorted(block_chains) != list(range(per_block)):
        fail(f"{options.block_chains}: the block's scan bits are not 0 to {per_block - 1}")

    # Slice k, in instance name order, takes top scan bits 4k to 4k+3.
    instances = [name for master, name, _ in top.instances if master == options.block]
    instances.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not instances:
        fail(f"{top.name} has no {options.block} instance")
    for index, name in enumerate(instances):
        for bit, (clock, length) in block_chains.items():
            top_bit = index * per_block + bit
            if top_bit in chains:
                fail(f"scan bit {top_bit} is listed for {top.name} and for {name}")
            if clock not in block_module.directions:
                fail(f"{options.block_chains}: {options.block} has no clock port {clock}")
            chains[top_bit] = (clock, length, name)
    return chains


def main(options, report):
    work = options.out / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    testbench = [existing(ROOT / "tests" / "scan" / name, "testbench file")
                 for name in ("scan_shift_tb.sv", "scan_clock_gate.sv")]

    # netlists and cell models
    directions, cell_files = build_models(work, options.timeout)
    memories, memory_files = memory_models()
    modules = read_netlist(options.netlist, options.level)
    top = modules[options.level]
    netlists = [Path(options.netlist)]
    block_counts = {}
    if options.block:
        block_modules = read_netlist(options.block_netlist, options.block)
        block_module = block_modules[options.block]
        overlap = set(block_modules) & set(modules)
        if overlap:
            fail(f"both netlists define {' '.join(sorted(overlap))}")
        modules.update(block_modules)
        netlists.append(Path(options.block_netlist))
        directions[options.block] = dict(block_module.directions)
        block_counts[options.block] = scan_flops_by_clock(block_module, directions, {})
    else:
        block_module = None

    # empty modules for physical cells
    known = set(directions) | memories | set(modules)
    empty = set()
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in known or master in empty:
                continue
            if pins:
                fail(f"no simulation model for {master} (instance {name} in {module.name})")
            empty.add(master)
    with open(work / "empty_cells.v", "w") as handle:
        handle.writelines(f"module {name} ();\nendmodule\n\n" for name in sorted(empty))

    # expected chains and scan flop counts
    chains = expected_chains(options, top, block_module)
    scan_counts = scan_flops_by_clock(top, directions, block_counts)
    connectivity = Connectivity(top, directions)
    for bit, (clock, length, instance) in list(chains.items()):
        if instance:
            pins = next(pins for master, name, pins in top.instances if name == instance)
            clock = connectivity.clock_port(pins[clock][0])
            if clock is None:
                fail(f"no clock port of {top.name} reaches {instance}")
        if clock not in CLOCKS:
            fail(f"chain {bit} is on {clock}; the testbench shifts on {' and '.join(CLOCKS)} only")
        chains[bit] = (clock, length)
    width = write_wrapper(top, work / "scan_shift_dut.v")
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing or extra:
        fail(f"{top.name} has scan bits 0 to {width - 1}; chain files miss {missing} and add {extra}")

    # shift
    cycles = max(length for _, length in chains.values()) + MARGIN
    ring = sum(1 << bit for bit, (clock, _) in chains.items() if clock == "ring_clk")
    streams = write_pattern(work / "scan_pattern.mem", width, cycles, options.seed)
    sources = testbench + cell_files + [work / "empty_cells.v"] + memory_files + netlists + [work / "scan_shift_dut.v"]
    parameters = {"CHAINS": width, "CYCLES": cycles, "RING_CHAINS": ring}
    for name in ("scan_core.log", "scan_ring.log"):
        (work / name).unlink(missing_ok=True)
    build_time, shift_time = simulate(options, work, sources, parameters)
    if "scan shift done" not in (work / "simulate.log").read_text():
        fail(f"the simulation ended without finishing the shift (log: {work / 'simulate.log'})")
    outputs = {"clk": read_outputs(work / "scan_core.log", width, cycles),
               "ring_clk": read_outputs(work / "scan_ring.log", width, cycles)}

    # compare
    lines = [f"scan shift of {options.level}: {width} chains, {cycles} shift cycles, seed {options.seed}",
             f"{'bit':>3}  {'clock':<8}  {'expected':>8}  {'measured':>8}  {'polarity':<8}  result"]
    broken = 0
    for bit in range(width):
        clock, length = chains[bit]
        received = outputs[clock][bit]
        matches, best = measure(streams[bit], received)
        if len(matches) == 1:
            delay, inverted = matches[0]
            polarity = "inverted" if inverted else "direct"
            problems = []
            if delay != length:
                problems.append(f"length {delay}, not {length}")
            if inverted != (delay % 2 == 1):
                problems.append(f"{polarity} output after {delay} flops")
            result = "pass" if not problems else "FAIL " + "; ".join(problems)
        else:
            delay, polarity = "-", "-"
            result = "FAIL " + (diagnose(received, best) if not matches
                                else f"{len(matches)} delays fit: {[match[0] for match in matches]}")
        broken += result != "pass"
        lines.append(f"{bit:>3}  {clock:<8}  {length:>8}  {delay:>8}  {polarity:<8}  {result}")

    lines.append("")
    mismatches = 0
    for clock in sorted(set(scan_counts) | {clock for clock, _ in chains.values()}):
        total = sum(length for chain_clock, length in chains.values() if chain_clock == clock)
        flops = scan_counts.get(clock, 0)
        verdict = "pass" if flops == total else "FAIL"
        mismatches += flops != total
        lines.append(f"{clock}: {flops} scan flops in the netlist, chains add up to {total}: {verdict}")
    lines.append(f"{options.simulator}: build {build_time:.0f} s, shift {shift_time:.1f} s")
    if broken or mismatches:
        lines.append(f"SCAN FAIL: broken chains {broken} of {width}, flop count mismatches {mismatches}")
    else:
        lines.append(f"SCAN PASS: {width} chains")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if broken or mismatches else 0


if __name__ == "__main__":
    options = arguments()

    # A report left from an earlier run must not stand for this one.
    report = options.out / "reports" / "scan_shift.txt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    try:
        sys.exit(main(options, report))
    except ScanFailure as error:
        message = str(error)
    except Exception:
        traceback.print_exc()
        message = "the script stopped on an error"
    print(f"SCAN FAIL: {message}")
    report.write_text(f"SCAN FAIL: {message}\n")
    sys.exit(1)
