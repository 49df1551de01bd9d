#!/usr/bin/env python3
"""Writes the miter's register and memory pairs from a flattened Yosys JSON netlist.

usage: state_pairs.py NETLIST.json MODULE OUTPUT.svh [SKIPPED_INSTANCE...]

Registers and memories inside a skipped instance are left out, because the miter cuts it.
"""
import json
import sys


def main():
    netlist, module, output = sys.argv[1:4]
    skipped = tuple(instance + "." for instance in sys.argv[4:])
    design = json.load(open(netlist))["modules"][module]

    # every public name of each bit
    owners = {}
    for name, net in design["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto") else position)
                owners.setdefault(bit, []).append((name, index, width))

    # register bits, each under its shortest name
    registers = {}
    for cell in design["cells"].values():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in owners:
                sys.exit(f"state_pairs: register bit {bit} has no public name")
            name, index, width = min(owners[bit], key=lambda c: (c[0].count("."), len(c[0]), c[0]))
            if name.startswith(skipped):
                continue
            registers.setdefault((name, width), set()).add(index)

    lines = ["`ifndef OUTPUTS_ONLY"]
    for (name, width), indices in sorted(registers.items()):
        selects = [""] if len(indices) == width else [f"[{index}]" for index in sorted(indices)]
        for select in selects:
            lines.append(f"  always_comb register_equal_{len(lines)}: assert (gold.{name}{select} == gate.{name}{select});")
    lines.append("`endif")

    # memories with a write port start equal and stay so
    written = {cell["parameters"].get("MEMID") for cell in design["cells"].values()
               if cell["type"].startswith("$memwr")}
    memories = 0
    for name, memory in sorted(design.get("memories", {}).items()):
        if "\\" + name not in written or name.startswith(skipped):
            continue
        start = int(memory.get("start_offset", 0))
        end = start + int(memory["size"])
        lines += [f"  for (genvar w = {start}; w < {end}; w++) begin",
                  "    always_comb begin",
                  f"      if (first_cycle) assume (gold.{name}[w] == gate.{name}[w]);",
                  "`ifndef OUTPUTS_ONLY",
                  f"      memory_equal_{memories}: assert (gold.{name}[w] == gate.{name}[w]);",
                  "`endif",
                  "    end",
                  "  end"]
        memories += 1

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    bits = sum(len(indices) for indices in registers.values())
    print(f"state_pairs: {len(registers)} registers of {bits} bits, {memories} memories")


if __name__ == "__main__":
    main()
