#!/usr/bin/env python3
"""Prove surviving mutants equal to the RTL at the ports of their unit, with SymbiYosys."""

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

CELL = "sky130_fd_sc_hd__sdlclkp_4"

FLOP_TYPES = ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff")


def copy_sources(files, root, target):
    for path in files:
        destination = target / path
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / path, destination)


def rename_modules(folder, files):
    """Give every module of the mutated copy the suffix _mutant, so that both copies can be read together."""
    texts = {path: (folder / path).read_text() for path in files}
    names = set()
    for text in texts.values():
        names |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b(?=\s*(#|\(|\w))")
    for path, text in texts.items():
        (folder / path).write_text(pattern.sub(r"\1_mutant", text))


def read_unit(folder, top, files, cell_model, parameters, log):
    """Ports and state elements of the unmutated unit, as Yosys reads it."""
    arguments = " ".join(f"-G {parameter}" for parameter in parameters)
    script = (f"read_verilog -sv -lib {cell_model}; "
              f"read_slang --top {top} {arguments} --ignore-assertions {' '.join(files)}; "
              f"hierarchy -top {top}; proc; flatten; write_json {folder}/unit.json")
    with open(log, "w") as output:
        status = subprocess.call(["yosys", "-q", "-p", script], stdout=output, stderr=subprocess.STDOUT,
                                 cwd=folder / "original")
    if status != 0:
        sys.exit(f"mutant_miter: Yosys could not read {top} (see {log})")
    module = json.loads((folder / "unit.json").read_text())["modules"][top]

    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    state_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            state_bits |= {bit for bit in cell["connections"]["Q"] if isinstance(bit, int)}
    registers = []
    for name, net in module["netnames"].items():
        if net["hide_name"] or "$" in name:
            continue
        if net["bits"] and all(isinstance(bit, int) and bit in state_bits for bit in net["bits"]):
            registers.append(name)
            state_bits -= set(net["bits"])
    return ports, registers, len(state_bits)


def gates_to_enables(module, cell_type):
    """Clock each flop behind a clock gate from the gate's clock, with the gate's enable as its own.

    The gates are latch-based and glitch-free, and every enable settles before
    the rising edge, so the flop loads exactly in the cycles that the gate
    passes. The miter then has one clock and needs no model of the latch.
    """
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gated = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != cell_type:
            continue
        connections = cell["connections"]
        module["cells"]["enable_of_" + name] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [next_bit]}}
        module["netnames"]["gate_enable_of_" + name] = {"hide_name": 1, "bits": [next_bit], "attributes": {}}
        gated[connections["GCLK"][0]] = (connections["CLK"], next_bit, name)
        next_bit += 1
        del module["cells"][name]

    kinds = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
    flops = {gate: [] for clock, enable, gate in gated.values()}
    for name, cell in module["cells"].items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in gated:
            continue
        if cell["type"] not in kinds or int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            raise SystemExit(f"mutant_miter: {name} ({cell['type']}) behind a clock gate is not a plain rising-edge flop")
        cell["type"] = kinds[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = gated[clock][0]
        cell["connections"]["EN"] = [gated[clock][1]]
        flops[gated[clock][2]].append(name)

    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if any(bit in gated for bit in bits):
                raise SystemExit(f"mutant_miter: a gated clock reaches {name}.{pin}, which is not a flop's clock")
    return {gate: (enable, flops[gate]) for clock, enable, gate in gated.values()}


def assert_hold(module, gate, enable, flops, kind="$assert"):
    """Assert (or assume) that no flop behind the gate would change in a cycle that the gate does not pass.

    All flops go into one property, which the prover then takes as a whole.
    """
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    held = []
    for name in flops:
        cell = module["cells"][name]
        width = len(cell["connections"]["Q"])
        module["cells"]["same_" + name] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["D"], "B": cell["connections"]["Q"], "Y": [next_bit]}}
        module["cells"]["held_" + name] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [next_bit], "Y": [next_bit + 1]}}
        held.append(next_bit + 1)
        next_bit += 2
    module["cells"]["hold_of_" + gate] = {
        "hide_name": 1, "type": "$reduce_and", "attributes": {},
        "parameters": {"A_SIGNED": 0, "A_WIDTH": len(held), "Y_WIDTH": 1},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": held, "Y": [next_bit]}}
    module["cells"]["check_hold_of_" + gate] = {
        "hide_name": 1, "type": kind, "attributes": {"src": f"hold behind {gate}"},
        "parameters": {}, "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [next_bit], "EN": ["1"]}}
    module["netnames"]["hold_net_of_" + gate] = {"hide_name": 1, "bits": held + [next_bit], "attributes": {}}
    return len(flops)


def abstract_products(module):
    """Replace each pair of like products of the two copies by one free value.

    The original's product becomes a free value in every cycle, and the
    mutant's takes the same value when its operands equal the original's, else
    another free value. Any multiplier is one choice of these values, so a proof
    of the abstract miter holds for the real one, and the prover never has to
    compare two multipliers.
    """
    # Products pair up by their place in the source, as the patch adds none.
    # Those with a constant operand are index arithmetic and stay.
    products = {"original": {}, "mutant": {}}
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "$mul":
            continue
        if any(all(not isinstance(bit, int) for bit in cell["connections"][pin]) for pin in ("A", "B")):
            continue
        copy, _, place = cell["attributes"].get("src", "").partition("/")
        if copy in products:
            count = sum(1 for key in products[copy] if key[0] == place)
            products[copy][(place, count)] = name
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def add(name, kind, parameters, connections, outputs):
        directions = {pin: "output" if pin in outputs else "input" for pin in connections}
        module["cells"][name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                                 "port_directions": directions, "connections": connections}

    pairs = 0
    for key, original_name in products["original"].items():
        mutant_name = products["mutant"].get(key)
        if mutant_name is None:
            continue
        original = module["cells"].pop(original_name)
        mutant = module["cells"].pop(mutant_name)
        width = len(original["connections"]["Y"])
        free = list(range(next_bit, next_bit + width))
        other = list(range(next_bit + width, next_bit + 2 * width))
        same_a, same_b, same = next_bit + 2 * width, next_bit + 2 * width + 1, next_bit + 2 * width + 2
        next_bit += 2 * width + 3
        tag = f"product_{pairs}"
        add(tag + "_free", "$anyseq", {"WIDTH": width}, {"Y": free}, {"Y"})
        add(tag + "_other", "$anyseq", {"WIDTH": width}, {"Y": other}, {"Y"})
        for pin, bit in (("A", same_a), ("B", same_b)):
            size = len(original["connections"][pin])
            add(f"{tag}_same_{pin}", "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": size, "B_WIDTH": size, "Y_WIDTH": 1},
                {"A": original["connections"][pin], "B": mutant["connections"][pin], "Y": [bit]}, {"Y"})
        add(tag + "_same", "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            {"A": [same_a], "B": [same_b], "Y": [same]}, {"Y"})
        add(tag + "_original", "$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
            {"A": free, "Y": original["connections"]["Y"]}, {"Y"})
        add(tag + "_mutant", "$mux", {"WIDTH": width},
            {"A": other, "B": free, "S": [same], "Y": mutant["connections"]["Y"]}, {"Y"})
        module["netnames"][tag + "_nets"] = {"hide_name": 1, "bits": free + other + [same_a, same_b, same], "attributes": {}}
        pairs += 1
    return pairs


def reference(name):
    """A flattened Yosys name as a hierarchical reference."""
    parts = []
    for part in name.split("."):
        parts.append(part if re.fullmatch(r"\w+(\[\d+\])*", part) else "\\" + part + " ")
    return ".".join(parts)


def harness(top, ports, registers, parameters, relation=None):
    overrides = ", ".join(f".{name}({value})" for name, value in (p.split("=") for p in parameters))
    overrides = f" #({overrides})" if overrides else ""
    lines = [f"module mutant_miter ("]
    inputs = [f"    input logic [{width - 1}:0] {name}" for name, direction, width in ports if direction == "input"]
    lines.append(",\n".join(inputs))
    lines.append(");")
    lines.append("")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"    logic [{width - 1}:0] original_{name};")
            lines.append(f"    logic [{width - 1}:0] mutant_{name};")
    lines.append("    logic first = 1'b1;")
    lines.append("")
    for copy, module in (("original", top), ("mutant", top + "_mutant")):
        connections = []
        for name, direction, width in ports:
            connections.append(f"        .{name}({name})" if direction == "input" else f"        .{name}({copy}_{name})")
        lines.append(f"    {module}{overrides} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    lines.append("        first <= 1'b0;")
    lines.append("    end")
    lines.append("")
    lines.append("    // both copies power up alike and start in reset")
    lines.append("    always_comb begin")
    lines.append("        if (first) begin")
    lines.append("            assume (!rst_n);")
    for register in registers:
        lines.append(f"            assume (u_original.{reference(register)} == u_mutant.{reference(register)});")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    outputs = [f"original_{name} == mutant_{name}" for name, direction, width in ports if direction == "output"]
    if relation is None:
        lines.append("    always_comb begin")
        lines.extend(f"        assert ({term});" for term in outputs)
        lines.append("    end")
    else:
        free, text = relation
        equal = [f"u_original.{reference(register)} == u_mutant.{reference(register)}"
                 for register in registers if register not in free]
        lines.append("")
        lines.append("    // the relation between the copies, one property for the prover")
        lines.append("    logic relation_extra;")
        lines.append("    logic relation_holds;")
        lines.append("    logic outputs_equal;")
        lines.append("")
        lines.append("    assign outputs_equal = " + "\n        && ".join(f"({term})" for term in outputs) + ";")
        lines.append("    assign relation_holds = " + "\n        && ".join(f"({term})" for term in equal) + ";")
        lines.append("")
        lines.append("    always_comb begin")
        lines.append("        assert (relation_holds && relation_extra && outputs_equal);")
        lines.append("    end")
        lines.append("")
        lines.append(text.rstrip("\n") if text else "    assign relation_extra = 1'b1;")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def invariant_harness(top, ports, parameters, lemma):
    overrides = ", ".join(f".{name}({value})" for name, value in (p.split("=") for p in parameters))
    overrides = f" #({overrides})" if overrides else ""
    lines = ["module mutant_invariant ("]
    lines.append(",\n".join(f"    {direction} logic [{width - 1}:0] {name}" for name, direction, width in ports))
    lines += [");", "", "    logic first = 1'b1;", ""]
    lines.append(f"    {top}{overrides} u_original (")
    lines.append(",\n".join(f"        .{name}({name})" for name, direction, width in ports))
    lines += ["    );", "", "    always_ff @(posedge clk) begin", "        first <= 1'b0;", "    end", "",
              "    // start in reset", "    always_comb begin", "        if (first) begin", "            assume (!rst_n);",
              "        end", "    end", ""]
    lines.append(lemma.rstrip("\n"))
    lines += ["", "endmodule"]
    return "\n".join(lines) + "\n"


def run_sby(folder, model, top, engine, wall, depth=None):
    options = ["mode prove"] + ([f"depth {depth}"] if depth else [])
    job = ["[options]"] + options + ["", "[engines]"] + engine.split(";") + ["", "[script]",
           f"read_json {model}", f"prep -top {top}", "techmap t:$shiftx", "setundef -zero", "",
           "[files]", str(folder / model)]
    (folder / "proof.sby").write_text("\n".join(job) + "\n")

    # The prover runs in a session of its own, so that a time-out ends its
    # engines too.
    start = time.monotonic()
    with open(folder / "sby.log", "w") as output:
        process = subprocess.Popen(["sby", "-f", "--prefix", str(folder / "proof"), "proof.sby"], cwd=folder,
                                   stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=wall)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return f"no answer within {wall} s", 2, time.monotonic() - start
    summary = [line for line in (folder / "sby.log").read_text().splitlines() if "DONE (" in line]
    text = summary[-1].split("]", 1)[-1].strip() if summary else "no verdict"
    return text, status, time.monotonic() - start


def prove_invariant(proof, sources, args, root):
    """Prove the lemma of a mutant on the unmutated unit alone."""
    name = proof["name"]
    folder = (args.out / (name + "_invariant")).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    files = sources + proof.get("units", [])
    copy_sources(files, root, folder / "original")
    parameters = proof.get("parameters", [])
    cell_model = root / args.cell_model
    ports, registers, unnamed = read_unit(folder, proof["top"], files, cell_model, parameters, folder / "unit.log")
    lemma = (root / proof["lemma"]).read_text() if "lemma" in proof else ""
    (folder / "mutant_invariant.sv").write_text(invariant_harness(proof["top"], ports, parameters, lemma))

    design = [f"original/{path}" for path in files]
    script = (f"read_verilog -sv -lib {cell_model}; "
              f"read_slang --top mutant_invariant {' '.join(design)} mutant_invariant.sv; "
              "hierarchy -top mutant_invariant; proc; chformal -remove a:src=*/rtl/*; flatten; "
              "opt_dff -nodffe -nosdff; opt_clean; write_json invariant_read.json")
    with open(folder / "read.log", "w") as output:
        if subprocess.call(["yosys", "-q", "-p", script], cwd=folder, stdout=output, stderr=subprocess.STDOUT) != 0:
            return name + "_invariant", "Yosys could not read the unit (read.log)", 1, 0.0
    netlist = json.loads((folder / "invariant_read.json").read_text())
    module = netlist["modules"]["mutant_invariant"]
    gates = gates_to_enables(module, CELL)
    held = 0
    if "hold_gate" in proof:
        gate = "u_original." + proof["hold_gate"]
        if gate not in gates:
            return name + "_invariant", f"no clock gate {gate}", 1, 0.0
        held = assert_hold(module, gate, *gates[gate])
    (folder / "invariant.json").write_text(json.dumps(netlist))

    engine = proof.get("invariant_engine", "abc pdr")
    depth = proof.get("invariant_depth")
    text, status, seconds = run_sby(folder, "invariant.json", "mutant_invariant", engine, args.wall, depth)
    detail = f"{held} flops held" if held else "lemma " + proof.get("lemma", "")
    return name + "_invariant", f"{text} ({engine}, {detail})", status, seconds


def prove(proof, sources, args, root, induction=False):
    name = proof["name"] + ("_induction" if induction else "")
    folder = (args.out / name).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    files = sources + proof.get("units", [])
    copy_sources(files, root, folder / "original")
    copy_sources(files, root, folder / "mutant")
    patch = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", str(folder / "mutant"),
                            "-i", str(root / proof["patch"])], capture_output=True, text=True)
    if patch.returncode != 0:
        return name, "the patch does not apply: " + patch.stdout.strip(), 1, 0.0
    rename_modules(folder / "mutant", files)

    parameters = proof.get("parameters", [])
    cell_model = root / args.cell_model
    ports, registers, unnamed = read_unit(folder, proof["top"], files, cell_model, parameters, folder / "unit.log")
    if unnamed:
        return name, f"{unnamed} state bits without a name to pair", 1, 0.0
    relation = None
    if induction:
        free = proof.get("free_registers", [])
        missing = set(free) - set(registers)
        if missing:
            return name, f"no register {', '.join(sorted(missing))}", 1, 0.0
        relation = (free, (root / proof["relation"]).read_text() if "relation" in proof else "")
    (folder / "mutant_miter.sv").write_text(harness(proof["top"], ports, registers, parameters, relation))

    # both copies and the harness, flattened, with the RTL's own checks removed
    design = [f"original/{path}" for path in files] + [f"mutant/{path}" for path in files]
    script = (f"read_verilog -sv -lib {cell_model}; read_slang --top mutant_miter {' '.join(design)} mutant_miter.sv; "
              "hierarchy -top mutant_miter; proc; chformal -remove a:src=*/rtl/*; flatten; opt_dff -nodffe -nosdff; opt_clean; "
              "write_json miter_read.json")
    with open(folder / "read.log", "w") as output:
        if subprocess.call(["yosys", "-q", "-p", script], cwd=folder, stdout=output, stderr=subprocess.STDOUT) != 0:
            return name, "Yosys could not read the miter (read.log)", 1, 0.0
    netlist = json.loads((folder / "miter_read.json").read_text())
    module = netlist["modules"]["mutant_miter"]
    gates = gates_to_enables(module, CELL)
    products = abstract_products(module) if proof.get("abstract_products") else 0
    # The hold of the unmutated copy is proved on its own (method invariant)
    # and is taken here as a fact of every state that it reaches.
    if induction and "hold_gate" in proof:
        gate = "u_original." + proof["hold_gate"]
        if gate not in gates:
            return name, f"no clock gate {gate}", 1, 0.0
        assert_hold(module, gate, *gates[gate], kind="$assume")
    (folder / "miter.json").write_text(json.dumps(netlist))

    # The relation holds from one cycle to the next, so k-induction of depth 2
    # suffices where it is given.
    engine = proof.get("induction_engine", "smtbmc z3") if induction else proof.get("engine", "abc pdr")
    depth = 2 if induction else None
    text, status, seconds = run_sby(folder, "miter.json", "mutant_miter", engine, args.wall, depth)
    detail = f"{len(registers)} registers and {len(gates) // 2} clock gates a copy"
    if products:
        detail += f", {products} products abstracted"
    return name, f"{text} ({engine}, {detail})", status, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/mutants/proofs.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-model", default="tests/mutants/clock_gate_cell.sv")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--wall", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--attempts", action="store_true", help="run the methods listed as attempts instead")
    parser.add_argument("names", nargs="*", help="proofs to run; default: all but those marked default = false")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    proofs = tomllib.loads(pathlib.Path(args.list).read_text())["proof"]
    unknown = set(args.names) - {proof["name"] for proof in proofs}
    if unknown:
        sys.exit(f"mutant_miter: no proof named {', '.join(sorted(unknown))}")
    chosen = [proof for proof in proofs if proof["name"] in args.names or (not args.names and proof.get("default", True))]
    key = "attempts" if args.attempts else "methods"
    chosen = [proof for proof in chosen if {"miter", "invariant", "induction"} & set(proof.get(key, []))]
    sources = json.loads(pathlib.Path(args.design).read_text())["files"]

    # Only a PASS of the prover is a proof: a failed assertion, an error and
    # no answer within the time all fail.
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for proof in chosen:
        if "miter" in proof[key]:
            rows.append(("miter",) + prove(proof, sources, args, root))
        if "invariant" in proof[key]:
            rows.append(("invariant",) + prove_invariant(proof, sources, args, root))
        if "induction" in proof[key]:
            rows.append(("induction",) + prove(proof, sources, args, root, induction=True))
    summary = ["proof\tjob\texit\tseconds\tverdict"]
    summary += [f"{name}\t{job}\t{status}\t{seconds:.1f}\t{text}" for job, name, text, status, seconds in rows]
    (args.out / "summary.tsv").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    failed = sorted(name for job, name, text, status, seconds in rows if status != 0)
    if failed:
        print(f"mutant miters: FAIL ({', '.join(failed)})")
        sys.exit(1)
    print(f"mutant miters: PASS ({len(rows)} proved)")


if __name__ == "__main__":
    main()
