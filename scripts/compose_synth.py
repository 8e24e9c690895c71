#!/usr/bin/env python3
"""Composes the synthesised netlist of a functional ECO from two syntheses of one flat design: the base netlist (the
synthesis of the RTL that the ECO's layout started from) with the next-state logic of the registers of the changed
units taken from the donor netlist (the synthesis of the changed RTL). Each such register's D cone is copied from the
donor up to registers, macros, clock gates and ports, which it reads in the base under the same names; registers that
only the donor has are copied with their cone. The base's own cones that nothing reads any more are removed. Logic
outside the changed units keeps the base's cells, so the result can be proved against the ECO's layout, and it is
equal to the changed RTL wherever the two syntheses are equal to theirs.

Usage: compose_synth.py BASE DONOR OUTPUT UNIT_PREFIX... (an instance prefix such as u_sequencer.)
The run fails if a cone reads a register, macro or port that the base lacks, or if a changed unit has no register."""
import re
import sys

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)")
NET = re.compile(r"\\\S+ |[^\s{},]+")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
STOP = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC|ICG|fake)")


def read(path):
    text = open(path).read()
    cells = []
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, connection in PIN.findall(body):
            nets = [net.strip() for net in NET.findall(connection)]
            # a bus pin (a macro's) stays as written; the cells in the cones have one net a pin
            pins[pin] = nets[0] if len(nets) == 1 and "{" not in connection else connection.strip()
        buses = body.count("{")
        if buses and not master.startswith("fake"):
            sys.exit(f"compose_synth: {name} ({master}) has a bus pin")
        cells.append((name.strip(), master, pins, match.start(), match.end()))
    if not cells:
        sys.exit(f"compose_synth: no cells read from {path}")
    head = text[:cells[0][3]]
    if "assign " in text:
        sys.exit(f"compose_synth: {path} has assign statements, which this script does not follow")
    return head, cells


def output_pin(master, pin):
    """Cells drive Y, QN and the like; the macros' outputs end in _out."""
    return pin in OUTPUTS or (master.startswith("fake") and pin.endswith("_out"))


def index(cells):
    by_name = {}
    driver = {}
    for name, master, pins, _, _ in cells:
        by_name[name] = (master, pins)
        for pin, connection in pins.items():
            if output_pin(master, pin):
                for net in bits(connection):
                    driver[net] = (name, pin)
    return by_name, driver


def bits(connection):
    """The nets of a pin: one, or those of a concatenation."""
    if connection.startswith("{"):
        return [net.strip() for net in NET.findall(connection)]
    return [connection] if connection else []


def renamed(name):
    """A copied cell's or net's name, apart from the base's; escaped where the name needs it."""
    if name.startswith("\\") or not re.fullmatch(r"[A-Za-z_]\w*", name):
        return "\\repair." + name.lstrip("\\")
    return "repair" + name


def written(name):
    """An identifier as Verilog reads it: an escaped one ends at a blank."""
    return name + " " if name.startswith("\\") else name


def main():
    base_path, donor_path, output_path, *units = sys.argv[1:]
    if not units:
        sys.exit("compose_synth: name at least one unit prefix")
    head, base_cells = read(base_path)
    _, donor_cells = read(donor_path)
    base, base_driver = index(base_cells)
    donor, donor_driver = index(donor_cells)

    def plain(name):
        return name.lstrip("\\").strip()

    base_plain = {plain(name): name for name in base}
    targets = [name for name, (master, _) in donor.items()
               if REGISTER.match(master) and any(plain(name).startswith(unit) for unit in units)]
    for unit in units:
        if not any(plain(name).startswith(unit) for name in targets):
            sys.exit(f"compose_synth: the donor has no register in {unit}")

    copied = {}        # donor cell name -> new cell name
    net_map = {}       # donor net -> net in the composed netlist
    new_cells = []
    new_nets = set()
    added_registers = []

    def map_net(net):
        """The composed netlist's net for a donor net that a copied cell reads."""
        if net in net_map:
            return net_map[net]
        if not net or net.startswith("1'b"):
            net_map[net] = net
            return net
        source = donor_driver.get(net)
        if source is None:
            # a port or an undriven net: it must be the same net in the base
            if net not in base_driver and not re.match(r"[\w\\]", net):
                sys.exit(f"compose_synth: cannot map net {net}")
            net_map[net] = net
            return net
        name, pin = source
        master, _ = donor[name]
        if STOP.match(master) and not (REGISTER.match(master) and name in targets and plain(name) not in base_plain):
            # a register, clock gate or macro: read in the base under the same name and pin
            base_name = base_plain.get(plain(name))
            if base_name is None:
                sys.exit(f"compose_synth: the cone reads {name}, which the base lacks")
            donor_bits = bits(donor[name][1].get(pin, ""))
            base_bits = bits(base[base_name][1].get(pin, ""))
            if len(donor_bits) != len(base_bits) or net not in donor_bits:
                sys.exit(f"compose_synth: {name}/{pin} is not connected alike in the base")
            # the same bit of the pin, also of a macro's bus
            base_net = base_bits[donor_bits.index(net)]
            net_map[net] = base_net
            return base_net
        new_net = renamed(net)
        net_map[net] = new_net
        new_nets.add(new_net)
        copy_cell(name)
        return new_net

    def copy_cell(name):
        if name in copied:
            return
        master, pins = donor[name]
        # a register that only the donor has keeps its name, which the base does not use
        keeps_name = REGISTER.match(master) and name in targets and plain(name) not in base_plain
        new_name = name if keeps_name else renamed(name)
        copied[name] = new_name
        new_pins = {}
        for pin, net in pins.items():
            if output_pin(master, pin):
                new_pins[pin] = map_net(net) if net else net
        for pin, net in pins.items():
            if not output_pin(master, pin):
                new_pins[pin] = map_net(net) if net else net
        new_cells.append((new_name, master, new_pins))

    rewired = {}
    for name in targets:
        master, pins = donor[name]
        base_name = base_plain.get(plain(name))
        if base_name is None:
            # a register that only the changed RTL has: copied with its cone, its clock read in the base
            added_registers.append(plain(name))
            copy_cell(name)
            continue
        base_master, base_pins = base[base_name]
        # the base's register stays, in whatever drive strength the base gave it; only its inputs change
        if re.sub(r"x\d+.*", "", base_master) != re.sub(r"x\d+.*", "", master):
            sys.exit(f"compose_synth: {plain(name)} is {base_master} in the base and {master} in the donor")
        for pin, net in pins.items():
            if not output_pin(master, pin) and pin not in ("CLK",):
                rewired[(base_name, pin)] = map_net(net)

    # the base with the rewired register inputs, then its cells that drive nothing any more removed
    cells = {}
    order = []
    for name, master, pins, _, _ in base_cells:
        pins = dict(pins)
        for pin in list(pins):
            if (name, pin) in rewired:
                pins[pin] = rewired[(name, pin)]
        cells[name] = (master, pins)
        order.append(name)
    for name, master, pins in new_cells:
        cells[name] = (master, pins)
        order.append(name)
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+);", head, re.M))

    def base_port(net):
        return re.sub(r"\[\d+\]$", "", net) in ports

    removed = 0
    while True:
        readers = {}
        for name, (master, pins) in cells.items():
            for pin, connection in pins.items():
                if not output_pin(master, pin):
                    for net in bits(connection):
                        readers[net] = readers.get(net, 0) + 1
        dead = [name for name, (master, pins) in cells.items()
                if not STOP.match(master)
                and all(readers.get(net, 0) == 0 and not base_port(net)
                        for pin, connection in pins.items() if output_pin(master, pin) for net in bits(connection))]
        if not dead:
            break
        for name in dead:
            del cells[name]
        removed += len(dead)

    wires = "".join(f"  wire {written(net)};\n" for net in sorted(new_nets))
    body = []
    for name in order:
        if name not in cells:
            continue
        master, pins = cells[name]
        connections = ",\n".join(f"    .{pin}({written(net)})" for pin, net in pins.items())
        body.append(f"  {master} {written(name)} (\n{connections}\n  );\n")
    with open(output_path, "w") as out:
        out.write(f"// composed by scripts/compose_synth.py: {base_path} with the next-state logic of "
                  f"{' '.join(units)} from {donor_path}\n")
        out.write(head)
        out.write(wires)
        out.write("".join(body))
        out.write("endmodule\n")
    print(f"compose_synth: {len(targets)} registers of {' '.join(units)} take the donor's next-state logic "
          f"({len(added_registers)} added: {' '.join(added_registers) or 'none'}); {len(new_cells)} cells copied, "
          f"{removed} base cells that nothing reads removed, {len(cells)} cells in all")


if __name__ == "__main__":
    main()
