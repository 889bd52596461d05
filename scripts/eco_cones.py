#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : Fan-in cones of new registers for the ECO
# ===========================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")
TIE      = re.compile(r"^TIE(HI|LO)")
CELL     = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT     = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists and libraries
# ---------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    ports = {}
    for direction, _, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.strip()
        cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not cells:
        fail(f"no cells read from {path}")
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} holds assign statements, which the cone trace does not follow")
    return ports, cells


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[(cell, pin)] = found.group(1)
                found = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
    return directions


def direction_of(directions, master, pin):
    bare = re.sub(r"\[\d+\]$", "", pin)
    for key in ((master, pin), (master, bare)):
        if key in directions:
            return directions[key]
    fail(f"no direction for pin {pin} of {master} in the libraries")


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="edit script for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.libs)
    ports, cells = read_netlist(args.patched)
    _, start_cells = read_netlist(args.start)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction_of(directions, master, pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = [name for name, (master, _) in cells.items() if REGISTER.match(master)]
    new_registers = sorted(name for name in registers if name not in start_cells)
    if not new_registers:
        fail("the patched netlist has no new register")
    missing = sorted(name for name, (master, _) in start_cells.items()
                     if REGISTER.match(master) and name not in cells)
    if missing:
        fail(f"{len(missing)} registers of the start are gone from the patched netlist, such as {missing[0]}")
    for name in new_registers:
        if not cells[name][0].startswith("DFFHQN"):
            fail(f"new register {name} is a {cells[name][0]}, which has no scan twin")

    # Walk back from every input of the new registers to registers, ports
    # and tile outputs. Cells on the way are copied, whatever they share
    # with the old logic.
    cone = []
    seen = set(new_registers)
    leaves = {}
    pending = [net for name in new_registers
               for pin, net in cells[name][1].items() if pin not in ("CLK", "QN")]
    while pending:
        net = pending.pop()
        if net in leaves:
            continue
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("tie", net[-1])
            continue
        if net in ports:
            if ports[net] != "input":
                fail(f"cone reaches output port {net}")
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        driver, pin = drivers[net]
        master = cells[driver][0]
        if REGISTER.match(master):
            leaves[net] = ("new", net) if driver in new_registers else ("reg", driver, pin)
            continue
        if TIE.match(master):
            leaves[net] = ("tie", "1" if "HI" in master else "0")
            continue
        if not master.endswith("_ASAP7_75t_R") and not master.endswith("_ASAP7_75t_L"):
            leaves[net] = ("block", driver, pin)
            continue
        leaves[net] = ("new", net)
        if driver in seen:
            continue
        seen.add(driver)
        cone.append(driver)
        for input_pin, input_net in cells[driver][1].items():
            if direction_of(directions, master, input_pin) != "output":
                pending.append(input_net)

    # Clock of each new register: the start's registers on the same
    # synthesized clock net, from which the stage takes the nearest
    clock_nets = {cells[name][1]["CLK"] for name in new_registers}
    groups = defaultdict(list)
    for name in registers:
        net = cells[name][1].get("CLK")
        if net in clock_nets and name in start_cells:
            groups[net].append(name)
    for net in clock_nets:
        if not groups[net]:
            fail(f"clock net {net} of the new registers clocks no register of the start")

    # Edit script
    def quote(name):
        return "{" + name + "}"

    def net_name(net):
        return quote("eco_net" + re.sub(r"\W", "_", net).strip("_"))

    def reference(net):
        kind = leaves[net]
        if kind[0] == "new":
            return ["new", net_name(net)]
        if kind[0] in ("reg", "block"):
            return [kind[0], quote(kind[1]), kind[2]]
        return [kind[0], kind[1] if kind[0] == "tie" else quote(kind[1])]

    clock_group = {net: f"clock{index}" for index, net in enumerate(sorted(clock_nets))}
    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the patched synthesis\n")
        for net, group in clock_group.items():
            out.write(f"eco_clock_group {group} {{\n")
            for name in sorted(groups[net]):
                out.write(f"    {quote(name)}\n")
            out.write("}\n")
        for name in new_registers + cone:
            master, pins = cells[name]
            register = name in new_registers
            new_name = name if register else "eco" + name.lstrip("\\").strip("_")
            out.write(f"eco_cell {quote(new_name)} {master} {int(register)}\n")
            for pin, net in sorted(pins.items()):
                if pin == "CLK" and register:
                    out.write(f"eco_clock {quote(new_name)} {clock_group[net]}\n")
                elif direction_of(directions, master, pin) == "output":
                    out.write(f"eco_pin {quote(new_name)} {pin} new {net_name(net)}\n")
                else:
                    out.write(f"eco_pin {quote(new_name)} {pin} {' '.join(reference(net))}\n")

    kinds = defaultdict(int)
    for kind in leaves.values():
        kinds[kind[0]] += 1
    with open(args.report, "w") as report:
        report.write(f"new registers    {len(new_registers)}\n")
        report.write(f"cone cells       {len(cone)}\n")
        report.write(f"clock groups     {len(clock_nets)}\n")
        for kind in sorted(kinds):
            report.write(f"leaves {kind:<9} {kinds[kind]}\n")
        for kind in ("reg", "port", "block", "tie"):
            names = sorted({value[1] for value in leaves.values() if value[0] == kind})
            for name in names:
                report.write(f"  {kind} {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
