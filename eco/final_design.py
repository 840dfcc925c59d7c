#!/usr/bin/env python3
"""Write the final revision's design description from its patched copy.

It is the base's design.json with the level stage ahead of the top module,
and with the level test after the errors test in that test's run: the base
already uses all twelve runs that sign-off allows. Sign-off runs from the
project's root, so every source, bench and model path gets the copy's folder
in front, and every bench run is told where its case images are.

Usage: python3 eco/final_design.py --source build/final/src --out build/final/design.json
"""

import argparse
import json
import pathlib

STAGE = "rtl/tx_level.sv"
CARRIER = "+test=errors"
LEVEL = "+then=level"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.PurePosixPath(args.source)
    design = json.loads(pathlib.Path(source, "design.json").read_text())

    def moved(paths):
        return [str(source / path) for path in paths]

    files = list(design["files"])
    files.insert(files.index("rtl/" + design["top"] + ".sv"), STAGE)
    design["files"] = moved(files)
    design["inc"] = moved(design["inc"])
    design["model"] = str(source / design["model"])

    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    cases = source / "tests" / "cases"
    if CARRIER not in bench["plusargs"]:
        raise SystemExit(f"no run {CARRIER} to carry the level test")
    runs = [f"{run} {LEVEL}" if run == CARRIER else run for run in bench["plusargs"]]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
