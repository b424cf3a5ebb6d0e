#!/usr/bin/env python3
# ==============================================================================
# metal_rules.py : metal rules that depend on edge lengths and widths, over the
#                  whole die
# ==============================================================================
"""Measures a layout's GDS against the metal rules of the ASAP7 PDK Design Rule
Manual (release 1p7, sections 3.12, 3.14, 3.16 and 3.18) whose value turns on
the length of the edges that face each other, or that bound a shape's width:

  width     M4.W.2 and M5.W.2 (480 nm), M6.W.2 and M7.W.2 (640 nm) across the
            layer's direction; M8.W.5 and M9.W.5 (2000 nm) both ways
  spacing   M1 to M3, S.1 to S.5 (Table 3.12.1), by the length of both edges:
              both over 36 nm                          18 nm   S.1
              one of 36 nm or less, the other longer   25 nm   S.2
              both from 24 to 36 nm                    27 nm   S.3
              both under 24 nm                         31 nm   S.4
              one from 24 to 36 nm, the other shorter  31 nm   S.5
            and S.6, 20 nm between corners, where the edges do not face
            each other
            M8 and M9, S.1 to S.3 (Table 3.18.1):
              both of 80 nm or more                    40 nm   S.1
              one under 80 nm, the other not           43 nm   S.2
              both under 80 nm                         46 nm   S.3

Edge lengths are those of the whole edge of the merged shape, cells and
macros included. Spacing is measured between facing edges (projection), with
shielding, so that a gap is judged only where nothing lies between the edges.

    metal_rules.py GDS MARKERS

Prints one line for each rule, 'metal_rules: PASS RULE ...' or 'metal_rules:
FAIL RULE ...' with the count and the first places, writes every place to
MARKERS, and exits 0 when all pass, 1 on a miss and 2 when it cannot run.
"""

import sys
import time

# The kit's GDS layers (layer, datatype) of the metals
LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
}

# Maximum width: rule, layer, limit in nm, axis across which it is measured
# (y: the vertical width of a horizontal layer, x: the horizontal width of a
# vertical one, xy: the width across either direction, where the shape is
# wider than the limit both ways)
WIDTH_RULES = [
    ("M4.W.2", "M4", 480, "y"),
    ("M5.W.2", "M5", 480, "x"),
    ("M6.W.2", "M6", 640, "y"),
    ("M7.W.2", "M7", 640, "x"),
    ("M8.W.5", "M8", 2000, "xy"),
    ("M9.W.5", "M9", 2000, "xy"),
]


def table_low(a, b):
    """Rule and value for two facing edges of lengths a and b nm on M1 to M3."""
    short, long_ = sorted((a, b))
    if short > 36:
        return "S.1", 18
    if long_ > 36:
        return "S.2", 25
    if short >= 24:
        return "S.3", 27
    if long_ < 24:
        return "S.4", 31
    return "S.5", 31


def table_high(a, b):
    """Rule and value for two facing edges of lengths a and b nm on M8 and M9."""
    short, long_ = sorted((a, b))
    if short >= 80:
        return "S.1", 40
    if long_ < 80:
        return "S.3", 46
    return "S.2", 43


# Layer, its table, the table's rules, its largest value in nm, and the
# corner spacing in nm (None: no corner rule)
LOW_RULES = ["S.1", "S.2", "S.3", "S.4", "S.5"]
HIGH_RULES = ["S.1", "S.2", "S.3"]
SPACING_RULES = [
    ("M1", table_low, LOW_RULES, 31, 20),
    ("M2", table_low, LOW_RULES, 31, 20),
    ("M3", table_low, LOW_RULES, 31, 20),
    ("M8", table_high, HIGH_RULES, 46, None),
    ("M9", table_high, HIGH_RULES, 46, None),
]

SHOWN = 3  # places printed for each failed rule


def main(argv):
    if len(argv) != 3:
        print("metal_rules: FAIL cannot run: usage: metal_rules.py GDS MARKERS")
        return 2
    gds, markers_path = argv[1], argv[2]
    try:
        import klayout.db as db
    except ImportError as error:
        print(f"metal_rules: FAIL cannot run: no klayout module ({error})")
        return 2

    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # a missing or unreadable GDS
        print(f"metal_rules: FAIL cannot run: {gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"metal_rules: FAIL cannot run: {gds} has {len(tops)} top cells, not 1")
        return 2
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    to_um = db.CplxTrans(layout.dbu)

    def units(value_nm):
        return int(round(value_nm / dbu_nm))

    regions = {}

    def region(name):
        if name not in regions:
            index = layout.find_layer(*LAYERS[name])
            if index is None:
                raise LookupError(f"{gds} has no {name} shapes (GDS layer {LAYERS[name][0]}/{LAYERS[name][1]})")
            shapes = db.Region(top.begin_shapes_rec(index))
            shapes.merge()
            regions[name] = shapes
        return regions[name]

    results = []  # (rule, places as text)

    def place(box):
        box = box.transformed(to_um) if isinstance(box, db.Box) else box
        return f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"

    try:
        for rule, name, limit, axis in WIDTH_RULES:
            start = time.time()
            half = units(limit) // 2
            shapes = region(name)
            if axis == "x":
                over = shapes.sized(-half, 0, 2).sized(half, 0, 2)
            elif axis == "y":
                over = shapes.sized(0, -half, 2).sized(0, half, 2)
            else:
                over = shapes.sized(-half, -half, 2).sized(half, half, 2)
            over.merge()
            places = [place(polygon.bbox()) for polygon in over.each()]
            results.append((rule, f"wider than {limit} nm", places, time.time() - start))

        for name, table, rules, largest, corner in SPACING_RULES:
            start = time.time()
            shapes = region(name)
            pairs = shapes.space_check(units(largest), True, db.Region.Projection)
            found = {rule: [] for rule in rules}
            for pair in pairs.each():
                a = pair.first.length() * dbu_nm
                b = pair.second.length() * dbu_nm
                rule, value = table(a, b)
                if pair.distance() * dbu_nm < value - 1e-6:
                    found[rule].append(f"{place(pair.bbox())} {pair.distance() * dbu_nm:.0f} nm"
                                       f" between edges of {a:.0f} and {b:.0f} nm")
            elapsed = time.time() - start
            for rule in rules:
                results.append((f"{name}.{rule}", "below its spacing", found[rule], elapsed))
            if corner is not None:
                start = time.time()
                places = {}  # one place for each corner, which two edge pairs may give
                for pair in shapes.space_check(units(corner), False, db.Region.Euclidian).each():
                    first, second = pair.first, pair.second
                    if first.dx() == 0 and second.dx() == 0:
                        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
                        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
                    elif first.dy() == 0 and second.dy() == 0:
                        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
                        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
                    else:
                        low, high = 0, 0
                    if high > low:
                        continue  # facing edges, judged by S.1 to S.5
                    places[place(pair.bbox())] = f"{pair.distance() * dbu_nm:.1f} nm between corners"
                places = [f"{box} {text}" for box, text in places.items()]
                results.append((f"{name}.S.6", f"corners nearer than {corner} nm", places, time.time() - start))
    except Exception as error:
        print(f"metal_rules: FAIL cannot run: {error}")
        return 2

    failed = 0
    with open(markers_path, "w") as markers:
        for rule, what, places, elapsed in results:
            for each in places:
                markers.write(f"{rule} {each}\n")
            if places:
                failed += 1
                print(f"metal_rules: FAIL {rule}: {len(places)} places {what}, first at "
                      + "; ".join(places[:SHOWN]) + f" ({elapsed:.0f} s)")
            else:
                print(f"metal_rules: PASS {rule}: none {what} ({elapsed:.0f} s)")
    print(f"metal_rules: {'FAIL' if failed else 'PASS'} {failed} of {len(results)} rules missed on {gds}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
