# Wiring of every net that a metal-only ECO leaves alone, against the start

import hashlib
import os
import re
import shutil
import tempfile
from collections import Counter
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUILD_DIR = Path(os.environ.get("BUILD_DIR", ROOT / "build" / "flow")).resolve()
SHOWN = 5
scratch = None


def fail(message):
    print(f"FAIL unchanged_wiring: {message}", flush=True)
    if scratch is not None:
        shutil.rmtree(scratch, ignore_errors=True)
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


# Databases
# Each one is written as DEF by odb's own writer, so both sides are read
# from the same text form, whatever the encoding of their wires. A file
# that odb cannot read aborts the process, so each is read in a child.
def write_def(odb_path, def_path):
    child = os.fork()
    if child == 0:
        database = odb.dbDatabase.create()
        odb.read_db(database, str(odb_path))
        chip = database.getChip()
        written = chip is not None and chip.getBlock() is not None and odb.write_def(chip.getBlock(), str(def_path)) == 1
        os._exit(0 if written else 1)
    return child


def wait_for(children, odb_paths):
    statuses = [os.waitpid(child, 0)[1] for child in children]
    for status, odb_path in zip(statuses, odb_paths):
        if status != 0:
            fail(f"cannot read the wiring of {odb_path} (wait status {status})")


# Nets
# Every net's statement from NETS and SPECIALNETS, by name
def read_statements(def_path):
    statements = {}
    section = None
    lines = []
    with open(def_path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(lines)
                lines = []
                name = plain(text.split()[1])
                statements.setdefault(name, []).append((section, text))
    if not statements:
        fail(f"no nets in the DEF of {def_path.stem}")
    return statements


ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def expand(point, last):
    values = []
    for index, value in enumerate(point):
        if value == "*":
            values.append(last[index] if last and index < len(last) else "*")
        else:
            values.append(value)
    return tuple(values)


# One shape a token: a segment between two points with their extensions,
# a via at a point, a patch, each with its layer and the statement's width
# and options. Paths are cut into single segments, so the way that the
# wiring is split into paths does not count, and neither does its status
# (ROUTED or FIXED), which is no shape.
def net_shapes(statements):
    pins = []
    shapes = []
    options = []
    for section, text in statements:
        kind = "special" if section == "SPECIALNETS" else "wire"
        tokens = text.rstrip(";").split()
        index = 2
        wiring = False
        started = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+" or token == "NEW":
                started = True
                keyword = tokens[index + 1]
                if token == "NEW" or keyword in ROUTING:
                    index += 1 if token == "NEW" else 2
                    layer = tokens[index]
                    index += 1
                    attributes = ""
                    if kind == "special" and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                        attributes = f" {tokens[index]}"
                        index += 1
                    last = None
                    wiring = True
                elif wiring and keyword in ("SHAPE", "STYLE", "MASK"):
                    attributes += f" {keyword} {tokens[index + 2]}"
                    index += 3
                else:
                    end = index + 1
                    while end < len(tokens) and tokens[end] not in ("+", "NEW"):
                        end += 1
                    words = " ".join(tokens[index + 1:end])
                    if keyword in ("RECT", "POLYGON", "VIA"):
                        shapes.append(f"{kind} {words}")
                    else:
                        options.append(f"{kind} {words}")
                    wiring = False
                    index = end
            elif not started:
                if token == "(":
                    end = tokens.index(")", index)
                    pins.append(" ".join(tokens[index + 1:end]))
                    index = end + 1
                else:
                    options.append(f"{kind} {token}")
                    index += 1
            elif not wiring:
                options.append(f"{kind} {token}")
                index += 1
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if token == "TAPER":
                    attributes += " TAPER"
                    index += 1
                else:
                    attributes += f" {token} {tokens[index + 1]}"
                    index += 2
            elif token == "(":
                end = tokens.index(")", index)
                point = expand(tokens[index + 1:end], last)
                if last is not None:
                    ends = sorted([" ".join(last), " ".join(point)])
                    shapes.append(f"{kind} {layer}{attributes} ( {ends[0]} ) ( {ends[1]} )")
                last = point
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                point = expand(tokens[index + 2:end], last)
                shapes.append(f"{kind} {layer} virtual ( {' '.join(last or ())} ) ( {' '.join(point)} )")
                last = point
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                x, y = int(last[0]), int(last[1])
                left, bottom, right, top = (int(value) for value in tokens[index + 2:end])
                shapes.append(f"{kind} {layer}{attributes} rect {x + left} {y + bottom} {x + right} {y + top}")
                index = end + 1
            else:
                shapes.append(f"{kind} {token}{attributes} at {' '.join((last or ())[:2])}")
                index += 1
    return sorted(set(pins)), sorted(options), sorted(shapes)


def digest(statements):
    pins, options, shapes = net_shapes(statements)
    text = "\n".join(pins + ["|"] + options + ["|"] + shapes)
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


def is_clock(statements):
    return any(re.search(r"\+ USE CLOCK\b", text) for section, text in statements)


def difference(start, final):
    start_pins, start_options, start_shapes = net_shapes(start)
    final_pins, final_options, final_shapes = net_shapes(final)
    parts = []
    if start_pins != final_pins:
        lost = sorted(set(start_pins) - set(final_pins))
        gained = sorted(set(final_pins) - set(start_pins))
        parts.append(f"connections, {len(lost)} pins lost {lost[:2]}, {len(gained)} gained {gained[:2]}")
    if start_options != final_options:
        lost = sorted((Counter(start_options) - Counter(final_options)).elements())
        gained = sorted((Counter(final_options) - Counter(start_options)).elements())
        parts.append(f"net options, lost {lost[:2]}, gained {gained[:2]}")
    if start_shapes != final_shapes:
        lost = sorted((Counter(start_shapes) - Counter(final_shapes)).elements())
        gained = sorted((Counter(final_shapes) - Counter(start_shapes)).elements())
        what = "special wiring" if any(shape.startswith("special") for shape in lost + gained) else "wiring"
        parts.append(f"{what}, {len(lost)} shapes lost {lost[:2]}, {len(gained)} gained {gained[:2]}")
    return "; ".join(parts)


def main():
    start_path = Path(os.environ.get("WIRING_START", BUILD_DIR / "6_final.odb"))
    if "WIRING_ODB" not in os.environ:
        fail("WIRING_ODB names no database to compare")
    final_path = Path(os.environ["WIRING_ODB"])
    if "WIRING_CHANGED" not in os.environ:
        fail("WIRING_CHANGED names no list of changed nets")
    changed_path = Path(os.environ["WIRING_CHANGED"])
    report_path = Path(os.environ.get("WIRING_REPORT", BUILD_DIR / "reports" / "unchanged_wiring.txt"))

    if not changed_path.is_file():
        fail(f"no list of changed nets {changed_path}")
    changed = set()
    for line in changed_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            changed.add(plain(line.strip()))

    global scratch
    for odb_path in (start_path, final_path):
        if not odb_path.is_file():
            fail(f"no database {odb_path}")
    scratch = Path(tempfile.mkdtemp(prefix="unchanged_wiring_"))
    children = [write_def(start_path, scratch / "start.def"), write_def(final_path, scratch / "final.def")]
    wait_for(children, [start_path, final_path])
    start = read_statements(scratch / "start.def")
    final = read_statements(scratch / "final.def")
    shutil.rmtree(scratch)
    scratch = None

    unknown = sorted(name for name in changed if name not in start and name not in final)
    start_only = sorted(set(start) - set(final))
    final_only = sorted(set(final) - set(start))
    compared = sorted(set(start) & set(final) - changed)
    clocks = [name for name in compared if is_clock(start[name])]
    differing = [name for name in compared if digest(start[name]) != digest(final[name])]
    differing.sort(key=lambda name: (not is_clock(start[name]), name))
    differing_clocks = [name for name in differing if is_clock(start[name])]

    # Report
    lines = [f"Wiring of {final_path} against the start {start_path}", ""]
    lines.append(f"{len(start)} nets in the start, {len(final)} in the ECO")
    lines.append(f"{len(changed)} nets listed as changed in {changed_path}")
    lines.append(f"{len(start_only)} nets only in the start, taken as changed: {' '.join(start_only[:20])}")
    lines.append(f"{len(final_only)} nets only in the ECO, taken as changed: {' '.join(final_only[:20])}")
    lines.append(f"{len(compared)} nets compared, {len(clocks)} of them clock nets")
    lines.append(f"{len(differing)} nets differ, {len(differing_clocks)} of them clock nets")
    for name in differing[:SHOWN]:
        kind = "clock net" if is_clock(start[name]) else "net"
        lines.append(f"  {kind} {name}: {difference(start[name], final[name])}")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if unknown:
        fail(f"{len(unknown)} listed changed nets are in neither database: {' '.join(unknown[:SHOWN])}")
    if not compared or not clocks:
        fail(f"{len(compared)} nets compared, {len(clocks)} of them clock nets")
    if differing:
        shown = ", ".join(f"{name} ({difference(start[name], final[name]).split(',')[0]})" for name in differing[:SHOWN])
        fail(f"{len(differing)} of {len(compared)} nets differ, {len(differing_clocks)} of {len(clocks)} clock nets; {shown}")
    print(f"PASS unchanged_wiring: {len(compared)} nets compared, {len(clocks)} of them clock nets, none differs; "
          f"{len(changed)} listed and {len(start_only) + len(final_only)} in one database only left out")


if __name__ == "__main__":
    main()
