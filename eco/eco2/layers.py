"""Masks that change 2's rerouted nets reach, run by openroad -python:
layers.py START.odb FINAL.odb CHANGED_NETS REPORT"""

import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def wire_layers(net):
    """Routing and cut layers of a net's wire."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                for box in via.getBoxes():
                    layers.add(box.getTechLayer().getName())
            else:
                layers.add(item.getTechLayer().getName())
    return layers


def main():
    start_path, final_path, changed_path, report_path = sys.argv[1:5]
    start_db, start = read(start_path)
    _, final = read(final_path)
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    before = set()
    after = set()
    for name in changed:
        old = start.findNet(name)
        new = final.findNet(name)
        if new is None:
            sys.exit(f"layers: changed net {name} missing from {final_path}")
        if old is not None:
            before |= wire_layers(old)
        after |= wire_layers(new)
    masks = [layer.getName() for layer in start_db.getTech().getLayers()
             if layer.getType() in ("ROUTING", "CUT")]
    touched = before | after
    unchanged = [name for name in masks if name not in touched]
    lines = [
        f"# Masks of the changed nets' wiring, {start_path} and {final_path}",
        f"changed nets: {len(changed)}",
        f"before: {' '.join(name for name in masks if name in before)}",
        f"after: {' '.join(name for name in masks if name in after)}",
        f"changed masks: {' '.join(name for name in masks if name in touched)}",
        f"unchanged masks: {' '.join(unchanged)}",
    ]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not after:
        sys.exit("layers: the changed nets have no wiring")


if __name__ == "__main__":
    main()
