import os
import re
import sys

import odb

UTILIZATION = (0.42, 0.50)
HALO_UM = 12.0
CAPTURE_UM = 100.0
CHANNEL_MAX_DENSITY = 50.0
SIGNAL_LAYERS = ("Metal2", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal2"
SCAN_FLOP = "sg13g2_sdfrbp_1"
CLOCK_GATE = "sg13g2_slgcp_1"
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")

# ring k: row and the side its pins face
RING_SLOTS = {
    0: ("north", "down"), 1: ("north", "down"), 2: ("north", "down"),
    3: ("middle", "up"), 4: ("middle", "down"),
    5: ("south", "up"), 6: ("south", "up"), 7: ("south", "up"),
}
CHECKPOINT_SLOTS = {"middle": ("middle", "up"), "band_b": ("band_b", "down")}

PIN_SIDES = [
    (re.compile(r"^smp_"), "west"),
    (re.compile(r"^(srv_|reg_|clk$|rst_n$)"), "north"),
    (re.compile(r"^(rpl_|hnd_)"), "east"),
    (re.compile(r"^scan_"), "south"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"    {fault}")
            if len(faults) > 20:
                print(f"    and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", inst.getMaster().getName()) is not None


def through_buffers(net):
    """Sinks of a net, looking through buffers and inverters that repair added."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for output in inst.getITerms():
                    if output.getMTerm().getIoType() == "OUTPUT" and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                sinks.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(bterm)
    return sinks


def source_port(iterm):
    """The input port that reaches a pin through buffers, inverters and clock gates, or None."""
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        following = None
        for name in ("CLK", "A"):
            pin = inst.findITerm(name)
            if pin is not None and pin.getNet() is not None:
                following = pin
                break
        if following is None or not (is_buffer(inst) or inst.getMaster().getName() == CLOCK_GATE):
            return None
        net = following.getNet()
    return None


def check_utilization(block, report):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = (cells + macros) / core_area
    faults = []
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {utilization:.3f} outside {UTILIZATION[0]:.2f} to {UTILIZATION[1]:.2f}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if not 1.5 <= aspect <= 1.7:
        faults.append(f"core aspect ratio {aspect:.2f} is not about 1.6")
    report.check("utilization", faults,
                 f"{utilization:.3f} ({cells:.0f} um2 cells, {macros:.0f} um2 macros, core {core[2] - core[0]:.1f} x "
                 f"{core[3] - core[1]:.1f} um, aspect {aspect:.2f})")
    return core


def macro_slot(name):
    ring = re.match(r"^u_ring\.gen_macro\\?\[(\d+)\\?\]\.u_sram\.u_macro$", name)
    if ring:
        return RING_SLOTS.get(int(ring.group(1)))
    if re.match(r"^u_ckpt\.u_sram\.u_macro$", name):
        return CHECKPOINT_SLOTS[os.environ["TRE_CHECKPOINT"]]
    return None


def pins_face(block, inst):
    """The side that an instance's signal pins face, from its master's pins and its orientation."""
    master = inst.getMaster()
    below = above = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        if mterm.getBBox().yMin() < master.getHeight() / 2:
            below += 1
        else:
            above += 1
    bottom = below > above
    if inst.getOrient() == "MX":
        bottom = not bottom
    return "down" if bottom else "up"


def check_macros(block, core, report):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    faults = []
    grid = block.getTech().getManufacturingGrid()
    if len(macros) != 9:
        faults.append(f"{len(macros)} macros, the floorplan has nine")
    rows = {}
    for inst in macros:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        if inst.getOrient() not in ("R0", "MX"):
            faults.append(f"{name} has orientation {inst.getOrient()}, only R0 and MX are allowed")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} at {box} leaves the core")
        location = inst.getLocation()
        if location[0] % grid or location[1] % grid:
            faults.append(f"{name} is off the manufacturing grid")
        slot = macro_slot(name)
        if slot is None:
            faults.append(f"{name} has no slot in the floorplan")
            continue
        row, facing = slot
        rows.setdefault(row, []).append((name, box))
        if pins_face(block, inst) != facing:
            faults.append(f"{name} has its pins facing {pins_face(block, inst)}, the floorplan wants {facing}")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = box_um(block, macros[first].getBBox())
            b = box_um(block, macros[second].getBBox())
            if overlaps(grow(a, HALO_UM), b):
                faults.append(f"{macros[first].getName()} and {macros[second].getName()} are closer than the halo")
    for row, members in rows.items():
        middles = [(box[1] + box[3]) / 2 for _, box in members]
        if row == "north" and min(middles) < (core[1] + core[3]) / 2:
            faults.append(f"row {row} is not in the upper part of the core")
        if row == "south" and max(middles) > (core[1] + core[3]) / 2:
            faults.append(f"row {row} is not in the lower part of the core")
    report.check("macro placement and orientation", faults, f"{len(macros)} macros, R0 or MX, pins toward the bands")
    return macros, rows


def check_keepouts(block, macros, report):
    faults = []
    macro_boxes = [(inst.getName(), grow(box_um(block, inst.getBBox()), HALO_UM)) for inst in macros]
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        for name, halo in macro_boxes:
            if overlaps(box, halo):
                faults.append(f"row {row.getName()} enters the halo of {name}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for name, halo in macro_boxes:
            if overlaps(box, halo):
                faults.append(f"{inst.getName()} sits in the halo of {name}")
    blockages = [(box_um(block, blockage.getBBox()), blockage.getMaxDensity())
                 for blockage in block.getBlockages()]
    for inst in macros:
        box = box_um(block, inst.getBBox())
        edge = box[1] if pins_face(block, inst) == "down" else box[3]
        covered = False
        for area, density in blockages:
            if 0 < density <= CHANNEL_MAX_DENSITY and area[0] < box[2] and box[0] < area[2] \
                    and area[1] - HALO_UM - 1 <= edge <= area[3] + HALO_UM + 1:
                covered = True
        if not covered:
            faults.append(f"{inst.getName()} has no partial placement blockage in front of its pins")
    report.check("halos and keep-outs", faults,
                 f"{HALO_UM} um halos, partial blockages in front of {len(macros)} pin edges")


def check_capture(block, macros, report):
    faults = []
    registers = 0
    for macro in macros:
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            front = [iterm.getNet()]
            seen = set()
            for _ in range(4):
                following = []
                for net in front:
                    for sink in net.getITerms():
                        inst = sink.getInst()
                        if sink.getMTerm().getIoType() != "INPUT" or inst.getMaster().isBlock() \
                                or inst.getName() in seen:
                            continue
                        seen.add(inst.getName())
                        if inst.getMaster().isSequential():
                            registers += 1
                            box = inst.getBBox()
                            distance = (abs((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2)
                                        + abs((box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2))
                            if microns(block, distance) > CAPTURE_UM:
                                faults.append(f"{inst.getName()} is {microns(block, distance):.0f} um from "
                                              f"{macro.getName()}/{iterm.getMTerm().getName()}")
                            continue
                        for output in inst.getITerms():
                            if output.getMTerm().getIoType() == "OUTPUT" and output.getNet() is not None:
                                following.append(output.getNet())
                front = following
    if registers == 0:
        faults.append("no register takes a memory output")
    report.check("read capture", faults, f"{registers} registers within {CAPTURE_UM:.0f} um of their memory pins")


def bterm_box(block, bterm):
    boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def check_pins(block, rows, report):
    die = box_um(block, block.getDieArea())
    faults = []
    counted = 0
    north_macros = [box for _, box in rows.get("north", [])]
    south_macros = [box for _, box in rows.get("south", [])]
    middle_macros = [box for _, box in rows.get("middle", [])]
    band_a = (max(box[3] for box in middle_macros), min(box[1] for box in north_macros)) if middle_macros and north_macros else None
    band_b = (max(box[3] for box in south_macros), min(box[1] for box in middle_macros)) if middle_macros and south_macros else None
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm_box(block, bterm)
        if box is None or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is not placed")
            continue
        counted += 1
        side = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
        if side is None:
            faults.append(f"{name} belongs to no interface")
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        on_side = {"west": box[0] <= die[0] + 1e-3, "east": box[2] >= die[2] - 1e-3,
                   "south": box[1] <= die[1] + 1e-3, "north": box[3] >= die[3] - 1e-3}[side]
        if not on_side:
            faults.append(f"{name} is not on the {side} edge")
            continue
        if side == "north" and any(m[0] - HALO_UM <= x <= m[2] + HALO_UM for m in north_macros):
            faults.append(f"{name} at x {x:.2f} is not in a gap of row N")
        if side == "south" and any(m[0] - HALO_UM <= x <= m[2] + HALO_UM for m in south_macros):
            faults.append(f"{name} at x {x:.2f} is not in a gap of row S")
        if side in ("east", "west") and band_a and band_b:
            track = re.search(r"\[(\d+)\]$", name)
            if side == "east" and track and not name.startswith("hnd_lag"):
                bit = int(track.group(1))
                width = {"rpl_data": 8, "hnd_phase": 16, "hnd_freq": 16}.get(name.split("[")[0], 1)
                band = band_a if bit // width < 4 else band_b
                if not band[0] <= y <= band[1]:
                    faults.append(f"{name} at y {y:.2f} is outside the band of its track")
            elif not (band_a[0] <= y <= band_a[1] or band_b[0] <= y <= band_b[1]):
                faults.append(f"{name} at y {y:.2f} faces a macro row")
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if layer not in ("Metal3", "Metal4"):
            faults.append(f"{name} is on {layer}")
    report.check("pin sides", faults, f"{counted} signal pins on their edges, north and south pins in the gaps")


def check_layers(block, report):
    faults = []
    low = os.environ.get("MIN_ROUTING_LAYER")
    high = os.environ.get("MAX_ROUTING_LAYER")
    if (low, high) != SIGNAL_LAYERS:
        faults.append(f"flow routes signals on {low} to {high}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    top = block.getTech().findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    guided = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            guided += 1
            if guide.getLayer().getRoutingLevel() > top:
                faults.append(f"net {net.getName()} has a route guide on {guide.getLayer().getName()}")
                break
    supplies = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            continue
        supplies += 1
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            faults.append(f"supply pin {bterm.getName()} is on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
    if supplies < 2:
        faults.append("the block has no VDD and VSS pins")
    report.check("routing layers", faults, f"signals {low} to {high}, supply pins on {SUPPLY_PIN_LAYER}")


def check_scan(block, report):
    faults = []
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName() == CLOCK_GATE:
            continue
        if master.getName() != SCAN_FLOP:
            faults.append(f"{inst.getName()} is a {master.getName()}, not a {SCAN_FLOP}")
            continue
        flops.append(inst)
    scan_enable = block.findBTerm("scan_en")
    enabled = set()
    if scan_enable is not None and scan_enable.getNet() is not None:
        enabled = {iterm.getInst().getName() for iterm in through_buffers(scan_enable.getNet())
                   if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == "SCE"}
    for flop in flops:
        if flop.getName() not in enabled:
            faults.append(f"{flop.getName()} has its scan enable off scan_en")
    report.check("scan flops", faults, f"{len(flops)} {SCAN_FLOP}, all enabled by scan_en")

    faults = []
    domain = {inst.getName(): source_port(inst.findITerm("CLK")) for inst in block.getInsts()
              if inst.getMaster().isSequential() and inst.findITerm("CLK") is not None}
    chained = {}
    lengths = []
    for chain in range(9):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        members = []
        while True:
            sinks = [sink for sink in through_buffers(net)
                     if isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SCD"]
            ends = [sink for sink in through_buffers(net) if isinstance(sink, odb.dbBTerm)]
            if any(end.getName() == scan_out.getName() for end in ends):
                break
            if len(sinks) != 1:
                faults.append(f"chain {chain} breaks after {len(members)} registers ({len(sinks)} next stages)")
                break
            flop = sinks[0].getInst()
            if flop.getName() in chained:
                faults.append(f"{flop.getName()} sits in chains {chained[flop.getName()]} and {chain}")
                break
            chained[flop.getName()] = chain
            members.append(flop)
            net = flop.findITerm("Q").getNet()
            if net is None:
                faults.append(f"chain {chain} ends at {flop.getName()} with no Q net")
                break
        lengths.append(len(members))
        clocks = {domain.get(flop.getName()) for flop in members}
        expected = "reg_clk" if chain == 8 else "clk"
        if clocks and clocks != {expected}:
            faults.append(f"chain {chain} holds registers of {sorted(str(c) for c in clocks)}, not only {expected}")
        if members:
            last = members[-1]
            source = driver(last.findITerm("D").getNet()) if last.findITerm("D").getNet() is not None else None
            if source is None or isinstance(source, odb.dbBTerm) \
                    or source.getInst().getMaster().getName().startswith("sg13g2_tie") \
                    or (source.getInst().getMaster().getName() == SCAN_FLOP
                        and domain.get(source.getInst().getName()) != domain.get(last.getName())):
                faults.append(f"chain {chain} ends on {last.getName()}, a synchronizer first stage")
    missing = [flop.getName() for flop in flops if flop.getName() not in chained]
    if missing:
        faults.append(f"{len(missing)} registers are in no chain, first {missing[0]}")
    report.check("scan chains", faults, f"9 chains of {', '.join(str(n) for n in lengths)} registers")


def main():
    path = os.environ.get("TRE_DATABASE") or os.path.join(os.environ["RESULTS_DIR"], os.environ["TRE_STAGE_DB"])
    print(f"Floorplan check of {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    report = Report()
    core = check_utilization(block, report)
    macros, rows = check_macros(block, core, report)
    check_keepouts(block, macros, report)
    check_capture(block, macros, report)
    check_pins(block, rows, report)
    check_layers(block, report)
    check_scan(block, report)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL floorplan check could not run: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
