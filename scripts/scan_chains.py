#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b", re.MULTILINE)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    sinks = {}
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "assign", "input", "output", "inout", "wire"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            sinks.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases.setdefault(plain(right), []).append(plain(left))
    return instances, sinks, aliases


def output_pin(master):
    return "QN" if SCAN_FLOP.match(master) else "Y"


def next_stops(net, instances, sinks, aliases, chain_count):
    """Scan inputs and scan outputs reached from net through buffers and inverters, with their parity."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port and int(port.group(1)) < chain_count:
            stops.append(("port", int(port.group(1)), parity))
        for alias in aliases.get(current, []):
            pending.append((alias, parity))
        for name, pin in sinks.get(current, []):
            master, connections = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, parity))
            elif PASSING.match(master) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], parity ^ (1 if INVERTING.match(master) else 0)))
    return stops


def trace(chain, instances, sinks, aliases, chain_count):
    net = f"scan_in[{chain}]"
    flops = []
    parity = 0
    while True:
        stops = next_stops(net, instances, sinks, aliases, chain_count)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {found}")
        kind, target, step = stops[0]
        parity ^= step
        if kind == "port":
            if target != chain:
                raise ValueError(f"chain {chain}: ends at scan_out[{target}]")
            return flops, parity
        if target in flops:
            raise ValueError(f"chain {chain}: loops at {target}")
        flops.append(target)
        parity ^= 1
        master, connections = instances[target]
        net = connections.get(output_pin(master))
        if net is None:
            raise ValueError(f"chain {chain}: {target} has no connected QN")


def read_report(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain":
            chains[int(words[1])] = (words[2], int(words[3]), [plain(word) for word in words[4:]])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", help="the flow's chain report")
    parser.add_argument("--hex", required=True)
    parser.add_argument("--limit", type=int, default=500)
    arguments = parser.parse_args()

    instances, sinks, aliases = read_netlist(arguments.netlist)
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", open(arguments.netlist).read(), re.MULTILINE)
    if width is None or int(width.group(1)) + 1 != arguments.chains:
        sys.exit(f"scan chains: the netlist does not have {arguments.chains} scan inputs")
    report = read_report(arguments.report) if arguments.report else None
    if report is not None and sorted(report) != list(range(arguments.chains)):
        sys.exit(f"scan chains: the report lists chains {sorted(report)}, not 0 to {arguments.chains - 1}")

    failures = []
    words = []
    for chain in range(arguments.chains):
        try:
            flops, parity = trace(chain, instances, sinks, aliases, arguments.chains)
        except ValueError as problem:
            failures.append(str(problem))
            words.append(0)
            continue
        line = f"chain {chain} {len(flops)} flops, {'inverted' if parity else 'not inverted'}"
        if len(flops) > arguments.limit:
            failures.append(f"chain {chain}: {len(flops)} flops exceed {arguments.limit}")
        if report is not None:
            clock, count, names = report[chain]
            line += f", {clock}"
            if names != flops:
                first = next((index for index, (a, b) in enumerate(zip(names, flops)) if a != b), min(len(names), len(flops)))
                failures.append(f"chain {chain}: the netlist differs from the report at flop {first} "
                                f"({len(flops)} traced, {count} reported)")
        print(line)
        words.append(parity << 16 | len(flops))

    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
    chained = sum(word & 0xFFFF for word in words)
    print(f"scan chains: {chained} of {scan_flops} scan flops on {arguments.chains} chains")
    if chained != scan_flops:
        failures.append(f"{scan_flops - chained} scan flops are on no chain")

    with open(arguments.hex, "w") as out:
        for word in words:
            out.write(f"{word:08x}\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
