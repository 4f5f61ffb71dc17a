#!/usr/bin/env python3
"""Scan shift check of placed netlists: walks every chain, then shifts a pattern through it."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(REPO, "tools", "hooks", "gate_sim.sh")

SCAN_FLOP = re.compile(r"^SDF")
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|\S")
CELL_FILES = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")


class NetlistError(Exception):
    pass


# Netlist reader
# Structural Verilog as the layout writes it: ports, wires, assigns and
# instances with named connections.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range_():
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take()
            lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        if peek() == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{path}: bad concatenation near token {position}")
        token = take()
        if "'" in token:
            width, value = token.split("'")
            digits = int(value.lstrip("sS")[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()])
            return [f"1'b{(digits >> index) & 1}" for index in reversed(range(int(width)))]
        signal = name(token)
        if peek() == "[":
            msb, lsb = range_()
            step = -1 if msb >= lsb else 1
            return [f"{signal}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(signal)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name(take()))
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bounds = range_() if peek() == "[" else None
                while True:
                    signal = name(take())
                    module.ranges[signal] = bounds
                    if keyword != "wire":
                        module.ports[signal] = keyword
                        module.order.append(signal)
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                module.assigns += list(zip(target, source))
            else:
                cell = name(keyword)
                if peek() == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                instance = name(take())
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = name(take())
                    take("(")
                    connections[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((cell, instance, connections))
        modules[module.name] = module
    return modules


def cell_outputs(cell_dir):
    outputs = {}
    for file in CELL_FILES:
        with open(os.path.join(cell_dir, file)) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\s+([^;]+);", match.group(2)):
                pins.update(part.strip() for part in declaration.split(","))
            outputs[match.group(1)] = pins
    return outputs


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)


# Chain walk
# Each chain is followed from scan_out back to scan_in over SI pins,
# buffers, inverters and the chains of hardened blocks.
class Level:
    def __init__(self, module, blocks, outputs):
        self.module = module
        self.blocks = blocks
        self.problems = []
        self.driver = {}
        self.cells = {}
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
        for cell, instance, connections in module.instances:
            self.cells[instance] = (cell, connections)
            if cell in blocks:
                pins = {pin for pin, kind in blocks[cell].module.ports.items() if kind == "output"}
                for pin in pins:
                    for port_bit, net in zip(blocks[cell].module.bits(pin), connections.get(pin, [])):
                        self.driver[net] = (instance, port_bit)
                continue
            for pin in outputs.get(base_cell(cell), ()):
                for net in connections.get(pin, []):
                    self.driver[net] = (instance, pin)
        self.inputs = {bit for port, kind in module.ports.items() if kind == "input" for bit in module.bits(port)}
        self.trace_memo = {}

    def pin_net(self, instance, pin):
        cell, connections = self.cells[instance]
        if cell in self.blocks:
            block = self.blocks[cell].module
            base = re.sub(r"\[\d+\]$", "", pin)
            bits = block.bits(base)
            connected = connections.get(base, [])
            offset = len(bits) - len(connected)
            index = bits.index(pin) - offset
            return connected[index] if index >= 0 else None
        nets = connections.get(pin, [])
        return nets[0] if nets else None

    def trace(self, net, through_gates):
        """Port that drives a net through buffers, inverters and optionally clock gates."""
        key = (net, through_gates)
        if key in self.trace_memo:
            return self.trace_memo[key]
        start = net
        inversions = 0
        result = None
        for _ in range(256):
            if net is None:
                result = (None, "open pin", 0)
                break
            if net in self.inputs:
                result = (net, None, inversions)
                break
            if net not in self.driver:
                result = (None, f"net {net} has no driver", 0)
                break
            instance, pin = self.driver[net]
            if instance == "assign":
                net = pin
                continue
            cell = base_cell(self.cells[instance][0])
            if BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                result = (None, f"net {net} is driven by {instance} ({cell})", 0)
                break
        else:
            result = (None, f"no port found behind {start}", 0)
        self.trace_memo[key] = result
        return result

    def walk(self, index):
        """Length, inversion parity, clock ports and source port of one chain."""
        flops = []
        blocks = []
        clocks = set()
        parity = 0
        problems = []
        seen = set()
        net = f"scan_out[{index}]"
        for _ in range(1000000):
            if net is None:
                problems.append("open scan pin")
                break
            if net in self.inputs:
                break
            if net in seen:
                problems.append(f"loop at {net}")
                break
            seen.add(net)
            if net not in self.driver:
                problems.append(f"net {net} has no driver")
                break
            instance, pin = self.driver[net]
            if instance == "assign":
                net = pin
                continue
            cell, connections = self.cells[instance]
            kind = base_cell(cell)
            if cell in self.blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    problems.append(f"reaches {instance}.{pin}, which is no scan output")
                    break
                inner = self.blocks[cell].chains[int(match.group(1))]
                if inner["problems"] or inner["source"] != f"scan_in[{match.group(1)}]":
                    problems.append(f"runs through {instance} chain {match.group(1)}, which fails")
                blocks.append((instance, inner["length"]))
                enable, error, inversions = self.trace(self.pin_net(instance, "scan_en"), False)
                if enable != "scan_en" or inversions % 2:
                    problems.append(f"scan_en of {instance} is not scan_en ({error or enable})")
                parity ^= inner["parity"]
                for port in inner["clocks"]:
                    clock, error, _ = self.trace(self.pin_net(instance, port), True)
                    clocks.add(clock if clock else f"? ({error})")
                net = self.pin_net(instance, inner["source"])
            elif SCAN_FLOP.match(kind):
                flops.append(instance)
                parity ^= pin == "QN"
                clock, error, _ = self.trace(self.pin_net(instance, "CLK"), True)
                clocks.add(clock if clock else f"? ({error})")
                enable, error, inversions = self.trace(self.pin_net(instance, "SE"), False)
                if enable != "scan_en" or inversions % 2:
                    problems.append(f"SE of {instance} is not scan_en ({error or enable})")
                net = self.pin_net(instance, "SI")
            elif BUFFER.match(kind):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(kind):
                parity ^= 1
                net = self.pin_net(instance, "A")
            else:
                problems.append(f"reaches {instance} ({kind}), which is no scan element")
                break
        flops.reverse()
        blocks.reverse()
        if len(clocks) > 1:
            problems.append("mixes clocks " + ", ".join(sorted(clocks)))
        elif clocks and next(iter(clocks)).startswith("?"):
            problems.append("clock not found: " + next(iter(clocks)))
        source = net if net in self.inputs else None
        if source is not None and source != f"scan_in[{index}]":
            problems.append(f"starts at {source}")
        length = len(flops) + sum(count for _, count in blocks)
        if length == 0:
            problems.append("holds no flop")
        return {"length": length, "parity": parity, "clocks": clocks, "source": source,
                "flops": flops, "blocks": blocks, "problems": problems}

    def tied_spare(self, flop):
        match = re.match(r"spare_(\d+)_", flop)
        if not match:
            return False
        tie = f"spare_{match.group(1)}_lo"
        return all(self.pin_net(flop, pin) == tie for pin in ("CLK", "D", "SI", "SE")) \
            and self.pin_net(flop, "QN") is None

    def check(self):
        scan_out = self.module.bits("scan_out") if "scan_out" in self.module.ports else []
        if not scan_out or "scan_in" not in self.module.ports:
            raise NetlistError(f"{self.module.name} has no scan_in and scan_out ports")
        self.chains = {}
        for bit in scan_out:
            index = int(re.search(r"\[(\d+)\]$", bit).group(1))
            self.chains[index] = self.walk(index)
        on_chain = {}
        for index, chain in self.chains.items():
            for flop in chain["flops"]:
                on_chain.setdefault(flop, []).append(index)
        state = [instance for instance, (cell, _) in self.cells.items() if STATE_CELL.match(base_cell(cell))]
        self.off_chain = [flop for flop in state if flop not in on_chain]
        # Spare flops stay off the chains, with every input on their island's tie net
        self.spares = [flop for flop in self.off_chain if self.tied_spare(flop)]
        self.off_chain = [flop for flop in self.off_chain if flop not in self.spares]
        self.twice = [flop for flop, chains in on_chain.items() if len(chains) > 1]
        self.state_count = len(state)
        self.clock_ports = sorted({clock for chain in self.chains.values() for clock in chain["clocks"]
                                   if not clock.startswith("?")})


# Shift run
def write_bench(path, module, clocks, width, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [{width - 1}:0] scan_in;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];")
    connections = []
    for port in module.order:
        kind = module.ports[port]
        if port in ("scan_in", "scan_out"):
            value = port
        elif kind != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #5 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        '      $display("shift %0d %b", cycle, scan_out);',
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare_cells(cell_dir, target):
    # Flop outputs get 1 ns so that zero-delay clock buffers and gates settle
    # before any data moves, as they would in silicon with a balanced tree.
    with open(target, "w") as out:
        for file in CELL_FILES:
            with open(os.path.join(cell_dir, file)) as handle:
                text = handle.read()
            if "SEQ" in file:
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
            out.write(text + "\n")


def simulate(work, level, netlists, models, cell_file, threads, seed, extra):
    folder = os.path.join(work, level.module.name)
    os.makedirs(folder, exist_ok=True)
    width = len(level.module.bits("scan_in"))
    longest = max(chain["length"] for chain in level.chains.values())
    cycles = longest + extra
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    write_bench(os.path.join(folder, "bench.sv"), level.module, level.clock_ports, width, cycles)
    files = [cell_file] + [os.path.abspath(model) for model in models] + netlists + ["bench.sv"]
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.run([SIMULATE, folder, "scan_shift_bench", str(threads), "--"] + files,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    observed = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([01xzXZ]+)\s*$", line)
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1].lower()
            elif line.strip() == "shift done":
                done = True
    results = {}
    for index, chain in level.chains.items():
        if status != 0 or not done or len(observed) != cycles:
            results[index] = (False, f"simulation did not finish (exit {status}, {len(observed)} of {cycles} cycles, see {log})")
            continue
        source = chain["source"]
        column = int(re.search(r"\[(\d+)\]$", source).group(1)) if source else index
        wrong = 0
        first = None
        compared = 0
        for cycle in range(chain["length"] - 1, cycles):
            expected = str(pattern[cycle - chain["length"] + 1][column] ^ chain["parity"])
            compared += 1
            if observed[cycle][index] != expected:
                wrong += 1
                first = cycle if first is None else first
        if wrong:
            results[index] = (False, f"{wrong} of {compared} bits wrong, first at cycle {first}")
        else:
            results[index] = (True, f"{compared} bits out as shifted in")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="placed netlists; a level that instantiates another's module links it in")
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=128, help="cycles beyond the longest chain")
    arguments = parser.parse_args()

    # Snapshot of the inputs, with every flavor on the RVT models
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    cell_file = os.path.join(work, "cells_rvt.v")
    prepare_cells(arguments.cells, cell_file)
    outputs = cell_outputs(arguments.cells)
    copies = []
    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            text = handle.read()
        copy = os.path.join(work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(FLAVOR.sub("_ASAP7_75t_R", text))
        for name, module in read_netlist(copy).items():
            modules[name] = (module, copy)
        copies.append(copy)

    # Levels, hardened blocks first
    levels = {}
    order = []

    def build(name, stack=()):
        if name in levels:
            return levels[name]
        module, _ = modules[name]
        blocks = {}
        for cell, _, _ in module.instances:
            if cell in modules and cell not in blocks:
                if cell in stack:
                    raise NetlistError(f"{cell} instantiates itself")
                blocks[cell] = build(cell, stack + (name,))
        level = Level(module, blocks, outputs)
        level.check()
        levels[name] = level
        order.append(name)
        return level

    passed = 0
    failed = 0
    for name in list(modules):
        build(name)
    for name in order:
        level = levels[name]
        needed = []

        def collect(current):
            for block in current.blocks.values():
                collect(block)
            file = modules[current.module.name][1]
            if file not in needed:
                needed.append(file)

        collect(level)
        simulated = simulate(work, level, needed, arguments.model, cell_file, arguments.threads,
                             arguments.seed, arguments.extra)
        for index in sorted(level.chains):
            chain = level.chains[index]
            good, note = simulated[index]
            problems = chain["problems"] + ([] if good else [note])
            inside = "".join(f", {count} in {instance}" for instance, count in chain["blocks"])
            clocks = "/".join(sorted(chain["clocks"])) or "no clock"
            polarity = "inverting" if chain["parity"] else "non-inverting"
            summary = f"{chain['length']} flops{inside}, {clocks}, {polarity}"
            if problems:
                failed += 1
                print(f"FAIL {name} chain {index}: {summary}: " + "; ".join(problems))
            else:
                passed += 1
                print(f"pass {name} chain {index}: {summary}, {note}")
        missing = level.off_chain + level.twice
        if missing:
            failed += 1
            shown = ", ".join(level.off_chain[:5] + level.twice[:5])
            print(f"FAIL {name} coverage: {len(level.off_chain)} of {level.state_count} flops on no chain, "
                  f"{len(level.twice)} on two ({shown})")
        else:
            passed += 1
            spares = f", {len(level.spares)} tied spare flops off the chains" if level.spares else ""
            print(f"pass {name} coverage: every one of {level.state_count - len(level.spares)} flops on exactly "
                  f"one chain{spares}")
            if level.spares:
                print(f"  spare flops of {name}: {' '.join(level.spares)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan shift check did not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
