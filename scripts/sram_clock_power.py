#!/usr/bin/env python3
"""Tabulates each SRAM port's access rate on the workload against its clock power.

Reads a sign-off run's power report (power/instances.tsv), the activity that
it was computed with (activity/activity.tcl) and the SRAM's Liberty view, and
prints, for each port of each macro: the share of cycles that select it, the
share with the write enable low (shared by the table banks), the clock edges that the port's gate lets through
(selected cycles, plus for port 0 the cycle after each write), the power of
its clock pin as charged now, and the power predicted with the gate. With
--gated the run is taken to be one with the gates in place: the clock pins'
own activity then gives the edges, and the table compares the macro's
internal power in the report with the prediction from the selects.

A missing file, an unread line or a macro without its figures is an error.
"""

import argparse
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ACTIVITY = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')


class Error(Exception):
    pass


def clock_energy_pj(liberty):
    """Energy of one edge on clk0 and on clk1, from the rise and fall power of
    the pin's internal_power groups (the view gives one value for every
    state of the selects)."""
    try:
        text = open(liberty).read()
    except OSError as error:
        raise Error(f"cannot read {liberty}: {error}")
    energies = {}
    for pin in ("clk0", "clk1"):
        start = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % pin, text)
        if not start:
            raise Error(f"{liberty}: no pin {pin}")
        body = text[start.end():]
        end = body.find("pin(")
        body = body if end < 0 else body[:end]
        values = [float(v) for v in re.findall(r'(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body)]
        if not values:
            raise Error(f"{liberty}: no internal power on {pin}")
        if max(values) - min(values) > 1e-9 * max(values):
            raise Error(f"{liberty}: {pin} charges different energies by state; this table assumes one")
        energies[pin] = values[0]
    return energies


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Error(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Error(f"{path}:{number}: unread line: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Error(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Error(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Error(f"{path}:{number}: unread line")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder (power/ and activity/ beneath it)")
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty view")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the workload")
    parser.add_argument("--gated", action="store_true", help="the run has the port gates in place")
    args = parser.parse_args()

    try:
        energy = clock_energy_pj(args.liberty)
        activity = read_activity(f"{args.run}/activity/activity.tcl")
        power = read_power(f"{args.run}/power/instances.tsv")
    except Error as error:
        sys.exit(f"sram_clock_power: {error}")

    frequency = 1e3 / args.period_ns  # MHz
    macros = sorted(name for name, row in power.items() if row[0] == SRAM)
    if len(macros) != 10:
        sys.exit(f"sram_clock_power: {len(macros)} SRAM instances in the power report, 10 expected")

    rows = []
    totals = {"now": 0.0, "predicted": 0.0, "reported": 0.0}
    for macro in macros:
        def pin(name):
            key = f"{macro}.{name}"
            if key not in activity:
                sys.exit(f"sram_clock_power: no activity for {key}")
            return activity[key]

        csb0_density, csb0_high = pin("csb0")
        csb1_density, csb1_high = pin("csb1")
        web0_density, web0_high = pin("web0")
        select0 = 1.0 - csb0_high
        select1 = 1.0 - csb1_high
        # Each write burst ends in one cycle that runs for the deselect. A
        # burst starts at a falling edge of web0, half of its transitions.
        # The table banks share one write enable, so a bank counts no more
        # bursts than it has selects.
        write_bursts = min(web0_density, csb0_density) / 2.0 / (frequency * 1e6)
        edges0 = min(1.0, select0 + write_bursts)
        edges1 = select1
        port_mw = {p: 2.0 * energy[p] * frequency * 1e-3 for p in ("clk0", "clk1")}
        now = port_mw["clk0"] + port_mw["clk1"]
        predicted = edges0 * port_mw["clk0"] + edges1 * port_mw["clk1"]
        measured = ""
        if args.gated:
            clk0_density, _ = pin("clk0")
            clk1_density, _ = pin("clk1")
            run0 = clk0_density / 2.0 / (frequency * 1e6)
            run1 = clk1_density / 2.0 / (frequency * 1e6)
            measured = f"{run0:.4f} {run1:.4f}"
        reported = power[macro][1] * 1e3
        totals["now"] += now
        totals["predicted"] += predicted
        totals["reported"] += reported
        rows.append((macro, select0, 1.0 - web0_high, edges0, select1, edges1, now, predicted, reported, measured))

    print(f"clock energy {energy['clk0']:.4f} pJ an edge on clk0, {energy['clk1']:.4f} on clk1; "
          f"{frequency:.3f} MHz")
    print("macro\tport0_selected\tweb0_low\tport0_edges\tport1_selected\tport1_edges\t"
          "clock_mw_ungated\tclock_mw_predicted\tinternal_mw_reported" + ("\tclock_edges_run" if args.gated else ""))
    for row in rows:
        macro, s0, w0, e0, s1, e1, now, predicted, reported, measured = row
        line = f"{macro}\t{s0:.4f}\t{w0:.4f}\t{e0:.4f}\t{s1:.4f}\t{e1:.4f}\t{now:.3f}\t{predicted:.3f}\t{reported:.3f}"
        print(line + (f"\t{measured}" if args.gated else ""))
    print(f"total\t\t\t\t\t\t{totals['now']:.3f}\t{totals['predicted']:.3f}\t{totals['reported']:.3f}")


if __name__ == "__main__":
    main()
