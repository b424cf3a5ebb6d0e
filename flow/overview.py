#!/usr/bin/env python3
# ==============================================================================
# overview.py : placement overview picture of a layout DEF
# ==============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile

import numpy

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# SRAM groups by instance path, as in the floorplan settings
UNITS = [
    ("*u_xlate*",  "translation tags",   (78, 140, 245)),
    ("*u_reasm*",  "reassembly banks",   (242, 142, 43)),
    ("*u_replay*", "replay payload",     (89, 200, 79)),
    ("*u_cpl*",    "completion headers", (214, 96, 200)),
]
OTHER_MACRO   = (150, 150, 150)
BACKGROUND    = (24, 28, 34)
CELL_FULL     = (205, 210, 216)
KEEPOUT       = (230, 60, 60)
PIN           = (250, 220, 60)
OUTLINE       = (120, 128, 140)
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
MARK          = (0, 230, 230)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--out", required=True)
parser.add_argument("--mark", help="file of instance names drawn as marked cells")
parser.add_argument("--mark-label", default="marked cells")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

sizes = {}
blocks = set()
for lef in arguments.lef:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            elif master and len(words) >= 2 and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                blocks.add(master)

# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

die = None
units_per_micron = 1000.0
components = []
pins = []
keepouts = []

section = None
statement = []
with open(arguments.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units_per_micron for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            continue
        if words[0] == "END":
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                components.append((text.split()[1], text.split()[2],
                                   float(place.group(1)) / units_per_micron,
                                   float(place.group(2)) / units_per_micron, place.group(3)))
        elif section == "PINS":
            if "+ SPECIAL" in text:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if place:
                pins.append((float(place.group(1)) / units_per_micron,
                             float(place.group(2)) / units_per_micron))
        elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
            numbers = [float(word) for word in re.findall(r"-?\d+", text)]
            keepouts.append([value / units_per_micron for value in numbers[:4]])

if die is None or not components:
    sys.exit("overview: no die area or no components in " + arguments.def_file)
missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    sys.exit("overview: no LEF size for " + " ".join(missing[:5]))

# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------

# Drawn at twice the final width, then reduced by ImageMagick with
# antialiasing.
scale = 2 * arguments.width / (die[2] - die[0])
width = 2 * arguments.width
height = int(round((die[3] - die[1]) * scale))


def to_pixels(x_low, y_low, x_high, y_high):
    column_low = int(numpy.floor((x_low - die[0]) * scale))
    column_high = int(numpy.ceil((x_high - die[0]) * scale))
    row_low = int(numpy.floor((die[3] - y_high) * scale))
    row_high = int(numpy.ceil((die[3] - y_low) * scale))
    return (max(row_low, 0), min(row_high, height), max(column_low, 0), min(column_high, width))


def footprint(master, x, y, orientation):
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return x, y, x + cell_width, y + cell_height


# Standard cell density
density = numpy.zeros((height, width))
macros = []
for name, master, x, y, orientation in components:
    if master in blocks:
        macros.append((name, footprint(master, x, y, orientation)))
        continue
    if master.startswith(PHYSICAL_ONLY):
        continue
    x_low, y_low, x_high, y_high = footprint(master, x, y, orientation)
    row = int((die[3] - (y_low + y_high) / 2) * scale)
    column = int(((x_low + x_high) / 2 - die[0]) * scale)
    if 0 <= row < height and 0 <= column < width:
        density[row, column] += (x_high - x_low) * (y_high - y_low) * scale * scale

# Two box passes over about 3 um give a smooth density without losing the
# outline of the macro channels.
radius = max(1, int(round(1.5 * scale)))
kernel = numpy.ones(2 * radius + 1) / (2 * radius + 1)
for _ in range(2):
    density = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, mode="same"), 0, density)
    density = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, mode="same"), 1, density)
shade = numpy.clip(density / 0.8, 0.0, 1.0)[..., None]
image = numpy.array(BACKGROUND) * (1 - shade) + numpy.array(CELL_FULL) * shade

# Macros by unit
for name, (x_low, y_low, x_high, y_high) in macros:
    colour = next((unit[2] for unit in UNITS if fnmatch.fnmatch(name, unit[0])), OTHER_MACRO)
    row_low, row_high, column_low, column_high = to_pixels(x_low, y_low, x_high, y_high)
    image[row_low:row_high, column_low:column_high] = numpy.array(colour) * 0.8
    border = [min(255, value * 1.2 + 40) for value in colour]
    image[row_low:row_low + 2, column_low:column_high] = border
    image[row_high - 2:row_high, column_low:column_high] = border
    image[row_low:row_high, column_low:column_low + 2] = border
    image[row_low:row_high, column_high - 2:column_high] = border

# Monitor keep-out, outlined and hatched
for x_low, y_low, x_high, y_high in keepouts:
    row_low, row_high, column_low, column_high = to_pixels(x_low, y_low, x_high, y_high)
    rows, columns = numpy.mgrid[row_low:row_high, column_low:column_high]
    hatch = ((rows + columns) % 12) < 2
    image[row_low:row_high, column_low:column_high][hatch] = KEEPOUT
    for band in (slice(row_low, row_low + 3), slice(row_high - 3, row_high)):
        image[band, column_low:column_high] = KEEPOUT
    for band in (slice(column_low, column_low + 3), slice(column_high - 3, column_high)):
        image[row_low:row_high, band] = KEEPOUT

# Die outline and pins
image[0:2, :] = OUTLINE
image[-2:, :] = OUTLINE
image[:, 0:2] = OUTLINE
image[:, -2:] = OUTLINE
depth = 8
for x, y in pins:
    row = min(max(int((die[3] - y) * scale), 0), height - 1)
    column = min(max(int((x - die[0]) * scale), 0), width - 1)
    if x - die[0] < 1.0:
        image[max(row - 1, 0):row + 1, 0:depth] = PIN
    elif die[2] - x < 1.0:
        image[max(row - 1, 0):row + 1, width - depth:width] = PIN
    elif y - die[1] < 1.0:
        image[height - depth:height, max(column - 1, 0):column + 1] = PIN
    else:
        image[0:depth, max(column - 1, 0):column + 1] = PIN

# Marked cells, each a ring of about 2.5 um around its place
marked = 0
if arguments.mark:
    with open(arguments.mark) as handle:
        names = {line.split()[0].replace("\\", "") for line in handle if line.strip() and not line.startswith("#")}
    found = set()
    ring = max(3, int(round(2.5 * scale)))
    for name, master, x, y, orientation in components:
        if name.replace("\\", "") not in names:
            continue
        found.add(name.replace("\\", ""))
        x_low, y_low, x_high, y_high = footprint(master, x, y, orientation)
        row = int((die[3] - (y_low + y_high) / 2) * scale)
        column = int(((x_low + x_high) / 2 - die[0]) * scale)
        rows, columns = numpy.ogrid[0:height, 0:width]
        band = slice(max(row - ring - 2, 0), row + ring + 3), slice(max(column - ring - 2, 0), column + ring + 3)
        distance = numpy.hypot(rows[band[0]] - row, columns[:, band[1]] - column)
        image[band][(distance >= ring - 1) & (distance <= ring + 1)] = MARK
    marked = len(found)
    if found != names:
        sys.exit(f"overview: {len(names - found)} marked cells are not in the DEF, such as {sorted(names - found)[0]}")

# ------------------------------------------------------------------------------
# Picture with legend
# ------------------------------------------------------------------------------

entries = [(label, colour) for _, label, colour in UNITS] + [
    ("monitor keep-out", KEEPOUT), ("pins", PIN), ("standard cells, by density", CELL_FULL)]
if arguments.mark:
    entries.append((arguments.mark_label, MARK))
legend_height = 40
commands = ["-resize", f"{arguments.width}x", "-background", "white", "-gravity", "south",
            "-splice", f"0x{legend_height}", "-gravity", "northwest",
            "-font", "DejaVu-Sans", "-pointsize", "11"]
final_height = int(round(height / 2))
column = 6
row = final_height + 6
for label, colour in entries:
    text_width = 7 * len(label) + 30
    if column + text_width > arguments.width:
        column = 6
        row += 17
    hex_colour = "#%02x%02x%02x" % colour
    commands += ["-fill", hex_colour, "-stroke", "#404040",
                 "-draw", f"rectangle {column},{row + 2} {column + 10},{row + 12}",
                 "-stroke", "none", "-fill", "#202020",
                 "-annotate", f"+{column + 15}+{row}", label]
    column += text_width

with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
    raw.write(f"P6 {width} {height} 255\n".encode())
    raw.write(numpy.clip(image, 0, 255).astype(numpy.uint8).tobytes())
    raw.flush()
    subprocess.run(["convert", raw.name, *commands, "-strip",
                    "-define", "png:compression-level=9", arguments.out], check=True)

print(f"overview: {len(components)} components, {len(macros)} macros, {len(pins)} pins, "
      f"{len(keepouts)} keep-out, {marked} marked, {width // 2}x{final_height + legend_height} px")
