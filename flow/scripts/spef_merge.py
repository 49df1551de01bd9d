#!/usr/bin/env python3
"""Merge wire estimates into an extraction: spef_merge.py EXTRACTION ESTIMATES OUTPUT.

Writes OUTPUT as EXTRACTION with every *D_NET that ESTIMATES also has taken out, and the
*D_NET sections of ESTIMATES after it. The timer keeps one set of parasitics per corner, so a
second read_spef would replace the extraction instead of adding to it (flow/scripts/eco_wires.tcl).

Names are matched through EXTRACTION's *NAME_MAP with their escapes left out, since the database
keeps some names with escapes of their own; a matched net or instance is written as its map index.
Fails on a net of ESTIMATES that EXTRACTION does not name, unless it is new, which the estimates
say by listing it on their '// *NEW_NETS' line; an unparsed *D_NET line fails too.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    extraction, estimates, output = sys.argv[1:]

    # the estimates
    sections, new = [], set()
    current = None
    with open(estimates) as handle:
        for line in handle:
            if line.startswith("// *NEW_NETS"):
                new.update(plain(name) for name in line.split()[2:])
            elif line.startswith("*D_NET"):
                if len(line.split()) != 3:
                    sys.exit(f"spef_merge: unparsed line in {estimates}: {line.strip()}")
                current = [line]
            elif current is not None:
                current.append(line)
                if line.startswith("*END"):
                    sections.append(current)
                    current = None
    if current is not None:
        sys.exit(f"spef_merge: {estimates} ends inside a *D_NET")
    wanted = {plain(section[0].split()[1]) for section in sections}

    # the extraction's name map first, then its nets without the estimated ones
    index = {}
    with open(extraction) as source:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    index[plain(fields[1])] = fields[0]
                elif fields:
                    break
    skip = {index[name] for name in wanted if name in index}
    missing = [name for name in wanted if name not in index and name not in new]
    if missing:
        sys.exit(f"spef_merge: {len(missing)} estimated nets are neither in {extraction} nor new, first {missing[0]}")

    def mapped(token):
        if ":" in token:
            owner, pin = token.rsplit(":", 1)
            return f"{index.get(plain(owner), owner)}:{pin}"
        return index.get(plain(token), token)

    dropped = 0
    with open(extraction) as source, open(output, "w") as sink:
        skipping = False
        for line in source:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_merge: unparsed line in {extraction}: {line.strip()}")
                if fields[1] in skip or plain(fields[1]) in wanted:
                    skipping = True
                    dropped += 1
                    continue
            sink.write(line)
        sink.write("\n")
        for section in sections:
            for line in section:
                fields = line.split()
                if line.startswith("*D_NET"):
                    line = f"*D_NET {mapped(fields[1])} {fields[2]}\n"
                elif line.startswith("*I "):
                    line = f"*I {mapped(fields[1])} {' '.join(fields[2:])}\n"
                elif len(fields) == 3 and fields[0].isdigit():
                    line = f"{fields[0]} {mapped(fields[1])} {fields[2]}\n"
                elif len(fields) == 4 and fields[0].isdigit():
                    line = f"{fields[0]} {mapped(fields[1])} {mapped(fields[2])} {fields[3]}\n"
                sink.write(line)
            sink.write("\n")
    if dropped != len(skip):
        sys.exit(f"spef_merge: {len(skip)} estimated nets are named in {extraction} but {dropped} of its *D_NET were taken out")
    print(f"spef_merge: {dropped} extracted nets replaced, {len(sections) - dropped} new nets added")


if __name__ == "__main__":
    main()
