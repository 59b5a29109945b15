#!/usr/bin/env python3
# Spare island cases of the lane report

import argparse
import os
import re
import sys

TIE_NET = "spare_case_tie"

# master and input pins of every spare, all tied low
SPARES = [
    ("spare_case_INVx2_1", "INVx2_ASAP7_75t_R", ["A"]),
    ("spare_case_INVx2_2", "INVx2_ASAP7_75t_R", ["A"]),
    ("spare_case_BUFx4_1", "BUFx4_ASAP7_75t_R", ["A"]),
    ("spare_case_NAND2x1_1", "NAND2x1_ASAP7_75t_R", ["A", "B"]),
    ("spare_case_NOR2x1_1", "NOR2x1_ASAP7_75t_R", ["A", "B"]),
    ("spare_case_AO22x1_1", "AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("spare_case_AOI22x1_1", "AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("spare_case_OAI22x1_1", "OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("spare_case_XNOR2x1_1", "XNOR2x1_ASAP7_75t_R", ["A", "B"]),
    ("spare_case_DFFHQNx1_1", "DFFHQNx1_ASAP7_75t_R", ["CLK", "D"]),
    ("spare_case_SDFHx1_1", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"]),
]

# The ECO puts spares in front of the A pin of one inverter that synthesis made. Each variant gives
# (spare, input net, output net) for every spare it uses, "source" being the inverter's frozen A net.
VARIANTS = {
    "eco": [("spare_case_INVx2_1", "source", "eco_late_case_1"),
            ("spare_case_INVx2_2", "eco_late_case_1", "eco_late_case_2")],
    "eco_renamed": [("spare_case_INVx2_1", "source", "eco_late_case_7"),
                    ("spare_case_INVx2_2", "eco_late_case_7", "eco_late_case_8")],
    "eco_swapped": [("spare_case_INVx2_2", "source", "eco_late_case_1"),
                    ("spare_case_INVx2_1", "eco_late_case_1", "eco_late_case_2")],
    "eco_other": [("spare_case_BUFx4_1", "source", "eco_late_case_1")],
}

VICTIM = re.compile(r"^ (INVx\w+_ASAP7_75t_\w+) (_\w+_) \(\.A\((\w+)\),\s*\.Y\(\w+\)\);", re.M)


def spare_lines(used):
    lines = [f" TIELOx1_ASAP7_75t_R spare_tie_case (.L({TIE_NET}));"]
    for name, master, inputs in SPARES:
        pins = {pin: TIE_NET for pin in inputs}
        output = None
        if name in used:
            source, output = used[name]
            pins = {pin: source for pin in inputs}
        connections = [f".{pin}({net})" for pin, net in pins.items()]
        if output:
            connections.append(f".{'QN' if 'DFF' in master else 'Y'}({output})")
        lines.append(f" {master} {name} ({', '.join(connections)});")
    return lines


def with_island(text, module, wires, cells):
    header = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not header:
        sys.exit(f"FAIL: no module {module}")
    first_wire = text.find("\n wire ", header.end())
    end = re.compile(r"^endmodule\b", re.M).search(text, header.end())
    if first_wire < 0 or not end:
        sys.exit(f"FAIL: module {module} has no wire declaration or no end")
    declarations = "".join(f"\n wire {wire};" for wire in wires)
    return (text[:first_wire] + declarations + text[first_wire:end.start()]
            + "\n".join(cells) + "\n" + text[end.start():])


def main():
    parser = argparse.ArgumentParser(description="Write a frozen netlist with a spare island and four "
                                     "metal-only ECOs of it.")
    parser.add_argument("netlist", help="frozen netlist")
    parser.add_argument("module", help="module that takes the island")
    parser.add_argument("out", help="folder for frozen.v and one file a variant")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    if re.search(r"[ \\]spare_(case|tie_case)", text):
        sys.exit(f"FAIL: {options.netlist} already holds the spare_case cells")

    # pick the inverter
    match = VICTIM.search(text)
    if not match:
        sys.exit(f"FAIL: no inverter made by synthesis in {options.netlist}")
    master, victim, source_net = match.groups()
    print(f"spares go in front of {victim} ({master}), A on {source_net}")

    # write the frozen netlist with idle spares
    os.makedirs(options.out, exist_ok=True)
    path = os.path.join(options.out, "frozen.v")
    with open(path, "w") as out:
        out.write(with_island(text, options.module, [TIE_NET], spare_lines({})))
    print(f"wrote {path}")

    # write each ECO, moving the inverter's A pin onto the last spare's output
    for variant, chain in VARIANTS.items():
        used = {name: (source_net if net_in == "source" else net_in, net_out) for name, net_in, net_out in chain}
        rewired = text[:match.start()] + match.group(0).replace(f".A({source_net})", f".A({chain[-1][2]})") \
            + text[match.end():]
        wires = [TIE_NET] + [net_out for _, _, net_out in chain]
        path = os.path.join(options.out, f"{variant}.v")
        with open(path, "w") as out:
            out.write(with_island(rewired, options.module, wires, spare_lines(used)))
        print(f"wrote {path}: {', '.join(name for name, _, _ in chain)} used")


if __name__ == "__main__":
    main()
