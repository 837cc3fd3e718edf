"""Bad input for scripts/spare_power.py: the spare cells at fifty times their power.

python3 tests/cases/spare_power_high.py GOOD_SIGNOFF_DIR CASE_DIR

Copies sign-off's report.json and power/instances.tsv from the good build
into CASE_DIR, with every spare cell's power figures multiplied by 50.
"""

import shutil
import sys
from pathlib import Path

good, case = Path(sys.argv[1]), Path(sys.argv[2])
(case / "power").mkdir(parents=True, exist_ok=True)
shutil.copy(good / "report.json", case / "report.json")
lines = (good / "power" / "instances.tsv").read_text().splitlines()
spoiled = 0
with (case / "power" / "instances.tsv").open("w") as handle:
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if number > 0 and fields[0].startswith("spare_"):
            fields[2:] = [repr(50 * float(value)) for value in fields[2:]]
            spoiled += 1
        handle.write("\t".join(fields) + "\n")
if not spoiled:
    sys.exit("spare_power_high: the good build has no spare cell")
print(f"spare_power_high: {spoiled} spare cells at fifty times their power")
