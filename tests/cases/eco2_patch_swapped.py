"""Bad input for eco/eco2/prove.py: the patched netlist with the A1 and B inputs
of the spare that makes skip_next_n swapped.

python3 tests/cases/eco2_patch_swapped.py PATCHED.v PATCH_REPORT
"""

import re
import sys
from pathlib import Path


def main():
    netlist_path, report_path = map(Path, sys.argv[1:3])
    spare = re.search(r"^skip_next_n\s+\S+\s+(\S+)", report_path.read_text(), re.M)
    if not spare:
        sys.exit(f"eco2_patch_swapped: no skip_next_n in {report_path}")
    text = netlist_path.read_text()
    start = text.find(f" {spare.group(1)} (")
    if start < 0:
        sys.exit(f"eco2_patch_swapped: no instance {spare.group(1)} in {netlist_path}")
    end = text.index(";", start)
    instance = text[start:end]
    first = re.search(r"\.A1\(([^()]*)\)", instance)
    second = re.search(r"\.B\(([^()]*)\)", instance)
    if not first or not second:
        sys.exit(f"eco2_patch_swapped: {spare.group(1)} has no A1 and B pins")
    swapped = (instance[:first.start(1)] + second.group(1) + instance[first.end(1):second.start(1)]
               + first.group(1) + instance[second.end(1):])
    netlist_path.write_text(text[:start] + swapped + text[end:])
    print(f"eco2_patch_swapped: A1 and B of {spare.group(1)} swapped in {netlist_path}")


if __name__ == "__main__":
    main()
