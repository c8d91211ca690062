"""Test of rules/wire_gaps.drc on a small layout.

Usage: $PYTHON_EXE tests/wire_gaps_test.py FOLDER

Each rule of the deck gets one faulty pair of shapes, which must give
exactly one marker of that rule, and one legal pair next to it, which
must give none. Prints PASS or FAIL and exits 0 or 1.
"""

import os
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

DECK = os.path.join(os.path.dirname(__file__), "..", "rules", "wire_gaps.drc")
LAYERS = {2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70}
STEP = 2000


def shapes_m2_m3(level):
    """(rule, faulty shapes, legal shapes), in nm, at the origin."""
    wire_end = [(0, 0, 18, 400), (0, 425, 18, 800)]
    return [
        # an L-shaped wire, whose short edges hide it from polygon rules
        ("S.1",
         [[(0, 0), (18, 0), (18, 400), (40, 400), (40, 420), (0, 420)], (30, 0, 48, 360)],
         [(0, 0, 18, 500), (36, 0, 54, 500)]),
        ("S.3",
         [(0, 0, 30, 30), (55, 0, 85, 30)],
         [(0, 0, 30, 30), (57, 0, 87, 30)]),
        ("S.3",
         [(0, 0, 18, 30), (43, 0, 73, 30)],
         [(0, 0, 18, 30), (45, 0, 75, 30)]),
        ("S.4-5",
         wire_end,
         [(0, 0, 18, 400), (0, 431, 18, 800)]),
    ]


def shapes_m4_m7(level):
    gap = 24 if level in (4, 5) else 32
    width = 24 if level in (4, 5) else 32
    horizontal = level in (4, 6)

    def turn(box):
        x1, y1, x2, y2 = box
        return box if horizontal else (y1, x1, y2, x2)

    corner = 15
    return [
        ("S.1",
         [turn((0, 0, 400, width)), turn((400 + corner, width + corner, 800, 2 * width + corner))],
         [turn((0, 0, 400, width)), turn((400 + gap, width + gap, 800, 2 * width + gap))]),
        ("W.5",
         [turn((0, 0, 30, width))],
         [turn((0, 0, 44, width))]),
    ]


def draw(cell, layer, shape, x, y):
    if isinstance(shape, tuple):
        cell.shapes(layer).insert(kdb.Box(shape[0] + x, shape[1] + y, shape[2] + x, shape[3] + y))
    else:
        cell.shapes(layer).insert(kdb.Polygon([kdb.Point(px + x, py + y) for px, py in shape]))


def layout(path):
    """Writes the test layout; returns {rule: [faulty box in um]}."""
    lay = kdb.Layout()
    lay.dbu = 0.001
    top = lay.create_cell("blk")
    faults = {}
    row = 0
    for level, number in LAYERS.items():
        layer = lay.layer(number, 0)
        cases = shapes_m2_m3(level) if level <= 3 else shapes_m4_m7(level)
        for column, (rule, faulty, legal) in enumerate(cases):
            x, y = column * STEP, row * STEP
            for shape in faulty:
                draw(top, layer, shape, x, y)
            for shape in legal:
                draw(top, layer, shape, x, y + STEP // 2)
            box = kdb.DBox((x - 100) / 1000, (y - 100) / 1000, (x + 900) / 1000, (y + 900) / 1000)
            faults.setdefault(f"M{level}.{rule}", []).append(box)
        row += 1
    lay.write(path)
    return faults


def markers(report):
    database = krdb.ReportDatabase("")
    database.load(report)
    found = {}
    for category in database.each_category():
        found.setdefault(category.name(), [])
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if value.is_edge_pair():
                    found[category.name()].append(value.edge_pair().bbox())
                elif value.is_edge():
                    found[category.name()].append(value.edge().bbox())
                else:
                    found[category.name()].append(value.box())
    return found


def main(folder):
    os.makedirs(folder, exist_ok=True)
    gds, report = os.path.join(folder, "wire_gaps.gds"), os.path.join(folder, "wire_gaps.lyrdb")
    faults = layout(gds)
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=blk",
                          "-rd", f"report={report}"], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(report):
        print(run.stdout + run.stderr)
        print("FAIL: the deck did not run")
        return 1
    found = markers(report)
    errors = []
    for rule in sorted(set(faults) | set(found)):
        expected, seen = faults.get(rule, []), found.get(rule)
        if seen is None:
            errors.append(f"{rule}: not in the report")
            continue
        if rule not in faults:
            errors.append(f"{rule}: in the report, but not tested")
            continue
        missed = [box for box in expected if not any(marker.inside(box) for marker in seen)]
        stray = [marker for marker in seen if not any(marker.inside(box) for box in expected)]
        if missed:
            errors.append(f"{rule}: no marker at the faulty shapes near {missed[0].p1}")
        if stray:
            errors.append(f"{rule}: marker at legal shapes {stray[0]}")
    for error in errors:
        print(error)
    print("FAIL" if errors else f"PASS: {sum(map(len, faults.values()))} faults found, no legal shape marked")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
