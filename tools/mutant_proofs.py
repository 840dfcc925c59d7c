#!/usr/bin/env python3
"""Prove surviving mutants equal to the RTL at the ports of their unit, with gatesyn and eqcheck."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time
import tomllib

# Each unit has one clock and one reset, both asserted low at the start.
JOB = """input_paths:
  - ['{golden}', '{golden}.boxes']
  - ['in/mutant_netlist.v', '{golden}.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: 1
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
report_json: {name}.json
log_file: {name}_detail.log
budget_wall_s: {wall}
threads: {threads}
"""

SYNTH = """set_thread_count {threads}
{liberty}
read_rtl -top {top} {parameters} {files}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
synthesize -stages in/stages
write_netlist -flat in/mutant_netlist.v
"""


def run(command, log, cwd):
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    return status, time.monotonic() - start


def verdict(log):
    lines = [line for line in pathlib.Path(log).read_text().splitlines() if "Verdict:" in line]
    return lines[-1].split("Verdict:", 1)[1].strip() if lines else "no verdict in " + str(log)


def prove(proof, sources, args, root):
    name = proof["name"]
    folder = (args.out / name).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"

    # the unmutated and the mutated copy of the sources
    files = sources + proof.get("units", [])
    for copy in ("original", "mutant"):
        for path in files:
            target = inputs / copy / path
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(root / path, target)
    patch = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", str(inputs / "mutant"),
                            "-i", str(root / proof["patch"])], capture_output=True, text=True)
    if patch.returncode != 0:
        return [(name, "patch", "the patch does not apply: " + patch.stdout.strip(), patch.returncode, 0.0)]

    libraries = []
    for library in args.lib:
        shutil.copy(library, inputs / pathlib.Path(library).name)
        libraries.append("in/" + pathlib.Path(library).name)
    parameters = proof.get("parameters", [])

    # references of both copies, and a netlist of the mutant
    rows = []
    for copy in ("original", "mutant"):
        command = ["gatesyn", "ref", "--top", proof["top"], "--findings", f"in/{copy}.findings", "-o", f"in/{copy}.v"]
        command += [word for library in libraries for word in ("--lib", library)]
        command += [word for parameter in parameters for word in ("-G", parameter)]
        command += [f"in/{copy}/{path}" for path in files]
        status, seconds = run(command, folder / f"reference_{copy}.log", folder)
        if status != 0:
            return rows + [(name, "reference_" + copy, "reference not written", status, seconds)]

    script = SYNTH.format(threads=args.threads, top=proof["top"],
                          liberty="\n".join(f"read_liberty {library}" for library in libraries),
                          parameters=" ".join(f"-parameter {parameter}" for parameter in parameters),
                          files=" ".join(f"in/mutant/{path}" for path in files))
    (inputs / "synth.tcl").write_text(script)
    status, seconds = run(["gatesyn", "in/synth.tcl"], folder / "synthesis.log", folder)
    if status != 0:
        return rows + [(name, "synthesis", "no netlist", status, seconds)]

    # The first job holds the mutant's netlist to the unmutated RTL. The second
    # holds it to the mutated RTL, so that synthesis is not trusted.
    for job, golden in (("against_rtl", "in/original.v"), ("against_mutant", "in/mutant.v")):
        text = JOB.format(golden=golden, top=proof["top"], libs=", ".join(f"'{library}'" for library in libraries),
                          name=job, wall=args.wall, threads=args.threads)
        (folder / f"{job}.yaml").write_text(text)
        status, seconds = run(["eqcheck", "--config", f"{job}.yaml"], folder / f"{job}.log", folder)
        rows.append((name, job, verdict(folder / f"{job}.log"), status, seconds))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/mutants/proofs.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty, the cells' first")
    parser.add_argument("--wall", type=int, default=900, help="seconds for each eqcheck job")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--attempts", action="store_true", help="run the checker where it is listed as an attempt")
    parser.add_argument("names", nargs="*", help="proofs to run; default: all but those marked default = false")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    proofs = tomllib.loads(pathlib.Path(args.list).read_text())["proof"]
    known = {proof["name"] for proof in proofs}
    unknown = set(args.names) - known
    if unknown:
        sys.exit(f"mutant_proofs: no proof named {', '.join(sorted(unknown))}")
    chosen = [proof for proof in proofs if proof["name"] in args.names or (not args.names and proof.get("default", True))]
    chosen = [proof for proof in chosen if "checker" in proof.get("attempts" if args.attempts else "methods", [])]
    sources = json.loads(pathlib.Path(args.design).read_text())["files"]

    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for proof in chosen:
        rows.extend(prove(proof, sources, args, root))

    # Only exit 0 of both jobs is a proof: 1 is a difference, 2 no answer.
    summary = ["proof\tjob\texit\tseconds\tverdict"]
    summary += [f"{name}\t{job}\t{status}\t{seconds:.1f}\t{text}" for name, job, text, status, seconds in rows]
    (args.out / "summary.tsv").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    failed = {name for name, job, text, status, seconds in rows if status != 0}
    complete = {name for name, job, text, status, seconds in rows if job == "against_mutant"}
    failed |= {proof["name"] for proof in chosen} - complete
    if failed:
        print(f"mutant proofs: FAIL ({', '.join(sorted(failed))})")
        sys.exit(1)
    print(f"mutant proofs: PASS ({len(chosen)} proved by the equivalence checker)")


if __name__ == "__main__":
    main()
