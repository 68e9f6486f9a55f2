#!/usr/bin/env python3
# Scan chain tracer

import re
import sys

CHAINS = 16

# Cells that pass a scan bit on, with their input and output pins
PASS_THROUGH = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", 1),
]
SCAN_FLOP = re.compile(r"^SDF")

# Exit status for broken chains or flops left out, kept apart from the 1 of a Python error
FAULT = 3

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \S*)?)\s*=\s*(\S+(?: \S*)?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    loads = {}
    with open(path) as source:
        statements = source.read().split(";")
    for statement in statements:
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "assign":
            match = ASSIGN.match(statement)
            if match:
                target, value = net_name(match.group(1)), net_name(match.group(2))
                name = "assign " + target
                cells[name] = ("assign", {"A": value, "Y": target})
                loads.setdefault(value, []).append((name, "A"))
            continue
        if word in KEYWORDS or word.startswith("module"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in PIN.findall(body):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
                loads.setdefault(pins[pin], []).append((name, pin))
        cells[name] = (master, pins)
    return cells, loads


def pass_rule(master):
    if master == "assign":
        return "A", "Y", 0
    for pattern, input_pin, output_pin, inverts in PASS_THROUGH:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


# Collect every scan input and scan_out port reached from a net through buffers and inverters
def endpoints(net, cells, loads):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            found.append(("port", int(match.group(1)), inverters))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverters))
                continue
            rule = pass_rule(master)
            if rule and pin == rule[0] and rule[1] in pins:
                pending.append((pins[rule[1]], inverters + rule[2]))
    return found


def trace(chain, cells, loads, limit):
    net = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    while len(flops) <= limit:
        found = endpoints(net, cells, loads)
        where = f"the QN of {flops[-1]} (position {len(flops) - 1})" if flops else f"scan_in[{chain}]"
        if not found:
            return flops, inverters, f"{where} reaches no scan input and no scan_out"
        if len(found) > 1:
            names = ", ".join(str(item[1]) if item[0] == "flop" else f"scan_out[{item[1]}]" for item in found[:3])
            return flops, inverters, f"{where} reaches {len(found)} scan inputs: {names}"
        kind, name, count = found[0]
        inverters += count
        if kind == "port":
            if name != chain:
                return flops, inverters, f"chain ends at scan_out[{name}]"
            return flops, inverters, ""
        if name in flops:
            return flops, inverters, f"chain loops back to {name}"
        flops.append(name)
        net = cells[name][1].get("QN")
        if net is None:
            return flops, inverters, f"flop {name} has no QN net"
    return flops, inverters, "chain is longer than the number of scan flops"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_chains.py NETLIST OUTPUT_DIRECTORY")
    netlist, output = sys.argv[1:]

    # read the netlist
    print(f"trace: reading {netlist}", flush=True)
    cells, loads = read_netlist(netlist)
    scan_flops = [name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)]
    print(f"trace: {len(cells)} cells, {len(scan_flops)} scan flops", flush=True)
    if not scan_flops:
        return 2

    # list the masters, marking those that no instance connects
    masters = {}
    for master, pins in cells.values():
        if master != "assign":
            masters[master] = masters.get(master, False) or bool(pins)
    with open(f"{output}/cells.txt", "w") as listing:
        listing.write(f"# Generated by tests/scan/trace_chains.py from {netlist}\n")
        for master in sorted(masters):
            listing.write(f"{master} {'pins' if masters[master] else 'empty'}\n")

    # follow each chain from scan_in to scan_out
    chained = 0
    broken = 0
    header = f"# Generated by tests/scan/trace_chains.py from {netlist}\n"
    with open(f"{output}/chains.txt", "w") as table, open(f"{output}/flops.txt", "w") as order:
        table.write(header + "# chain flops inverters inverted status\n")
        order.write(header + "# chain position flop, position 0 next to scan_in\n")
        for chain in range(CHAINS):
            flops, inverters, problem = trace(chain, cells, loads, len(scan_flops))
            inverted = (len(flops) + inverters) % 2
            chained += len(flops)
            for position, name in enumerate(flops):
                order.write(f"{chain} {position} {name}\n")
            if problem:
                broken += 1
                print(f"trace: chain {chain} is broken after {len(flops)} flops: {problem}")
                table.write(f"{chain} -1 {inverters} {inverted} broken\n")
            else:
                print(f"trace: chain {chain}: {len(flops)} flops, {inverters} inverters, "
                      f"{'inverted' if inverted else 'not inverted'}")
                table.write(f"{chain} {len(flops)} {inverters} {inverted} ok\n")

    # every scan flop belongs to a chain
    print(f"trace: {chained} of {len(scan_flops)} scan flops on chains, {broken} chains broken")
    return FAULT if broken or chained != len(scan_flops) else 0


if __name__ == "__main__":
    sys.exit(main())
