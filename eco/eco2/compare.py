"""Registers whose input logic differs between two synthesized netlists of rrm:
python3 eco/eco2/compare.py OLD.v NEW.v REPORT"""

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Library, Netlist, Simulation, kit_libraries  # noqa: E402

LIB_DIR = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
MACROS = ("fakeram7_128x64", "fakeram7_256x34", "fakeram7_256x32")

# Functional mode, as sign-off compares it
HELD = {"scan_en": 0, "scan_mode": 0}


def library():
    return Library(kit_libraries(LIB_DIR) + [LIB_DIR / f"{macro}.lib" for macro in MACROS])


def compare(old_path, new_path, cells):
    old = Simulation(Netlist(old_path), cells, held=HELD)
    new = Simulation(Netlist(new_path), cells, held=HELD)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = []
    unchanged = []
    for key in sorted(set(old_ends) & set(new_ends)):
        if old.value(old_ends[key][2]) != new.value(new_ends[key][2]):
            changed.append(key)
        else:
            unchanged.append(key)
    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    return old, new, old_ends, new_ends, changed, added, removed, unchanged


def cone(simulation, net):
    """Combinational gates behind a net, and the registers, macros, ports and constants that feed them."""
    netlist = simulation.netlist
    gates = {}
    inputs = set()
    seen = set()
    stack = [netlist.resolve(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("1'b"):
            inputs.add(current)
            continue
        if current not in simulation.drivers:
            inputs.add(f"{current} (no driver)")
            continue
        instance, pin = simulation.drivers[current]
        key = simulation.key_of(instance, pin)
        if key is not None:
            inputs.add(key)
            continue
        gates[instance.name] = (instance.master, current)
        outputs = set(simulation.library.outputs(instance.master))
        for input_pin, input_net in instance.pins.items():
            if input_pin.split("[")[0] not in outputs:
                stack.append(netlist.resolve(input_net))
    return gates, sorted(inputs)


def main():
    old_path, new_path, report_path = sys.argv[1:4]
    cells = library()
    old, new, old_ends, new_ends, changed, added, removed, unchanged = compare(old_path, new_path, cells)
    lines = [
        f"# Input logic of each register, macro input and output port, {old_path} against {new_path}",
        f"# {len(old_ends)} and {len(new_ends)} endpoints, {old.words} random patterns on each boundary, in groups of eight chances of a 1",
        f"# {len(added)} added, {len(changed)} changed, {len(removed)} removed, {len(unchanged)} unchanged",
    ]

    # Cones of added and changed endpoints
    for kind, keys in (("added", added), ("changed", changed)):
        for key in keys:
            gates, inputs = cone(new, new_ends[key][2])
            lines.append(f"{kind} {key}: {len(gates)} gates, {len(inputs)} inputs")
            for name, (master, net) in sorted(gates.items()):
                lines.append(f"  gate {name} {master} {net}")
            for name in inputs:
                lines.append(f"  input {name}")
    lines += [f"removed {key}" for key in removed]
    summary = list(lines)
    lines += [f"unchanged {key}" for key in unchanged]

    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    if not (changed or added):
        sys.exit("compare: the netlists do not differ, so there is nothing to patch")


if __name__ == "__main__":
    main()
