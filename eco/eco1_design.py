#!/usr/bin/env python3
"""Write the design description of an ECO 1 level from its patched copy.

It starts from a design description of the copy, the base's own or the one
that eco/final_design.py wrote, gives every path that is still relative to
the project the copy's folder, and chains the lost-count test onto its
carrier run: sign-off allows twelve runs and all are used.

Usage: python3 eco/eco1_design.py --source build/eco1/src --design build/eco1/src/design.json --out build/eco1/design.json
"""

import argparse
import json
import pathlib

CARRIER = "+test=context_atomic"
LOST = "+then=errors_lost"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.PurePosixPath(args.source)
    design = json.loads(pathlib.Path(args.design).read_text())

    def moved(paths):
        return [path if path.startswith(str(source) + "/") else str(source / path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = moved([design["model"]])[0]
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])

    cases = "+cases=%s" % (source / "tests" / "cases")
    runs = []
    carried = 0
    for run in bench["plusargs"]:
        words = run.split()
        if words[0] == CARRIER:
            words.insert(1, LOST)
            carried += 1
        if not any(word.startswith("+cases=") for word in words):
            words.append(cases)
        runs.append(" ".join(words))
    if carried != 1:
        raise SystemExit(f"{carried} runs {CARRIER} to carry the lost-count test")
    bench["plusargs"] = runs

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
