#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|\S+)(\s*\()(.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mutate.py NETLIST PORT OUTPUT")
    netlist, port, output = sys.argv[1:]
    text = open(netlist).read()
    start = text.index(");") + 2

    drivers = {}
    for found in INSTANCE.finditer(text, start):
        for pin, net in CONNECTION.findall(found.group(6)):
            if pin in ("Y", "QN"):
                drivers[net.strip()] = found

    # back from the port through buffers and inverters to the first gate, whose function is then swapped
    net = port
    while True:
        found = drivers.get(net)
        if found is None:
            sys.exit(f"mutate: nothing drives {net}")
        master = found.group(2)
        if not re.match(r"(BUF|HB|INV)", master):
            break
        net = dict((pin, value.strip()) for pin, value in CONNECTION.findall(found.group(6)))["A"]

    family = re.match(r"(NAND|NOR|AND|OR)(\d)", master)
    if family is None:
        sys.exit(f"mutate: {found.group(4)} is a {master}, which has no twin here")
    twin = SWAPS[family.group(1)] + master[len(family.group(1)):]
    text = text[:found.start(2)] + twin + text[found.end(2):]
    open(output, "w").write(text)
    print(f"mutate: {found.group(4)}, the gate behind {port}, is now a {twin} in place of a {master}")


if __name__ == "__main__":
    main()
