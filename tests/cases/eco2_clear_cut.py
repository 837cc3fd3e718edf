"""Bad input for scripts/reset_states.tcl with RESET_KNOWN: the ECO's netlist with
the reset input of the spare that clears SKIP_EMPTY tied high, so the bit's
flop stays unknown after the core reset.

python3 tests/cases/eco2_clear_cut.py NETLIST PATCH_REPORT
"""

import re
import sys
from pathlib import Path


def main():
    netlist_path, report_path = map(Path, sys.argv[1:3])
    spare = re.search(r"^skip_keep\s+\S+\s+(\S+)", report_path.read_text(), re.M)
    if not spare:
        sys.exit(f"eco2_clear_cut: no skip_keep in {report_path}")
    text = netlist_path.read_text()
    start = text.find(f" {spare.group(1)} (")
    if start < 0:
        sys.exit(f"eco2_clear_cut: no instance {spare.group(1)} in {netlist_path}")
    end = text.index(";", start)
    instance = text[start:end]
    reset = re.search(r"\.A2\(([^()]*)\)", instance)
    if not reset:
        sys.exit(f"eco2_clear_cut: {spare.group(1)} has no A2 pin")
    cut = instance[:reset.start(1)] + "1'b1" + instance[reset.end(1):]
    netlist_path.write_text(text[:start] + cut + text[end:])
    print(f"eco2_clear_cut: A2 of {spare.group(1)} tied high in {netlist_path}")


if __name__ == "__main__":
    main()
