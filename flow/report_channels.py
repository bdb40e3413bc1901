import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import write_png  # noqa: E402

VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")
ADJUSTMENT = 0.3
CELL_UM = 5.0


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

    row = {}
    for inst in block.getInsts():
        name = inst.getName()
        ring = re.match(r"^u_ring\.gen_macro\\?\[(\d+)\\?\]", name)
        if ring and int(ring.group(1)) in (3, 4):
            row[int(ring.group(1))] = inst.getBBox()
        elif name.startswith("u_ckpt.u_sram.u_macro"):
            row["checkpoint"] = inst.getBBox()
    if len(row) != 3:
        raise RuntimeError("row M needs ring 3, the checkpoint memory and ring 4")
    bottom = min(box.yMin() for box in row.values())
    top = max(box.yMax() for box in row.values())
    middle = (bottom + top) // 2
    openings = [("west", row[3].xMax(), row["checkpoint"].xMin()),
                ("east", row["checkpoint"].xMax(), row[4].xMin())]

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
    print(f"{'opening':8} {'width um':>9} {'layer':7} {'tracks':>7} {'usable':>7} {'crossing':>9} {'use':>6}")
    total_tracks = total_usable = 0
    for name, low, high in openings:
        width = (high - low) / micron
        for layer in VERTICAL:
            tracks = tracks_between(block, layer, low, high)
            usable = int(tracks * (1 - ADJUSTMENT))
            used = len(crossing[name][layer])
            total_tracks += tracks
            total_usable += usable
            print(f"{name:8} {width:9.1f} {layer:7} {tracks:7d} {usable:7d} {used:9d} {used / usable:6.1%}")
    nets = set()
    for name, _, _ in openings:
        for layer in VERTICAL:
            nets |= crossing[name][layer]
    print(f"signals crossing row M: {len(nets)}, vertical tracks in the openings: {total_tracks} "
          f"({total_usable} after the {ADJUSTMENT:.0%} adjustment)")

    # CONGESTION PICTURE
    capacity = CELL_UM / 0.48
    blocked = numpy.zeros((rows, columns), dtype=bool)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    for box in macros:
        blocked[int(box.yMin() / micron / CELL_UM):int(box.yMax() / micron / CELL_UM),
                int(box.xMin() / micron / CELL_UM):int(box.xMax() / micron / CELL_UM)] = True
    vertical = (demand["Metal2"] + demand["Metal4"]) / (2 * capacity * (1 - ADJUSTMENT))
    horizontal = (demand["Metal3"] + demand["Metal5"]) / (numpy.where(blocked, 1, 2) * capacity * (1 - ADJUSTMENT))
    usage = numpy.maximum(vertical, horizontal)
    window_low = int((bottom / micron - 250) / CELL_UM)
    window_high = int((top / micron + 250) / CELL_UM)
    usage = usage[max(0, window_low):min(rows, window_high)][::-1]
    blocked = blocked[max(0, window_low):min(rows, window_high)][::-1]
    level = numpy.clip(usage, 0, 1.2) / 1.2
    image = numpy.zeros(usage.shape + (3,), dtype=numpy.uint8)
    image[..., 0] = (255 * numpy.clip(2 * level, 0, 1)).astype(numpy.uint8)
    image[..., 1] = (255 * numpy.clip(2 - 2 * level, 0, 1)).astype(numpy.uint8)
    image[..., 2] = 40
    image[blocked & (usage < 0.05)] = (110, 110, 130)
    image[usage > 1.0] = (255, 0, 255)
    scale = max(1, 1000 // image.shape[1])
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)
    write_png(os.environ["TRE_PICTURE"], numpy.ascontiguousarray(image))
    print(f"congestion over row M: worst {usage.max():.2f} of the usable tracks, "
          f"{int((usage > 1.0).sum())} cells of {CELL_UM} um over")
    print(f"wrote {os.environ['TRE_PICTURE']}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"channel report failed: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
