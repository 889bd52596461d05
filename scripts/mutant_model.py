#!/usr/bin/env python3
# ===========================================================================
# mutant_model.py : Tile proof model with clock gates as enables
# ===========================================================================
"""Rewrites the flattened tile (JSON netlist) for a single-clock proof.

Every register behind a clock gate is clocked by the gate's clock and
enabled by its enable or test enable, which equals the latch-based gate for
enables that change only after a rising edge. The tile's outputs are
dropped, and one output is added that is high when the property is broken.
The property is an OR of terms: any bit of a net, a cube of net values
(--cube 'net[2:0]=2,other=1'), or a gate whose registers would change
while it is closed (--hold).
"""
import argparse
import json
import re
import sys

GATE = "ICGx1_ASAP7_75t_R"


def fail(message):
    print("MUTANT PROOF FAIL: " + message)
    sys.exit(1)


def param(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", default=None)
    parser.add_argument("--mask", default=None, help="bits of the net that count alone, as 0 and 1 from bit 0")
    parser.add_argument("--unless", default=None, help="one-bit net; any bit of the net counts while it is low")
    parser.add_argument("--cube", action="append", default=[], help="net values that must never hold together")
    parser.add_argument("--hold", action="append", default=[],
                        help="gate cell whose registers must hold while it is closed, as GATE or GATE:NET,NET to take the"
                             " OR of those nets as its enable")
    arguments = parser.parse_args()

    design = json.load(open(arguments.source))
    module = design["modules"]["qdec_tile"]
    cells = module["cells"]

    # Free bit numbers start above every bit in use
    used = [b for n in module["netnames"].values() for b in n["bits"]]
    used += [b for c in cells.values() for v in c["connections"].values() for b in v]
    used += [b for p in module["ports"].values() for b in p["bits"]]
    next_bit = 2 + max(b for b in used if isinstance(b, int))

    # Clock gates
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
    for name, clock, enable, test_enable in gates.values():
        if clock in gates:
            fail("clock gate %s sits behind another gate" % name)
    if not gates:
        fail("no clock gate found")

    # Gated registers to enabled registers
    enables = {}
    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            continue
        for port, bits in cell["connections"].items():
            if any(b in gates for b in bits) and not (cell["type"] == "$dff" and port == "CLK"):
                fail("gated clock reaches %s pin %s of %s" % (cell["type"], port, name))
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in gates:
            continue
        gated = cell["connections"]["CLK"][0]
        gate, clock, enable, test_enable = gates[gated]
        if gated not in enables:
            enables[gated] = next_bit
            cells["gate_enable_%d" % next_bit] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(1),
                               "B_WIDTH": param(1), "Y_WIDTH": param(1)},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": [test_enable], "Y": [next_bit]}}
            next_bit += 1
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = param(1)
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enables[gated]]
        converted += 1
    for name, clock, enable, test_enable in gates.values():
        del cells[name]
    design["modules"].pop(GATE, None)

    # Property output
    for port in [p for p, v in module["ports"].items() if v["direction"] == "output"]:
        del module["ports"][port]

    def reduce_or(name, inputs):
        nonlocal next_bit
        cells[name] = {
            "hide_name": 1, "type": "$reduce_or", "attributes": {},
            "parameters": {"A_SIGNED": param(0), "A_WIDTH": param(len(inputs)), "Y_WIDTH": param(1)},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": inputs, "Y": [next_bit]}}
        next_bit += 1
        return next_bit - 1

    def cell(name, kind, inputs, width=1):
        nonlocal next_bit
        parameters = {"Y_WIDTH": param(width)}
        directions = {"Y": "output"}
        for port, value in inputs.items():
            parameters[port + "_SIGNED"] = param(0)
            parameters[port + "_WIDTH"] = param(len(value))
            directions[port] = "input"
        connections = dict(inputs)
        connections["Y"] = list(range(next_bit, next_bit + width))
        next_bit += width
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                       "port_directions": directions, "connections": connections}
        return connections["Y"]

    terms = []

    # Cubes of net values
    literal_form = re.compile(r"^(.*?)(?:\[(\d+)(?::(\d+))?\])?=(\d+)$")
    for number, cube in enumerate(arguments.cube):
        literals = []
        for literal in cube.split(","):
            match = literal_form.match(literal.strip())
            if not match or match.group(1) not in module["netnames"]:
                fail("cannot read literal %s" % literal)
            net_bits = module["netnames"][match.group(1)]["bits"]
            high = int(match.group(2)) if match.group(2) else len(net_bits) - 1
            low = int(match.group(3)) if match.group(3) else (high if match.group(2) else 0)
            value = int(match.group(4))
            if high >= len(net_bits) or low > high or value >> (high - low + 1):
                fail("literal %s does not fit net of %d bits" % (literal, len(net_bits)))
            constant = [str((value >> i) & 1) for i in range(high - low + 1)]
            literals += cell("property_literal_%d_%d" % (number, len(literals)), "$eq",
                             {"A": net_bits[low:high + 1], "B": constant})
        terms += cell("property_cube_%d" % number, "$reduce_and", {"A": literals})

    # Registers behind a closed gate that would change if it were open
    for hold in arguments.hold:
        gate_name, _, enable_nets = hold.partition(":")
        clocks = [gated for gated, (name, *_) in gates.items() if name == gate_name]
        if not clocks or clocks[0] not in enables:
            fail("gate %s not found or drives no register" % gate_name)
        changes = []
        for name, register in list(cells.items()):
            pins = register["connections"]
            if register["type"] == "$dffe" and pins["EN"] == [enables[clocks[0]]]:
                changes += cell("property_change_%d_%d" % (len(terms), len(changes)), "$ne",
                                {"A": pins["D"], "B": pins["Q"]})
        enable = [enables[clocks[0]]]
        if enable_nets:
            nets = enable_nets.split(",")
            if any(n not in module["netnames"] or len(module["netnames"][n]["bits"]) != 1 for n in nets):
                fail("enable nets %s not found or not one bit each" % enable_nets)
            enable = [reduce_or("property_enable_%d" % len(terms), [module["netnames"][n]["bits"][0] for n in nets])]
        closed = cell("property_closed_%d" % len(terms), "$not", {"A": enable})
        terms += cell("property_hold_%d" % len(terms), "$and",
                      {"A": closed, "B": [reduce_or("property_changes_%d" % len(terms), changes)]})

    # Bad when a masked bit rises, or any bit while the other net is low
    if arguments.net is not None:
        if arguments.net not in module["netnames"]:
            fail("net %s not found" % arguments.net)
        bits = module["netnames"][arguments.net]["bits"]
        if arguments.mask is None:
            terms.append(reduce_or("property_all", bits))
        else:
            if len(arguments.mask) != len(bits):
                fail("mask of %d bits for a net of %d" % (len(arguments.mask), len(bits)))
            chosen = [b for b, m in zip(bits, arguments.mask) if m == "1"]
            if chosen:
                terms.append(reduce_or("property_masked", chosen))
        if arguments.unless is not None:
            if arguments.unless not in module["netnames"] or len(module["netnames"][arguments.unless]["bits"]) != 1:
                fail("net %s not found or not one bit" % arguments.unless)
            guard = module["netnames"][arguments.unless]["bits"][0]
            any_bit = reduce_or("property_any", bits)
            terms += cell("property_guard", "$lt", {"A": [guard], "B": [any_bit]})
    if not terms:
        fail("empty property")
    bad = reduce_or("property_or", terms)
    module["ports"]["property_bad"] = {"direction": "output", "bits": [bad]}
    module["netnames"]["property_bad"] = {"hide_name": 0, "bits": [bad], "attributes": {}}

    json.dump(design, open(arguments.target, "w"))
    print("clock gates %d, registers moved to enables %d, property terms %d"
          % (len(gates), converted, len(terms)))


if __name__ == "__main__":
    main()
