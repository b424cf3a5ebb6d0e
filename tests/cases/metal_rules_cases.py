#!/usr/bin/env python3
# ==============================================================================
# metal_rules_cases.py : writes the bad and clean layouts of the metal rules
#                        check
# ==============================================================================
"""metal_rules_cases.py FOLDER

Writes three GDS files into FOLDER for scripts/metal_rules.py:

  metal_rules_violations.gds  one miss of each rule below, beside clean shapes
  metal_rules_clean.gds       the same shapes moved to their limits, no miss
  metal_rules_no_m9.gds       the clean layout without M9

Shapes are given in nm as (layer, x1, y1, x2, y2). Every layer holds a clean
wire, so that each layer exists in each file.
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
}


def shapes(gap):
    """The shapes of one file. gap(bad, good) gives the bad or the clean value."""
    rows = []
    # A wire on every layer in its own direction, far from the rest
    for index, name in enumerate(LAYERS):
        x, y = 20000 + 1000 * index, 20000
        if name in ("M1", "M3", "M5", "M7", "M9"):
            rows.append((name, x, y, x + 40, y + 5000))
        else:
            rows.append((name, x, y, x + 5000, y + 40))

    # Widths across the layer's direction
    rows.append(("M4", 0, 0, 500, gap(481, 480)))            # M4.W.2
    rows.append(("M5", 1000, 0, 1000 + gap(481, 480), 800))  # M5.W.2
    rows.append(("M6", 2000, 0, 2054, gap(1174, 574)))       # M6.W.2
    rows.append(("M7", 3000, 0, 3000 + gap(700, 640), 800))  # M7.W.2
    rows.append(("M8", 4000, 0, 4000 + gap(2100, 2000), 3000))  # M8.W.5

    # M3 at y = 5000: a pad of 142 by 34 nm beside a long wire (S.2)
    rows.append(("M3", 0, 5000, 142, 5034))
    rows.append(("M3", 142 + gap(21, 25), 4800, 142 + gap(21, 25) + 18, 5400))
    # M3 at x = 1000: two line ends of 18 nm facing each other (S.4)
    rows.append(("M3", 1000, 5000, 1018, 5300))
    rows.append(("M3", 1000, 5300 + gap(28, 31), 1018, 5600 + gap(28, 31)))
    # M2 at x = 2000: two ends of 30 nm facing each other (S.3)
    rows.append(("M2", 2000, 5000, 2300, 5030))
    rows.append(("M2", 2300 + gap(26, 27), 5000, 2600 + gap(26, 27), 5030))
    # M2 at x = 3000: an end of 30 nm facing one of 18 nm (S.5)
    rows.append(("M2", 3000, 5000, 3300, 5030))
    rows.append(("M2", 3300 + gap(30, 31), 5006, 3600 + gap(30, 31), 5024))
    # M1 at x = 4000: two long sides (S.1)
    rows.append(("M1", 4000, 5000, 4018, 5400))
    rows.append(("M1", 4018 + gap(17, 18), 5000, 4036 + gap(17, 18), 5400))
    # M1 at x = 5000: two corners, diagonal 14 nm by 14 nm (S.6)
    rows.append(("M1", 5000, 5000, 5018, 5200))
    rows.append(("M1", 5018 + gap(14, 15), 5200 + gap(14, 15), 5036 + gap(14, 15), 5400))
    # M8 at y = 8000: an end of 60 nm facing a long side (S.2)
    rows.append(("M8", 0, 8000, 400, 8060))
    rows.append(("M8", 400 + gap(42, 43), 7800, 400 + gap(42, 43) + 200, 8600))
    # M9 at y = 9000: two ends of 60 nm facing each other (S.3)
    rows.append(("M9", 1000, 9000, 1400, 9060))
    rows.append(("M9", 1400 + gap(45, 46), 9000, 1800 + gap(45, 46), 9060))
    # M9 at y = 10000: two long sides (S.1)
    rows.append(("M9", 2000, 10000, 2400, 10100))
    rows.append(("M9", 2000, 10100 + gap(39, 40), 2400, 10200 + gap(39, 40)))
    return rows


def write(path, rows, leave_out=()):
    layout = db.Layout()
    layout.dbu = 0.00025  # um, as the flow's GDS
    top = layout.create_cell("metal_rules_case")
    scale = 0.001 / layout.dbu  # nm to database units
    for name, x1, y1, x2, y2 in rows:
        if name in leave_out:
            continue
        index = layout.layer(*LAYERS[name])
        top.shapes(index).insert(db.Box(int(x1 * scale), int(y1 * scale), int(x2 * scale), int(y2 * scale)))
    layout.write(path)


def main(argv):
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "metal_rules_violations.gds"), shapes(lambda bad, good: bad))
    write(os.path.join(folder, "metal_rules_clean.gds"), shapes(lambda bad, good: good))
    write(os.path.join(folder, "metal_rules_no_m9.gds"), shapes(lambda bad, good: good), leave_out=("M9",))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
