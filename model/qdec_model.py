#!/usr/bin/env python3
# ===========================================================================
# qdec_model.py : Cumnock-QDEC bit-exact reference decoder
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

DISTANCE = 11
PATCHES  = 8
PACKAGE  = Path(__file__).resolve().parent.parent / "rtl" / "qdec_pkg.sv"

MINUS_U = 0
PLUS_U  = 1
MINUS_V = 2
PLUS_V  = 3

OPPOSITE = (PLUS_U, MINUS_U, PLUS_V, MINUS_V)

# Offer and message kinds in the case files
KIND_ROUND   = 0x00
KIND_FLUSH   = 0x01
KIND_MESSAGE = 0x00
KIND_END     = 0xFF


class ModelError(Exception):
    pass


def window_from_package(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+WINDOW_ROUNDS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"WINDOW_ROUNDS not found in {path}")
    return int(match.group(1))


def parity(value):
    return bin(value).count("1") & 1


def sign(value):
    return (value > 0) - (value < 0)


def step_octant(octant, direction):
    octant_u, octant_v = octant
    if direction == MINUS_U:
        return (-1, octant_v)
    if direction == PLUS_U:
        return (1, octant_v)
    if direction == MINUS_V:
        return (octant_u, -1)
    return (octant_u, 1)


# ---------------------------------------------------------------------------
# Code geometry
# ---------------------------------------------------------------------------

def plaquette_exists(a, b, distance):
    if not (0 <= a <= distance and 0 <= b <= distance):
        return False
    if 1 <= a <= distance - 1 and 1 <= b <= distance - 1:
        return True
    if (a + b) % 2 == 0:
        if b == 0:
            return a % 2 == 0 and 2 <= a <= distance - 1
        if b == distance:
            return a % 2 == 1 and 1 <= a <= distance - 2
        return False
    if a == 0:
        return b % 2 == 1 and 1 <= b <= distance - 2
    if a == distance:
        return b % 2 == 0 and 2 <= b <= distance - 1
    return False


class Mesh:
    """Nodes, links and boundary edges of one stabilizer type."""

    def __init__(self, kind, distance=DISTANCE):
        self.kind = kind
        self.distance = distance
        self.qubit_count = distance * distance
        type_parity = 0 if kind == "X" else 1

        self.plaquettes = [(a, b)
                           for a in range(distance + 1)
                           for b in range(distance + 1)
                           if (a + b) % 2 == type_parity and plaquette_exists(a, b, distance)]
        self.size = len(self.plaquettes)
        self.index = {plaquette: node for node, plaquette in enumerate(self.plaquettes)}
        self.coords = [((a + b) // 2, (a - b) // 2) for a, b in self.plaquettes]
        self.node_at = {coord: node for node, coord in enumerate(self.coords)}

        # Qubits of each plaquette
        self.qubits = []
        for a, b in self.plaquettes:
            touched = [distance * i + j
                       for i, j in ((a - 1, b - 1), (a - 1, b), (a, b - 1), (a, b))
                       if 0 <= i < distance and 0 <= j < distance]
            self.qubits.append(touched)
        self.qubit_mask = [sum(1 << q for q in touched) for touched in self.qubits]

        # Links, as (node, qubit) per direction
        self.link = [[None] * 4 for _ in range(self.size)]
        for node, (a, b) in enumerate(self.plaquettes):
            up = self.index.get((a + 1, b + 1))
            if up is not None:
                qubit = distance * a + b
                self.link[node][PLUS_U] = (up, qubit)
                self.link[up][MINUS_U] = (node, qubit)
            vp = self.index.get((a + 1, b - 1))
            if vp is not None:
                qubit = distance * a + b - 1
                self.link[node][PLUS_V] = (vp, qubit)
                self.link[vp][MINUS_V] = (node, qubit)

        # Boundary edges
        owners = {}
        for node, touched in enumerate(self.qubits):
            for qubit in touched:
                owners.setdefault(qubit, []).append(node)
        self.boundary = [sorted(q for q in touched if len(owners[q]) == 1)
                         for touched in self.qubits]

    def syndrome(self, flips):
        return sum(parity(flips & mask) << node for node, mask in enumerate(self.qubit_mask))


# ---------------------------------------------------------------------------
# One mesh of a tile: window, growth and tokens
# ---------------------------------------------------------------------------

class Touch:
    """First touching step of a growth phase and the winner's record."""

    def __init__(self, step, touched, winner, position, partner):
        self.step = step
        self.touched = touched
        self.winner = winner
        self.position = position
        self.partner = partner


class Resolution:
    """Token paths of one resolution."""

    def __init__(self, touch, first_path, second_path, boundary_qubit, toggles):
        self.touch = touch
        self.first_path = first_path
        self.second_path = second_path
        self.boundary_qubit = boundary_qubit
        self.toggles = toggles

    @property
    def hops(self):
        second = len(self.second_path) if self.second_path else 1
        return max(len(self.first_path) - 1, second)


class MeshWindow:

    def __init__(self, mesh, window):
        self.mesh = mesh
        self.window = window
        self.nodes = mesh.size
        self.positions = mesh.size * window
        self.events = [False] * self.positions
        self.previous = 0
        self.correction = 0
        self.adjacent = [self.build_adjacent(position) for position in range(self.positions)]
        self.clear_growth()

    # Window

    def slide(self, events):
        """Drop layer 0 and fill the newest layer from a node bit mask."""
        if any(self.events[:self.nodes]):
            raise ModelError("layer 0 holds an event at load")
        self.events = self.events[self.nodes:] + [bool(events >> node & 1) for node in range(self.nodes)]

    def load_round(self, raw):
        self.slide(raw ^ self.previous)
        self.previous = raw

    def load_flush(self):
        self.slide(0)

    def has_roots(self):
        return any(self.events[:self.nodes])

    def is_target(self, position):
        return self.events[position] and position >= self.nodes

    # Neighbours in partner order: newer, older, +u, -u, +v, -v

    def neighbours(self, position):
        return self.adjacent[position]

    def build_adjacent(self, position):
        node, layer = position % self.nodes, position // self.nodes
        result = []
        if layer + 1 < self.window:
            result.append((position + self.nodes, None, None))
        if layer > 0:
            result.append((position - self.nodes, None, None))
        links = self.mesh.link[node]
        base = position - node
        for direction in (PLUS_U, MINUS_U, PLUS_V, MINUS_V):
            if links[direction] is not None:
                other, qubit = links[direction]
                result.append((base + other, direction, qubit))
        return result

    # Growth

    def clear_growth(self):
        self.claimed = [False] * self.positions
        self.octant = [None] * self.positions

    def same_region(self, position, other, direction):
        """Octant test between claimed neighbours; direction is from position to other."""
        if direction is None:
            return self.octant[position] == self.octant[other]
        return (self.octant[other] == step_octant(self.octant[position], direction)
                or self.octant[position] == step_octant(self.octant[other], OPPOSITE[direction]))

    def partner_of(self, position, other, direction):
        if self.is_target(other):
            return True
        return self.claimed[other] and not self.same_region(position, other, direction)

    def is_touched(self, position):
        if not self.claimed[position]:
            return False
        if self.mesh.boundary[position % self.nodes]:
            return True
        return any(self.partner_of(position, other, direction)
                   for other, direction, _ in self.neighbours(position))

    def start_growth(self):
        self.clear_growth()
        roots = [node for node in range(self.nodes) if self.events[node]]
        for node in roots:
            self.claimed[node] = True
            self.octant[node] = (0, 0)
        return roots

    def grow_step(self, frontier):
        """One growth step from the state before it; returns (position, source) claims."""
        claims = []
        candidates = set()
        for position in frontier:
            for other, direction, _ in self.neighbours(position):
                if not self.claimed[other] and (direction is not None or other > position):
                    candidates.add(other)

        for position in sorted(candidates):
            node, layer = position % self.nodes, position // self.nodes
            links = self.mesh.link[node]
            base = position - node
            source = None
            if layer > 0 and self.claimed[position - self.nodes]:
                source = position - self.nodes
                octant = self.octant[source]
            else:
                # A source at -u is a step towards +u, and so on
                for source_direction in (MINUS_U, PLUS_U, MINUS_V, PLUS_V):
                    link = links[source_direction]
                    if link is not None and self.claimed[base + link[0]]:
                        source = base + link[0]
                        octant = step_octant(self.octant[source], OPPOSITE[source_direction])
                        break
            if source is not None:
                claims.append((position, source, octant))

        for position, source, octant in claims:
            self.claimed[position] = True
            self.octant[position] = octant
        return [(position, source) for position, source, _ in claims]

    def record(self, node, touched):
        """Lowest touched layer of a node and the first partner of that position."""
        layer = min(position // self.nodes for position in touched if position % self.nodes == node)
        position = layer * self.nodes + node
        for other, direction, qubit in self.neighbours(position):
            if self.partner_of(position, other, direction):
                return position, ("position", other, direction, qubit)
        if self.mesh.boundary[node]:
            return position, ("boundary", None, None, self.mesh.boundary[node][0])
        raise ModelError(f"{self.mesh.kind} node {node} touched with no partner")

    def find_touch(self, observer=None):
        """Grow from the roots to the first touching step."""
        roots = self.start_growth()
        frontier = roots
        changed = set(roots)
        step = 0
        while True:
            # Touch can only change at a new claim or beside one
            candidates = set()
            for position in changed:
                candidates.add(position)
                for other, _, _ in self.neighbours(position):
                    if self.claimed[other]:
                        candidates.add(other)
            touched = sorted(p for p in candidates if self.is_touched(p))
            if observer is not None:
                observer.on_step(self, step, touched)
            if touched:
                break
            if not frontier or step > self.positions:
                raise ModelError(f"{self.mesh.kind} growth ended without a touch")
            claims = self.grow_step(frontier)
            frontier = [position for position, _ in claims]
            changed = set(frontier)
            step += 1
            if observer is not None:
                observer.on_claims(self, step, claims)

        winner = min(position % self.nodes for position in touched)
        position, partner = self.record(winner, touched)
        return Touch(step, touched, winner, position, partner)

    # Token run

    def walk(self, position, toggles):
        path = [position]
        for _ in range(self.positions):
            node, layer = position % self.nodes, position // self.nodes
            # An unclaimed position reads as octant (0, 0), as its cleared bits do
            octant_u, octant_v = self.octant[position] or (0, 0)
            if layer == 0 and octant_u == 0 and octant_v == 0:
                if not self.events[position]:
                    raise ModelError(f"{self.mesh.kind} token reached node {node} with no root")
                self.events[position] = False
                return path

            step = None
            if layer > 0:
                step = (position - self.nodes, None)
            else:
                links = self.mesh.link[node]
                inward = []
                if octant_u:
                    inward.append(MINUS_U if octant_u > 0 else PLUS_U)
                if octant_v:
                    inward.append(MINUS_V if octant_v > 0 else PLUS_V)
                for direction in inward:
                    if links[direction] is not None:
                        other, qubit = links[direction]
                        step = (position - node + other, qubit)
                        break
            if step is None:
                raise ModelError(f"{self.mesh.kind} token stuck at node {node}")

            position, qubit = step
            if qubit is not None:
                toggles.append(qubit)
            path.append(position)
        raise ModelError(f"{self.mesh.kind} token walk does not end")

    def resolve(self, touch):
        toggles = []
        first_path = self.walk(touch.position, toggles)

        kind, other, _, qubit = touch.partner
        second_path = None
        boundary_qubit = None
        if kind == "boundary":
            boundary_qubit = qubit
            toggles.append(qubit)
        else:
            if qubit is not None:
                toggles.append(qubit)
            if self.is_target(other):
                self.events[other] = False
                second_path = [other]
            else:
                second_path = self.walk(other, toggles)

        for qubit in toggles:
            self.correction ^= 1 << qubit
        self.clear_growth()
        return Resolution(touch, first_path, second_path, boundary_qubit, toggles)

    def decode(self, observer=None):
        """Resolve this mesh alone until layer 0 holds no event."""
        resolutions = []
        while self.has_roots():
            touch = self.find_touch(observer)
            resolution = self.resolve(touch)
            if observer is not None:
                observer.on_resolution(self, resolution)
            resolutions.append(resolution)
            if len(resolutions) > self.positions:
                raise ModelError(f"{self.mesh.kind} decode does not end")
        return resolutions


# ---------------------------------------------------------------------------
# Tile: two meshes in lockstep, load and commit
# ---------------------------------------------------------------------------

class PhaseCount:
    """Growth steps, token hops and resolutions of one decode phase."""

    def __init__(self):
        self.steps = 0
        self.hops = 0
        self.resolutions = 0
        self.committed = False


class IntakeStallCounter:
    """INTAKE_STALLS as the syndrome port shows it, one call a core cycle."""

    def __init__(self):
        self.count = 0
        self.armed = False

    def core_reset(self):
        self.count = 0
        self.armed = False

    def clear(self):
        self.count = 0

    # Counting starts once the port has shown ready after a core reset
    def cycle(self, valid, ready):
        if self.armed and valid and not ready:
            self.count = (self.count + 1) % (1 << 32)
        if ready:
            self.armed = True


class Tile:

    def __init__(self, window, distance=DISTANCE):
        if window < 1:
            raise ModelError("window must hold at least one round")
        self.window = window
        self.meshes = [MeshWindow(Mesh("X", distance), window),
                       MeshWindow(Mesh("Z", distance), window)]
        self.holds_round = [False] * window

    def load_round(self, raw_x, raw_z):
        self.meshes[0].load_round(raw_x)
        self.meshes[1].load_round(raw_z)
        self.holds_round = self.holds_round[1:] + [True]

    def load_flush(self):
        for mesh in self.meshes:
            mesh.load_flush()
        self.holds_round = self.holds_round[1:] + [False]

    def decode(self):
        # Both meshes grow in lockstep, and those whose first touch comes at
        # the tile's first touching step resolve. A mesh that did not touch
        # restarts with the same roots, so its own result is unchanged.
        count = PhaseCount()
        while any(mesh.has_roots() for mesh in self.meshes):
            touches = [(mesh, mesh.find_touch()) for mesh in self.meshes if mesh.has_roots()]
            first = min(touch.step for _, touch in touches)
            hops = 0
            for mesh, touch in touches:
                if touch.step == first:
                    hops = max(hops, mesh.resolve(touch).hops)
                else:
                    mesh.clear_growth()
            count.steps += first
            count.hops += hops
            count.resolutions += 1
        return count

    def commit(self):
        message = None
        if self.holds_round[0]:
            message = (self.meshes[0].correction, self.meshes[1].correction)
        for mesh in self.meshes:
            mesh.correction = 0
        return message


def run_patch(offers, window, distance=DISTANCE):
    """Decode one patch's offers; returns its messages and per-phase counts.

    An offer is ("round", raw_x, raw_z) or ("flush",). A message is
    (corr_x, corr_z) as integers with bit q for data qubit q.
    """
    tile = Tile(window, distance)
    messages = []
    counts = []

    def phase():
        count = tile.decode()
        counts.append(count)
        message = tile.commit()
        count.committed = message is not None
        if message is not None:
            messages.append(message)

    for offer in offers:
        if offer[0] == "round":
            tile.load_round(offer[1], offer[2])
            phase()
        elif offer[0] == "flush":
            for _ in range(window - 1):
                tile.load_flush()
                phase()
        else:
            raise ModelError(f"unknown offer {offer[0]!r}")
    return messages, counts


# ---------------------------------------------------------------------------
# Case file formats
# ---------------------------------------------------------------------------

def format_offer(kind, patch=0, raw_x=0, raw_z=0):
    return f"{kind << 136 | patch << 128 | raw_z << 60 | raw_x:036x}"


def format_word(kind, patch=0, low=0, high=0):
    return f"{kind << 264 | patch << 256 | high << 121 | low:068x}"


def read_offers(path):
    """Offers of a rounds.hex file, grouped by patch."""
    offers = {patch: [] for patch in range(PATCHES)}
    for number, line in enumerate(Path(path).read_text().split(), 1):
        value = int(line, 16)
        kind, patch = value >> 136, value >> 128 & 0xFF
        if kind == KIND_END:
            return offers
        if patch >= PATCHES:
            raise ModelError(f"{path}:{number}: patch {patch} out of range")
        if kind == KIND_ROUND:
            offers[patch].append(("round", value & (1 << 60) - 1, value >> 60 & (1 << 60) - 1))
        elif kind == KIND_FLUSH:
            offers[patch].append(("flush",))
        else:
            raise ModelError(f"{path}:{number}: unknown kind {kind:#x}")
    raise ModelError(f"{path}: no end line")


def format_messages(messages_by_patch):
    lines = []
    for patch in sorted(messages_by_patch):
        for corr_x, corr_z in messages_by_patch[patch]:
            lines.append(format_word(KIND_MESSAGE, patch, corr_x, corr_z))
    lines.append(format_word(KIND_END))
    return lines


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Decode a rounds.hex file into correction messages.")
    parser.add_argument("rounds", help="offer file in the rounds.hex format")
    parser.add_argument("--window", type=int, help="window depth (default: WINDOW_ROUNDS of the package)")
    parser.add_argument("--output", help="message file (default: standard output)")
    arguments = parser.parse_args()

    window = arguments.window or window_from_package()
    offers = read_offers(arguments.rounds)
    messages = {patch: run_patch(patch_offers, window)[0]
                for patch, patch_offers in offers.items() if patch_offers}
    text = "\n".join(format_messages(messages)) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
