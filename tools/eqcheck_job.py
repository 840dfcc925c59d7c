#!/usr/bin/env python3
"""Write an eqcheck job that proves a gate netlist of smp_bank against its RTL."""

import argparse
import pathlib
import re
import sys


def remove_output_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"eqcheck_job: not every port of {sorted(ports)} is in the header of {top}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"\boutput(\s+wire)?(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire{match.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="job folder, resolved, with the inputs in a folder below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist copy, relative to the job folder")
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref, relative to the job folder")
    parser.add_argument("--stages", help="stages folder of the synthesis, relative to the job folder")
    parser.add_argument("--lib", action="append", required=True, help="Liberty copies, relative to the job folder")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist copy")
    parser.add_argument("--clock", action="append", default=["core_clk", "axi_clk"])
    parser.add_argument("--findings", help="findings of gatesyn ref, relative to the job folder")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    if folder.is_symlink() or folder.resolve() != folder.absolute():
        sys.exit(f"eqcheck_job: {folder} lies behind a symbolic link")

    netlist = folder / args.netlist
    netlist.write_text(remove_output_ports(netlist.read_text(), args.top, set(args.remove_port)))

    # Scan flops and scan_out are not in the RTL: the check holds scan_en low.
    # With two clocks the pulse guards must be off, so glitches and crossings
    # between core_clk and axi_clk are left to timing and the sign-off check.
    # Where the RTL leaves a value open (an x, or a read past the end of an
    # array), the netlist may take any value there and the check must allow it.
    open_values = False
    if args.findings:
        kinds = {line.split()[0] for line in (folder / args.findings).read_text().splitlines() if line.strip()}
        open_values = bool(kinds & {"x", "undriven", "full_case", "parallel_case"})
    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{boxes}']",
        f"  - ['{args.netlist}', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: " + ("dont_care" if open_values else "free"),
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1', 'sky130_fd_sc_hd__fill_1', 'sky130_fd_sc_hd__fill_2', "
        "'sky130_fd_sc_hd__fill_4', 'sky130_fd_sc_hd__fill_8', 'sky130_fd_sc_hd__decap_3', 'sky130_fd_sc_hd__decap_4', "
        "'sky130_fd_sc_hd__decap_6', 'sky130_fd_sc_hd__decap_8', 'sky130_fd_sc_hd__decap_12']",
        "report_json: report.json",
        "log_file: eqcheck_detail.log",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if args.stages:
        lines.append(f"hints: ['{args.stages}']")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
