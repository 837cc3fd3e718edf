"""Proof that each new cone equals the resynthesized one:
python3 eco/eco2/prove.py RESYNTH.v PATCHED.v FLOPS REPORT WORK_DIR REGISTER/PIN ...
An endpoint written @COMPARE stands for every added and changed endpoint
of a report of compare.py."""

import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Library, Netlist, kit_libraries  # noqa: E402
from netlist import register_name as flop_register  # noqa: E402

LIB_DIR = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
MACROS = ("fakeram7_128x64", "fakeram7_256x34", "fakeram7_256x32")

# Functional mode, as sign-off compares it
HELD = {"scan_en": "1'b0", "scan_mode": "1'b0"}


def register_name(instance_name):
    """A flop's register, with the escapes that some writers put before brackets taken out."""
    return flop_register(instance_name).replace("\\", "")


class Cones:
    def __init__(self, path, library, renamed):
        self.netlist = Netlist(path)
        self.library = library
        self.renamed = renamed
        self.drivers = {}
        self.pins = {}
        for instance in self.netlist.instances.values():
            outputs = set(library.outputs(instance.master))
            for pin, net in instance.pins.items():
                net = self.netlist.resolve(net)
                if pin.split("[")[0] in outputs:
                    self.drivers[net] = (instance, pin)
                self.pins[(register_name(instance.name), pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    def boundary(self, instance, pin):
        if instance is None:
            return pin
        if self.library.is_combinational(instance.master):
            return None
        name = register_name(instance.name)
        return f"{self.renamed.get(name, name)}/{pin}"

    def endpoint_net(self, key):
        name, pin = key.rsplit("/", 1)
        for instance_name, renamed in self.renamed.items():
            if renamed == name:
                name = instance_name
        if (name, pin) not in self.pins:
            sys.exit(f"prove: {key} not found in {self.netlist}")
        return self.pins[(name, pin)]

    def verilog(self, key, symbols):
        """Assignments of the cone behind an endpoint, over named boundary symbols."""
        lines = []
        local = {}
        gates = 0

        def symbol(boundary):
            if boundary in HELD:
                return HELD[boundary]
            if boundary not in symbols:
                symbols[boundary] = f"s{len(symbols)}"
            return symbols[boundary]

        def visit(net):
            nonlocal gates
            net = self.netlist.resolve(net)
            if net.startswith("1'b"):
                return net
            if net in local:
                return local[net]
            if net not in self.drivers:
                sys.exit(f"prove: net {net} has no driver")
            instance, pin = self.drivers[net]
            boundary = self.boundary(instance, pin)
            if boundary is not None:
                local[net] = symbol(boundary)
                return local[net]
            function = self.library.functions[instance.master][pin]
            inputs = {name: visit(value) for name, value in instance.pins.items() if name != pin}
            wire = f"w{len(lines)}"
            lines.append(f"  wire {wire} = {expression(function, inputs)};")
            gates += 1
            local[net] = wire
            return wire

        output = visit(self.endpoint_net(key))
        return lines, output, gates


def expression(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{expression(tree[1], inputs)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], inputs)} {operator} {expression(tree[2], inputs)})"


def main():
    resynth_path, patched_path, flops_path, report_path, work_dir = sys.argv[1:6]
    endpoints = []
    for argument in sys.argv[6:]:
        if argument.startswith("@"):
            listed = [match.group(2).replace("\\", "") for match in
                      re.finditer(r"^(added|changed) (\S+): ", Path(argument[1:]).read_text(), re.M)]
            if not listed:
                sys.exit(f"prove: {argument[1:]} names no added or changed endpoint")
            endpoints += listed
        else:
            endpoints.append(argument)
    work = Path(work_dir)
    work.mkdir(parents=True, exist_ok=True)
    library = Library(kit_libraries(LIB_DIR) + [LIB_DIR / f"{macro}.lib" for macro in MACROS])

    # Spare flops take the names of the registers that they hold
    renamed = {}
    for line in Path(flops_path).read_text().splitlines():
        if line.strip():
            register, instance = line.split()
            renamed[instance] = register
    resynth = Cones(resynth_path, library, {})
    patched = Cones(patched_path, library, renamed)

    lines = [f"# New cones of {patched_path} against {resynth_path}, proved by Yosys SAT"]
    failed = 0
    for index, key in enumerate(endpoints):
        symbols = {}
        old_lines, old_output, old_gates = resynth.verilog(key, symbols)
        new_lines, new_output, new_gates = patched.verilog(key, symbols)
        ports = sorted(symbols.values(), key=lambda name: int(name[1:]))
        verilog = work / f"cone_{index}.v"
        text = []
        for module, body, output in (("resynth", old_lines, old_output), ("patched", new_lines, new_output)):
            text.append(f"module {module} ({', '.join(ports + ['out'])});")
            text.append(f"  input {', '.join(ports)};" if ports else "")
            text.append("  output out;")
            text += body
            text.append(f"  assign out = {output};")
            text.append("endmodule")
        verilog.write_text("\n".join(text) + "\n")
        script = work / f"cone_{index}.ys"
        script.write_text(
            f"read_verilog {verilog}\n"
            "miter -equiv -flatten -make_assert resynth patched miter\n"
            "hierarchy -top miter\n"
            "sat -verify -prove-asserts -show-inputs miter\n"
        )
        log = work / f"cone_{index}.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        proved = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS" in log.read_text()
        failed += not proved
        names = ", ".join(sorted(symbols, key=lambda name: int(symbols[name][1:])))
        lines.append(f"{'PROVED' if proved else 'FAILED'} {key}: resynthesized cone of {old_gates} gates, "
                     f"new cone of {new_gates} gates, over {len(symbols)} sources ({names})")

    lines.append(f"{len(endpoints) - failed} of {len(endpoints)} cones proved equal")
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed or not endpoints else 0)


if __name__ == "__main__":
    main()
