"""Held-net routing of change 2, run by openroad -python:
held_nets.py hold SCRATCH_IN.odb PATCH.def CHANGED_NETS SCRATCH_HELD.odb
held_nets.py splice PATCH.odb SCRATCH_ROUTED.odb CHANGED_NETS OUT.odb
held_nets.py widen SCRATCH_HELD.odb MARKERS OUT.odb"""

import re
import sys

import odb

PATCH_RECT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                        r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def changed_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def shapes(wire):
    """A wire's shapes by layer or via name, in order."""
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                result.append((via.getName(), *item.getViaXY()))
            else:
                result.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return sorted(result)


def patch_rects(def_path):
    """Patch rectangles of each net in a DEF, which odb's wire iterators leave out."""
    with open(def_path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    rects = {}
    for statement in section.split(";")[1:]:
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header:
            continue
        for layer, x, y, x1, y1, x2, y2 in PATCH_RECT.findall(statement):
            x, y = int(x), int(y)
            rects.setdefault(header.group(1), []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return rects


def hold(scratch_path, def_path, changed_path, out_path):
    """Every routed net whose connections stay becomes special, its wire shapes special wires."""
    db, block = read(scratch_path)
    tech = db.getTech()
    rects = patch_rects(def_path)
    changed = changed_names(changed_path)
    found = {net.getName() for net in block.getNets()} & changed
    if found != changed:
        sys.exit(f"held_nets: {len(changed - found)} changed nets missing from the scratch design")
    held = 0
    boxes = 0
    patches = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in changed:
            if wire is not None:
                odb.dbWire.destroy(wire)
            continue
        if net.isSpecial() or wire is None:
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                      item.xMax(), item.yMax(), "NONE")
                boxes += 1
        for layer, x1, y1, x2, y2 in rects.pop(net.getName(), []):
            odb.dbSBox.create(swire, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
            patches += 1
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    left = sum(len(items) for name, items in rects.items() if name not in changed)
    if left:
        sys.exit(f"held_nets: {left} patch rectangles of the DEF belong to no held net")
    print(f"held_nets: {held} nets held as special wiring ({boxes} shapes and {patches} patches), "
          f"{len(changed)} left to route")
    odb.write_db(db, out_path)


def splice(patch_path, routed_path, changed_path, out_path):
    """Each changed net's routed wire, copied from the scratch design into the patched database."""
    db, block = read(patch_path)
    _, scratch = read(routed_path)
    changed = changed_names(changed_path)
    copied = 0
    for name in sorted(changed):
        net = block.findNet(name)
        source = scratch.findNet(name)
        if net is None or source is None:
            sys.exit(f"held_nets: changed net {name} missing")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        wire = source.getWire()
        if wire is None:
            # A net left with its driver alone has nothing to route
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                sys.exit(f"held_nets: changed net {name} was not routed")
            continue

        # Both databases read the same LEFs in the same order, so the
        # copied wire's layer and via numbers stand. Its shapes are
        # compared with the source's to show it.
        target = odb.dbWire.create(net)
        target.append(wire)
        if shapes(target) != shapes(wire):
            sys.exit(f"held_nets: net {name} changed shape when copied")
        copied += 1
    print(f"held_nets: wiring of {copied} changed nets spliced into the patched database")
    odb.write_db(db, out_path)


def widen(held_path, markers_path, out_path):
    """Held wiring grown over each marker that it makes with a changed net.

    The router in the scratch design keeps the corner spacing of M2 and M3
    from its own wires only, so a marker that the full check finds between
    a changed net and a held one is covered by a box of the held net, a
    corner spacing wider than the marker on every side, before the changed
    nets are routed again. The box stays in the scratch design alone."""
    db, block = read(held_path)
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    margin = round(0.02 * dbu)
    boxes = 0
    with open(markers_path) as handle:
        lines = handle.read().splitlines()[1:]
    for line in lines:
        rule, changed, others, box = parse_marker(line)
        layer_name, x1, y1, x2, y2 = box
        layer = tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"held_nets: marker '{line}' is on no routing layer")
        held = [find_net(block, source[4:]) for source in others if source.startswith("net:")]
        held = [net for net in held if net is not None and net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
        if not held:
            print(f"held_nets: marker '{line}' has no held net to widen, left to the router")
        for net in held:
            swire = net.getSWires()[0]
            odb.dbSBox.create(swire, layer, round(float(x1) * dbu) - margin, round(float(y1) * dbu) - margin,
                              round(float(x2) * dbu) + margin, round(float(y2) * dbu) + margin, "NONE")
            boxes += 1
    print(f"held_nets: {boxes} boxes added to held wiring at {len(lines)} markers")
    odb.write_db(db, out_path)


def find_net(block, name):
    """A net by the checker's name, which drops the escapes that odb keeps before brackets."""
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def parse_marker(line):
    """A marker line of markers.tcl: rule, changed nets, other sources and box, parted by '|'."""
    fields = [field.strip() for field in line.split("|")]
    if len(fields) != 4:
        sys.exit(f"held_nets: marker line not read: {line}")
    rule, changed, others, box = fields
    return rule, changed.split(), others.split(), box.split()


if __name__ == "__main__":
    if sys.argv[1] == "hold":
        hold(*sys.argv[2:6])
    elif sys.argv[1] == "splice":
        splice(*sys.argv[2:6])
    elif sys.argv[1] == "widen":
        widen(*sys.argv[2:5])
    else:
        sys.exit("held_nets: hold or splice")
