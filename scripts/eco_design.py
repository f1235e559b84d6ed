#!/usr/bin/env python3
import argparse
import filecmp
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write an ECO's design file from the release's.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the patched copies of rtl/*.sv")
    parser.add_argument("--bench", nargs="*", default=[], help="bench files the ECO adds")
    parser.add_argument("--bench-top", help="bench top that holds the release bench and the ECO's checks")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    copies = Path(arguments.rtl)
    patched = {f"rtl/{copy.name}": copy for copy in sorted(copies.glob("*.sv"))
               if not filecmp.cmp(copy, Path("rtl") / copy.name, shallow=False)}
    if not patched:
        sys.exit(f"eco_design: no file in {copies} differs from rtl/")

    # PATCHED RTL
    missing = set(patched) - set(design["files"])
    if missing:
        sys.exit(f"eco_design: patched files not in {arguments.design}: {' '.join(sorted(missing))}")
    design["files"] = [str(patched.get(path, path)) for path in design["files"]]

    # BENCH
    for path in arguments.bench:
        if not Path(path).is_file():
            sys.exit(f"eco_design: no bench file {path}")
        if path not in design["bench"]["files"]:
            design["bench"]["files"].append(path)

    if arguments.bench_top:
        design["bench"]["top"] = arguments.bench_top

    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    for path, copy in patched.items():
        print(f"eco_design: {path} -> {copy}")
    print(f"eco_design: {len(arguments.bench)} bench files added")


if __name__ == "__main__":
    main()
