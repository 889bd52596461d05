#!/usr/bin/env python3
# ===========================================================================
# check_regions.py : Region, touch and token property check
# ===========================================================================

import argparse
import itertools
import random
import sys
import time
from collections import deque

from qdec_model import (DISTANCE, PLUS_U, PLUS_V, IntakeStallCounter, Mesh,
                        MeshWindow, ModelError, sign, window_from_package)

PROPERTIES = {
    "geometry": "mesh counts, edge ownership and graph distance",
    "a":        "region equals its ball until the first touch",
    "b":        "no touch missed",
    "c":        "no false touch inside a region",
    "d":        "token paths stay in their region and reach its root",
    "e":        "every growth phase ends",
    "abc":      "winner pairs A with B in the A, B, C layout",
    "stalls":   "stall count from the first ready after a core reset",
}


# ---------------------------------------------------------------------------
# Failure log
# ---------------------------------------------------------------------------

class Log:

    def __init__(self):
        self.count = {name: 0 for name in PROPERTIES}
        self.first = {}

    def fail(self, name, context, detail):
        self.count[name] += 1
        if name not in self.first:
            self.first[name] = f"{context}: {detail}"

    def failed(self):
        return any(self.count.values())


def describe(mesh, window, events):
    parts = []
    for position in events:
        node, layer = position % mesh.size, position // mesh.size
        a, b = mesh.plaquettes[node]
        u, v = mesh.coords[node]
        role = "root" if layer == 0 else f"target layer {layer}"
        parts.append(f"{role} node {node} plaquette ({a},{b}) uv ({u},{v})")
    return f"d={mesh.distance} W={window} {mesh.kind} mesh, " + ", ".join(parts)


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def node_distances(mesh):
    table = []
    for start in range(mesh.size):
        distance = [None] * mesh.size
        distance[start] = 0
        queue = deque([start])
        while queue:
            node = queue.popleft()
            for link in mesh.link[node]:
                if link is not None and distance[link[0]] is None:
                    distance[link[0]] = distance[node] + 1
                    queue.append(link[0])
        table.append(distance)
    return table


def check_geometry(mesh, distances, log):
    context = f"d={mesh.distance} {mesh.kind} mesh"
    d = mesh.distance

    # Edge ownership
    edges = []
    for node in range(mesh.size):
        for direction in (PLUS_U, PLUS_V):
            if mesh.link[node][direction] is not None:
                edges.append(mesh.link[node][direction][1])
    links = len(edges)
    boundary = [q for qubits in mesh.boundary for q in qubits]
    edges += boundary
    if sorted(edges) != list(range(d * d)):
        log.fail("geometry", context, "data qubits are not each an edge exactly once")
    if max(len(qubits) for qubits in mesh.boundary) > 2:
        log.fail("geometry", context, "a node has more than two boundary edges")

    # Graph distance against (u, v) distance
    for first in range(mesh.size):
        for second in range(mesh.size):
            du = mesh.coords[first][0] - mesh.coords[second][0]
            dv = mesh.coords[first][1] - mesh.coords[second][1]
            if distances[first][second] != abs(du) + abs(dv):
                log.fail("geometry", context,
                         f"nodes {first} and {second} are {distances[first][second]} links apart, uv distance {abs(du) + abs(dv)}")

    reach = max(min(distances[node][other] for other in range(mesh.size) if mesh.boundary[other])
                for node in range(mesh.size))

    if d == DISTANCE:
        side = [q // d if mesh.kind == "X" else q % d for q in boundary]
        counts = (links, len(boundary), sum(1 for qubits in mesh.boundary if qubits))
        if counts != (99, 22, 12):
            log.fail("geometry", context, f"links, boundary edges, boundary nodes are {counts}")
        if any(coordinate not in (0, d - 1) for coordinate in side):
            log.fail("geometry", context, "a boundary edge is off the stated sides")
        if reach > 4:
            log.fail("geometry", context, f"a node is {reach} links from a boundary node")
    return links, len(boundary), reach


# ---------------------------------------------------------------------------
# Property observer
# ---------------------------------------------------------------------------

class Observer:
    """Follows the regions of one pattern by root label and checks each step."""

    def __init__(self, window_mesh, distances, reach, log, context):
        self.window_mesh = window_mesh
        self.distances = distances
        self.reach = reach
        self.log = log
        self.context = context
        self.resolutions = []

    # Growth

    def on_step(self, window_mesh, step, touched):
        if step == 0:
            self.label = {p: p for p in range(window_mesh.nodes) if window_mesh.claimed[p]}
            self.events = list(window_mesh.events)
            self.contact = set()

        self.check_regions(window_mesh, step, first_touch=bool(touched))
        self.check_touches(window_mesh, step, set(touched))
        if touched and step > self.reach:
            self.log.fail("e", self.context, f"first touch at step {step}, beyond {self.reach}")

    def on_claims(self, window_mesh, step, claims):
        for position, source in claims:
            self.label[position] = self.label[source]

    def offset(self, root, position):
        nodes = self.window_mesh.nodes
        mesh = self.window_mesh.mesh
        node = position % nodes
        du = mesh.coords[node][0] - mesh.coords[root][0]
        dv = mesh.coords[node][1] - mesh.coords[root][1]
        return du, dv, self.distances[root][node] + position // nodes

    def check_regions(self, window_mesh, step, first_touch):
        for position, root in self.label.items():
            du, dv, distance = self.offset(root, position)
            if distance > step:
                self.log.fail("a", self.context, f"step {step}: position {position} of root {root} is {distance} away")
            if window_mesh.octant[position] != (sign(du), sign(dv)):
                self.log.fail("a", self.context, f"step {step}: position {position} of root {root} has octant {window_mesh.octant[position]}")

        # Every position within the radius belongs to its root
        inner = step - 1 if first_touch else step
        for root in set(self.label.values()):
            for position in range(window_mesh.positions):
                if self.offset(root, position)[2] <= inner and self.label.get(position) != root:
                    self.log.fail("a", self.context,
                                  f"step {step}: position {position} is within {inner} of root {root} but not in its region")

    def check_touches(self, window_mesh, step, touched):
        boundary = window_mesh.mesh.boundary
        fresh = {}
        for position, root in self.label.items():
            node = position % window_mesh.nodes
            reasons = []
            if boundary[node]:
                reasons.append("boundary")
            for other, direction, _ in window_mesh.neighbours(position):
                if window_mesh.is_target(other):
                    reasons.append("target")
                if other not in self.label:
                    continue
                same = window_mesh.same_region(position, other, direction)
                if self.label[other] == root:
                    if not same:
                        self.log.fail("c", self.context, f"step {step}: positions {position} and {other} of root {root} look like two regions")
                else:
                    if not same:
                        reasons.append("region")
                    pair = tuple(sorted((root, self.label[other])))
                    if pair not in self.contact:
                        fresh.setdefault(pair, []).append((position, other, direction, same))

            if reasons and position not in touched:
                self.log.fail("b", self.context, f"step {step}: position {position} has a touch ({reasons[0]}) that was not raised")
            if position in touched and not reasons:
                self.log.fail("c", self.context, f"step {step}: position {position} raised a touch with no cause")

        # A new contact must show on a shortest path in layer 0
        for pair, contacts in fresh.items():
            self.contact.add(pair)
            first, second = pair
            span = self.distances[first][second]
            shown = False
            for position, other, direction, same in contacts:
                if position >= window_mesh.nodes or direction is None or same:
                    continue
                near = self.distances[self.label[position]][position]
                far = self.distances[self.label[other]][other % window_mesh.nodes]
                if near + 1 + far == span and position in touched and other in touched:
                    shown = True
            if not shown:
                self.log.fail("b", self.context,
                              f"step {step}: roots {first} and {second} came within one link with no touch on a shortest path")

    # Tokens

    def check_path(self, window_mesh, path, root, name):
        nodes = window_mesh.nodes
        for position in path:
            if self.label.get(position) != root:
                self.log.fail("d", self.context, f"{name} token enters position {position} outside the region of root {root}")
                return
        for here, there in zip(path, path[1:]):
            if there == here - nodes:
                continue
            linked = [link for link in window_mesh.mesh.link[here % nodes] if link is not None and link[0] == there % nodes]
            if not linked or here // nodes != there // nodes:
                self.log.fail("d", self.context, f"{name} token hops from {here} to {there} with no link")
                return
        if path[-1] != root:
            self.log.fail("d", self.context, f"{name} token stops at {path[-1]}, not root {root}")

    def on_resolution(self, window_mesh, resolution):
        touch = resolution.touch
        self.resolutions.append(resolution)
        root = self.label.get(touch.position)
        if root is None:
            self.log.fail("d", self.context, f"winner position {touch.position} is unclaimed")
            return
        self.check_path(window_mesh, resolution.first_path, root, "first")

        kind, other, direction, qubit = touch.partner
        if kind == "boundary":
            if qubit not in window_mesh.mesh.boundary[touch.position % window_mesh.nodes]:
                self.log.fail("d", self.context, f"boundary qubit {qubit} is not an edge of the winner")
            resolution.pair = (root, None)
        elif self.events[other] and other >= window_mesh.nodes:
            if resolution.second_path != [other]:
                self.log.fail("d", self.context, f"second token misses target {other}")
            resolution.pair = (root, other)
        else:
            partner_root = self.label.get(other)
            if partner_root is None or partner_root == root:
                self.log.fail("d", self.context, f"partner position {other} is not in another region")
                resolution.pair = (root, partner_root)
                return
            self.check_path(window_mesh, resolution.second_path, partner_root, "second")
            resolution.pair = (root, partner_root)


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------

def run_pattern(mesh, window, events, distances, reach, log):
    context = describe(mesh, window, events)
    window_mesh = MeshWindow(mesh, window)
    for position in events:
        window_mesh.events[position] = True
    observer = Observer(window_mesh, distances, reach, log, context)
    before = list(window_mesh.events)
    try:
        window_mesh.decode(observer)
    except ModelError as error:
        log.fail("d" if "token" in str(error) else "e", context, str(error))
        return observer

    # Corrections must join the retired events
    retired = 0
    for position, was_event in enumerate(before):
        if was_event and not window_mesh.events[position]:
            retired ^= 1 << (position % mesh.size)
    if mesh.syndrome(window_mesh.correction) != retired:
        log.fail("d", context, "corrections do not join the retired events")
    return observer


def exhaustive_sets(mesh, window):
    nodes = mesh.size
    singles = [(node,) for node in range(nodes)]
    pairs = list(itertools.combinations(range(nodes), 2))
    root_target = [(root, target) for root in range(nodes) for target in range(nodes, nodes * window)]
    return [("single root", singles), ("two roots", pairs), ("root and target", root_target)]


def sampled(generator, population, size, count):
    patterns = set()
    while len(patterns) < count:
        chosen = set()
        while len(chosen) < size:
            chosen.add(population[int(generator.random() * len(population))])
        patterns.add(tuple(sorted(chosen)))
    patterns = sorted(patterns)
    return [pattern[0] for pattern in patterns] if size == 1 else patterns


def mixed(generator, nodes, window, count):
    patterns = set()
    while len(patterns) < count:
        roots = 2 + int(generator.random() * 3)
        targets = 1 + int(generator.random() * 3)
        chosen = set()
        while len(chosen) < roots:
            chosen.add(int(generator.random() * nodes))
        while len(chosen) < roots + targets:
            chosen.add(nodes + int(generator.random() * nodes * (window - 1)))
        patterns.add(tuple(sorted(chosen)))
    return sorted(patterns)


# ---------------------------------------------------------------------------
# A, B, C layout
# ---------------------------------------------------------------------------

def layout_copies(mesh):
    """Roots A, B = A + (1, 0), C = A + (0, 2) in (u, v), in every orientation that fits.

    Each copy is (orientation, A, B, C), orientation 0 to 7.
    """
    copies = []
    orientations = itertools.product((False, True), (1, -1), (1, -1))
    for orientation, (swap, flip_u, flip_v) in enumerate(orientations):
        offsets = []
        for du, dv in ((1, 0), (0, 2)):
            if swap:
                du, dv = dv, du
            offsets.append((du * flip_u, dv * flip_v))
        for node_a, (u, v) in enumerate(mesh.coords):
            others = [mesh.node_at.get((u + du, v + dv)) for du, dv in offsets]
            if None not in others:
                copies.append((orientation, node_a, others[0], others[1]))
    return copies


def check_layout(mesh, window, distances, reach, log):
    first = 0
    copies = layout_copies(mesh)
    for _, node_a, node_b, node_c in copies:
        observer = run_pattern(mesh, window, sorted((node_a, node_b, node_c)), distances, reach, log)
        pairs = [getattr(resolution, "pair", None) for resolution in observer.resolutions]
        joined = [index for index, pair in enumerate(pairs) if pair and set(pair) == {node_a, node_b}]
        if not joined:
            log.fail("abc", describe(mesh, window, (node_a, node_b, node_c)),
                     f"A={node_a} B={node_b} C={node_c} resolve as {pairs}")
        elif joined[0] == 0:
            first += 1
    return len(copies), first


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Intake stall count
# ---------------------------------------------------------------------------

# A port trace of (valid, ready) cycles and the count it must end on: a
# beat held from the first cycle after the reset, which is not counted
# until ready has been seen, then stalls, a clear and the wrap.
STALL_TRACES = (
    ("beat held through the reset wait", [(1, 0)] * 38 + [(1, 1)] + [(1, 0)] * 3, 3),
    ("no beat offered", [(0, 0)] * 5 + [(0, 1)] + [(0, 0)] * 4, 0),
    ("stalls after traffic", [(0, 0)] * 3 + [(1, 1)] * 4 + [(1, 0)] * 7 + [(1, 1)] + [(1, 0)] * 2, 9),
)


def check_stalls(log):
    for name, trace, expected in STALL_TRACES:
        counter = IntakeStallCounter()
        counter.core_reset()
        for valid, ready in trace:
            counter.cycle(valid, ready)
        if counter.count != expected:
            log.fail("stalls", name, f"count {counter.count}, expected {expected}")
    counter.clear()
    if counter.count != 0:
        log.fail("stalls", "clear", f"count {counter.count} after a clear")
    counter.count = (1 << 32) - 1
    counter.cycle(1, 0)
    if counter.count != 0:
        log.fail("stalls", "wrap", f"count {counter.count} after the wrap")
    return len(STALL_TRACES) + 2


def main():
    parser = argparse.ArgumentParser(description="Check growth, touch and token properties of the decoding rule.")
    parser.add_argument("--window", type=int, help="window depth for d = 11 (default: WINDOW_ROUNDS of the package)")
    parser.add_argument("--samples", type=int, default=4000, help="random patterns per set and mesh for d = 11")
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    window = arguments.window or window_from_package()
    log = Log()
    generator = random.Random(arguments.seed)
    started = time.time()
    rows = []

    # Small codes, exhaustive
    for distance in (3, 5, 7):
        for kind in ("X", "Z"):
            mesh = Mesh(kind, distance)
            distances = node_distances(mesh)
            _, _, reach = check_geometry(mesh, distances, log)
            for depth in (1, 2, 3):
                for name, patterns in exhaustive_sets(mesh, depth):
                    for events in patterns:
                        run_pattern(mesh, depth, events, distances, reach, log)
                    rows.append((distance, depth, kind, name, len(patterns)))

    # Full code
    for kind in ("X", "Z"):
        mesh = Mesh(kind, DISTANCE)
        nodes = mesh.size
        distances = node_distances(mesh)
        _, _, reach = check_geometry(mesh, distances, log)
        sets = exhaustive_sets(mesh, window)[:2]
        root_target = exhaustive_sets(mesh, window)[2][1]
        sets.append(("root and target, sampled",
                     [root_target[index] for index in sampled(generator, list(range(len(root_target))), 1, arguments.samples)]))
        sets.append(("three roots, sampled", sampled(generator, list(range(nodes)), 3, arguments.samples)))
        sets.append(("roots and targets, sampled", mixed(generator, nodes, window, arguments.samples)))
        for name, patterns in sets:
            for events in patterns:
                run_pattern(mesh, window, events, distances, reach, log)
            rows.append((DISTANCE, window, kind, name, len(patterns)))

        copies, first = check_layout(mesh, window, distances, reach, log)
        rows.append((DISTANCE, window, kind, f"A, B, C copies ({first} paired in the first resolution)", copies))

    stall_cases = check_stalls(log)

    # Report
    print(f"{'d':>3} {'W':>3}  {'mesh':<5} {'patterns':>9}  set")
    for distance, depth, kind, name, count in rows:
        print(f"{distance:>3} {depth:>3}  {kind:<5} {count:>9}  {name}")
    print(f"{'':>3} {'':>3}  {'port':<5} {stall_cases:>9}  intake stall traces")
    print()
    for name, text in PROPERTIES.items():
        state = "PASS" if not log.count[name] else f"FAIL ({log.count[name]})"
        print(f"{name:<9} {state:<12} {text}")
        if name in log.first:
            print(f"          first: {log.first[name]}")
    print(f"\n{time.time() - started:.0f} s")
    return 1 if log.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
