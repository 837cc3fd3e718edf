"""Power of the spare cells at the workload, from sign-off's power run.

python3 scripts/spare_power.py [SIGNOFF_DIR]

SIGNOFF_DIR is sign-off's folder for rrm (default build/signoff/rrm). Its
power/instances.tsv gives each instance's internal, switching and leakage
power over the bench's busy window, and report.json the standard cells'
power (std_cell_power_2_0_mw). The spare cells are the instances named
spare_*. Their clock pins' share is in their internal power; the clock
buffers that drive them are counted with the clock tree, not here.

Release 2.0's bars: at most 0.3 mW for the spares and at most 32.6 mW for
the rest of the standard cells, release 1.2's bar for its logic.
"""

import csv
import json
import sys
from pathlib import Path

SPARE_LIMIT_MW = 0.3
LOGIC_LIMIT_MW = 32.6
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"FAIL spare_power: {message}")
    sys.exit(1)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/rrm")
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"no {path}")

    figures = json.loads(report.read_text()).get("figures", {})
    std_cell_mw = figures.get("std_cell_power_2_0_mw")
    if not isinstance(std_cell_mw, (int, float)):
        fail(f"{report} has no figure std_cell_power_2_0_mw")

    spare = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    kinds = {}
    with table.open() as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{table} starts with {header}, not {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{table} line {number} has {len(row)} fields")
            if not row[0].startswith("spare_"):
                continue
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{table} line {number} is not numeric: {row}")
            for key, value in zip(COLUMNS[2:], values):
                spare[key] += value
            kinds[row[1]] = kinds.get(row[1], 0) + 1

    count = sum(kinds.values())
    if count == 0:
        fail(f"{table} holds no spare cell")
    spare_mw = 1e3 * spare["total_w"]
    logic_mw = std_cell_mw - spare_mw

    print(f"Power of the spare cells over the busy window, from {table}")
    print()
    print(f"{'cell':28} {'count':>6}")
    for cell in sorted(kinds):
        print(f"{cell:28} {kinds[cell]:6d}")
    print()
    print(f"{'spare cells':28} {count:6d}")
    for key in ("internal_w", "switching_w", "leakage_w"):
        print(f"  {key[:-2] + ' power':26} {1e3 * spare[key]:10.4f} mW")
    print(f"  {'total':26} {spare_mw:10.4f} mW (at most {SPARE_LIMIT_MW})")
    print(f"{'standard cells':28} {std_cell_mw:10.4f} mW")
    print(f"{'standard cells, no spares':28} {logic_mw:10.4f} mW (at most {LOGIC_LIMIT_MW})")

    if spare_mw > SPARE_LIMIT_MW:
        fail(f"{count} spare cells draw {spare_mw:.4f} mW (at most {SPARE_LIMIT_MW})")
    if logic_mw > LOGIC_LIMIT_MW:
        fail(f"the standard cells without the spares draw {logic_mw:.4f} mW (at most {LOGIC_LIMIT_MW})")
    print(f"PASS spare_power: spares {spare_mw:.4f} mW, the rest {logic_mw:.4f} mW")


if __name__ == "__main__":
    main()
