#!/usr/bin/env python3
"""Gate-level patch of the way retirement for a routed slice netlist.

Reads the routed netlist and the cell libraries, finds by simulation the nets
that the patch taps inside the read cycle (each way's word parity and the
reset register's true output), and writes the patch as a script of database
edits for the layout tool, with a report of what it adds and removes.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WAYS = 10
PATTERNS = 1024
PREFIX = "eco_retire"
# Used nodes of the pseudo-LRU tree: heap index, ways on the side that bit 0
# names, ways on the other side
PLRU_NODES = [
    (0, list(range(0, 8)), [8, 9]),
    (1, [0, 1, 2, 3], [4, 5, 6, 7]),
    (3, [0, 1], [2, 3]),
    (4, [4, 5], [6, 7]),
    (7, [0], [1]),
    (8, [2], [3]),
    (9, [4], [5]),
    (10, [6], [7]),
    (11, [8], [9]),
]
PATCH_CELLS = {f"{cell}_ASAP7_75t_{vt}" for vt in ("L", "SL") for cell in (
    "NOR2x1", "NAND2x1", "AND2x2", "AND3x1", "OR2x2", "INVx1", "AOI22x1", "AO21x1", "XOR2x1", "XNOR2x1", "MAJx2", "AND4x1", "AOI21x1", "OA21x2",
    "SDFHx1", "SDFHx2", "INVx2", "INVx3", "BUFx2")}


# Cell libraries

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells.setdefault(name, (pins, sequential))
    return cells


def block_at(text, start):
    depth = 0
    for brace in BRACES.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()]
    raise ValueError("unbalanced braces in a library")


BRACES = re.compile(r"[{}]")


def compile_function(expression):
    """A Liberty function as a Python expression over a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()&*|+^]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()} & M)"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {expression}")
            value = inner
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            raise ValueError(f"bad function {expression}")
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"bad function {expression}")
    return eval(f"lambda v, M: {code}")


# Netlist

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                depth += char == "{"
                depth -= char == "}"
                current += char
        parts.append(current)
        return [unescape(part) for part in parts]
    return [unescape(expression)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = unescape(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if head == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist statement: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            bits = split_bits(pin.group(2))
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        instances[name] = Instance(name, master, pins)
    return instances, ports


# Simulation

def simulate(instances, ports, cells, seed):
    """Values of every net over PATTERNS random states of registers, macros and inputs."""
    mask = (1 << PATTERNS) - 1
    rng = random.Random(seed)
    values = {}
    drivers = {}
    gates = []
    for inst in instances.values():
        if inst.master not in cells:
            if inst.master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            for pin, net in inst.pins.items():
                values.setdefault(net, None)
            macro_outputs = [net for pin, net in inst.pins.items() if pin.startswith(("rd_out", "Q"))]
            for net in macro_outputs:
                values[net] = rng.getrandbits(PATTERNS)
            continue
        pins, sequential = cells[inst.master]
        for pin, net in inst.pins.items():
            direction = pins.get(re.sub(r"\[\d+\]$", "", pin), ("", None))[0]
            if direction == "output":
                drivers[net] = inst
                if sequential:
                    values[net] = rng.getrandbits(PATTERNS)
        if not sequential and any(pins[pin][0] == "output" and pins[pin][1] for pin in inst.pins if pin in pins):
            gates.append(inst)
    for port, direction in ports.items():
        if direction == "input":
            values[port] = rng.getrandbits(PATTERNS)
    for net in ("1'b0", "1'h0"):
        values[net] = 0
    for net in ("1'b1", "1'h1"):
        values[net] = mask
    functions = {}
    pending = list(gates)
    while pending:
        progress = []
        for inst in pending:
            pins, _ = cells[inst.master]
            inputs = {pin: values.get(net) for pin, net in inst.pins.items() if pins.get(pin, ("",))[0] == "input"}
            if any(value is None for value in inputs.values()):
                progress.append(inst)
                continue
            for pin, net in inst.pins.items():
                direction, function = pins.get(pin, ("", None))
                if direction == "output" and function:
                    key = (inst.master, pin)
                    if key not in functions:
                        functions[key] = compile_function(function)
                    values[net] = functions[key](inputs, mask)
        if len(progress) == len(pending):
            raise ValueError(f"{len(progress)} gates left unevaluated, first {progress[0].name}")
        pending = progress
    return values, drivers


def support(net, drivers, cells, memo, depth=0):
    """Register outputs, macro outputs and ports in the combinational cone of a net."""
    if net in memo:
        return memo[net]
    inst = drivers.get(net)
    if inst is None or cells[inst.master][1] or depth > 200:
        memo[net] = frozenset([net])
        return memo[net]
    pins, _ = cells[inst.master]
    result = set()
    for pin, source in inst.pins.items():
        if pins.get(pin, ("",))[0] == "input":
            result |= support(source, drivers, cells, memo, depth + 1)
    memo[net] = frozenset(result)
    return memo[net]


def parity(values, nets):
    result = 0
    for net in nets:
        result ^= values[net]
    return result


# Patch

class Patch:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.cells_added = []
        self.nets_added = []
        self.moves = []
        self.removed = []
        self.flops = []
        self.anchors = {}
        self.anchor = None
        self.count = 0
        self.loads = defaultdict(list)
        for inst in instances.values():
            if inst.master not in cells:
                continue
            pins, _ = cells[inst.master]
            for pin, net in inst.pins.items():
                if pins.get(pin, ("",))[0] == "input":
                    self.loads[net].append((inst.name, pin))

    def net(self):
        self.count += 1
        name = f"{PREFIX}_net{self.count}"
        self.nets_added.append(name)
        return name

    def gate(self, master, inputs, output=None, anchor=None):
        if master not in self.cells:
            raise ValueError(f"no cell {master}")
        pins, _ = self.cells[master]
        out_pin = [pin for pin, (direction, _) in pins.items() if direction == "output"][0]
        output = output or self.net()
        name = f"{PREFIX}_{len(self.cells_added) + 1}"
        self.cells_added.append((name, master, dict(inputs, **{out_pin: output})))
        self.anchors[name] = anchor or self.anchor
        return output

    def flop(self, register, data, master="SDFHx1_ASAP7_75t_L", anchor=None):
        """A scan flop on the net data; its QN net is returned."""
        qn = self.net()
        self.cells_added.append((register, master, {"D": data, "QN": qn}))
        self.anchors[register] = anchor or self.anchor
        self.flops.append(register)
        return qn


def reaches_pin(patch, net, inst, pin, depth=0):
    """Whether the pin hangs on the net, directly or behind repair buffers."""
    if depth > 8:
        return False
    for load, load_pin in patch.loads[net]:
        if (load, load_pin) == (inst, pin):
            return True
        master = patch.instances[load].master
        if re.match(r"BUFx", master):
            out = [n for p, n in patch.instances[load].pins.items() if p == "Y"]
            if out and reaches_pin(patch, out[0], inst, pin, depth + 1):
                return True
    return False


def find_register(instances, register):
    pattern = re.compile(re.escape(register) + r"\$_")
    found = [name for name in instances if pattern.match(name)]
    if len(found) != 1:
        raise ValueError(f"register {register}: {len(found)} flops")
    return instances[found[0]]


def build(instances, ports, cells, values, drivers):
    patch = Patch(instances, cells)
    report = []
    checks = []

    def qn(register):
        return find_register(instances, register).pins["QN"]

    # Taps of the read cycle
    reset_flop = find_register(instances, "reset_n")
    reset_true = (~values[reset_flop.pins["QN"]]) & ((1 << PATTERNS) - 1)
    # A net that merely agrees with the register on random states may hold
    # other terms that are rarely zero, so its cone must hold the register alone.
    cone = {}
    reset_nets = sorted(net for net, value in values.items() if value == reset_true and net in drivers
                        and support(net, drivers, cells, cone) == {reset_flop.pins["QN"]})
    if not reset_nets:
        raise ValueError("no net carries the reset register's true output")
    reset_net = min(reset_nets, key=lambda net: len(patch.loads[net]))
    report.append(f"reset: {reset_net} of {len(reset_nets)} nets")

    # Each way's parity of its word. Synthesis keeps it as a net in some ways and
    # splits it into two halves in others, which one XOR joins again.
    full = (1 << PATTERNS) - 1
    by_value = defaultdict(list)
    for net, value in values.items():
        if net in drivers:
            by_value[value].append(net)
    memories = sorted(name for name, inst in instances.items() if inst.master.startswith("fakeram"))
    parity_taps = []
    for way in range(WAYS):
        memory = instances[memories[way // 2]]
        bits = [memory.pins[f"rd_out[{64 * (way % 2) + bit}]"] for bit in range(64)]
        target = parity(values, bits)
        word = set(bits)
        direct = [(net, True) for net in by_value.get(target, [])] + \
                 [(net, False) for net in by_value.get((~target) & full, [])]
        direct = [item for item in direct if support(item[0], drivers, cells, cone) == word]
        if direct:
            net, true = min(direct, key=lambda item: len(patch.loads[item[0]]))
            parity_taps.append(("net", net, true))
            report.append(f"parity way {way}: net {net} ({'true' if true else 'inverted'})")
            continue
        pairs = []
        for net, value in values.items():
            if net not in drivers:
                continue
            for other in by_value.get(value ^ target, []):
                if other > net:
                    pairs.append((net, other, True))
            for other in by_value.get(value ^ target ^ full, []):
                if other > net:
                    pairs.append((net, other, False))
        pairs = [pair for pair in pairs if support(pair[0], drivers, cells, cone) | support(pair[1], drivers, cells, cone) == word
                 and support(pair[0], drivers, cells, cone) <= word and support(pair[1], drivers, cells, cone) <= word]
        if not pairs:
            raise ValueError(f"way {way}: no net or pair of nets carries the parity of {memories[way // 2]}")
        first, second, true = min(pairs, key=lambda item: len(patch.loads[item[0]]) + len(patch.loads[item[1]]))
        parity_taps.append(("pair", (first, second), true))
        report.append(f"parity way {way}: {first} ^ {second} ({'true' if true else 'inverted'}; {len(pairs)} pairs)")

    # Mask register
    # The operation decodes from the request register: configuration, [59:57] = 4,
    # [56] the write. A write adds ways, so only the reset clears one.
    cfg_and_59 = patch.gate("NOR2x1_ASAP7_75t_L", {"A": qn("s1_configuration"), "B": qn("s1_request[59]")})
    operation = patch.gate("AND3x1_ASAP7_75t_L", {"A": cfg_and_59, "B": qn("s1_request[58]"), "C": qn("s1_request[57]")})
    valid_and_56 = patch.gate("NOR2x1_ASAP7_75t_L", {"A": qn("s1_valid"), "B": qn("s1_request[56]")})
    write_n = patch.gate("NAND2x1_ASAP7_75t_L", {"A": operation, "B": valid_and_56})
    operation_n = patch.gate("INVx1_ASAP7_75t_L", {"A": operation})
    operation_reset = patch.gate("AND2x2_ASAP7_75t_L", {"A": operation, "B": reset_net})

    retired_n = []
    retired_direct = []
    retired = []
    for way in range(WAYS):
        register = f"retired[{way}]"
        patch.anchor = find_register(instances, f"s1_hit[{way}]").name
        feedback = patch.net()
        # The register drives the uncorrectable flag's mask, which is on the
        # decision cycle's paths, and a buffer drives the rest.
        retired_direct.append(feedback)
        retired_n.append(patch.gate("BUFx2_ASAP7_75t_L", {"A": feedback}))
        retired.append(patch.gate("INVx3_ASAP7_75t_L", {"A": retired_n[-1]}))
        added = patch.gate("NOR2x1_ASAP7_75t_L", {"A": write_n, "B": qn(f"s1_request[{36 + way}]")})
        data = patch.gate("OA21x2_ASAP7_75t_L", {"A1": retired[-1], "A2": added, "B": reset_net})
        qn_net = patch.flop(f"{register}$_SDFF_PP0_", data, "SDFHx2_ASAP7_75t_L")
        patch.cells_added[-1][2]["QN"] = feedback
        patch.nets_added.remove(qn_net)
    patch.anchor = None

    # Flag masks
    # Hit, free, busy-invalid, eligible and busy are masked before their stage 1
    # registers, in the gate that drives each register where its function allows,
    # so that the hit's read-cycle paths gain about a gate's input and not a gate.
    # The uncorrectable flag is masked after its register, because the raw
    # write-back keeps the unmasked value.
    def vt_of(inst):
        return "SL" if inst.master.endswith("_SL") else "L"

    def cell(name, vt):
        return f"{name}_ASAP7_75t_{vt}"

    def clear_d(flop):
        """The flop's input becomes its old input with the way's retired bit cleared."""
        patch.anchor = flop.name
        data = flop.pins["D"]
        gate = drivers[data]
        vt = vt_of(gate)
        kind = re.sub(r"_ASAP7_75t_\w+$", "", gate.master)
        pins = gate.pins
        if kind.startswith("INVx"):
            return patch.gate(cell("NOR2x1", vt), {"A": pins["A"], "B": retired[way]})
        if kind.startswith("OR2x"):
            inner = patch.gate(cell("NOR2x1", vt), {"A": pins["A"], "B": pins["B"]})
            return patch.gate(cell("NOR2x1", vt), {"A": inner, "B": retired[way]})
        if kind.startswith("AO21x"):
            inner = patch.gate(cell("AOI21x1", vt), {"A1": pins["A1"], "A2": pins["A2"], "B": pins["B"]})
            return patch.gate(cell("NOR2x1", vt), {"A": inner, "B": retired[way]})
        if kind.startswith("AND2x"):
            return patch.gate(cell("AND3x1", vt), {"A": pins["A"], "B": pins["B"], "C": retired_n[way]})
        if kind.startswith("AND3x"):
            return patch.gate(cell("AND4x1", vt), {"A": pins["A"], "B": pins["B"], "C": pins["C"],
                                                   "D": retired_n[way]})
        return patch.gate(cell("AND2x2", vt), {"A": data, "B": retired_n[way]})

    def cleared(old, new, way):
        return lambda v, full: v[new] == v[old] & (~v[retired[way]] & full) and \
            v[retired[way]] == (~v[retired_n[way]] & full)

    for way in range(WAYS):
        hit = find_register(instances, f"s1_hit[{way}]")
        patch.moves.append((hit.name, "D", clear_d(hit)))
        checks.append(cleared(hit.pins["D"], patch.moves[-1][2], way))

        # eligible feeds free too, so both take the masked value
        eligible = find_register(instances, f"s1_eligible[{way}]")
        old = eligible.pins["D"]
        masked = clear_d(eligible)
        for inst, pin in patch.loads[old]:
            patch.moves.append((inst, pin, masked))
        checks.append(cleared(old, masked, way))

        busy = find_register(instances, f"s1_busy[{way}]")
        busy_invalid = find_register(instances, f"s1_busy_invalid[{way}]")
        busy_data = busy.pins["D"]
        if drivers[busy_invalid.pins["D"]].name not in {inst for inst, _ in patch.loads[busy_data]}:
            raise ValueError(f"way {way}: busy-invalid is not derived from busy")
        patch.moves.append((busy_invalid.name, "D", clear_d(busy_invalid)))
        checks.append(cleared(busy_invalid.pins["D"], patch.moves[-1][2], way))
        vt = vt_of(drivers[busy_data])
        patch.moves.append((busy.name, "D", patch.gate(cell("OA21x2", vt), {
            "A1": busy_data, "A2": retired[way], "B": reset_net}, anchor=busy.name)))
        checks.append(lambda v, full, old=busy_data, new=patch.moves[-1][2], way=way:
                      v[new] == v[reset_net] & (v[old] | v[retired[way]]))

    def output_net(inst):
        pins, _ = cells[instances[inst].master]
        return [net for pin, net in instances[inst].pins.items() if pins.get(pin, ("",))[0] == "output"][0]

    def is_buffer(inst):
        return re.match(r"BUFx", instances[inst].master) is not None

    def move_loads(net, new_net, keep):
        moved = 0
        for inst, pin in patch.loads[net]:
            if pin == "SI" or (inst, pin) == keep:
                continue
            if keep and is_buffer(inst) and reaches_pin(patch, output_net(inst), *keep):
                moved += move_loads(output_net(inst), new_net, keep)
                continue
            patch.moves.append((inst, pin, new_net))
            moved += 1
        return moved

    for way in range(WAYS):
        flop = find_register(instances, f"s1_bad[{way}]")
        source = flop.pins["QN"]
        raw = find_register(instances, f"s2_raw[{way}]")
        raw_gate = drivers[raw.pins["D"]]
        if len(patch.loads[raw.pins["D"]]) != 1:
            raise ValueError(f"way {way}: the raw flag's register shares its input")
        inputs = [(raw_gate.name, pin) for pin in raw_gate.pins if reaches_pin(patch, source, raw_gate.name, pin)]
        if len(inputs) != 1:
            raise ValueError(f"way {way}: the raw flag's gate is not where expected")
        # The mask's own input is the register's inverted output, one gate from
        # the lookup's flags.
        bad = patch.gate("INVx2_ASAP7_75t_L", {"A": source}, anchor=flop.name)
        masked = patch.gate("NAND2x1_ASAP7_75t_L", {"A": bad, "B": retired_direct[way]}, anchor=flop.name)
        if move_loads(source, masked, inputs[0]) == 0:
            raise ValueError(f"s1_bad[{way}] has no functional load")

    # Error counts of the decision cycle
    forward_n = patch.flop("s1_forward$_SDFF_PP0_", patch.gate(
        "AND2x2_ASAP7_75t_L", {"A": patch.gate("INVx1_ASAP7_75t_L", {"A": qn("s0_forward")}), "B": reset_net}))
    valid_and_row = patch.gate("NOR2x1_ASAP7_75t_L", {"A": qn("s1_valid"), "B": qn("s1_row")})
    counted = patch.gate("AND3x1_ASAP7_75t_L", {"A": valid_and_row, "B": forward_n, "C": reset_net})

    single = []
    uncorrectable = []
    for way in range(WAYS):
        kind, taps, true = parity_taps[way]
        patch.anchor = find_register(instances, f"s1_bad[{way}]").name
        if kind == "pair":
            joined = patch.gate("XOR2x1_ASAP7_75t_L" if true else "XNOR2x1_ASAP7_75t_L", {"A": taps[0], "B": taps[1]})
        elif true:
            joined = taps
        else:
            joined = patch.gate("INVx1_ASAP7_75t_L", {"A": taps})
        data = patch.gate("AND2x2_ASAP7_75t_L", {"A": joined, "B": reset_net})
        single_n = patch.flop(f"s1_single[{way}]$_SDFF_PP0_", data)
        patch.anchor = None
        single.append(patch.gate("NOR2x1_ASAP7_75t_L", {"A": single_n, "B": retired[way]}))
        uncorrectable.append(patch.gate("NOR2x1_ASAP7_75t_L",
                                        {"A": qn(f"s1_bad[{way}]"), "B": retired[way]},
                                        anchor=find_register(instances, f"s1_bad[{way}]").name))

    singles = [find_register(instances, f"s1_single[{way}]") for way in range(0)]
    for name, flags in (("s2_corrected_errors", single), ("s2_uncorrectable_errors", uncorrectable)):
        count = popcount(patch, flags)
        for bit, net in enumerate(count):
            flop = find_register(instances, f"{name}[{bit}]")
            patch.moves.append((flop.name, "D", patch.gate("AND2x2_ASAP7_75t_L", {"A": net, "B": counted})))
            checks.append(lambda v, full, new=patch.moves[-1][2], flags=flags, bit=bit: v[new] == counted_bit(
                v, full, flags, bit) & v[counted])
    for name in ("s1_corrected_errors", "s1_uncorrectable_errors"):
        for bit in range(4):
            patch.removed.append(find_register(instances, f"{name}[{bit}]").name)

    # Tree bits of a grant in the write stage
    # Each used node of the ten-way tree, with the ways on its two sides. A node
    # whose one side is all retired points to the other once a grant writes.
    def all_of(ways):
        if len(ways) == 1:
            return retired[ways[0]], retired_n[ways[0]]
        half = len(ways) // 2
        key = tuple(ways)
        if key not in groups:
            (left, _), (right, _) = all_of(ways[:half]), all_of(ways[half:])
            groups[key] = (patch.gate("AND2x2_ASAP7_75t_L", {"A": left, "B": right}),
                           patch.gate("NAND2x1_ASAP7_75t_L", {"A": left, "B": right}))
        return groups[key]

    groups = {}
    commit = patch.gate("INVx1_ASAP7_75t_L", {"A": qn("s2_plru_commit")})
    for node, left, right in PLRU_NODES:
        flop = find_register(instances, f"s2_plru[{node}]")
        patch.anchor = flop.name
        left_all, left_any_in = all_of(left)
        right_all, right_any_in = all_of(right)
        towards_right = patch.gate("AND2x2_ASAP7_75t_L", {"A": left_all, "B": right_any_in})
        towards_left = patch.gate("AND2x2_ASAP7_75t_L", {"A": right_all, "B": left_any_in})
        keep_n = patch.gate("NAND2x1_ASAP7_75t_L", {"A": commit, "B": towards_right})
        clear = patch.gate("AND2x2_ASAP7_75t_L", {"A": commit, "B": towards_left})
        steered_n = patch.gate("AO21x1_ASAP7_75t_L", {"A1": flop.pins["QN"], "A2": keep_n, "B": clear})
        if move_loads(flop.pins["QN"], steered_n, None) == 0:
            raise ValueError(f"s2_plru[{node}] has no load")
        checks.append(lambda v, full, old=flop.pins["QN"], new=steered_n, c=commit, r=towards_right, l=towards_left:
                      v[new] == (~((((~v[old]) & full) | (v[c] & v[r])) & (~(v[c] & v[l]) & full)) & full))
    patch.anchor = None

    # Response of operation 4
    for bit in range(2, 12):
        flop = find_register(instances, f"s2_rsp_data[{bit}]")
        patch.moves.append((flop.name, "D", patch.gate(
            "AO21x1_ASAP7_75t_L", {"A1": operation_reset, "A2": retired[bit - 2], "B": flop.pins["D"]},
            anchor=flop.name)))
    for bit, kind in ((62, "clear"), (61, "set"), (1, "clear")):
        flop = find_register(instances, f"s2_rsp_data[{bit}]")
        if kind == "clear":
            new = patch.gate("AND2x2_ASAP7_75t_L", {"A": flop.pins["D"], "B": operation_n}, anchor=flop.name)
        else:
            new = patch.gate("OR2x2_ASAP7_75t_L", {"A": flop.pins["D"], "B": operation_reset}, anchor=flop.name)
        patch.moves.append((flop.name, "D", new))

    patch.checks = checks
    report.append(f"added: {len(patch.cells_added)} cells ({len(patch.flops)} flops), "
                  f"{len(patch.moves)} pins moved, {len(patch.removed)} flops removed with their dead logic")
    return patch, report


def counted_bit(v, full, flags, bit):
    """Bit of the count of true flags, pattern by pattern."""
    result = 0
    for pattern in range(PATTERNS):
        total = sum((v[flag] >> pattern) & 1 for flag in flags)
        result |= ((total >> bit) & 1) << pattern
    return result


def verify(patch, cells, values, seed):
    """The patch's new nets against their intended function, on the simulation's states."""
    full = (1 << PATTERNS) - 1
    rng = random.Random(seed + 1)
    value = dict(values)
    for name, master, pins in patch.cells_added:
        if name in patch.flops:
            value[pins["QN"]] = rng.getrandbits(PATTERNS)
    pending = [cell for cell in patch.cells_added if cell[0] not in patch.flops]
    functions = {}
    while pending:
        left = []
        for name, master, pins in pending:
            library_pins, _ = cells[master]
            inputs = {pin: value.get(net) for pin, net in pins.items() if library_pins[pin][0] == "input"}
            if any(item is None for item in inputs.values()):
                left.append((name, master, pins))
                continue
            for pin, net in pins.items():
                direction, function = library_pins[pin]
                if direction == "output":
                    key = (master, pin)
                    functions.setdefault(key, compile_function(function))
                    value[net] = functions[key](inputs, full)
        if len(left) == len(pending):
            raise ValueError("the patch has a loop or an undriven input")
        pending = left
    failures = 0
    for check in patch.checks:
        if not check(value, full):
            failures += 1
    if failures:
        raise ValueError(f"{failures} of {len(patch.checks)} checks of the patch fail")
    return len(patch.checks)


def popcount(patch, flags):
    """Count of ten true flags as four true bits, by full and half adders."""
    def full(a, b, c):
        partial = patch.gate("XOR2x1_ASAP7_75t_L", {"A": a, "B": b})
        return (patch.gate("XOR2x1_ASAP7_75t_L", {"A": partial, "B": c}),
                patch.gate("MAJx2_ASAP7_75t_L", {"A": a, "B": b, "C": c}))

    def half(a, b):
        return (patch.gate("XOR2x1_ASAP7_75t_L", {"A": a, "B": b}),
                patch.gate("AND2x2_ASAP7_75t_L", {"A": a, "B": b}))

    s1, c1 = full(*flags[0:3])
    s2, c2 = full(*flags[3:6])
    s3, c3 = full(*flags[6:9])
    s4, c4 = full(s1, s2, s3)
    bit0, c5 = half(s4, flags[9])
    s6, c6 = full(c1, c2, c3)
    bit1, c7 = full(s6, c4, c5)
    bit2, bit3 = half(c6, c7)
    return [bit0, bit1, bit2, bit3]


def check_popcount():
    """The adder tree of popcount, evaluated on all 1,024 flag vectors."""
    class Recorder:
        def __init__(self):
            self.gates = []

        def gate(self, master, inputs):
            self.gates.append((master, inputs))
            return len(self.gates) - 1

    recorder = Recorder()
    outputs = popcount(recorder, [f"x{bit}" for bit in range(10)])
    for vector in range(1 << 10):
        value = {f"x{bit}": (vector >> bit) & 1 for bit in range(10)}
        for index, (master, inputs) in enumerate(recorder.gates):
            a, b = value[inputs["A"]], value[inputs["B"]]
            if master.startswith("XOR2"):
                value[index] = a ^ b
            elif master.startswith("AND2"):
                value[index] = a & b
            else:
                value[index] = int(a + b + value[inputs["C"]] >= 2)
        count = sum(value[output] << bit for bit, output in enumerate(outputs))
        if count != bin(vector).count("1"):
            raise AssertionError(f"popcount of {vector:010b} gives {count}")


# Output

def tcl_string(name):
    return "{" + name + "}"


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by eco/retire_patch.py from the routed netlist; not edited by hand\n")
        for net in patch.nets_added:
            out.write(f"patch_net {tcl_string(net)}\n")
        for name, master, pins in patch.cells_added:
            connections = " ".join(f"{pin} {tcl_string(net)}" for pin, net in pins.items())
            anchor = tcl_string(patch.anchors.get(name) or "")
            out.write(f"patch_cell {tcl_string(name)} {master} {{{connections}}} {anchor}\n")
        for inst, pin, net in patch.moves:
            out.write(f"patch_move {tcl_string(inst)} {pin} {tcl_string(net)}\n")
        for inst in patch.removed:
            out.write(f"patch_remove {tcl_string(inst)}\n")
        for flop in patch.flops:
            out.write(f"patch_flop {tcl_string(flop)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    check_popcount()
    instances, ports = read_netlist(args.netlist)
    wanted = {inst.master for inst in instances.values()} | PATCH_CELLS
    cells = read_liberty(args.liberty, wanted)
    values, drivers = simulate(instances, ports, cells, args.seed)
    patch, report = build(instances, ports, cells, values, drivers)
    report.append(f"checks of the patch on {PATTERNS} states: {verify(patch, cells, values, args.seed)} pass")
    write_tcl(patch, args.tcl)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(f"PATCH {line}" for line in report))


if __name__ == "__main__":
    sys.exit(main())
