# openroad -python -exit -no_init flow/check_floorplan.py LEVEL [DATABASE] [SETTINGS]

import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

import odb
import openroad

ROOT = Path(__file__).resolve().parent.parent
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


class Settings:
    # the level's settings.tcl, read by OpenROAD's own Tcl

    def __init__(self, path):
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.design.evalTclString(f"source {{{path}}}")

    def defined(self, name):
        return self.design.evalTclString(f"info exists {name}") == "1"

    def value(self, name):
        return self.design.evalTclString(f"set {name}")

    def words(self, name):
        if not self.defined(name):
            return []
        count = int(self.design.evalTclString(f"llength ${name}"))
        return [self.design.evalTclString(f"lindex ${name} {i}") for i in range(count)]

    def table(self, name):
        if not self.defined(name):
            return {}
        keys = self.design.evalTclString(f"dict keys ${name}").split()
        return {key: self.design.evalTclString(f"dict get ${name} {key}").split() for key in keys}


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def inside(outer, inner):
    return (inner.xMin() >= outer.xMin() and inner.yMin() >= outer.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_settings(settings, limits):
    value = settings.value
    routing = limits["routing"]
    report("routing layer setting", value("max_routing_layer") == routing["top_layer"],
           f"flow {value('max_routing_layer')}, limit {routing['top_layer']}")
    report("supply pin layer setting", value("supply_pin_layer") == routing["top_supply_layer"],
           f"flow {value('supply_pin_layer')}, limit {routing['top_supply_layer']}")


def check_utilization(block, settings):
    value, words = settings.value, settings.words
    core = block.getCoreArea()
    core_area = box_area(block, core)
    macros = taps = cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.isEndCap() or master.getType() == "CORE_WELLTAP":
            taps += area
        elif not master.isFiller():
            cells += area
    target = float(value("target_utilization"))
    low, high = (float(g) / 100 for g in words("growth_range"))
    now = 100 * (macros + taps + cells) / core_area
    routed_low = 100 * (macros + taps + cells * (1 + low)) / core_area
    routed_high = 100 * (macros + taps + cells * (1 + high)) / core_area
    report("utilization", routed_low <= target <= routed_high,
           f"{now:.1f}% placed, {routed_low:.1f} to {routed_high:.1f}% routed after "
           f"{100 * low:.0f} to {100 * high:.0f}% growth, target {target:.0f}% "
           f"(core {core_area:.0f} um2, macros {macros:.0f}, taps {taps:.0f}, cells {cells:.0f})")


def check_pins(block, tech, settings, limits):
    table = settings.table
    die = block.getDieArea()
    top_level = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
    supply_layer = limits["routing"]["top_supply_layer"]
    sides = table("pin_sides")
    wrong = []
    buses = {}
    supplies = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            supplies += 1
            if not boxes or layers != {supply_layer}:
                wrong.append(f"{name} on {sorted(layers)}")
            continue
        matches = [side for side, patterns in sides.items()
                   if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(matches) != 1:
            wrong.append(f"{name} matches sides {matches}")
            continue
        if len(boxes) != 1:
            wrong.append(f"{name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        edge = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        if not edge[matches[0]]:
            wrong.append(f"{name} not on the {matches[0]} edge")
        if box.getTechLayer().getRoutingLevel() > top_level:
            wrong.append(f"{name} on {box.getTechLayer().getName()}")
        bus = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if bus:
            buses.setdefault(bus.group(1), []).append((int(bus.group(2)), box.xMin() + box.yMin()))
    # bus bits run in order along their edge, so the top's wires stay straight and uncrossed
    for bus, bits in buses.items():
        places = [place for _, place in sorted(bits)]
        if places != sorted(places) or len(set(places)) != len(places):
            wrong.append(f"{bus} bits out of order")
    report("pin sides", not wrong and supplies > 0,
           f"{len(block.getBTerms())} pins, {supplies} supply pins on {supply_layer}"
           + (f"; {'; '.join(wrong[:10])}" if wrong else "")
           + ("" if supplies else "; no supply pins"))


# edge of the instance that holds all its signal pins, or None
def pin_side(block, inst):
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        found = [side for side, hit in (("west", pin.xMin() == box.xMin()), ("east", pin.xMax() == box.xMax()),
                                        ("south", pin.yMin() == box.yMin()), ("north", pin.yMax() == box.yMax()))
                 if hit]
        edges.add(found[0] if len(found) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def check_macros(block, settings):
    words, table = settings.words, settings.table
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    srams = set(words("sram_masters"))
    orients = table("macro_orientation")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    wrong = []
    for inst in macros:
        name, master, box = inst.getName(), inst.getMaster().getName(), inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} is {inst.getPlacementStatus()}")
        if not inside(core, box):
            wrong.append(f"{name} outside the core")
        if master in srams:
            # the pin edge faces the channel at the core's centre line
            side = pin_side(block, inst)
            facing = "east" if (box.xMin() + box.xMax()) / 2 < centre else "west"
            if side != facing:
                wrong.append(f"{name} ({inst.getOrient()}) has its pins {side}, not {facing}")
        elif master in orients:
            if inst.getOrient() not in orients[master]:
                wrong.append(f"{name} is {inst.getOrient()}, not {orients[master]}")
        else:
            wrong.append(f"{name}: no orientation rule for {master}")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlap(a.getBBox(), b.getBBox()):
                wrong.append(f"{a.getName()} overlaps {b.getName()}")
    report("macros", not wrong and len(macros) > 0,
           f"{len(macros)} macros" + (f"; {'; '.join(wrong[:10])}" if wrong else "")
           + ("" if macros else "; none found"))
    return macros


def check_hold_room(block, settings, macros):
    # placement blockages along each SRAM pin edge, kept until the clock tree;
    # cells of a global placement may still overlap them until legalization
    value = settings.value
    room = float(value("hold_room"))
    halo = round(float(value("macro_halo")) * block.getDbUnitsPerMicron())
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    short = []
    for inst in macros:
        side = pin_side(block, inst)
        box = inst.getBBox()
        if side not in ("east", "west"):
            continue
        edge = box.xMax() + halo if side == "east" else box.xMin() - halo
        kept = [b for b in blockages
                if (b.xMin() == edge if side == "east" else b.xMax() == edge)
                and b.yMin() >= box.yMin() and b.yMax() <= box.yMax()]
        area = sum(box_area(block, b) for b in kept)
        if area < 0.9 * room:
            short.append(f"{inst.getName()} {area:.0f} um2")
    report("hold buffer room", not short,
           f"at least {0.9 * room:.0f} um2 kept beside each SRAM pin edge" + (f"; {'; '.join(short)}" if short else ""))


def check_routing(block, tech, settings, limits):
    value = settings.value
    top = limits["routing"]["top_layer"]
    supply_top = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
    level = block.getMaxRoutingLayer()
    clock_level = block.getMaxLayerForClock()
    wanted = tech.findLayer(value("max_routing_layer")).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > supply_top:
                    high.add(layer.getName())
    passed = level == wanted and 0 < clock_level <= wanted and not high
    report("routing layers", passed,
           f"signal up to level {level}, clock up to level {clock_level}, setting {value('max_routing_layer')} "
           f"(level {wanted}), limit {top}" + (f"; supply wires on {sorted(high)}" if high else ""))


def check_keepouts(block, tech, settings):
    keepouts = settings.words("keepouts")
    if not keepouts:
        report("keep-outs", True, "this level has none in its settings")
        return
    dbu = block.getDbUnitsPerMicron()
    wrong = []
    for keepout in keepouts:
        name, x1, y1, x2, y2, top = keepout.split()
        area = odb.Rect(*(round(float(v) * dbu) for v in (x1, y1, x2, y2)))
        if not any(inside(b.getBBox(), area) and not b.isSoft() for b in block.getBlockages()):
            wrong.append(f"{name} has no placement blockage")
        top_level = tech.findLayer(top).getRoutingLevel()
        covered = {o.getBBox().getTechLayer().getRoutingLevel() for o in block.getObstructions()
                   if o.getBBox().getTechLayer() is not None and inside(o.getBBox().getBox(), area)}
        missing = [lvl for lvl in range(1, top_level + 1) if lvl not in covered]
        if missing:
            wrong.append(f"{name} lacks routing obstructions on levels {missing}")
        for inst in block.getInsts():
            if overlap(inst.getBBox(), area):
                wrong.append(f"{name} holds {inst.getName()}")
                break
    report("keep-outs", not wrong, f"{len(keepouts)} keep-outs" + (f"; {'; '.join(wrong)}" if wrong else ""))


# port that drives a net through buffers, or None
def scan_enable_source(net):
    for _ in range(1000):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


# scan flops from a scan_in port to a scan_out port, through buffers and the lockup latch
def follow_chain(block, start):
    flops = []
    net = block.findBTerm(start).getNet()
    for _ in range(100000):
        if net is None:
            return flops, None
        ends = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        if ends:
            return flops, ends[0]
        step = None
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                flops.append(iterm.getInst().getName())
                step = iterm.getInst().findITerm("QN")
            elif master.startswith(("BUF", "HB", "DLL")) and pin in ("A", "D"):
                step = iterm.getInst().findITerm("Y" if pin == "A" else "Q")
            if step is not None:
                break
        if step is None:
            return flops, None
        net = step.getNet()
    return flops, None


def check_scan(block, settings):
    value = settings.value
    exempt = settings.words("scan_exempt")
    plain, scan = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock():
            continue
        name = master.getName()
        if name.startswith("SDFH"):
            scan.append(inst)
        elif not name.startswith("DLL") and not any(fnmatch.fnmatchcase(inst.getName(), p) for p in exempt):
            plain.append(inst.getName())
    sources = {scan_enable_source(f.findITerm("SE").getNet()) if f.findITerm("SE").getNet() else None for f in scan}
    report("scan flops", not plain and scan and sources == {"scan_en"},
           f"{len(scan)} scan flops, scan enable from {sorted(str(s) for s in sources)}"
           + (f"; not scanned: {', '.join(plain[:10])}" if plain else ""))

    chains = int(value("scan_chains"))
    linked = [f.getName() for f in scan if f.findITerm("SI").getNet() is not None]
    if value("scan_stitched") != "1" and os.environ.get("RXB_SCAN_STITCHED") != "1":
        report("scan chains", not linked,
               f"not stitched at this stage, {len(linked)} scan inputs connected, {chains} chains planned")
        return
    lengths, seen = [], set()
    for k in range(chains):
        flops, end = follow_chain(block, f"scan_in[{k}]")
        if end != f"scan_out[{k}]":
            report("scan chains", False, f"chain {k} from scan_in[{k}] ends at {end}")
            return
        lengths.append(len(flops))
        seen.update(flops)
    missing = len(scan) - len(seen)
    report("scan chains", missing == 0 and max(lengths) - min(lengths) <= 1,
           f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {missing} scan flops on no chain")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py LEVEL [DATABASE] [SETTINGS]")
    level = sys.argv[1]
    database = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "build" / level / "6_gplace.odb"
    settings = Path(sys.argv[3]) if len(sys.argv) > 3 else ROOT / "flow" / level / "settings.tcl"
    limits_file = ROOT / "signoff" / f"{level}.limits.toml"
    for path in (database, settings, limits_file):
        if not path.is_file():
            sys.exit(f"FAIL: {path} is missing")
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    settings = Settings(settings)
    db = odb.read_db(odb.dbDatabase.create(), str(database))
    block = db.getChip().getBlock()
    tech = db.getTech()
    print(f"{level}: {database}")

    check_settings(settings, limits)
    # The growth allowance starts from the placed cells, so a later stage's
    # cells (scan enable tree, latches) would count twice.
    if os.environ.get("RXB_SCAN_STITCHED") == "1":
        print("SKIP utilization: judged on the placed database only")
    else:
        check_utilization(block, settings)
    check_pins(block, tech, settings, limits)
    macros = check_macros(block, settings)
    check_hold_room(block, settings, macros)
    check_routing(block, tech, settings, limits)
    check_keepouts(block, tech, settings)
    check_scan(block, settings)

    print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


main()
