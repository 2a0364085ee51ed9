#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from layout_reader import Unreadable, read_def, read_lefs
from scan_chains import Tracer

# inversion from an element's scan input to its scan output
OWN_INVERSION = {"flop": 1, "latch": 0}


def read_block_description(path):
    chains = {}
    design = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["design"]:
                design = words[1]
            elif words[:1] == ["chain"]:
                fields = dict(zip(words[4::2], words[5::2]))
                chains[int(words[1])] = (int(fields["length"]), int(fields["inversion"]))
    if design is None or not chains:
        raise Unreadable(f"no chains in {path}")
    return design, chains


def describe(tracer, blocks, channel, elements):
    rows = []
    position = 0
    load = elements[0][2] % 2
    for element in elements[1:]:
        kind, component, after = element[0], element[1], element[2]
        clock = tracer.source_of(component, "clk" if kind == "block" else "CLK")
        if kind == "block":
            length, inversion = blocks[component.master.name][element[3]]
            place = f"{position}-{position + length - 1}"
            name = f"{component.name}:{element[3]}"
            position += length
        else:
            inversion = OWN_INVERSION[kind]
            place = str(position) if kind == "flop" else "-"
            name = component.name
            position += kind == "flop"
        rows.append([kind, place, name, component.master.name, clock, load, inversion, after])
        load = (load + inversion + after) % 2
    total = load
    # unload parity: from the element's stored value (a flop) or its scan output (a latch or block) to scan_out
    tail = 0
    for row in reversed(rows):
        inversion, after = row[6], row[7]
        tail = (tail + after) % 2
        row[6] = (tail + (inversion if row[0] == "flop" else 0)) % 2
        tail = (tail + inversion) % 2
    clocks = []
    for row in rows:
        if row[4] not in clocks:
            clocks.append(row[4])
    header = (f"chain {channel} scan_in[{channel}] scan_out[{channel}] length {position} inversion {total} "
              f"latches {sum(row[0] == 'latch' for row in rows)} clocks {','.join(clocks)}")
    return header, [row[:7] for row in rows], position, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="chain description of a hardened block")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        blocks = dict(read_block_description(path) for path in arguments.block)
        design = read_def(arguments.def_file, read_lefs(arguments.lef))
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 1

    channels = sorted(int(match.group(1)) for match in map(re.compile(r"scan_in\[(\d+)\]").fullmatch, design.ports)
                      if match)
    missing = [channel for channel in channels if f"scan_out[{channel}]" not in design.ports]
    if not channels or missing:
        print(f"FAIL {'no scan_in ports' if not channels else f'no scan_out[{missing[0]}]'} in {arguments.def_file}")
        return 1

    tracer = Tracer(design, blocks)
    described = []
    for channel in channels:
        elements, problem = tracer.trace(channel, f"scan_in[{channel}]", f"scan_out[{channel}]")
        if problem:
            print(f"FAIL {problem}")
            return 1
        described.append(describe(tracer, blocks, channel, elements))

    with open(arguments.output, "w") as handle:
        handle.write(f"# scan chains traced from {arguments.def_file}\n")
        handle.write(f"design {arguments.design}\n")
        for block, chains in sorted(blocks.items()):
            handle.write(f"block_chains {block} {len(chains)}\n")
        for header, rows, _, _ in described:
            handle.write(header + "\n")
            for row in rows:
                handle.write("  " + " ".join(map(str, row)) + "\n")
            handle.write("end\n")

    lengths = [length for _, _, length, _ in described]
    latches = sum(row[0] == "latch" for _, rows, _, _ in described for row in rows)
    print(f"{arguments.design}: {len(described)} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{latches} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
