"""Patched copy of rrm for ECO 2: python3 eco/eco2/make_copy.py [--dest DIR] [--no-rtl-patch]"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ECO = ROOT / "eco" / "eco2"
COPIED = ("design.json", "rtl", "tb", "model", "tests/cases")


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd)
    if result.returncode != 0:
        sys.exit(f"make_copy: {' '.join(map(str, command))} failed in {cwd}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dest", default="build/eco2/src")
    parser.add_argument("--no-rtl-patch", action="store_true",
                        help="leave release 2.0's RTL, to show the patched bench failing on it")
    args = parser.parse_args()

    dest = ROOT / args.dest
    if dest.exists():
        shutil.rmtree(dest)
    dest.mkdir(parents=True)

    # Copied files take the time of the copy, so that make sees every one of
    # them as newer than the stamp that they were copied for.
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, dest / name, copy_function=shutil.copy,
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, dest / name)

    # Patches
    # The RTL patch must be there. The bench patch and the added runs come
    # from the bench's own author, so until they exist the copy holds
    # release 2.0's bench, and says so.
    rtl_patch = ECO / "rtl.patch"
    if not args.no_rtl_patch:
        if not rtl_patch.exists():
            sys.exit(f"make_copy: {rtl_patch.relative_to(ROOT)} is missing")
        run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-i", str(rtl_patch)], dest)
    tb_patch = ECO / "tb.patch"
    if tb_patch.exists():
        run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-i", str(tb_patch)], dest)
    else:
        print(f"make_copy: no {tb_patch.relative_to(ROOT)}, the copy keeps release 2.0's bench")

    # Design description with the copy's paths and the added runs
    prefix = args.dest.rstrip("/") + "/"
    design = json.loads((dest / "design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    bench_runs = ECO / "bench_runs.txt"
    if bench_runs.exists():
        runs = bench_runs.read_text().split("\n")
        bench["plusargs"] += [line.strip() for line in runs if line.strip()]
    else:
        print(f"make_copy: no {bench_runs.relative_to(ROOT)}, the copy keeps release 2.0's runs")
    (dest / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
