#!/usr/bin/env python3
"""usage: scan_shift_sim.py [NETLIST]   (default build/flow/6_final.v)"""
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

TOP = "dorab_lsd"
CHAINS = 9
CHAIN_CLOCK = {8: "ring_clk"}
HELD_HIGH = {"rst_n", "ring_rst_n", "scan_en"}
PATTERN_BITS = 128
PERIOD_NS = 10.0
RING_OFFSET_NS = 2.5
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x32.v"]
TIMEOUT_S = 3600
VT_OF_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


# liberty reading

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\s*\n|/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^;"{}\n]*?)[ \t]*(?:;|\n))
  | (?P<complex>\w+\s*\([^)]*\)\s*;)
""", re.S | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.ff = None
        self.sequential_other = None


def parse_cell(name, text, start):
    cell = Cell(name)
    stack = []
    position = start
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed Liberty text in {name}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = match.group("group")
            args = match.group("args").strip().strip('"')
            entry = {"group": group, "args": args, "attributes": {}}
            stack.append(entry)
            if len(stack) == 1:
                entry["attributes"] = cell.attributes
            elif len(stack) == 2 and group == "pin":
                cell.pins[args] = entry["attributes"]
            elif len(stack) == 2 and group == "ff":
                cell.ff = entry
            elif len(stack) == 2 and group in ("latch", "statetable", "ff_bank", "latch_bank"):
                cell.sequential_other = group
        elif match.group("close"):
            stack.pop()
            if not stack:
                return cell
        elif match.group("attribute") and stack:
            value = match.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1]["attributes"][match.group("key")] = value
    return cell


def read_liberty(names):
    root = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    kinds = {VT_OF_SUFFIX.get(name.rsplit("_", 1)[-1]) for name in names}
    kinds.discard(None)
    paths = []
    for kind in sorted(kinds):
        paths += sorted(glob.glob(str(root / f"asap7sc7p5t_*_{kind}_TT_nldm_*.lib*")))
    if kinds and not paths:
        fail(f"no Liberty files under {root}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'^[ \t]*(cell)\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
            name = match.group(2)
            if name in names and name not in cells:
                cells[name] = parse_cell(name, text, match.start(1))
    return cells


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s+|[A-Za-z_]\w*|[!*+()01]|.")


def translate(function, names, cell):
    """Liberty function to an expression that Verilog and Python both read."""
    verilog = []
    python = []
    previous_operand = False
    for token in FUNCTION_TOKEN.findall(function):
        if token.isspace():
            continue
        operand = token in names or token in "01" or token == "("
        if operand and previous_operand:
            fail(f"{cell}: implicit operator in '{function}'")
        if token in names:
            verilog.append(token)
            python.append(token)
        elif token in "01":
            verilog.append("1'b" + token)
            python.append(token)
        elif token in "!*+()":
            symbol = {"!": "~", "*": "&", "+": "|"}.get(token, token)
            verilog.append(symbol)
            python.append(symbol)
        else:
            fail(f"{cell}: unsupported '{token}' in '{function}'")
        previous_operand = token in names or token in "01" or token == ")"
    return " ".join(verilog), " ".join(python)


def evaluate(expression, values):
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


# cell models

def signal_pins(cell):
    inputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "output"]
    return inputs, outputs


def cell_model(cell):
    inputs, outputs = signal_pins(cell)
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)
    gating = cell.attributes.get("clock_gating_integrated_cell")

    if gating:
        if gating != "latch_posedge_precontrol":
            fail(f"{cell.name}: clock gate type {gating} has no model")
        role = {}
        for pin, attributes in cell.pins.items():
            for kind in ("clock", "enable", "test", "out"):
                if attributes.get(f"clock_gate_{kind}_pin") == "true":
                    role[kind] = pin
        if set(role) != {"clock", "enable", "test", "out"}:
            fail(f"{cell.name}: clock gate pins {role}")
        lines += [
            "  reg open;",
            f"  always @({role['clock']} or {role['enable']} or {role['test']})",
            f"    if (!{role['clock']}) open = {role['enable']} | {role['test']};",
            f"  assign {role['out']} = {role['clock']} & open;",
        ]
        return "\n".join(lines + ["endmodule", ""])

    if cell.sequential_other:
        fail(f"{cell.name}: {cell.sequential_other} cells have no model")

    if cell.ff:
        state, inverse = [name.strip() for name in cell.ff["args"].split(",")]
        ff = cell.ff["attributes"]
        clock = ff.get("clocked_on", "")
        edge = {"!": "negedge"}.get(clock[:1], "posedge")
        clock = clock.lstrip("!").strip()
        if clock not in names:
            fail(f"{cell.name}: clocked_on '{ff.get('clocked_on')}'")
        next_state, _ = translate(ff["next_state"], names, cell.name)
        lines += [f"  reg {state};", f"  reg {inverse};"]
        events = [f"{edge} {clock}"]
        branches = []
        levels = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
        if "clear" in ff or "preset" in ff:
            for kind in ("clear", "preset"):
                if kind in ff:
                    lines.append(f"  wire {kind} = {translate(ff[kind], names, cell.name)[0]};")
                    events.append(f"posedge {kind}")
            if "clear" in ff and "preset" in ff:
                first = levels.get(ff.get("clear_preset_var1"))
                second = levels.get(ff.get("clear_preset_var2"))
                if first is None or second is None:
                    fail(f"{cell.name}: clear_preset_var values")
                branches.append(("clear && preset", first, second))
            if "clear" in ff:
                branches.append(("clear", "1'b0", "1'b1"))
            if "preset" in ff:
                branches.append(("preset", "1'b1", "1'b0"))
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, first, second in branches:
            lines.append(f"    {keyword} ({condition}) begin {state} <= {first}; {inverse} <= {second}; end")
            keyword = "else if"
        body = f"begin {state} <= {next_state}; {inverse} <= ~({next_state}); end"
        lines.append(f"    else {body}" if branches else f"    {body}")
        names |= {state, inverse}

    for pin in outputs:
        function = cell.pins[pin].get("function")
        if function is None:
            fail(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {translate(function, names, cell.name)[0]};")
    return "\n".join(lines + ["endmodule", ""])


def shift_inversion(cell, output):
    """Whether the flop's output after a shift edge is the inverse of SI."""
    inputs, _ = signal_pins(cell)
    names = set(inputs)
    state, inverse = [name.strip() for name in cell.ff["args"].split(",")]
    _, next_state = translate(cell.ff["attributes"]["next_state"], names, cell.name)
    _, function = translate(cell.pins[output]["function"], names | {state, inverse}, cell.name)
    results = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            captured = evaluate(next_state, values)
            values.update({state: captured, inverse: 1 - captured})
            results.add((scan_in, evaluate(function, values)))
    if results == {(0, 0), (1, 1)}:
        return False
    if results == {(0, 1), (1, 0)}:
        return True
    fail(f"{cell.name}: {output} does not follow SI in shift")


# netlist reading

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[().,;{}\[\]:=])
""", re.S | re.X)


def tokens_of(text):
    position = 0
    tokens = []
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed netlist text: {text[position:position + 60]!r}")
        position = match.end()
        if not match.group("space"):
            tokens.append(match.group(0))
    return tokens


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.tokens = tokens_of(Path(path).read_text())
        self.index = 0
        self.parse()

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            fail("netlist ends early")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token != expected:
            fail(f"netlist: '{expected}' expected, '{token}' found near token {self.index}")
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def net(self):
        token = self.take()
        if token == "{":
            parts = [self.net()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return ("concat", parts)
        if "'" in token:
            return ("constant", token)
        if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            if self.peek() == "[":
                self.take("[")
                bit = self.take()
                if self.peek() == ":":
                    fail(f"netlist: part select of {token}")
                self.take("]")
                return ("net", f"{token}[{bit}]")
            return ("net", token)
        fail(f"netlist: net expected, '{token}' found")

    def parse(self):
        while self.peek() != "module":
            if self.peek() is None:
                fail("netlist has no module")
            self.take()
        self.take("module")
        if self.take() != TOP:
            fail(f"netlist's first module is not {TOP}")
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = abs(high - low) + 1
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    name = self.take()
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
                        if width > 1:
                            for bit in bits:
                                self.ports.setdefault(f"{name}[{bit}]", (keyword, 1))
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if left[0] != "net" or right[0] not in ("net", "constant"):
                    fail("netlist: assign of a bus")
                self.aliases[left[1]] = right
            else:
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = None if self.peek() == ")" else self.net()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((keyword, name, connections))


# chain tracing

def trace_chains(netlist, cells):
    driver = {}
    for cell_name, instance, connections in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        _, outputs = signal_pins(cell)
        for pin in outputs:
            net = connections.get(pin)
            if net and net[0] == "net":
                driver[net[1]] = (cell, instance, pin, connections)
    for name, (direction, _) in netlist.ports.items():
        if direction == "input":
            driver[name] = ("port", name)

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        if net not in netlist.ports:
            fail(f"no port {net}")
        length = 0
        inverted = False
        seen = set()
        while True:
            if net in netlist.aliases:
                alias = netlist.aliases[net]
                if alias[0] != "net":
                    fail(f"chain {chain} is tied to {alias[1]}")
                net = alias[1]
                continue
            if net not in driver:
                fail(f"chain {chain}: net {net} has no driver")
            source = driver[net]
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    fail(f"chain {chain} starts at port {source[1]}")
                break
            cell, instance, pin, connections = source
            if instance in seen:
                fail(f"chain {chain} loops at {instance}")
            seen.add(instance)
            inputs, outputs = signal_pins(cell)
            function = cell.pins[pin].get("function", "").replace(" ", "")
            if cell.ff and "SI" in inputs and "SE" in inputs:
                length += 1
                inverted ^= shift_inversion(cell, pin)
                next_pin = "SI"
            elif len(inputs) == 1 and not cell.ff and function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                inverted ^= function != inputs[0]
                next_pin = inputs[0]
            else:
                fail(f"chain {chain} passes through {cell.name} {instance}")
            connection = connections.get(next_pin)
            if not connection or connection[0] != "net":
                fail(f"chain {chain}: {instance} pin {next_pin} is not connected to a net")
            net = connection[1]
        if length == 0:
            fail(f"chain {chain} holds no flop")
        chains.append((length, inverted))
    return chains


# simulation

def write_models(netlist, cells, path):
    text = []
    used = {cell for cell, _, _ in netlist.instances}
    for name in sorted(used):
        if name in cells:
            text.append(cell_model(cells[name]))
    path.write_text("\n".join(text))


def write_bench(netlist, chains, patterns, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if "[" in name:
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            level = "1" if name in HELD_HIGH else "0"
            lines.append(f"  reg {vector}{name} = {{{width}{{1'b{level}}}}};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {TOP} dut ({', '.join(connections)});")
    lines.append("")
    half = PERIOD_NS / 2
    lines.append(f"  always #{half} clk = ~clk;")
    lines.append("")

    for chain, (length, _) in enumerate(chains):
        cycles = length + PATTERN_BITS
        clock = CHAIN_CLOCK.get(chain, "clk")
        bits = "".join(str(bit) for bit in patterns[chain])
        lines += [
            f"  reg [0:{cycles - 1}] pattern{chain} = {cycles}'b{bits};",
            f"  reg [0:{cycles - 1}] seen{chain};",
            f"  integer cycle{chain} = 0;",
            f"  initial scan_in[{chain}] = pattern{chain}[0];",
            f"  always @(negedge {clock}) if (cycle{chain} < {cycles}) begin",
            f"    seen{chain}[cycle{chain}] = scan_out[{chain}];",
            f"    cycle{chain} = cycle{chain} + 1;",
            f"    if (cycle{chain} < {cycles}) scan_in[{chain}] = pattern{chain}[cycle{chain}];",
            "  end",
        ]

    # The ring clock stops once its own chains are through, so that a flop
    # of a main chain clocked from it, or the reverse, loses a shift.
    ring_chains = [chain for chain in range(len(chains)) if CHAIN_CLOCK.get(chain) == "ring_clk"]
    ring_busy = " || ".join(f"cycle{chain} < {chains[chain][0] + PATTERN_BITS}" for chain in ring_chains) or "0"
    lines.append(f"  initial begin #{RING_OFFSET_NS}; while ({ring_busy}) #{half} ring_clk = ~ring_clk; end")

    done = " && ".join(f"cycle{chain} == {length + PATTERN_BITS}" for chain, (length, _) in enumerate(chains))
    lines.append(f"  initial begin wait ({done});")
    lines += [f'    $display("chain {chain} %b", seen{chain});' for chain in range(len(chains))]
    lines += ["    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exit {result.returncode}, see {log}")
    return result.stdout


def main():
    netlist_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.v"
    if not Path(netlist_path).is_file():
        fail(f"missing netlist {netlist_path}")
    for model in MACRO_MODELS:
        if not Path(model).is_file():
            fail(f"missing macro model {model}")
    work = Path("build/checks/scan") / Path(netlist_path).stem
    work.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(netlist_path)
    used = {cell for cell, _, _ in netlist.instances}
    macros = {Path(model).stem for model in MACRO_MODELS}
    cells = read_liberty(used - macros)
    for cell_name, instance, connections in netlist.instances:
        if cell_name in cells or cell_name in macros:
            continue
        if any(connections.values()):
            fail(f"no Liberty model for {cell_name} ({instance})")
        cells[cell_name] = Cell(cell_name)

    chains = trace_chains(netlist, cells)
    generator = random.Random(20)
    patterns = [[generator.randint(0, 1) for _ in range(length + PATTERN_BITS)] for length, _ in chains]

    models = work / "cells.v"
    bench = work / "scan_shift_tb.v"
    image = work / "scan_shift.vvp"
    write_models(netlist, cells, models)
    write_bench(netlist, chains, patterns, bench)
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
         str(bench), netlist_path, str(models), *MACRO_MODELS], work / "iverilog.log")
    output = run(["vvp", "-n", str(image)], work / "vvp.log")

    seen = dict(re.findall(r"^chain (\d+) ([01xz]+)$", output, re.M))
    failures = 0
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'polarity':<9}  result")
    for chain, (length, inverted) in enumerate(chains):
        stream = seen.get(str(chain))
        if stream is None:
            fail(f"no output for chain {chain}")
        expected = "".join(str(bit ^ inverted) for bit in patterns[chain][:PATTERN_BITS + 1])
        arrived = stream[length - 1:]
        if stream[:length - 1].strip("x"):
            result = f"FAIL output known before shift {length}"
        elif arrived != expected:
            position = next(index for index, (a, b) in enumerate(zip(arrived, expected)) if a != b)
            result = f"FAIL bit {position} after shift {length} is {arrived[position]}, expected {expected[position]}"
        else:
            result = "pass"
        failures += result != "pass"
        polarity = "inverted" if inverted else "true"
        print(f"{chain:>5}  {CHAIN_CLOCK.get(chain, 'clk'):<8}  {length:>6}  {polarity:<9}  {result}")

    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print(f"scan_shift_sim: PASS {len(chains)} chains, {sum(length for length, _ in chains)} flops, {netlist_path}")


if __name__ == "__main__":
    main()
