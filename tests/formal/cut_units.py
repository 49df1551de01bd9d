#!/usr/bin/env python3
"""Cuts crypto units out of the mutant lane and feeds it the original lane's unit outputs.

usage: cut_units.py LANE.sv SOURCE_DIR OUTPUT.sv OUTPUT.svh INSTANCE...

The mutant's instance is replaced by assignments from the same nets of the original lane (an upward
reference to lane_miter.gold), and OUTPUT.svh asserts that every input of the instance is the same
in both lanes. Both copies of a unit start from the same state, so equal inputs give equal outputs.
"""
import pathlib
import re
import sys


def port_directions(source_dir, module):
    for path in sorted(pathlib.Path(source_dir).glob("*.sv")):
        text = path.read_text()
        match = re.search(rf"^module\s+{module}\b(.*?)\);", text, re.S | re.M)
        if match:
            return dict((name, direction) for direction, name in
                        re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(1)))
    sys.exit(f"cut_units: module {module} not found in {source_dir}")


def main():
    lane, source_dir, output, checks = sys.argv[1:5]
    instances = sys.argv[5:]
    text = pathlib.Path(lane).read_text()
    lines = []

    for instance in instances:
        pattern = re.compile(rf"^  (\w+)(?:\s+#\((?:[^()]|\([^()]*\))*\))?\s+{instance} \((.*?)\n  \);\n", re.S | re.M)
        match = pattern.search(text)
        if not match:
            sys.exit(f"cut_units: instance {instance} not found")
        directions = port_directions(source_dir, match.group(1))
        assigns = [f"  // {instance} cut: its outputs come from the original lane"]
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(2)):
            if port not in directions:
                sys.exit(f"cut_units: port {port} of {instance} not declared")
            if directions[port] == "output":
                assigns.append(f"  assign {net} = lane_miter.gold.{net};")
            else:
                lines.append((net, f"(gold.{net} == gate.{net});"))
        text = text[:match.start()] + "\n".join(assigns) + "\n" + text[match.end():]

    pathlib.Path(output).write_text(text)
    checks_text = [f"  always_comb cut_input_{net}: assert {check}" for net, check in sorted(set(lines))]
    pathlib.Path(checks).write_text("`ifndef OUTPUTS_ONLY\n" + "\n".join(checks_text) + "\n`endif\n")
    print(f"cut_units: {len(instances)} units cut, {len(checks_text)} inputs compared")


if __name__ == "__main__":
    main()
