#!/usr/bin/env python3
# ===========================================================================
# grid_picture.py : top supply straps, bumps and tiles
# ===========================================================================

import argparse
import os
import re
import sys

import numpy as np

from drop_map import (BLACK, WHITE, MapError, blend, draw_text, fill_box, frame_box, new_canvas,
                      text_mask, write_png)

TOP_DEF   = "build/top/final/qdec_top.def"
TILE_DEF  = "build/tile/final/qdec_tile.def"
BUMP_LIST = "build/top/reports/asap7/qdec_top/base/bumps.txt"
NETS      = ("VDD", "VSS")
LAYERS    = ("M7", "M8", "M9")
TILE      = re.compile(r"u_tile\d+$")

# DEF orientation and its usual name
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# One family of hues per net, darkest on M9
COLOURS = {
    "VDD": {"M7": (240, 150, 50), "M8": (220, 76, 60), "M9": (150, 20, 20)},
    "VSS": {"M7": (70, 180, 200), "M8": (70, 110, 215), "M9": (25, 40, 140)},
}
PAD_LINE  = {"VDD": (120, 10, 0), "VSS": (0, 20, 110)}
TILE_FILL = (226, 226, 220)
TILE_LINE = (90, 90, 90)

# The M7 straps would be barely a pixel wide, so no strap is drawn thinner than this
THINNEST = 2.0


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_def_outline(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    break
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise MapError(f"{path}: DIEAREA is not a rectangle: {line.strip()!r}")
                return units, numbers
    raise MapError(f"{path}: no UNITS and DIEAREA")


def read_wire(tokens, units):
    """Rectangles of one ROUTED or NEW part: layer, width, then points."""
    layer, width = tokens[0], float(tokens[1]) / units
    points, index = [], 2
    while index < len(tokens):
        if tokens[index] == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            if tokens[index + 3] != ")" and tokens[index + 4] == ")":
                index += 1
            elif tokens[index + 3] != ")":
                raise ValueError(f"point {' '.join(tokens[index:index + 4])}")
            last = points[-1] if points else None
            points.append((float(x) / units if x != "*" else last[0],
                           float(y) / units if y != "*" else last[1]))
            index += 4
        elif tokens[index] == "+":
            if tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                raise ValueError(f"no reader for + {tokens[index + 1]}")
            index += 2
        else:
            index += 1
    if len(points) < 2:
        return layer, []
    boxes = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise ValueError(f"diagonal wire ({x0}, {y0}) ({x1}, {y1})")
        half = width / 2
        if y0 == y1:
            boxes.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            boxes.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    return layer, boxes


def read_top(path):
    if not os.path.isfile(path):
        raise MapError(f"{path}: no such file")
    units, die = read_def_outline(path)
    tiles, straps = [], {net: {layer: [] for layer in LAYERS} for net in NETS}
    section, tokens, seen = None, [], set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith(("COMPONENTS ", "SPECIALNETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                if line.split()[1:2] != [section] or tokens:
                    raise MapError(f"{path}:{number}: {line.strip()!r} inside an open {section} statement")
                seen.add(section)
                section = None
                continue
            tokens += line.split()
            if tokens[-1:] != [";"]:
                continue
            statement, tokens = tokens[:-1], []
            try:
                if section == "COMPONENTS" and TILE.match(statement[1]):
                    place = statement.index("(")
                    x, y = float(statement[place + 1]) / units, float(statement[place + 2]) / units
                    tiles.append((statement[1], x, y, ORIENTS[statement[place + 4]]))
                elif section == "SPECIALNETS" and statement[1] in NETS:
                    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER) |\bNEW ", " ".join(statement))[1:]:
                        layer, boxes = read_wire(part.split(), units)
                        if layer in LAYERS:
                            straps[statement[1]][layer] += boxes
            except (IndexError, KeyError, ValueError) as error:
                raise MapError(f"{path}:{number}: unparsed statement ({error})") from None
    if section is not None:
        raise MapError(f"{path}: the file ends inside {section}, so it is cut short")
    if seen != {"COMPONENTS", "SPECIALNETS"}:
        raise MapError(f"{path}: no complete COMPONENTS and SPECIALNETS sections")
    if not tiles:
        raise MapError(f"{path}: no u_tile component")
    for net in NETS:
        for layer in LAYERS:
            if not straps[net][layer]:
                raise MapError(f"{path}: no {net} strap on {layer}")
    return die, sorted(tiles, key=lambda tile: int(tile[0][6:])), straps


def read_bumps(path, pitch, size):
    """Pad squares from the three strap points that the grid lists per bump."""
    if not os.path.isfile(path):
        raise MapError(f"{path}: no such file")
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 4 or words[0] not in NETS or words[1] != "M9":
                    raise ValueError
                points.append((words[0], float(words[2]), float(words[3])))
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
    if not points or len(points) % 3:
        raise MapError(f"{path}: {len(points)} points, not three per bump")

    bumps = []
    for index in range(0, len(points), 3):
        group = points[index:index + 3]
        if len({(net, x) for net, x, _ in group}) != 1:
            raise MapError(f"{path}: points {index + 1} to {index + 3} are not on one strap")
        net, x, _ = group[0]
        bumps.append((net, x, sorted(y for _, _, y in group)[1]))

    # A VSS strap sits left of its pad centre and a VDD strap right of it,
    # both by the same offset, so the two columns fix the offset.
    vdd = next((x for net, x, _ in bumps if net == "VDD"), None)
    vss = next((x for net, x, _ in bumps if net == "VSS"), None)
    if vdd is None or vss is None:
        raise MapError(f"{path}: bumps of one net only")
    offset = ((vdd - vss) % pitch) / 2
    pads = [(net, x - offset if net == "VDD" else x + offset, y, size) for net, x, y in bumps]
    origin = pads[0][1]
    for net, x, y, _ in pads:
        step = (x - origin) / pitch
        if abs(step - round(step)) > 0.01:
            raise MapError(f"{path}: the {net} bump at ({x:.3f}, {y:.3f}) is off the {pitch} um array")
    return pads


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def coverage(low, high, count):
    """Share of each of COUNT unit pixels that lies between LOW and HIGH."""
    edges = np.arange(count, dtype=float)
    return np.clip(np.minimum(edges + 1, high) - np.maximum(edges, low), 0.0, 1.0)


def widen(low, high, least):
    grow = max(0.0, least - (high - low)) / 2
    return low - grow, high + grow


def box_mask(boxes, die, scale, shape, least=0.0):
    """Coverage of BOXES, each drawn at least LEAST pixels wide."""
    height, width = shape
    mask = np.zeros(shape)
    for x0, y0, x1, y1 in boxes:
        x0, x1 = max(x0, die[0]), min(x1, die[2])
        y0, y1 = max(y0, die[1]), min(y1, die[3])
        if x0 >= x1 or y0 >= y1:
            continue
        across = coverage(*widen((x0 - die[0]) * scale, (x1 - die[0]) * scale, least), width)
        down = coverage(*widen((die[3] - y1) * scale, (die[3] - y0) * scale, least), height)
        np.maximum(mask, np.outer(down, across), out=mask)
    return mask


def draw_grid(die, tiles, tile_size, straps, pads, scale, title):
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin, header, legend = 12, 30, 58
    width = int(round(die_width * scale))
    height = int(round(die_height * scale))
    image = new_canvas(width + 2 * margin, height + header + legend)
    left, top = margin, header
    area = image[top:top + height, left:left + width]
    shape = (height, width)
    to_pixel = lambda x, y: (left + (x - die[0]) * scale, top + (die[3] - y) * scale)

    # Tiles under the straps
    for name, x, y, orient in tiles:
        x0, y0 = to_pixel(x, y + tile_size)
        x1, y1 = to_pixel(x + tile_size, y)
        fill_box(image, x0, y0, x1, y1, TILE_FILL)
        frame_box(image, int(x0), int(y0), int(x1), int(y1), TILE_LINE, 2)

    for layer in LAYERS:
        for net in NETS:
            mask = box_mask(straps[net][layer], die, scale, shape, THINNEST)
            blend(area, 0.9 * mask, 0, 0, COLOURS[net][layer])

    # Pads last, as they sit on the top of the stack
    for net, x, y, size in pads:
        box = [(x - size / 2, y - size / 2, x + size / 2, y + size / 2)]
        blend(area, 0.35 * box_mask(box, die, scale, shape), 0, 0, COLOURS[net]["M8"])
        x0, y0 = to_pixel(x - size / 2, y + size / 2)
        x1, y1 = to_pixel(x + size / 2, y - size / 2)
        frame_box(image, int(round(x0)), int(round(y0)), int(round(x1)), int(round(y1)), PAD_LINE[net], 2)
    frame_box(image, left - 1, top - 1, left + width + 1, top + height + 1, BLACK, 1)

    # Tile names on a white patch, clear of the straps
    for name, x, y, orient in tiles:
        label = f"{name} {orient}"
        centre_x, centre_y = to_pixel(x + tile_size / 2, y + tile_size / 2)
        patch = text_mask(label, 11).shape[1]
        fill_box(image, centre_x - patch // 2 - 3, centre_y - 9, centre_x + patch // 2 + 3, centre_y + 9, WHITE)
        draw_text(image, label, centre_x, centre_y - 8, 11, anchor="centre")

    draw_text(image, title, margin - 1, 6, 12)

    # Legend
    row, column = top + height + 10, margin
    for net in NETS:
        draw_text(image, net, column, row + 1, 11)
        column += 34
        for layer in LAYERS:
            fill_box(image, column, row + 3, column + 22, row + 13, COLOURS[net][layer])
            draw_text(image, layer, column + 26, row + 1, 11)
            column += 58
        fill_box(image, column, row + 1, column + 16, row + 15, WHITE)
        blend(image, np.full((14, 16), 0.35), column, row + 1, COLOURS[net]["M8"])
        frame_box(image, column, row + 1, column + 16, row + 15, PAD_LINE[net], 2)
        draw_text(image, "bump pad", column + 22, row + 1, 11)
        row, column = row + 22, margin
    column = margin + 380
    fill_box(image, column, top + height + 10, column + 22, top + height + 24, TILE_FILL)
    frame_box(image, column, top + height + 10, column + 22, top + height + 24, TILE_LINE, 2)
    draw_text(image, f"tile, {tile_size:g} um square", column + 28, top + height + 11, 11)
    draw_text(image, f"die {die_width:g} x {die_height:g} um, straps drawn at least {THINNEST:g} px wide",
              column, top + height + 33, 11)
    draw_text(image, "scripts/grid_picture.py", left + width, 7, 11,
              colour=(80, 80, 80), anchor="right")
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="top_def", default=TOP_DEF)
    parser.add_argument("--tile-def", default=TILE_DEF)
    parser.add_argument("--bumps", default=BUMP_LIST)
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="um")
    parser.add_argument("--bump-size", type=float, default=16.0, help="um")
    parser.add_argument("--scale", type=float, default=2.4, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        die, tiles, straps = read_top(arguments.top_def)
        _, tile_die = read_def_outline(arguments.tile_def)
        tile_size = tile_die[2] - tile_die[0]
        if abs(tile_size - (tile_die[3] - tile_die[1])) > 1e-6:
            raise MapError(f"{arguments.tile_def}: the tile is not square")
        pads = read_bumps(arguments.bumps, arguments.bump_pitch, arguments.bump_size)
        title = f"{os.path.normpath(arguments.top_def)}: supply straps on M7 to M9, bumps and tiles"
        image = draw_grid(die, tiles, tile_size, straps, pads, arguments.scale, title)
        notes = [("Software", "scripts/grid_picture.py"),
                 ("Source", f"{os.path.normpath(arguments.top_def)} {os.path.normpath(arguments.bumps)}")]
        write_png(arguments.out, image, notes)
    except (MapError, OSError) as error:
        print(f"grid_picture: {error}", file=sys.stderr)
        return 1

    counts = ", ".join(f"{len(straps[net][layer])} {net} {layer}" for net in NETS for layer in LAYERS)
    print(f"grid_picture: {len(tiles)} tiles, {len(pads)} bumps, straps: {counts}")
    print(f"grid_picture: {arguments.out}: {image.shape[1]} x {image.shape[0]} px, "
          f"{os.path.getsize(arguments.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
