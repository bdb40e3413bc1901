import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import write_png  # noqa: E402

VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")
CELL_UM = 5.0


def adjustments():
    """Each routing layer's adjustment, as the global router's hook script sets it."""
    path = os.environ["PRE_GLOBAL_ROUTE_TCL"]
    found = {}
    with open(path) as script:
        for line in script:
            words = line.split()
            if words[:1] != ["set_global_routing_layer_adjustment"]:
                continue
            if len(words) != 3:
                raise RuntimeError(f"{path}: cannot read '{line.strip()}'")
            first, _, last = words[1].partition("-")
            low, high = int(first[5:]), int((last or first)[5:])
            for number in range(low, high + 1):
                found[f"Metal{number}"] = float(words[2])
    missing = [layer for layer in VERTICAL if layer not in found]
    if missing:
        raise RuntimeError(f"{path} sets no adjustment for {', '.join(missing)}")
    return found


def tracks_between(block, layer_name, low, high):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    count = 0
    for index in range(grid.getNumGridPatternsX()):
        origin, number, step = grid.getGridPatternX(index)
        for track in range(number):
            if low <= origin + track * step <= high:
                count += 1
    return count


def main():
    path = os.path.join(os.environ["RESULTS_DIR"], os.environ["TRE_STAGE_DB"])
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    rings = {}
    for inst in block.getInsts():
        ring = re.match(r"^u_ring\.gen_macro\\?\[(\d+)\\?\]", inst.getName())
        if inst.getMaster().isBlock() and ring:
            rings[int(ring.group(1))] = inst.getBBox()
    if 3 not in rings or 4 not in rings:
        raise RuntimeError("row M needs ring 3 and ring 4")
    bottom = min(rings[3].yMin(), rings[4].yMin())
    top = max(rings[3].yMax(), rings[4].yMax())
    middle = (bottom + top) // 2
    row = sorted((inst.getBBox() for inst in block.getInsts()
                  if inst.getMaster().isBlock() and inst.getBBox().yMin() < middle < inst.getBBox().yMax()),
                 key=lambda box: box.xMin())
    openings = [(f"opening {index + 1}", left.xMax(), right.xMin())
                for index, (left, right) in enumerate(zip(row, row[1:]))]

    # CROSSING SIGNALS
    crossing = {name: {layer: set() for layer in VERTICAL} for name, _, _ in openings}
    die = block.getDieArea()
    columns = int(die.dx() / micron / CELL_UM) + 1
    rows = int(die.dy() / micron / CELL_UM) + 1
    demand = {layer: numpy.zeros((rows, columns)) for layer in VERTICAL + HORIZONTAL}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        guides = list(net.getGuides())
        if guides:
            routed += 1
        for guide in guides:
            layer = guide.getLayer().getName()
            box = guide.getBox()
            if layer in demand:
                x0 = int(box.xMin() / micron / CELL_UM)
                x1 = max(x0 + 1, int(box.xMax() / micron / CELL_UM))
                y0 = int(box.yMin() / micron / CELL_UM)
                y1 = max(y0 + 1, int(box.yMax() / micron / CELL_UM))
                demand[layer][y0:y1, x0:x1] += 1
            if layer in VERTICAL and box.yMin() < middle < box.yMax():
                for name, low, high in openings:
                    if box.xMin() < high and low < box.xMax():
                        crossing[name][layer].add(net.getName())
    if routed == 0:
        raise RuntimeError(f"{path} holds no route guides")

    print("Row M openings: signals crossing against vertical tracks")
    print(f"{'opening':10} {'width um':>9} {'layer':7} {'tracks':>7} {'usable':>7} {'crossing':>9} {'use':>6}")
    adjustment = adjustments()
    total_tracks = total_usable = 0
    for name, low, high in openings:
        width = (high - low) / micron
        for layer in VERTICAL:
            tracks = tracks_between(block, layer, low, high)
            usable = int(tracks * (1 - adjustment[layer]))
            used = len(crossing[name][layer])
            total_tracks += tracks
            total_usable += usable
            print(f"{name:10} {width:9.1f} {layer:7} {tracks:7d} {usable:7d} {used:9d} {used / usable:6.1%}")
    nets = set()
    for name, _, _ in openings:
        for layer in VERTICAL:
            nets |= crossing[name][layer]
    print(f"signals crossing row M: {len(nets)}, vertical tracks in the openings: {total_tracks} "
          f"({total_usable} after the global router's adjustments: "
          + ", ".join(f"{layer} {adjustment[layer]:.0%}" for layer in VERTICAL) + ")")

    # CONGESTION PICTURE
    # Route guides give the demand of the vertical layers; the router's own report gives the overflowing gcells.
    capacity = CELL_UM / 0.48 * sum(1 - adjustment[layer] for layer in VERTICAL)
    usage = (demand["Metal2"] + demand["Metal4"]) / capacity
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    level = numpy.clip(usage, 0, 1)[..., None]
    image[:] = (255 - level * numpy.array([215, 150, 40])).astype(numpy.uint8)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            image[int(box.yMin() / micron / CELL_UM):int(box.yMax() / micron / CELL_UM),
                  int(box.xMin() / micron / CELL_UM):int(box.xMax() / micron / CELL_UM)] = (150, 150, 160)
    overflow = {"row M": 0, "elsewhere": 0}
    report = os.environ.get("TRE_CONGESTION", "")
    if os.path.exists(report):
        text = open(report).read()
        for kind, amount, x0, y0, x1, y1 in re.findall(
                r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                r"\(([\d.]+), ([\d.]+)\)", text, re.S):
            y = float(y0) * micron
            overflow["row M" if bottom <= y < top else "elsewhere"] += int(amount)
            image[int(float(y0) / CELL_UM):int(float(y1) / CELL_UM) + 1,
                  int(float(x0) / CELL_UM):int(float(x1) / CELL_UM) + 1] = (230, 0, 0)
    window_low = max(0, int((bottom / micron - 250) / CELL_UM))
    window_high = min(rows, int((top / micron + 250) / CELL_UM))
    image = image[window_low:window_high][::-1]
    scale = -(-1000 // image.shape[1])
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)
    write_png(os.environ["TRE_PICTURE"], numpy.ascontiguousarray(image))
    print(f"overflow from the router's report: {overflow['row M']} in row M, {overflow['elsewhere']} elsewhere")
    print(f"wrote {os.environ['TRE_PICTURE']}")
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", open(os.environ["TRE_ROUTE_LOG"]).read(), re.M)
    if not totals:
        raise RuntimeError(f"no congestion table in {os.environ['TRE_ROUTE_LOG']}")
    if int(totals[-1]):
        print(f"FAIL global route leaves {totals[-1]} overflow")
        return 1
    print("PASS global route without overflow")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"channel report failed: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
