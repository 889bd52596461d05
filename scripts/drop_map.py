#!/usr/bin/env python3
# ===========================================================================
# drop_map.py : binned IR drop map of one sign-off run
# ===========================================================================

import argparse
import functools
import json
import math
import os
import struct
import subprocess
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS   = ("VDD", "VSS")
FONT   = "DejaVu-Sans"

# Physical-only cells
PHYSICAL = ("FILLER", "PHY_EDGE", "TAP")

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY  = (200, 200, 200)

# Viridis at nine even steps
SCALE = np.array([
    (68, 1, 84), (71, 45, 123), (59, 82, 139), (44, 114, 142), (33, 145, 140),
    (40, 174, 128), (94, 201, 98), (173, 220, 48), (253, 231, 37),
], dtype=float)


class MapError(Exception):
    pass


# ---------------------------------------------------------------------------
# Canvas
# ---------------------------------------------------------------------------

def new_canvas(width, height, colour=WHITE):
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:, :] = colour
    return image


def fill_box(image, left, top, right, bottom, colour):
    height, width, _ = image.shape
    left, right = max(0, int(left)), min(width, int(right))
    top, bottom = max(0, int(top)), min(height, int(bottom))
    if left < right and top < bottom:
        image[top:bottom, left:right] = colour


def frame_box(image, left, top, right, bottom, colour, line=1):
    fill_box(image, left, top, right, top + line, colour)
    fill_box(image, left, bottom - line, right, bottom, colour)
    fill_box(image, left, top, left + line, bottom, colour)
    fill_box(image, right - line, top, right, bottom, colour)


def blend(image, alpha, left, top, colour):
    """Blend COLOUR into IMAGE with coverage ALPHA (rows downwards) at LEFT, TOP."""
    height, width, _ = image.shape
    rows, columns = alpha.shape
    x0, y0 = max(0, left), max(0, top)
    x1, y1 = min(width, left + columns), min(height, top + rows)
    if x0 >= x1 or y0 >= y1:
        return
    cover = np.clip(alpha[y0 - top:y1 - top, x0 - left:x1 - left], 0.0, 1.0)[:, :, None]
    patch = image[y0:y1, x0:x1].astype(float)
    image[y0:y1, x0:x1] = np.rint(patch * (1 - cover) + np.array(colour, dtype=float) * cover).astype(np.uint8)


@functools.lru_cache(maxsize=None)
def text_mask(text, size):
    """Coverage of TEXT set in DejaVu Sans at SIZE pixels, rows downwards."""
    command = ["convert", "-background", "black", "-fill", "white", "-font", FONT,
               "-pointsize", str(size), f"label:{text}", "-depth", "8", "pgm:-"]
    try:
        result = subprocess.run(command, capture_output=True, check=True, timeout=60)
    except (OSError, subprocess.SubprocessError) as error:
        raise MapError(f"ImageMagick could not set the text {text!r}: {error}") from None
    words = result.stdout.split(maxsplit=4)
    if len(words) != 5 or words[0] != b"P5" or words[3] != b"255":
        raise MapError(f"ImageMagick gave no 8-bit PGM for the text {text!r}")
    width, height = int(words[1]), int(words[2])
    pixels = np.frombuffer(words[4][:width * height], dtype=np.uint8)
    if pixels.size != width * height:
        raise MapError(f"ImageMagick gave a short PGM for the text {text!r}")
    return pixels.reshape(height, width) / 255.0


def draw_text(image, text, left, top, size, colour=BLACK, anchor="left"):
    mask = text_mask(text, size)
    if anchor == "centre":
        left -= mask.shape[1] // 2
    elif anchor == "right":
        left -= mask.shape[1]
    blend(image, mask, int(left), int(top), colour)


def colour_of(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    lower = np.minimum(np.floor(position).astype(int), len(SCALE) - 2)
    weight = (position - lower)[..., None]
    return np.rint(SCALE[lower] * (1 - weight) + SCALE[lower + 1] * weight).astype(np.uint8)


def write_png(path, image, notes=()):
    """Write an RGB PNG, with NOTES as (keyword, text) pairs in tEXt chunks."""
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for keyword, text in notes:
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\0" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# ---------------------------------------------------------------------------
# Run folder
# ---------------------------------------------------------------------------

def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path}: no such file")
    points = []
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            raise MapError(f"{path}:1: header is {','.join(header)!r}, expected {','.join(HEADER)!r}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise MapError(f"{path}:{number}: last line {line!r} has no end, so the file is cut short")
            line = line.rstrip("\r\n")
            if not line:
                continue

            # An instance name may hold commas, so the fields are taken from the right
            fields = line.rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed line {line!r}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{path}:{number}: unparsed line {line!r}")
            points.append((x, y, volts, fields[0]))
    if not points:
        raise MapError(f"{path}: the table is empty")
    return points


def read_supply(run):
    """Supply in volts from the drop figures of the run's report."""
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        millivolts, percent = float(figures["ir_drop_mv"]), float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise MapError(f"{path}: no supply in the drop figures ({error}); give --supply") from None
    if millivolts <= 0 or percent <= 0:
        raise MapError(f"{path}: drop figures {millivolts} mV and {percent} % give no supply; give --supply")
    return round(millivolts / percent / 10.0, 4)


def read_die(run):
    path = os.path.join(run, "layout", "final.def")
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) == 4:
                        return numbers
                    raise MapError(f"{path}: DIEAREA is not a rectangle: {line.strip()!r}")
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    break
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}") from None
    raise MapError(f"{path}: no UNITS and DIEAREA ahead of the components")


def read_blocks(run):
    """Instances of masters outside the standard cell library, with their master."""
    path = os.path.join(run, "layout", "final.def")
    blocks, inside = {}, False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return blocks
            words = line.split()
            if words[:1] == ["-"] and len(words) > 2 and "_ASAP7_" not in words[2]:
                blocks[words[1]] = words[2]
    raise MapError(f"{path}: no complete COMPONENTS section")


def bin_drop(points, net, supply, die, bin_size):
    left, bottom, right, top = die
    columns = max(1, int(math.ceil((right - left) / bin_size)))
    rows = max(1, int(math.ceil((top - bottom) / bin_size)))
    table = np.array([point[:3] for point in points], dtype=float)
    drop = (supply - table[:, 2] if net == "VDD" else table[:, 2]) * 1000.0

    # A rise above the rail means the supply given is wrong
    if drop.min() < -0.01:
        worst = int(np.argmin(drop))
        raise MapError(f"{net}: {points[worst][3]} sits {-drop[worst]:.3f} mV beyond the "
                       f"{supply} V rail, so the supply is wrong")
    column = np.clip(((table[:, 0] - left) / bin_size).astype(int), 0, columns - 1)
    row = np.clip(((table[:, 1] - bottom) / bin_size).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), np.nan)
    flat = grid.reshape(-1)
    order = np.argsort(drop, kind="stable")
    flat[(row * columns + column)[order]] = drop[order]

    # Fillers and end caps share a node with the cells beside them, so a cell names the worst node
    tied = np.flatnonzero(drop == drop[order[-1]])
    named = [index for index in tied if not points[index][3].startswith(PHYSICAL)]
    worst = int(named[0] if named else tied[0])
    return grid, (drop[worst], table[worst, 0], table[worst, 1], points[worst][3]), (row, column)


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def draw_panel(image, grid, worst, framed, net, die, left, top, scale, full_scale):
    rows, columns = grid.shape
    panel = np.empty((rows, columns, 3), dtype=np.uint8)
    panel[:, :] = GREY
    known = ~np.isnan(grid)
    panel[known] = colour_of(grid[known] / full_scale)
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    pick_x = np.minimum((np.arange(width) / width * columns).astype(int), columns - 1)
    pick_y = np.minimum((np.arange(height) / height * rows).astype(int), rows - 1)
    image[top:top + height, left:left + width] = panel[pick_y[::-1]][:, pick_x]
    frame_box(image, left - 1, top - 1, left + width + 1, top + height + 1, BLACK)
    for row, column in framed:
        x0 = left + int(np.searchsorted(pick_x, column))
        x1 = left + int(np.searchsorted(pick_x, column, side="right"))
        y0 = top + height - int(np.searchsorted(pick_y, row, side="right"))
        y1 = top + height - int(np.searchsorted(pick_y, row))
        frame_box(image, x0 - 1, y0 - 1, x1 + 1, y1 + 1, BLACK)

    # Maximum, ringed in black and white
    drop, x, y, instance = worst
    centre_x = left + (x - die[0]) * scale
    centre_y = top + height - (y - die[1]) * scale
    grid_y, grid_x = np.mgrid[0:image.shape[0], 0:image.shape[1]]
    radius = np.hypot(grid_x + 0.5 - centre_x, grid_y + 0.5 - centre_y)
    blend(image, np.clip(2.0 - abs(radius - 7.0), 0, 1), 0, 0, BLACK)
    blend(image, np.clip(1.6 - abs(radius - 5.0), 0, 1), 0, 0, WHITE)

    draw_text(image, f"{net}: max {drop:.2f} mV at ({x:.1f}, {y:.1f}) um", left - 1, top - 19, 11)


def draw_scale(image, left, top, height, full_scale):
    steps = np.linspace(1.0, 0.0, height)
    image[top:top + height, left:left + 14] = colour_of(steps)[:, None, :]
    frame_box(image, left - 1, top - 1, left + 15, top + height + 1, BLACK)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = top + int(round((1 - fraction) * (height - 1)))
        fill_box(image, left + 14, y, left + 19, y + 1, BLACK)
        draw_text(image, f"{fraction * full_scale:.2f}", left + 21, y - 7, 10)
    draw_text(image, "mV", left - 2, top - 19, 11)


def make_map(run, nets, supply, bin_size, width_limit, heading):
    die = read_die(run)
    size = bin_size or max(die[2] - die[0], die[3] - die[1]) / 64.0
    blocks = read_blocks(run)
    maps, framed = {}, {}
    for net in nets:
        points = read_voltages(os.path.join(run, "ir", f"{net}.voltage.csv"))
        if net == "VDD" and supply is None:
            supply = read_supply(run)
        grid, worst, (rows, columns) = bin_drop(points, net, supply, die, size)
        maps[net] = grid, worst
        framed[net] = {(rows[index], columns[index])
                       for index, point in enumerate(points) if point[3] in blocks}
    full_scale = max(worst[0] for _, worst in maps.values())
    full_scale = full_scale if full_scale > 0 else 1.0

    # Side by side when the die is about square, stacked when it is wide
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    side_by_side = len(nets) > 1 and die_width < 1.4 * die_height
    across = len(nets) if side_by_side else 1
    down = 1 if side_by_side else len(nets)
    margin, title, label, scale_width = 10, 28, 22, 62
    footer = 36 if any(framed.values()) else 22
    scale = (width_limit - 2 * margin - scale_width - (across - 1) * margin) / (across * die_width)
    panel_width = int(round(die_width * scale))
    panel_height = int(round(die_height * scale))
    width = 2 * margin + across * panel_width + (across - 1) * margin + scale_width
    height = title + down * (label + panel_height) + (down - 1) * 6 + footer

    image = new_canvas(width, height)
    about = "static IR drop"
    if "VDD" in nets:
        about += f" at {supply:g} V"
    draw_text(image, f"{heading}: {about}", margin - 1, 5, 12)
    for index, net in enumerate(nets):
        grid, worst = maps[net]
        left = margin + (index * (panel_width + margin) if side_by_side else 0)
        top = title + label + (0 if side_by_side else index * (label + panel_height + 6))
        draw_panel(image, grid, worst, framed[net], net, die, left, top, scale, full_scale)
    draw_text(image, f"Bins of {size:.2f} um show their worst pin. Grey bins hold no pin.",
              margin - 1, height - footer + 4, 10, colour=(80, 80, 80))
    if any(framed.values()):
        masters = ", ".join(sorted(set(blocks.values())))
        draw_text(image, f"A block ({masters}) is one node, framed in black.",
                  margin - 1, height - footer + 18, 10, colour=(80, 80, 80))
    draw_text(image, "scripts/drop_map.py", width - margin, height - footer + 4, 10,
              colour=(80, 80, 80), anchor="right")
    draw_scale(image, width - scale_width + 6, title + label,
               min(panel_height * down, 240), full_scale)
    return image, maps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder holding report.json and ir/")
    parser.add_argument("--net", choices=NETS + ("both",), default="both")
    parser.add_argument("--supply", type=float, help="VDD supply in volts, else from report.json")
    parser.add_argument("--bin", type=float, dest="bin_size", help="bin size in um")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    parser.add_argument("--title", required=True, help="the run and its workload, for the picture's title")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets = NETS if arguments.net == "both" else (arguments.net,)
    try:
        image, maps = make_map(arguments.run, nets, arguments.supply, arguments.bin_size, arguments.width,
                               arguments.title)
        notes = [("Software", "scripts/drop_map.py"), ("Title", arguments.title)]
        write_png(arguments.out, image, notes)
    except (MapError, OSError) as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1
    for net in nets:
        drop, x, y, instance = maps[net][1]
        print(f"drop_map: {os.path.normpath(arguments.run)} {net}: max {drop:.3f} mV "
              f"at {instance} ({x:.3f}, {y:.3f})")
    print(f"drop_map: {arguments.out}: {image.shape[1]} x {image.shape[0]} px, "
          f"{os.path.getsize(arguments.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
