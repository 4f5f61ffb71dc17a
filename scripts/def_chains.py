#!/usr/bin/env python3
"""Follow every scan chain of a routed DEF from scan_in through SI and QN."""
import re
import sys
from collections import defaultdict

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def read_def(path):
    masters = {}
    connections = defaultdict(list)
    pin_net = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                if fields[0] == "-":
                    masters[fields[1]] = fields[2]
            else:
                head = text.split(" + ", 1)[0]
                fields = head.split()
                if not fields or fields[0] != "-":
                    continue
                net = fields[1]
                for instance, pin in CONNECTION.findall(head):
                    connections[net].append((instance, pin))
                    pin_net[(instance, pin)] = net
    return masters, connections, pin_net


def kind(master):
    if master is None:
        return None
    if master.startswith("SDF"):
        return "flop"
    if master.startswith(INVERTERS):
        return "inverter"
    if master.startswith(BUFFERS):
        return "buffer"
    return master


def next_stops(net, masters, connections, pin_net, seen_nets):
    """Scan stops reached from a net through buffers and inverters."""
    stops = []
    work = [(net, 0)]
    while work:
        current, inversions = work.pop()
        if current in seen_nets:
            continue
        seen_nets.add(current)
        for instance, pin in connections[current]:
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("out", pin, inversions))
                continue
            master = masters.get(instance)
            role = kind(master)
            if role == "flop" and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif role in ("buffer", "inverter") and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output:
                    work.append((output, inversions + (role == "inverter")))
            elif master == "dir_slice" and pin.startswith("scan_in["):
                stops.append(("block", (instance, pin), inversions))
    return stops


def follow(start_pin, masters, connections, pin_net, block_chains):
    net = pin_net.get(("PIN", start_pin))
    if net is None:
        return None, "no net on %s" % start_pin
    flops = []
    inversions = 0
    block_flops = 0
    while True:
        stops = next_stops(net, masters, connections, pin_net, set())
        if len(stops) != 1:
            return None, "%d scan stops after %s: %s" % (len(stops), flops[-1] if flops else start_pin, stops[:4])
        role, where, steps = stops[0]
        inversions += steps
        if role == "out":
            return {"flops": flops, "block_flops": block_flops, "out": where, "inversions": inversions}, None
        if role == "flop":
            if where in flops:
                return None, "loop at %s" % where
            flops.append(where)
            inversions += 1
            net = pin_net.get((where, "QN"))
        else:
            instance, pin = where
            index = pin[pin.index("[") + 1:-1]
            if block_chains is None or index not in block_chains:
                return None, "no chain %s in the block's DEF" % index
            block_flops += block_chains[index]["count"]
            inversions += block_chains[index]["inversions"]
            flops.append("%s/chain%s" % (instance, index))
            net = pin_net.get((instance, "scan_out[%s]" % index))
        if net is None:
            return None, "open output after %s" % flops[-1]


def chains_of(path, block_chains=None):
    masters, connections, pin_net = read_def(path)
    starts = sorted((pin for (instance, pin) in pin_net if instance == "PIN" and pin.startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    result = {}
    errors = []
    for start in starts:
        chain, error = follow(start, masters, connections, pin_net, block_chains)
        if error:
            errors.append("%s: %s" % (start, error))
            continue
        index = start[8:-1]
        own = [name for name in chain["flops"] if "/chain" not in name]
        chain["count"] = len(own) + chain["block_flops"]
        chain["own"] = own
        if chain["out"] != "scan_out[%s]" % index:
            errors.append("%s ends at %s" % (start, chain["out"]))
        result[index] = chain
    scan_flops = [name for name, master in masters.items() if kind(master) == "flop"]
    on_chains = [name for chain in result.values() for name in chain["own"]]
    if len(set(on_chains)) != len(on_chains):
        errors.append("a flop stands on two chains")
    missing = set(scan_flops) - set(on_chains)
    # Spare flops stay off the chains, with every input on their island's tie net
    spares = sorted(name for name in missing if tied_spare(name, pin_net))
    missing -= set(spares)
    if missing:
        errors.append("%d of %d scan flops on no chain, e.g. %s" % (len(missing), len(scan_flops), sorted(missing)[0]))
    return result, len(scan_flops), errors, spares


def tied_spare(name, pin_net):
    match = re.match(r"spare_(\d+)_", name)
    if not match:
        return False
    tie = "spare_%s_lo" % match.group(1)
    return all(pin_net.get((name, pin)) == tie for pin in ("CLK", "D", "SI", "SE")) and (name, "QN") not in pin_net


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: def_chains.py LEVEL.def [SLICE.def]")
    block = None
    failed = False
    if len(sys.argv) == 3:
        block, _, block_errors, _ = chains_of(sys.argv[2])
        for error in block_errors:
            print("FAIL block %s" % error)
            failed = True
    chains, scan_flops, errors, spares = chains_of(sys.argv[1], block)
    for index in sorted(chains, key=int):
        chain = chains[index]
        parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        print("chain %s: %d flops (%d in blocks), %s, first %s, last %s" % (
            index, chain["count"], chain["block_flops"], parity,
            chain["flops"][0], chain["flops"][-1]))
    for error in errors:
        print("FAIL %s" % error)
        failed = True
    print("scan flops in the DEF: %d, on chains: %d" % (scan_flops, sum(len(c["own"]) for c in chains.values())))
    if spares:
        print("spare flops off the chains, tied: %d (%s)" % (len(spares), " ".join(spares)))
    print("def_chains: %s" % ("FAIL" if failed or not chains else "pass"))
    sys.exit(1 if failed or not chains else 0)


if __name__ == "__main__":
    main()
