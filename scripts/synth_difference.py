#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# synth_difference.py
# Registers whose next state differs between two synthesized trees
# ------------------------------------------------------------------------------

"""Compare the next state of every register of the units whose RTL changed.

Each unit's module is cut at its flip-flops: a flip-flop's Q net becomes an
input q__NAME and its D net an output d__NAME, and a clock gate's enable an
output en__NAME. Yosys then proves the two cut modules equal output by output.
An output left unproven is a changed register, a changed clock-gate enable or
a changed port. The support of a changed register is every register whose Q
reaches its D in the new tree.
"""

import argparse
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^\s*(sg13g2_(?:sdfrbpq|dfrbpq|dfrbp)_\d+)\s+(\\\S+|\S+)\s*\(", re.M)
INSTANCE_END = re.compile(r"\);\s*$", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"synth_difference: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def module_text(netlist, name):
    text = open(netlist).read()
    header = re.search(r"^module \\%s " % re.escape(name), text, re.M)
    if not header:
        fail(f"no module {name} in {netlist}")
    end = text.index("\nendmodule", header.start())
    return text[header.start():end + len("\nendmodule")]


def register_name(instance):
    name = instance.lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


NETLIST = {}


def unit_ports(module):
    text = module_text(NETLIST["new"], module)
    return {name: direction for direction, name in
            re.findall(r"^\s*(input|output)\s+(?:\[\d+:0\]\s+)?(\w+);", text, re.M)}


def cut(text, side):
    """Cut one module at its flip-flops and clock gates."""
    text = re.sub(r"^\s*\(\*.*\*\)\s*\n", "", text, flags=re.M)
    registers = {}
    gates = {}
    body = []
    position = 0
    header_end = text.index(");", 0) + 2
    head, rest = text[:header_end], text[header_end:]
    lines = []
    index = 0
    while index < len(rest):
        match = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.M).search(rest, index)
        if not match:
            lines.append(rest[index:])
            break
        cell, instance = match.group(1), match.group(2)
        end = INSTANCE_END.search(rest, match.end())
        lines.append(rest[index:match.start()])
        block = rest[match.start():end.end()]
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(block))
        if re.fullmatch(r"sg13g2_(sdfrbpq|dfrbpq|dfrbp)_\d+", cell):
            # A flip-flop that synthesis left without a name goes by its Q net
            name = register_name(instance)
            if re.fullmatch(r"_\d+_", name) and pins.get("Q"):
                name = pins["Q"].lstrip("\\").strip()
            registers[name] = pins
            if pins.get("Q"):
                lines.append(f"  assign {pins['Q']} = \\q__{name} ;\n")
            lines.append(f"  assign \\d__{name} = {pins.get('D', chr(39) + 'x')} ;\n")
        elif cell.startswith("\\ec_clock_gate$"):
            name = instance.lstrip("\\")
            gates[name] = pins
            lines.append(f"  assign \\en__{name} = {pins['enable']} ;\n")
        elif cell.startswith("\\ec_"):
            # Other units inside the module are cut at their pins, by the
            # direction that their module declares
            name = instance.lstrip("\\")
            directions = unit_ports(cell.lstrip("\\"))
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    registers[f"{name}.{pin}"] = {"Q": net}
                    lines.append(f"  assign {net} = \\q__{name}.{pin} ;\n")
                else:
                    lines.append(f"  assign \\en__{name}.{pin} = {net} ;\n")
                    gates[f"{name}.{pin}"] = {}
        else:
            lines.append(block)
        index = end.end()
    cut_text = head + "".join(lines)
    cut_text = re.sub(r"^module \\\S+ ", f"module {side} ", cut_text, count=1, flags=re.M)
    return cut_text, registers, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the released RTL")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("output", help="difference file")
    parser.add_argument("--base", required=True, help="commit of the released RTL")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    changed_files = subprocess.run(
        ["git", "diff", "--name-only", args.base, "--", "rtl/"],
        cwd=root, capture_output=True, text=True, check=True).stdout.split()
    units = [os.path.splitext(os.path.basename(path))[0] for path in changed_files]
    if not units:
        fail(f"no RTL file differs from commit {args.base}")

    NETLIST["new"] = args.new
    netlist_text = open(args.new).read()
    lib = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
    changed = []
    support = set()
    feeds = set()
    work = os.path.join(os.path.dirname(os.path.abspath(args.output)), "work")
    os.makedirs(work, exist_ok=True)
    for unit in units:
        modules = re.findall(r"^module \\(%s\$\S+) " % re.escape(unit), netlist_text, re.M)
        if not modules:
            print(f"synth_difference: {unit} holds no synthesized module of its own (wiring only)")
            continue
        for module in modules:
            gold, gold_registers, gold_gates = cut(module_text(args.old, module), "gold")
            gate, gate_registers, gate_gates = cut(module_text(args.new, module), "gate")
            if not gate_registers:
                print(f"synth_difference: {module} has no register")
                continue
            names = sorted(set(gold_registers) | set(gate_registers))
            gate_names = sorted(set(gold_gates) | set(gate_gates))
            ports_gold = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", gold, re.M)
            ports_gate = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", gate, re.M)
            script = os.path.join(work, f"{unit}.ys")
            lines = [
                "read_verilog -lib " + os.path.join(work, "stub.v"),
                f"read_liberty -ignore_redef -ignore_miss_func {lib}",
            ]
            with open(os.path.join(work, "stub.v"), "w") as handle:
                handle.write("(* blackbox *)\nmodule sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);\nendmodule\n")
            # Registers, gates and output ports of one tree alone are left
            # out of the comparison, and an input of one tree alone is added
            # to the other as a free input
            only = {}
            for side, own, other in (("gold", gold_registers, gate_registers),
                                     ("gate", gate_registers, gold_registers)):
                only[side] = sorted(set(own) - set(other))
            for name in only["gate"]:
                changed.append(("added", module, name))
            for name in only["gold"]:
                changed.append(("removed", module, name))
            texts = {"gold": gold, "gate": gate}
            for side in texts:
                for name in only[side]:
                    texts[side] = texts[side].replace(f"\\q__{name} ", f"\\alone_q__{name} ")
                    texts[side] = texts[side].replace(f"\\d__{name} ", f"\\alone_d__{name} ")
            own_gates = {"gold": gold_gates, "gate": gate_gates}
            for side, other in (("gold", "gate"), ("gate", "gold")):
                for name in sorted(set(own_gates[side]) - set(own_gates[other])):
                    texts[side] = texts[side].replace(f"\\en__{name} ", f"\\alone_en__{name} ")
            for side, path in (("gold", "gold.v"), ("gate", "gate.v")):
                with open(os.path.join(work, path), "w") as handle:
                    handle.write(texts[side] + "\n")
                lines.append(f"read_verilog -noblackbox {os.path.join(work, path)}")
            ports = {"gold": ports_gold, "gate": ports_gate}
            for side, other in (("gold", "gate"), ("gate", "gold")):
                mine = {port[2] for port in ports[side]}
                for direction, msb, port in ports[other]:
                    if port not in mine and direction == "input":
                        width = int(msb) + 1 if msb else 1
                        lines.append(f"add -input {port} {width} {side}")
                theirs = {port[2] for port in ports[other]}
                for direction, msb, port in ports[side]:
                    if port not in theirs and direction == "output":
                        lines.append(f"delete -port {side}/w:{port}")
                        changed.append(("port", module, port))
            lines += [
                "hierarchy -check",
                "flatten",
                "select -module gold w:q__*",
                "expose -input %",
                "select -module gold w:d__* w:en__*",
                "expose %",
                "select -module gate w:q__*",
                "expose -input %",
                "select -module gate w:d__* w:en__*",
                "expose %",
                "select -clear",
                "opt_clean",
                "rename -hide w:_*",
                "equiv_make gold gate equiv",
                "hierarchy -top equiv",
                "equiv_simple",
                "equiv_status",
            ]
            with open(script, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            run = subprocess.run(["yosys", "-q", "-l", script + ".log", "-s", script],
                                 capture_output=True, text=True)
            if run.returncode:
                fail(f"yosys stopped on {module} (see {script}.log)")
            log = open(script + ".log").read()
            status = log[log.rindex("Executing EQUIV_STATUS"):]
            unproven = re.findall(r"Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", status)
            if "Found" not in status:
                fail(f"no equivalence status for {module} (see {script}.log)")
            differing = []
            for gold_signal, gate_signal in unproven:
                signal = gate_signal[:-len("_gate")] if gate_signal.endswith("_gate") else gate_signal
                if signal.startswith("d__"):
                    changed.append(("changed", module, signal[len("d__"):]))
                    differing.append(signal)
                elif signal.startswith("en__"):
                    changed.append(("gate", module, signal[len("en__"):]))
                    differing.append(signal)
                else:
                    changed.append(("port", module, signal))
            differing += [f"alone_d__{name}" for name in only["gate"]]
            print(f"synth_difference: {module}: {len(names)} registers, {len(unproven)} outputs differ, "
                  f"{len(only['gate'])} added, {len(only['gold'])} removed")

            if not differing:
                continue

            # Support of each difference in the new tree
            query = [lines[0], lines[1], f"read_verilog -noblackbox {os.path.join(work, 'gate.v')}",
                     "hierarchy -top gate", "flatten"]
            listing = os.path.join(work, unit + "_support.txt")
            if os.path.exists(listing):
                os.remove(listing)
            for signal in differing:
                query.append(f"tee -q -a {listing} log FOR {signal}")
                query.append(f"tee -a {listing} select -list w:{signal} %ci* w:*q__* %i")
            with open(script + ".support", "w") as handle:
                handle.write("\n".join(query) + "\n")
            run = subprocess.run(["yosys", "-q", "-s", script + ".support"], capture_output=True, text=True)
            if run.returncode or not os.path.exists(listing):
                fail(f"yosys could not list the support of {module}")
            target = None
            for line in open(listing):
                line = line.strip()
                if line.startswith("FOR "):
                    target = re.sub(r"^(alone_)?(d|en)__", "", line[4:].strip())
                    continue
                if "q__" not in line or " " in line:
                    continue
                if target is None:
                    fail(f"support listing of {module} starts without its register")
                name = re.sub(r"^(alone_)?q__", "", line.split("/", 1)[-1])
                support.add((module, name))
                feeds.add((module, target, name))

    # Names as the layout gives them: unit instance, slash, register
    def layout_name(module, name):
        path = module.split("$galah_ec.", 1)[1] if "$galah_ec." in module else module
        return f"{path}/{name}"

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/synth_difference.py from {args.old} and {args.new}\n")
        for kind, module, name in changed:
            handle.write(f"{kind} {layout_name(module, name)}\n")
        for module, name in sorted(support):
            handle.write(f"support {layout_name(module, name)}\n")
        for module, target, name in sorted(feeds):
            handle.write(f"feeds {layout_name(module, target)} {layout_name(module, name)}\n")
    print(f"synth_difference: {sum(1 for item in changed if item[0] in ('changed', 'added'))} registers differ, "
          f"{len(support)} registers feed them; list in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
