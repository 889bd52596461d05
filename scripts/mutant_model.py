#!/usr/bin/env python3
# ===========================================================================
# mutant_model.py : Tile proof model with clock gates as enables
# ===========================================================================
"""Rewrites the flattened tile (JSON netlist) for a single-clock proof.

Every register behind a clock gate is clocked by the gate's clock and
enabled by its enable or test enable, which equals the latch-based gate for
enables that change only after a rising edge. The tile's outputs are
dropped, and one output is added that is high when any bit of the named net
is high.
"""
import argparse
import json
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
    parser.add_argument("--net", required=True)
    parser.add_argument("--mask", default=None, help="bits of the net that count alone, as 0 and 1 from bit 0")
    parser.add_argument("--unless", default=None, help="one-bit net; any bit of the net counts while it is low")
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
    if arguments.net not in module["netnames"]:
        fail("net %s not found" % arguments.net)
    bits = module["netnames"][arguments.net]["bits"]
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

    # Bad when a masked bit rises, or any bit while the other net is low
    terms = []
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
        cells["property_guard"] = {
            "hide_name": 1, "type": "$lt", "attributes": {},
            "parameters": {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(1),
                           "B_WIDTH": param(1), "Y_WIDTH": param(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [guard], "B": [any_bit], "Y": [next_bit]}}
        terms.append(next_bit)
        next_bit += 1
    if not terms:
        fail("empty property")
    bad = reduce_or("property_or", terms)
    module["ports"]["property_bad"] = {"direction": "output", "bits": [bad]}
    module["netnames"]["property_bad"] = {"hide_name": 0, "bits": [bad], "attributes": {}}

    json.dump(design, open(arguments.target, "w"))
    print("clock gates %d, registers moved to enables %d, property %s (%d bits)"
          % (len(gates), converted, arguments.net, len(bits)))


if __name__ == "__main__":
    main()
