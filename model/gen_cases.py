#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : Testbench cases from the reference model
# ===========================================================================

import argparse
import copy
import filecmp
import heapq
import random
import sys
import tempfile
import time
from collections import defaultdict, deque
from pathlib import Path

from check_regions import layout_copies
from qdec_model import (DISTANCE, KIND_END, KIND_FLUSH, KIND_MESSAGE, KIND_ROUND, MINUS_U,
                        PATCHES, PLUS_U, PLUS_V, Mesh, MeshWindow, format_messages, format_offer,
                        format_word, parity, run_patch, window_from_package)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

MESH_X = Mesh("X")
MESH_Z = Mesh("Z")
ALL_NODES = (1 << MESH_X.size) - 1


def qubit(i, j):
    return DISTANCE * i + j


def bit(index):
    return 1 << index


# ---------------------------------------------------------------------------
# Logical representatives
# ---------------------------------------------------------------------------

def logical_support(mesh, rows):
    """A row (or column) with even overlap with every plaquette of a mesh."""
    for line in range(DISTANCE):
        if rows:
            support = sum(bit(qubit(line, j)) for j in range(DISTANCE))
        else:
            support = sum(bit(qubit(i, line)) for i in range(DISTANCE))
        if all(parity(support & mask) == 0 for mask in mesh.qubit_mask):
            return support
    raise AssertionError("no logical representative")


# A Z residual is a logical error when it has odd overlap with an X logical,
# which must commute with every Z plaquette, and the other way round.
LOGICAL_FOR_Z = logical_support(MESH_Z, rows=True)
LOGICAL_FOR_X = logical_support(MESH_X, rows=False)
assert parity(LOGICAL_FOR_Z & LOGICAL_FOR_X) == 1


# ---------------------------------------------------------------------------
# Patch stream
# ---------------------------------------------------------------------------

class PatchStream:
    """Offers of one patch with the data errors behind them."""

    def __init__(self):
        self.offers = []
        self.x_flips = 0
        self.z_flips = 0
        self.round_errors = []

    def add_round(self, x_errors=0, z_errors=0, x_misread=0, z_misread=0):
        self.x_flips ^= x_errors
        self.z_flips ^= z_errors
        raw_x = MESH_X.syndrome(self.z_flips) ^ x_misread
        raw_z = MESH_Z.syndrome(self.x_flips) ^ z_misread
        self.offers.append(("round", raw_x, raw_z))
        self.round_errors.append((x_errors, z_errors))

    def add_quiet(self, count=1):
        for _ in range(count):
            self.add_round()

    def add_flush(self):
        self.offers.append(("flush",))

    @property
    def rounds(self):
        return [offer for offer in self.offers if offer[0] == "round"]


def random_mask(generator, size, rate):
    return sum(bit(index) for index in range(size) if generator.random() < rate)


def random_stream(generator, rounds, data_rate, misread_rate):
    stream = PatchStream()
    for index in range(rounds):
        last = index == rounds - 1
        stream.add_round(random_mask(generator, MESH_Z.qubit_count, data_rate),
                         random_mask(generator, MESH_X.qubit_count, data_rate),
                         0 if last else random_mask(generator, MESH_X.size, misread_rate),
                         0 if last else random_mask(generator, MESH_Z.size, misread_rate))
    stream.add_flush()
    return stream


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload(window):
    generator = random.Random(1)
    return [random_stream(generator, 24, 0.03, 0.03) for _ in range(PATCHES)]


def case_traffic(window):
    generator = random.Random(2)
    return [random_stream(generator, 16, 0.01, 0.01) for _ in range(PATCHES)]


def case_single(window):
    streams = [PatchStream() for _ in range(PATCHES)]
    for index in range(MESH_X.qubit_count):
        stream = streams[index % PATCHES]
        stream.add_round(x_errors=bit(index), z_errors=bit(index))
        stream.add_quiet()
    for stream in streams:
        stream.add_flush()
    return streams


def chain_to_boundary(mesh, start, avoid):
    """Data qubits of a shortest chain from a node to the boundary, avoiding some nodes."""
    previous = {start: None}
    queue = deque([start])
    while queue:
        node = queue.popleft()
        if mesh.boundary[node]:
            chain = [mesh.boundary[node][0]]
            while previous[node] is not None:
                node, qubit_crossed = previous[node]
                chain.append(qubit_crossed)
            return chain
        for link in mesh.link[node]:
            if link is not None and link[0] not in previous and link[0] not in avoid:
                previous[link[0]] = (node, link[1])
                queue.append(link[0])
    raise AssertionError("no chain to the boundary")


def layout_errors(mesh, orientation):
    """Data errors that give roots A, B and C of one orientation, C nearest the boundary."""
    best = None
    for copy_orientation, node_a, node_b, node_c in layout_copies(mesh):
        if copy_orientation != orientation:
            continue
        chain = chain_to_boundary(mesh, node_c, {node_a, node_b})
        if best is None or len(chain) < len(best[0]):
            link = [link for link in mesh.link[node_a] if link is not None and link[0] == node_b][0]
            best = (chain, link[1], (node_a, node_b, node_c))
    chain, shared, roots = best
    errors = bit(shared)
    for qubit_crossed in chain:
        errors ^= bit(qubit_crossed)
    assert mesh.syndrome(errors) == sum(bit(node) for node in roots)
    return errors


def case_corner(window):
    streams = [PatchStream() for _ in range(PATCHES)]

    # Weight-2 corner of the X mesh
    streams[0].add_round(z_errors=bit(qubit(8, 0)) | bit(qubit(9, 1)))
    streams[0].add_quiet()

    # Patch 0 takes every layout and scenario below, because a tile's
    # sign-off bench judges tile 0 alone, and the other patches take a share
    # each.

    # A, B, C layout, one orientation a patch, in both meshes
    for orientation in range(PATCHES):
        for patch in sorted({0, orientation}):
            streams[patch].add_round(x_errors=layout_errors(MESH_Z, orientation),
                                     z_errors=layout_errors(MESH_X, orientation))
            streams[patch].add_quiet()

    # Misreads alone
    interior = MESH_X.index[(5, 5)]
    edge = MESH_X.index[(1, 1)]
    pair = (MESH_Z.index[(5, 6)], MESH_Z.index[(6, 7)])
    misreads = [{"x_misread": bit(interior)},
                {"x_misread": bit(edge)},
                {"z_misread": bit(pair[0]) | bit(pair[1])},
                {"x_misread": bit(interior), "z_misread": bit(pair[0])}]
    for patch, misread in enumerate(misreads, start=1):
        for stream in (streams[0], streams[patch]):
            stream.add_round(**misread)
            stream.add_quiet()

    # Targets across links, once growth can no longer meet the rounds above
    for stream, x_placed, z_placed in zip(streams, link_shares(MESH_X, window), link_shares(MESH_Z, window)):
        stream.add_quiet(SWEEP_SPAN)
        add_placed(stream, x_placed, z_placed)

    for stream in streams:
        stream.add_flush()
    return streams


def case_overload(window):
    streams = []
    for _ in range(PATCHES):
        stream = PatchStream()

        # A port stall needs the window plus two rounds in flight per patch,
        # so twelve rounds cover every window up to 10
        for index in range(12):
            misread = ALL_NODES if index % 2 == 0 else 0
            stream.add_round(x_misread=misread, z_misread=misread)
        stream.add_flush()
        streams.append(stream)
    return streams


def case_short(window):
    generator = random.Random(3)
    return [random_stream(generator, 3, 0.02, 0.02) for _ in range(2)] + [None] * (PATCHES - 2)


# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------
#
# A scenario is a few data errors and misreads in one mesh. Decoded alone,
# it gives what it exercises and the last growth step at which it touches
# (its reach). Scenarios are kept by rule or chosen for what they add, and
# packed into rounds so far apart that each decodes as it did alone.

SWEEP_LATE_LINKS = 3     # longest chain read late at its far end
SWEEP_SPAN       = 5     # rounds apart beyond which growth never meets


def distance(mesh, first, second):
    (u_first, v_first), (u_second, v_second) = mesh.coords[first], mesh.coords[second]
    return abs(u_first - u_second) + abs(v_first - v_second)


def node_offset(mesh, node, du, dv):
    u, v = mesh.coords[node]
    return mesh.node_at.get((u + du, v + dv))


def offsets(lowest, highest):
    return [(du, dv) for du in range(-highest, highest + 1) for dv in range(-highest, highest + 1)
            if lowest <= abs(du) + abs(dv) <= highest]


def chain_between(mesh, start, end):
    """Data qubits of a shortest chain between two nodes."""
    previous = {start: None}
    queue = deque([start])
    while end not in previous:
        node = queue.popleft()
        for link in mesh.link[node]:
            if link is not None and link[0] not in previous:
                previous[link[0]] = (node, link[1])
                queue.append(link[0])
    chain = []
    node = end
    while previous[node] is not None:
        node, qubit_crossed = previous[node]
        chain.append(qubit_crossed)
    return chain


def chain_flips(chain):
    flips = 0
    for qubit_crossed in chain:
        flips ^= bit(qubit_crossed)
    return flips


class Scenario:
    """Data errors of its first round and misreads of one mesh."""

    def __init__(self, mesh, flips=0, misreads=(), kept=False, real=False):
        self.mesh = mesh
        self.kept = kept
        self.real = real
        self.flips = flips
        self.misreads = list(misreads) or [0]
        self.events = [mesh.syndrome(flips) ^ self.misreads[0]]
        for before, now in zip(self.misreads, self.misreads[1:] + [0]):
            self.events.append(before ^ now)
        self.reach = 0
        self.items = set()
        self.links = set()

    def event_nodes(self):
        return [(offset, node) for offset, events in enumerate(self.events)
                for node in range(self.mesh.size) if events >> node & 1]


class Trace:
    """What an isolated decode claims, touches and walks, as a set of items."""

    def __init__(self, mesh):
        self.mesh = mesh
        self.items = set()
        self.links = set()
        self.claims = []
        self.touched = []

    def direction(self, node, other):
        return next(direction for direction, link in enumerate(self.mesh.link[node])
                    if link is not None and link[0] == other)

    def on_step(self, window, step, touched):
        self.touched = touched

    def on_claims(self, window, step, claims):
        self.claims += [(step, position, source, window.octant[source]) for position, source in claims]

    def on_resolution(self, window, resolution):
        nodes = window.nodes
        touch = resolution.touch
        for step, position, source, octant in self.claims:
            node, layer = position % nodes, position // nodes
            if source % nodes == node:
                self.items.add(("claim in time", node, layer))
                continue
            direction = self.direction(node, source % nodes)
            if step <= 2:
                self.items.add(("claim", node, direction, step))
            if step < touch.step:
                other_sign = octant[1] if direction in (MINUS_U, PLUS_U) else octant[0]
                self.items.add(("claim sign", node, direction, other_sign))

        # A target on a linked node, and whether growth reached that node
        # first over another link, so that a missed touch moves the chain
        kind, other, direction, _ = touch.partner
        if kind != "boundary" and other >= nodes and direction is not None:
            layer = touch.position // nodes
            sources = [source % nodes for _, position, source, _ in self.claims if position == other % nodes]
            self.links.add(("link target", touch.winner, layer, direction))
            if sources != [touch.winner]:
                self.links.add(("link target bypass", touch.winner, layer))
        self.claims = []
        for position in self.touched:
            self.items.add(("touched", position % nodes, position // nodes))

        # A target ends the second token's path where it starts
        kind, other, direction, _ = touch.partner
        layer = touch.position // nodes
        if kind == "boundary":
            self.items.add(("winner", touch.winner, layer, kind))
        elif other >= nodes and len(resolution.second_path) == 1:
            self.items.add(("winner target", touch.winner, layer))
            self.items.add(("partner target", other % nodes, other // nodes))
        else:
            self.items.add(("winner", touch.winner, layer, direction))
            self.items.add(("partner", other % nodes, other // nodes))
        for token, path in enumerate((resolution.first_path, resolution.second_path or [])):
            for here, there in zip(path, path[1:]):
                if here % nodes == there % nodes:
                    self.items.add(("hop in time", token, here % nodes))
                else:
                    self.items.add(("hop", token, here % nodes, self.direction(here % nodes, there % nodes)))


def exercise(scenario, template):
    """Decode a scenario alone; its data errors become the decoder's correction."""
    window = copy.copy(template)
    window.events = [False] * window.positions
    window.correction = 0
    trace = Trace(scenario.mesh)
    for events in scenario.events + [0] * (window.window - 1):
        window.slide(events)
        for resolution in window.decode(trace):
            scenario.reach = max(scenario.reach, resolution.touch.step)
    scenario.items = trace.items
    scenario.links = trace.links
    if not scenario.real:
        assert scenario.mesh.syndrome(window.correction) == scenario.mesh.syndrome(scenario.flips)
        scenario.flips = window.correction


def sweep_candidates(mesh):
    candidates = []
    nodes = range(mesh.size)

    # One root at every node
    for node in nodes:
        candidates.append(Scenario(mesh, chain_flips(chain_to_boundary(mesh, node, set())), kept=True))

    # Adjacent roots and a third two links off at -u, one step late for the record
    for node in nodes:
        partner = node_offset(mesh, node, 0, 1)
        third = node_offset(mesh, node, -2, 0)
        if partner is not None and third is not None:
            flips = 0
            for root in (node, partner, third):
                flips ^= chain_flips(chain_to_boundary(mesh, root, set()))
            candidates.append(Scenario(mesh, flips, kept=True))

    # A root on a boundary node and another two links off, likewise
    for node in nodes:
        for other in nodes:
            if mesh.boundary[node] and not mesh.boundary[other] and distance(mesh, node, other) == 2:
                candidates.append(Scenario(mesh, chain_flips(chain_between(mesh, node, other)), kept=True))

    # Pairs of roots 2 to 4 links apart
    for du, dv in offsets(2, 4):
        for node in nodes:
            other = node_offset(mesh, node, du, dv)
            if other is not None and other > node:
                candidates.append(Scenario(mesh, chain_flips(chain_between(mesh, node, other))))

    # Misread for 1 to 4 rounds
    for rounds in (1, 2, 3, 4):
        for node in nodes:
            candidates.append(Scenario(mesh, misreads=[bit(node)] * rounds))

    # A chain whose far end is read a round late, or two for one link
    for du, dv in offsets(1, SWEEP_LATE_LINKS):
        for node in nodes:
            other = node_offset(mesh, node, du, dv)
            if other is None:
                continue
            flips = chain_flips(chain_between(mesh, node, other))
            candidates.append(Scenario(mesh, flips, [bit(other)]))
            if abs(du) + abs(dv) == 1:
                candidates.append(Scenario(mesh, flips, [bit(other)] * 2))
    return candidates


def choose(chosen, seen, candidates, items):
    """Add the candidate of the largest gain for the reach until nothing is new."""
    heap = [(-len(items(scenario)) / (1 + scenario.reach), index, scenario)
            for index, scenario in enumerate(candidates)]
    heapq.heapify(heap)
    while heap:
        _, index, scenario = heapq.heappop(heap)
        gain = len(items(scenario) - seen) / (1 + scenario.reach)
        if gain == 0:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, index, scenario))
            continue
        chosen.append(scenario)
        seen |= items(scenario)
    return chosen


def sweep_select(mesh, window):
    """Scenarios kept by rule, then the largest gain for the reach until nothing is new."""
    template = MeshWindow(mesh, window)
    chosen = []
    seen = set()
    others = []
    for scenario in sweep_candidates(mesh):
        exercise(scenario, template)
        if scenario.kept:
            chosen.append(scenario)
            seen |= scenario.items
        else:
            others.append(scenario)
    choose(chosen, seen, others, lambda scenario: scenario.items)

    # Every single data error
    for index in range(mesh.qubit_count):
        scenario = Scenario(mesh, bit(index), kept=True, real=True)
        exercise(scenario, template)
        chosen.append(scenario)
    return chosen


def sweep_fits(placed, scenario, start):
    # Growth to step s reaches a target g rounds newer within s - g + 1 links,
    # and two regions meet at step s within 2s + 1 links
    mesh = scenario.mesh
    for offset, node in scenario.event_nodes():
        here = start + offset
        for there in range(here - SWEEP_SPAN, here + SWEEP_SPAN + 1):
            for other, other_reach in placed.get(there, []):
                gap = here - there
                if gap == 0:
                    needed = 2 * min(scenario.reach, other_reach) + 2
                elif gap > 0:
                    needed = other_reach - gap + 2
                else:
                    needed = scenario.reach + gap + 2
                if distance(mesh, node, other) < needed:
                    return False
    return True


def sweep_pack(scenarios):
    """First round of each scenario, the longest reach placed first."""
    placed = {}
    starts = []
    for scenario in sorted(scenarios, key=lambda scenario: -scenario.reach):
        start = 0
        while not sweep_fits(placed, scenario, start):
            start += 1
        for offset, node in scenario.event_nodes():
            placed.setdefault(start + offset, []).append((node, scenario.reach))
        starts.append((start, scenario))
    return starts


def add_placed(stream, x_placed, z_placed):
    """Rounds of scenarios placed in each mesh; the last round has no misread."""
    z_errors = defaultdict(int)
    x_errors = defaultdict(int)
    x_misread = defaultdict(int)
    z_misread = defaultdict(int)
    length = 0
    for placed, errors, misread in ((x_placed, z_errors, x_misread), (z_placed, x_errors, z_misread)):
        for start, scenario in placed:
            errors[start] ^= scenario.flips
            for offset, nodes in enumerate(scenario.misreads):
                misread[start + offset] ^= nodes
            length = max(length, start + len(scenario.events))
    for index in range(length + 1):
        stream.add_round(x_errors[index], z_errors[index], x_misread[index], z_misread[index])


def case_sweep(window):
    # Patch 0 takes every scenario, because a tile's sign-off bench judges
    # tile 0 alone, and the other patches take a share each.
    x_chosen = sweep_select(MESH_X, window)
    z_chosen = sweep_select(MESH_Z, window)
    streams = []
    for patch in range(PATCHES):
        stream = PatchStream()
        if patch == 0:
            add_placed(stream, sweep_pack(x_chosen), sweep_pack(z_chosen))
        else:
            add_placed(stream, sweep_pack(x_chosen[patch::PATCHES]), sweep_pack(z_chosen[patch::PATCHES]))
        stream.add_flush()
        streams.append(stream)
    return streams


# ---------------------------------------------------------------------------
# Targets across links
# ---------------------------------------------------------------------------
#
# A root with a target on a node one or two links away, read one to four
# rounds late, makes a winner resolve through a link to a target in an
# upper layer. Each winner, layer and direction that this reaches is kept
# once, and each winner and layer once more with the target's node reached
# first over another link, so that a missed touch there gives another
# chain. A winner reaches a target only towards +u or +v. The target's node
# touches its newer layer at the same step, so it wins whenever its number
# is lower.

LINK_DISTANCE = 2     # links from the root to the target's node
LINK_LAYERS   = 4     # highest target layer, where every region has touched


def link_candidates(mesh, template):
    candidates = []
    for node in range(mesh.size):
        for other in range(mesh.size):
            if not 1 <= distance(mesh, node, other) <= LINK_DISTANCE:
                continue
            flips = chain_flips(chain_between(mesh, node, other))
            for late in range(1, LINK_LAYERS + 1):
                scenario = Scenario(mesh, flips, [bit(other)] * late)
                exercise(scenario, template)
                if scenario.links:
                    candidates.append(scenario)
    return candidates


def link_shares(mesh, window):
    """Chosen scenarios of a mesh, all on patch 0 and a share on each other patch, placed."""
    candidates = link_candidates(mesh, MeshWindow(mesh, window))
    chosen = choose([], set(), candidates, lambda scenario: scenario.links)
    shares = [sweep_pack(chosen)]
    shares += [sweep_pack(chosen[patch::PATCHES]) for patch in range(1, PATCHES)]
    return shares


CASE_BUILDERS = {
    "workload": case_workload,
    "traffic":  case_traffic,
    "single":   case_single,
    "corner":   case_corner,
    "overload": case_overload,
    "short":    case_short,
    "sweep":    case_sweep,
}


# ---------------------------------------------------------------------------
# Decode and check
# ---------------------------------------------------------------------------

class CaseResult:

    def __init__(self):
        self.messages = {}
        self.counts = []
        self.events = 0
        self.stabilizer_rounds = 0
        self.logical_errors = 0


def residual_is_clean(x_residual, z_residual):
    return MESH_X.syndrome(z_residual) == 0 and MESH_Z.syndrome(x_residual) == 0


def logical_flips(x_residual, z_residual):
    return parity(z_residual & LOGICAL_FOR_Z) + parity(x_residual & LOGICAL_FOR_X)


def decode_case(name, streams, window):
    result = CaseResult()
    for patch, stream in enumerate(streams):
        if stream is None:
            continue
        messages, counts = run_patch(stream.offers, window)
        result.messages[patch] = messages
        result.counts += [count for count in counts if count.committed]

        rounds = stream.rounds
        if len(messages) != len(rounds):
            raise AssertionError(f"{name} patch {patch}: {len(rounds)} rounds gave {len(messages)} messages")

        # Detection events
        previous_x = previous_z = 0
        for _, raw_x, raw_z in rounds:
            result.events += bin(raw_x ^ previous_x).count("1") + bin(raw_z ^ previous_z).count("1")
            previous_x, previous_z = raw_x, raw_z
        result.stabilizer_rounds += len(rounds) * (MESH_X.size + MESH_Z.size)

        # Residual of the whole patch
        x_residual, z_residual = stream.x_flips, stream.z_flips
        for corr_x, corr_z in messages:
            z_residual ^= corr_x
            x_residual ^= corr_z
        if not residual_is_clean(x_residual, z_residual):
            raise AssertionError(f"{name} patch {patch}: residual has a syndrome")
        result.logical_errors += logical_flips(x_residual, z_residual)
        if name == "sweep" and logical_flips(x_residual, z_residual):
            raise AssertionError(f"sweep patch {patch}: residual is a logical error")

        # Each single error is corrected by its own round's message
        if name == "single":
            for (x_errors, z_errors), (corr_x, corr_z) in zip(stream.round_errors, messages):
                x_single, z_single = x_errors ^ corr_z, z_errors ^ corr_x
                if not residual_is_clean(x_single, z_single) or logical_flips(x_single, z_single):
                    raise AssertionError(f"single patch {patch}: error {x_errors:#x} is not corrected by its own message")
    return result


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def offer_lines(streams):
    lines = []
    longest = max(len(stream.offers) for stream in streams if stream is not None)
    for index in range(longest):
        for patch, stream in enumerate(streams):
            if stream is None or index >= len(stream.offers):
                continue
            offer = stream.offers[index]
            if offer[0] == "round":
                lines.append(format_offer(KIND_ROUND, patch, offer[1], offer[2]))
            else:
                lines.append(format_offer(KIND_FLUSH, patch))
    lines.append(format_offer(KIND_END))
    return lines


def error_lines(streams):
    lines = []
    for patch, stream in enumerate(streams):
        x_flips, z_flips = (stream.x_flips, stream.z_flips) if stream is not None else (0, 0)
        lines.append(format_word(KIND_MESSAGE, patch, z_flips, x_flips))
    return lines


README = """\
.. Generated by model/gen_cases.py, do not edit.

==========================
Cumnock-QDEC test cases
==========================

1 Cases
=======

Each folder holds one case for the testbench. The files are generated by
model/gen_cases.py from the reference model with fixed seeds, for a window of
{window} rounds (``WINDOW_ROUNDS``), and must be regenerated when the window or
the decoding rule changes. ``python3 model/gen_cases.py --check`` fails when
they are stale.

The cases are listed below.

.. table:: Cases

   ==========  =======  ======  ==========================================================
   Case        Patches  Rounds  Content
   ==========  =======  ======  ==========================================================
{table}
   ==========  =======  ======  ==========================================================

Every patch's list ends with one flush, and the last round of every patch has
no measurement error, so the residual of every patch has no syndrome.

2 Formats
=========

The files hold one hexadecimal word a line, most significant digit first,
with no comments, for ``$readmemh``.

``rounds.hex`` holds the offers in the order they are sent, 36 digits a line.
The rounds of the patches are interleaved, and each patch's offers are in
order. A flush line asks for a flush of its patch through the ``FLUSH``
register once the patch's earlier rounds have been sent.

.. table:: Offer line

   =============  =====================================================
   Bits           Content
   =============  =====================================================
   ``[143:136]``  Kind: 00 round, 01 flush, FF end of list
   ``[135:128]``  Patch, 0 to 7
   ``[127:120]``  00
   ``[119:60]``   Raw Z syndrome, bit 60 + k for node k
   ``[59:0]``     Raw X syndrome, bit k for node k
   =============  =====================================================

``expected.hex`` holds the correction messages, 68 digits a line, patch by
patch and each patch's messages in order, then an end line.

.. table:: Message line

   =============  =====================================================
   Bits           Content
   =============  =====================================================
   ``[271:264]``  Kind: 00 message, FF end of list
   ``[263:256]``  Patch
   ``[255:0]``    ``{{14'b0, corr_z[120:0], corr_x[120:0]}}``
   =============  =====================================================

``errors.hex`` holds eight lines, one a patch in patch order, in the message
line layout with kind 00. The word is ``{{14'b0, x_flips[120:0],
z_flips[120:0]}}``, the data errors injected into the patch over the whole
case. This word XOR every message of the patch is the residual error, which
must have no syndrome in either mesh. Data qubit (i, j) is bit 11i + j of
each field.
"""

DESCRIPTIONS = {
    "workload": "Dense random errors, about 15% detection events",
    "traffic":  "Moderate random errors, for timing and back-pressure",
    "single":   "Every single data error, each round then a quiet one",
    "corner":   "Weight-2 corner, A, B, C layouts, misreads, link targets",
    "overload": "Every stabilizer fires in every round",
    "short":    "Light random errors, for resets",
    "sweep":    "Sweep whole on patch 0, a share on others; single errors",
}


def write_cases(folder, window, report):
    folder.mkdir(parents=True, exist_ok=True)
    table = []
    for name, builder in CASE_BUILDERS.items():
        started = time.time()
        streams = builder(window)
        result = decode_case(name, streams, window)

        case_folder = folder / name
        case_folder.mkdir(exist_ok=True)
        (case_folder / "rounds.hex").write_text("\n".join(offer_lines(streams)) + "\n")
        (case_folder / "expected.hex").write_text("\n".join(format_messages(result.messages)) + "\n")
        (case_folder / "errors.hex").write_text("\n".join(error_lines(streams)) + "\n")

        used = [stream for stream in streams if stream is not None]
        rounds = max(len(stream.rounds) for stream in used)
        table.append(f"   {name:<10}  {len(used):>7}  {rounds:>6}  {DESCRIPTIONS[name]}")
        if report:
            print_result(name, result, time.time() - started)

    (folder / "README.rst").write_text(README.format(window=window, table="\n".join(table)))


def print_result(name, result, seconds):
    counts = result.counts
    steps = [count.steps for count in counts]
    hops = [count.hops for count in counts]
    resolutions = [count.resolutions for count in counts]
    total = [count.steps + count.hops for count in counts]
    messages = sum(len(messages) for messages in result.messages.values())
    rate = result.events / result.stabilizer_rounds
    print(f"{name:<9} messages {messages:>4}  events {100 * rate:5.1f}%  logical {result.logical_errors:>2}"
          f"  steps {sum(steps) / len(steps):5.1f}/{max(steps):>3}"
          f"  hops {sum(hops) / len(hops):5.1f}/{max(hops):>3}"
          f"  steps+hops {sum(total) / len(total):5.1f}/{max(total):>3}"
          f"  resolutions {sum(resolutions) / len(resolutions):5.1f}/{max(resolutions):>3}"
          f"  ({seconds:.1f} s)")


def compare(generated, reference):
    differences = []
    if not reference.is_dir():
        return [f"{reference} is missing"]
    generated_files = {path.relative_to(generated) for path in generated.rglob("*") if path.is_file()}
    reference_files = {path.relative_to(reference) for path in reference.rglob("*") if path.is_file()}
    for path in sorted(generated_files - reference_files):
        differences.append(f"{path} is missing")
    for path in sorted(reference_files - generated_files):
        differences.append(f"{path} is not generated")
    for path in sorted(generated_files & reference_files):
        if not filecmp.cmp(generated / path, reference / path, shallow=False):
            differences.append(f"{path} differs")
    return differences


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--window", type=int, help="window depth (default: WINDOW_ROUNDS of the package)")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder (default: tests/cases)")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    arguments = parser.parse_args()
    window = arguments.window or window_from_package()

    if not arguments.check:
        write_cases(arguments.cases, window, report=True)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write_cases(Path(scratch), window, report=False)
        differences = compare(Path(scratch), arguments.cases)
    for line in differences:
        print(f"stale: {line}")
    print(f"{len(differences)} differences from {arguments.cases}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
