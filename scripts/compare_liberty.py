"""Pin-by-pin and arc-by-arc comparison of two Liberty timing models of one block."""

import argparse
import re
import sys
from dataclasses import dataclass, field

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")

# Index variables by unit, as lu_table_template names them
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition",
                  "input_transition_time"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance", "related_out_total_output_net_capacitance",
                         "equal_or_opposite_output_net_capacitance"}

TIME_SCALES = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALES = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


class LibertyError(Exception):
    pass


@dataclass
class Group:
    name: str
    arguments: list
    line: int
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


@dataclass
class Table:
    values: list
    shape: tuple
    indices: list
    variables: list
    line: int


@dataclass
class Model:
    path: str
    time_scale: float = 1.0
    capacitance_scale: float = 1.0
    notes: list = field(default_factory=list)
    cells: dict = field(default_factory=dict)
    unparsed: list = field(default_factory=list)


# Lexer

TOKEN = re.compile(r"""
    (?P<space>[ \t\f\r]+)
  | (?P<continuation>\\[ \t\r]*\n)
  | (?P<block>/\*.*?\*/)
  | (?P<open_block>/\*)
  | (?P<line_comment>//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\\r?\n|\\.)*")
  | (?P<open_string>")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\/]|/(?![*/])|\\(?![ \t\r]*\n))+)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        lexeme = match.group()
        if kind == "open_block":
            raise LibertyError(f"line {line}: comment is never closed")
        if kind == "open_string":
            raise LibertyError(f"line {line}: quoted string is never closed")
        if kind == "newline":
            tokens.append(("newline", "\n", line))
        elif kind == "string":
            value = re.sub(r"\\\r?\n", "", lexeme[1:-1])
            tokens.append(("string", value, line))
        elif kind in ("punctuation", "word"):
            tokens.append((lexeme if kind == "punctuation" else "word", lexeme, line))
        line += lexeme.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


# Parser

class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def skip_separators(self):
        while self.peek()[0] in ("newline", ";"):
            self.position += 1

    def statements(self, parent, closing):
        while True:
            self.skip_separators()
            kind, text, line = self.peek()
            if kind == closing:
                self.position += 1
                return
            if kind == "end":
                raise LibertyError(f"line {line}: file ends inside group {parent.name} opened at line {parent.line}")
            if kind != "word":
                raise LibertyError(f"line {line}: expected an attribute or group name, found {text!r}")
            self.statement(parent)

    def statement(self, parent):
        _, name, line = self.take()
        kind, text, where = self.take()
        if kind == ":":
            parent.attributes[name] = self.simple_value(name, line)
            return
        if kind != "(":
            raise LibertyError(f"line {where}: expected ':' or '(' after {name}, found {text!r}")
        arguments = self.arguments(name, line)
        kind, text, where = self.peek()
        if kind == "{":
            self.position += 1
            group = Group(name, arguments, line)
            self.statements(group, "}")
            parent.groups.append(group)
        elif kind in (";", "newline", "}", "end"):
            parent.complex.setdefault(name, []).append((arguments, line))
        else:
            raise LibertyError(f"line {where}: unexpected {text!r} after {name}(...)")

    # The semicolon after a simple attribute is optional, because
    # write_timing_model leaves it off the cell's area.
    def simple_value(self, name, line):
        parts = []
        while self.peek()[0] not in (";", "newline", "}", "end"):
            kind, text, where = self.take()
            if kind not in ("word", "string"):
                raise LibertyError(f"line {where}: unexpected {text!r} in the value of {name}")
            parts.append(text)
        if not parts:
            raise LibertyError(f"line {line}: attribute {name} has no value")
        return " ".join(parts)

    def arguments(self, name, line):
        arguments = []
        current = []
        while True:
            kind, text, where = self.take()
            if kind == ")":
                if current or arguments:
                    arguments.append(" ".join(current))
                return arguments
            if kind == ",":
                arguments.append(" ".join(current))
                current = []
            elif kind in ("word", "string"):
                current.append(text)
            elif kind == "end":
                raise LibertyError(f"line {line}: file ends inside the arguments of {name}")
            elif kind != "newline":
                raise LibertyError(f"line {where}: unexpected {text!r} in the arguments of {name}")


def parse(text):
    root = Group("file", [], 0)
    parser = Parser(text)
    parser.statements(root, "end")
    libraries = [group for group in root.groups if group.name == "library"]
    if not libraries:
        raise LibertyError("no library group")
    if root.attributes or root.complex or len(root.groups) != len(libraries):
        raise LibertyError("statements outside the library group")
    return libraries


# Units

def time_scale(library, notes):
    unit = library.attributes.get("time_unit")
    if unit is None:
        notes.append("no time_unit, so the Liberty default of 1ns is taken")
        return TIME_SCALES["ns"]
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", unit)
    if not match or match.group(2).lower() not in TIME_SCALES:
        raise LibertyError(f"time_unit {unit!r} is not understood")
    return float(match.group(1)) * TIME_SCALES[match.group(2).lower()]


def capacitance_scale(library, notes):
    entries = library.complex.get("capacitive_load_unit")
    if not entries:
        notes.append("no capacitive_load_unit, so capacitances are compared as written")
        return 1.0
    arguments, line = entries[-1]
    if len(arguments) != 2 or arguments[1].strip().lower() not in CAPACITANCE_SCALES:
        raise LibertyError(f"line {line}: capacitive_load_unit {arguments} is not understood")
    return to_float(arguments[0], line) * CAPACITANCE_SCALES[arguments[1].strip().lower()]


def to_float(text, line):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"line {line}: {text!r} is not a number") from None


def numbers(text, line):
    return [to_float(item, line) for item in re.split(r"[\s,]+", text.strip()) if item]


# Tables

def read_templates(library):
    templates = {}
    for group in library.groups:
        if group.name != "lu_table_template":
            continue
        if len(group.arguments) != 1:
            raise LibertyError(f"line {group.line}: lu_table_template needs one name")
        variables = {}
        indices = {}
        for number in (1, 2, 3):
            if f"variable_{number}" in group.attributes:
                variables[number] = group.attributes[f"variable_{number}"].strip()
            if f"index_{number}" in group.complex:
                arguments, line = group.complex[f"index_{number}"][-1]
                indices[number] = numbers(",".join(arguments), line)
        templates[group.arguments[0]] = (variables, indices)
    return templates


def index_scale(variable, model):
    if variable in TIME_VARIABLES:
        return model.time_scale
    if variable in CAPACITANCE_VARIABLES:
        return model.capacitance_scale
    return 1.0


def read_table(group, templates, model):
    template = group.arguments[0] if group.arguments else "scalar"
    if template == "scalar":
        variables, template_indices = {}, {}
    elif template in templates:
        variables, template_indices = templates[template]
    else:
        raise LibertyError(f"line {group.line}: {group.name} uses template {template}, which is not defined")

    indices = []
    names = []
    for number in (1, 2, 3):
        if f"index_{number}" in group.complex:
            arguments, line = group.complex[f"index_{number}"][-1]
            index = numbers(",".join(arguments), line)
        elif number in template_indices:
            index = template_indices[number]
        else:
            break
        variable = variables.get(number, f"index_{number}")
        scale = index_scale(variable, model)
        indices.append([value * scale for value in index])
        names.append(variable)

    if "values" not in group.complex:
        raise LibertyError(f"line {group.line}: {group.name} has no values")
    rows, line = group.complex["values"][-1]
    rows = [numbers(row, line) for row in rows]
    if not indices:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise LibertyError(f"line {line}: {group.name} has no index but {sum(map(len, rows))} values")
        shape = ()
    elif len(indices) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != len(indices[0]):
            raise LibertyError(f"line {line}: {group.name} has {len(flat)} values for an index of "
                               f"{len(indices[0])}")
        rows = [flat]
        shape = (len(indices[0]),)
    else:
        # Rows run over the last index, one row for each point of the others
        width = len(indices[-1])
        count = 1
        for index in indices[:-1]:
            count *= len(index)
        lengths = [len(row) for row in rows]
        if len(rows) != count or any(length != width for length in lengths):
            raise LibertyError(f"line {line}: {group.name} has rows of {lengths} values where the index "
                               f"sizes {[len(index) for index in indices]} need {count} rows of {width}")
        shape = tuple(len(index) for index in indices)
    values = [value * model.time_scale for row in rows for value in row]
    return Table(values, shape, indices, names, group.line)


# Model

def read_model(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read it: {error}") from None

    model = Model(path)
    libraries = parse(text)
    if len(libraries) > 1:
        raise LibertyError(f"{len(libraries)} library groups, where one is expected")
    library = libraries[0]
    model.time_scale = time_scale(library, model.notes)
    model.capacitance_scale = capacitance_scale(library, model.notes)
    templates = read_templates(library)

    for group in library.groups:
        if group.name in ("lu_table_template", "type"):
            continue
        if group.name != "cell":
            model.unparsed.append(f"{group.name}({', '.join(group.arguments)}) at line {group.line} in library")
            continue
        if len(group.arguments) != 1:
            raise LibertyError(f"line {group.line}: cell needs one name")
        cell = group.arguments[0]
        if cell in model.cells:
            raise LibertyError(f"line {group.line}: cell {cell} is defined twice")
        model.cells[cell] = read_cell(group, templates, model)
    if not model.cells:
        raise LibertyError("no cell group")
    return model


def read_cell(cell, templates, model):
    pins = {}
    arcs = {}
    for group in cell.groups:
        if group.name == "pin":
            read_pin(group, templates, model, pins, arcs, cell.arguments[0])
        elif group.name == "bus":
            read_pin(group, templates, model, pins, arcs, cell.arguments[0])
            for member in group.groups:
                if member.name == "pin":
                    read_pin(member, templates, model, pins, arcs, cell.arguments[0])
        else:
            model.unparsed.append(f"{group.name}({', '.join(group.arguments)}) at line {group.line} "
                                  f"in cell {cell.arguments[0]}")
    return pins, arcs


def read_pin(group, templates, model, pins, arcs, cell):
    if not group.arguments:
        raise LibertyError(f"line {group.line}: {group.name} has no name")
    capacitance = None
    if "capacitance" in group.attributes:
        capacitance = to_float(group.attributes["capacitance"], group.line) * model.capacitance_scale
    direction = group.attributes.get("direction", "").strip()

    for name in group.arguments:
        if name in pins:
            raise LibertyError(f"line {group.line}: pin {name} is defined twice in cell {cell}")
        pins[name] = (group.name, direction, capacitance, group.line)
        for timing in group.groups:
            if timing.name == "timing":
                read_timing(timing, name, templates, model, arcs)
            elif not (group.name == "bus" and timing.name == "pin"):
                model.unparsed.append(f"{timing.name}({', '.join(timing.arguments)}) at line {timing.line} "
                                      f"in {group.name} {name}")


def read_timing(group, pin, templates, model, arcs):
    attributes = group.attributes
    related = attributes.get("related_pin", attributes.get("related_bus_pins", ""))
    key = (
        pin,
        " ".join(related.split()),
        attributes.get("timing_type", "combinational").strip(),
        attributes.get("timing_sense", "").strip(),
        " ".join(attributes.get("when", "").split()),
    )

    # A repeated key keeps its place by a count, so neither group is lost
    occurrence = 1
    while key + (occurrence,) in arcs:
        occurrence += 1
    if occurrence > 1:
        model.notes.append(f"timing group at line {group.line} repeats the key of an earlier one "
                           f"({describe(key)}), and is compared as occurrence {occurrence}")

    tables = {}
    for table in group.groups:
        if table.name in TABLES:
            if table.name in tables:
                raise LibertyError(f"line {table.line}: {table.name} appears twice in one timing group")
            tables[table.name] = read_table(table, templates, model)
            for inner in table.groups:
                model.unparsed.append(f"{inner.name}({', '.join(inner.arguments)}) at line {inner.line} "
                                      f"in {table.name} of {describe(key)}")
        else:
            model.unparsed.append(f"{table.name}({', '.join(table.arguments)}) at line {table.line} "
                                  f"in timing of {describe(key)}")
    arcs[key + (occurrence,)] = (tables, group.line)


# Comparison

def describe(key):
    pin, related, timing_type, sense, when = key[:5]
    text = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if len(key) > 5 and key[5] > 1:
        text += f" (occurrence {key[5]})"
    return text


def point(table, flat):
    if not table.shape:
        return "scalar"
    position = []
    for size in reversed(table.shape):
        position.append(flat % size)
        flat //= size
    position.reverse()
    return ", ".join(f"{name}={index[offset]:g}{unit(name)}" for name, index, offset
                     in zip(table.variables, table.indices, position))


def unit(variable):
    if variable in TIME_VARIABLES:
        return " ps"
    if variable in CAPACITANCE_VARIABLES:
        return " fF"
    return ""


def same_index(old, new):
    return len(old) == len(new) and all(abs(a - b) <= 1e-9 * max(1.0, abs(a), abs(b)) for a, b in zip(old, new))


def compare_arc(old, new):
    """Largest difference of one arc, with any table or index that differs in shape."""
    largest = None
    problems = []
    for name in TABLES:
        if name not in old and name not in new:
            continue
        if name not in new:
            problems.append(f"{name} only in OLD")
            continue
        if name not in old:
            problems.append(f"{name} only in NEW")
            continue
        before = old[name]
        after = new[name]
        if before.shape != after.shape:
            problems.append(f"{name} table size {before.shape or 'scalar'} -> {after.shape or 'scalar'}")
            continue
        moved = [number + 1 for number, (a, b) in enumerate(zip(before.indices, after.indices))
                 if not same_index(a, b)]
        if moved:
            problems.append(f"{name} index_{', index_'.join(map(str, moved))} differs")
            continue
        for flat, (a, b) in enumerate(zip(before.values, after.values)):
            if largest is None or abs(b - a) > abs(largest[0]):
                largest = (b - a, name, point(before, flat), a, b)
    return largest, problems


def natural(key):
    """Sort key that puts bus bit 2 before bit 10."""
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", str(item))] for item in key]


def pair_cells(old, new):
    if len(old.cells) == 1 and len(new.cells) == 1:
        (old_name, old_cell), = old.cells.items()
        (new_name, new_cell), = new.cells.items()
        notes = [] if old_name == new_name else [f"cell {old_name} in OLD is compared with cell {new_name} in NEW"]
        return [("", old_cell, new_cell)], notes
    pairs = []
    notes = []
    for name in sorted(set(old.cells) | set(new.cells)):
        empty = ({}, {})
        pairs.append((f"{name}/", old.cells.get(name, empty), new.cells.get(name, empty)))
        if name not in old.cells or name not in new.cells:
            notes.append(f"cell {name} only in {'NEW' if name not in old.cells else 'OLD'}")
    return pairs, notes


def compare(old, new, tolerance_ps, tolerance_ff):
    result = {
        "pin_rows": [], "arc_rows": [], "notes": [],
        "pins": 0, "pins_differ": 0, "pins_old": 0, "pins_new": 0,
        "arcs": 0, "arcs_differ": 0, "arcs_old": 0, "arcs_new": 0,
        "largest": None,
    }
    pairs, result["notes"] = pair_cells(old, new)
    for prefix, (old_pins, old_arcs), (new_pins, new_arcs) in pairs:

        # Pins
        for name in sorted(set(old_pins) | set(new_pins), key=lambda name: natural([name])):
            label = prefix + name
            if name not in new_pins:
                result["pins_old"] += 1
                result["pin_rows"].append((label, "only in OLD", old_pins[name], None))
                continue
            if name not in old_pins:
                result["pins_new"] += 1
                result["pin_rows"].append((label, "only in NEW", None, new_pins[name]))
                continue
            result["pins"] += 1
            before = old_pins[name]
            after = new_pins[name]
            changed = before[1] != after[1] or (before[2] is None) != (after[2] is None)
            if before[2] is not None and after[2] is not None and abs(after[2] - before[2]) > tolerance_ff:
                changed = True
            if changed:
                result["pins_differ"] += 1
                result["pin_rows"].append((label, "differs", before, after))

        # Arcs
        for key in sorted(set(old_arcs) | set(new_arcs), key=natural):
            shown = (prefix + key[0],) + key[1:]
            if key not in new_arcs:
                result["arcs_old"] += 1
                result["arc_rows"].append((shown, "only in OLD", None, []))
                continue
            if key not in old_arcs:
                result["arcs_new"] += 1
                result["arc_rows"].append((shown, "only in NEW", None, []))
                continue
            result["arcs"] += 1
            largest, problems = compare_arc(old_arcs[key][0], new_arcs[key][0])
            if largest is not None and (result["largest"] is None or abs(largest[0]) > abs(result["largest"][1][0])):
                result["largest"] = (shown, largest)
            if problems or (largest is not None and abs(largest[0]) > tolerance_ps):
                result["arcs_differ"] += 1
                result["arc_rows"].append((shown, "differs", largest, problems))
    return result


# Reports

def pin_text(pin):
    kind, direction, capacitance, _ = pin
    capacitance = "no capacitance" if capacitance is None else f"{capacitance:.4f} fF"
    return f"{kind} {direction or '(no direction)'} {capacitance}"


def largest_text(largest):
    difference, table, where, before, after = largest
    return f"{table} {difference:+.5f} ps at {where} ({before:.5f} -> {after:.5f})"


def print_lines(result, old, new, tolerance_ps):
    print(f"OLD {old.path}")
    print(f"NEW {new.path}")
    for label, model in (("OLD", old), ("NEW", new)):
        for note in model.notes:
            print(f"note {label}: {note}")
        for group in model.unparsed:
            print(f"unparsed {label}: {group}")
    for note in result["notes"]:
        print(f"note: {note}")

    for name, state, before, after in result["pin_rows"]:
        if state == "only in OLD":
            print(f"pin {name}: only in OLD ({pin_text(before)})")
        elif state == "only in NEW":
            print(f"pin {name}: only in NEW ({pin_text(after)})")
        else:
            print(f"pin {name}: {pin_text(before)} -> {pin_text(after)}")

    for key, state, largest, problems in result["arc_rows"]:
        if state != "differs":
            print(f"arc {describe(key)}: {state}")
            continue
        parts = problems + ([largest_text(largest)] if largest else [])
        print(f"arc {describe(key)}: {'; '.join(parts)}")

    unparsed = len(old.unparsed) + len(new.unparsed)
    summary = (f"summary: {result['pins']} pins in both, {result['pins_differ']} differ, "
               f"{result['pins_old']} only in OLD, {result['pins_new']} only in NEW; "
               f"{result['arcs']} arcs in both, {result['arcs_differ']} differ by more than {tolerance_ps:g} ps, "
               f"{result['arcs_old']} only in OLD, {result['arcs_new']} only in NEW; "
               f"{unparsed} unparsed groups; ")
    if result["largest"] is None:
        summary += "no table compared"
    else:
        key, largest = result["largest"]
        summary += f"largest difference {largest[0]:+.5f} ps, {describe(key)} {largest_text(largest)}"
    print(summary)


def table_rows(result):
    rows = []
    for key, state, largest, problems in result["arc_rows"]:
        pin, related, timing_type = key[:3]
        if state != "differs":
            rows.append((pin, related or "-", timing_type, "-", state))
        elif largest is not None and not problems:
            rows.append((pin, related or "-", timing_type, largest[1], f"{largest[0]:+.3f}"))
        else:
            text = "; ".join(problems + ([f"{largest[1]} {largest[0]:+.3f}"] if largest else []))
            rows.append((pin, related or "-", timing_type, "-", text))
    return rows


def bus_rows(result):
    """Differing arcs grouped by port bus, related pin and timing type, with
    the smallest and largest signed difference of each group."""
    groups = {}
    order = []
    for key, state, largest, problems in result["arc_rows"]:
        pin, related, timing_type = key[:3]
        bus = re.sub(r"\[[0-9]+\]$", "", pin)
        group = (bus, related or "-", timing_type)
        if group not in groups:
            groups[group] = {"count": 0, "low": None, "high": None, "other": 0}
            order.append(group)
        entry = groups[group]
        entry["count"] += 1
        if state != "differs" or problems or largest is None:
            entry["other"] += 1
            continue
        entry["low"] = largest[0] if entry["low"] is None else min(entry["low"], largest[0])
        entry["high"] = largest[0] if entry["high"] is None else max(entry["high"], largest[0])
    rows = []
    for group in order:
        entry = groups[group]
        if entry["low"] is None:
            spread = "-"
        else:
            spread = f"{entry['low']:+.1f} to {entry['high']:+.1f}"
        other = f"{entry['other']} not tables" if entry["other"] else ""
        rows.append(group + (str(entry["count"]), spread, other or "-"))
    return rows


def bus_pin_rows(result):
    """Differing pins grouped by port bus, with the range of their capacitance change."""
    groups = {}
    order = []
    for name, state, before, after in result["pin_rows"]:
        bus = re.sub(r"\[[0-9]+\]$", "", name)
        if bus not in groups:
            groups[bus] = {"count": 0, "changes": [], "other": 0}
            order.append(bus)
        entry = groups[bus]
        entry["count"] += 1
        if state != "differs" or before[1] != after[1] or before[2] is None or after[2] is None:
            entry["other"] += 1
        else:
            entry["changes"].append(after[2] - before[2])
    rows = []
    for bus in order:
        entry = groups[bus]
        changes = entry["changes"]
        spread = f"{min(changes):+.4f} to {max(changes):+.4f}" if changes else "-"
        other = f"{entry['other']} in direction or presence" if entry["other"] else "-"
        rows.append((bus, str(entry["count"]), spread, other))
    return rows


def pin_table_rows(result):
    rows = []
    for name, state, before, after in result["pin_rows"]:
        columns = [name]
        for pin in (before, after):
            if pin is None:
                columns += ["-", "-"]
            else:
                columns += [pin[1] or "-", "-" if pin[2] is None else f"{pin[2]:.4f}"]
        rows.append(tuple(columns))
    return rows


def print_grid(header, rows, style):
    if style == "markdown":
        print("| " + " | ".join(header) + " |")
        print("|" + "|".join("---" for _ in header) + "|")
        for row in rows:
            print("| " + " | ".join((f"`{row[0]}`",) + row[1:]) + " |")
        return

    cells = [header] + [(f"``{row[0]}``",) + row[1:] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


def print_table(result, style, by_bus=False):
    rows = bus_rows(result) if by_bus else table_rows(result)
    if rows and by_bus:
        print_grid(("Port", "Related pin", "Timing type", "Arcs that differ", "Largest differences (ps)",
                    "Other"), rows, style)
    elif rows:
        print_grid(("Pin", "Related pin", "Timing type", "Table", "Largest difference (ps)"), rows, style)
    else:
        print("No arc differs.")

    if by_bus:
        pins = bus_pin_rows(result)
        if pins:
            print()
            print_grid(("Port", "Pins that differ", "Capacitance change (fF)", "Other"), pins, style)
        return
    pins = pin_table_rows(result)
    if pins:
        print()
        print_grid(("Pin", "Old direction", "Old capacitance (fF)", "New direction", "New capacitance (fF)"),
                   pins, style)


def main():
    parser = argparse.ArgumentParser(
        description="Compare two Liberty timing models of one block, pin by pin and arc by arc.")
    parser.add_argument("old", metavar="OLD.lib")
    parser.add_argument("new", metavar="NEW.lib")
    parser.add_argument("--tolerance-ps", type=float, default=0.5,
                        help="report an arc whose tables differ by more than this (default 0.5)")
    parser.add_argument("--tolerance-ff", type=float, default=0.0,
                        help="report a pin whose capacitance differs by more than this (default 0, any change)")
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--markdown", action="store_const", const="markdown", dest="style",
                       help="print a Markdown table of the differing arcs")
    style.add_argument("--rst", action="store_const", const="rst", dest="style",
                       help="print a reStructuredText table of the differing arcs")
    parser.add_argument("--by-bus", action="store_true",
                        help="in a table, one row for each bus, related pin and timing type, with the range "
                             "of the arcs' largest differences")
    arguments = parser.parse_args()
    if arguments.by_bus and not arguments.style:
        parser.error("--by-bus needs --markdown or --rst")

    models = []
    for path in (arguments.old, arguments.new):
        try:
            models.append(read_model(path))
        except LibertyError as error:
            print(f"error: {path}: {error}", file=sys.stderr)
            return 2
    old, new = models

    result = compare(old, new, arguments.tolerance_ps, arguments.tolerance_ff)
    if arguments.style:
        # Notes and unparsed groups go to stderr, so the table can be pasted as printed
        for label, model in (("OLD", old), ("NEW", new)):
            for note in model.notes:
                print(f"note {label}: {note}", file=sys.stderr)
            for group in model.unparsed:
                print(f"unparsed {label}: {group}", file=sys.stderr)
        print_table(result, arguments.style, arguments.by_bus)
    else:
        print_lines(result, old, new, arguments.tolerance_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
