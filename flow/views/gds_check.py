#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

MEMORIES = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 8, "RM_IHPSG13_1P_256x64_c2_bm_bist": 1}


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        sys.exit(f"gds_check: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        rects = [tuple(float(value) for value in rect.groups())
                 for rect in re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", match.group(2))]
        if not rects:
            sys.exit(f"gds_check: pin {match.group(1)} has no shape in {path}")
        pins[match.group(1)] = rects
    if not pins:
        sys.exit(f"gds_check: no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="Reads the block's GDS back and holds it to its abstract")
    parser.add_argument("gds")
    parser.add_argument("lef")
    args = parser.parse_args()

    (width, height), pins = read_abstract(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tre"]:
        sys.exit(f"gds_check: FAIL, top cells {tops}, expected only tre")
    top = layout.cell("tre")

    box = top.dbbox()
    print(f"outline: {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), "
          f"abstract {width:.2f} x {height:.2f} um")
    if (abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3
            or abs(box.height() - height) > 1e-3):
        failures.append("the layout's extent differs from the abstract's outline")

    placed = Counter(instance.cell.name for instance in top.each_inst())
    for name, count in MEMORIES.items():
        print(f"memories: {placed[name]} x {name}")
        if placed[name] != count:
            failures.append(f"{placed[name]} instances of {name}, expected {count}")

    # A cell that the merge did not find stays in the GDS as an empty cell, with only a warning in the flow.
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
    print(f"cells: {len(placed)} kinds, {sum(placed.values())} instances, {len(empty)} empty")
    if empty:
        failures.append(f"empty cells {', '.join(empty[:5])}")

    labels = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((text.x, text.y))
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    print(f"labels: {len(labels)} pin labels, {len(pins)} abstract pins")
    if missing:
        failures.append(f"no label for {len(missing)} abstract pins, such as {missing[0]}")
    if extra:
        failures.append(f"labels without an abstract pin, such as {extra[0]}")

    # Every label must stand on a shape of its pin in the abstract.
    astray = []
    for name, points in labels.items():
        for x, y in points:
            if not any(x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                       for x0, y0, x1, y1 in pins.get(name, [])):
                astray.append(name)
    if astray:
        failures.append(f"{len(astray)} labels off their abstract pin, such as {astray[0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gds_check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
