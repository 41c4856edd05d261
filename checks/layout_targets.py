# openroad -python -exit -no_init checks/layout_targets.py --out FILE DATABASE

import argparse
import os
import re
import sys

import odb

lines = []
failed = False


def figure(name, value, limit, verdict, note=""):
    global failed
    shown = "-" if value is None else str(value) if isinstance(value, int) else f"{value:.2f}"
    lines.append(f"{name} {shown} {limit} {verdict}" + (f"  # {note}" if note else ""))
    failed |= verdict not in ("PASS", "INFO")


def at_most(name, value, limit, note=""):
    figure(name, value, limit, "PASS" if value is not None and value <= limit else "FAIL", note)


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_logic(master):
    # standard cells that carry a function: no macro, fill, decap or tap
    return master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK") and not master.isFiller() \
        and not master.isBlock() and master.getType().startswith("CORE")


def cell_mix(block, level, hold_pattern):
    units = block.getDbUnitsPerMicron() ** 2
    count = slvt = 0
    area = hold_area = 0.0
    holds = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic(master):
            continue
        size = master.getWidth() * master.getHeight() / units
        count += 1
        area += size
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
        if re.fullmatch(hold_pattern, inst.getName().rsplit("/", 1)[-1]):
            holds += 1
            hold_area += size
    if count == 0:
        raise ValueError("no standard cell is placed")
    at_most(f"{level}.slvt_cells_pct", 100 * slvt / count, 28,
            f"{slvt} of {count} standard cells are SLVT (_SL), fill, decap, taps and macros left out")
    at_most(f"{level}.hold_buffer_area_pct", 100 * hold_area / area, 10,
            f"{holds} instances named {hold_pattern}, {hold_area:.1f} of {area:.1f} um2 of standard-cell area")


def utilization(block, level):
    units = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_logic(master) or master.isBlock() or master.getType() == "CORE_WELLTAP":
            used += master.getWidth() * master.getHeight() / units
    core_area = core.dx() * core.dy() / units
    figure(f"{level}.utilization_pct", 100 * used / core_area, 54, "INFO",
           f"cells, taps and macros over the {core_area:.0f} um2 core, fill and decap left out; "
           "the specification gives 54% as the target and states no tolerance")


def channels(block, level):
    units = block.getDbUnitsPerMicron()
    partitions = [block.findInst(f"u_part{p}") for p in range(8)]
    if None in partitions:
        raise ValueError("u_part0 to u_part7 are not all in the database")
    boxes = sorted((inst.getBBox() for inst in partitions), key=lambda box: box.xMin())
    gaps = [(right.xMin() - left.xMax()) / units for left, right in zip(boxes, boxes[1:])]
    at_most(f"{level}.partition_channel_max_um", max(gaps), 12,
            f"gaps between adjacent partitions, {min(gaps):.2f} to {max(gaps):.2f} um")


def via_level(shape):
    block_via = shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia()
    return (shape.getTechVia() or block_via).getBottomLayer().getRoutingLevel()


def keepout(block, level, corners):
    # Cells, and wires, vias and pins with metal on M1 to M7, that reach
    # into the keep-out. Touching its edge is allowed.
    units = block.getDbUnitsPerMicron()
    area = odb.Rect(*(round(value * units) for value in corners))
    found = []
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), area):
            found.append(f"cell {inst.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                low = via_level(box) if box.isVia() else box.getTechLayer().getRoutingLevel()
                if 1 <= low <= 7 and overlaps(box, area):
                    found.append(f"{net.getName()} supply wire on level {low}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                low = via_level(shape) if shape.isVia() else segment.layer.getRoutingLevel()
                if 1 <= low <= 7 and overlaps(shape.getBox(), area):
                    found.append(f"{net.getName()} wire on level {low}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() <= 7 and overlaps(box, area):
                    found.append(f"pin {bterm.getName()}")
    shown = ", ".join(sorted(set(found))[:5])
    at_most(f"{level}.keepout_intrusions", len(found), 0,
            f"placed cells and M1 to M7 shapes inside x {corners[0]:g} to {corners[2]:g} um, "
            f"y {corners[1]:g} to {corners[3]:g} um" + (f": {shown}" if found else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="leaf instance name of a hold buffer (repair_timing names its own holdN)")
    parser.add_argument("--keepout", default="5,40,45,80", help="x1,y1,x2,y2 in um")
    args = parser.parse_args()

    level = "layout"
    try:
        # odb aborts the whole process on a missing file
        if not os.path.isfile(args.database):
            raise ValueError(f"no database {args.database}")
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.database) is None or db.getChip() is None:
            raise ValueError(f"cannot read {args.database}")
        block = db.getChip().getBlock()
        level = block.getName()
        cell_mix(block, level, args.hold_pattern)
        if level == "rxb_part":
            utilization(block, level)
        elif level == "teulon_rxb":
            channels(block, level)
            keepout(block, level, [float(value) for value in args.keepout.split(",")])
        else:
            raise ValueError(f"the database holds {level}, neither rxb_part nor teulon_rxb")
    except Exception as error:
        figure(f"{level}.measurement", None, "-", "FAIL", str(error).replace("\n", " "))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.exit(1 if failed else 0)


main()
