#!/usr/bin/env python3
import argparse
import sys

from layout_reader import Unreadable, driver, read_def, read_lefs

PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")


def is_scan_flop(component):
    return component.master.name.startswith("SDF")


def is_latch(component):
    return component.master.name.startswith(("DLL", "DHL"))


def is_flop(component):
    return component.master.name.startswith(("SDF", "DFF"))


def read_block_chains(arguments):
    blocks = {}
    for entry in arguments or []:
        master, path = entry.split("=", 1)
        chains = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3:
                    chains[int(words[0])] = (int(words[1]), int(words[2]))
        if not chains:
            raise Unreadable(f"no chains in {path}")
        blocks[master] = chains
    return blocks


class Tracer:
    def __init__(self, design, blocks):
        self.design = design
        self.blocks = blocks
        self.roots = {}

    def source_of(self, component, pin="CLK"):
        net = component.pins.get(pin)
        seen = []
        while net is not None:
            if net in self.roots:
                root = self.roots[net]
                break
            seen.append(net)
            source, source_pin = driver(self.design, net)
            if source is None:
                root = source_pin or f"undriven net {net}"
                break
            name = source.master.name
            if name.startswith(PASS_THROUGH):
                net = source.pins.get("A")
            elif name.startswith("ICG"):
                net = source.pins.get("CLK")
            else:
                root = source.name
                break
        else:
            root = "unconnected clock pin"
        for visited in seen:
            self.roots[visited] = root
        return root

    # from scan_out back to scan_in; the elements come back in shift order
    def trace(self, channel, in_port, out_port):
        elements = []
        inverters = 0
        net = self.design.ports.get(out_port, (None, None))[0]
        if net is None:
            raise Unreadable(f"no port {out_port}")
        for _ in range(1_000_000):
            source, source_pin = driver(self.design, net)
            if source is None:
                if source_pin == in_port:
                    elements.append(("in", None, inverters))
                    elements.reverse()
                    return elements, None
                return None, f"chain {channel} reaches {source_pin or 'an undriven net'} at net {net}"
            name = source.master.name
            if name.startswith(PASS_THROUGH):
                if name.startswith(INVERTING):
                    inverters += 1
                net = source.pins.get("A")
            elif is_scan_flop(source) and source_pin == "QN":
                elements.append(("flop", source, inverters))
                inverters = 0
                net = source.pins.get("SI")
            elif is_latch(source):
                elements.append(("latch", source, inverters))
                inverters = 0
                net = source.pins.get("D")
            elif name in self.blocks and source_pin.startswith("scan_out["):
                index = int(source_pin[len("scan_out["):-1])
                if index not in self.blocks[name]:
                    return None, f"chain {channel} enters {source.name} at {source_pin}, which has no chain"
                elements.append(("block", source, inverters, index))
                inverters = 0
                net = source.pins.get(f"scan_in[{index}]")
            else:
                return None, f"chain {channel} is driven by {source.name} ({name}) pin {source_pin}"
            if net is None:
                return None, f"chain {channel} ends open at {elements[-1][1].name if elements else out_port}"
        return None, f"chain {channel} does not end"


def distance(first, second):
    x0, y0 = first.centre()
    x1, y1 = second.centre()
    return abs(x1 - x0) + abs(y1 - y0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--first", type=int, required=True, help="first scan channel of the level")
    parser.add_argument("--count", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--block", action="append", help="MASTER=FILE: chain file of a hardened block")
    parser.add_argument("--end-lockups", action="store_true", help="every chain must end in a lockup latch")
    parser.add_argument("--hop-limit", type=float, default=25.0)
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent of the group's mean length")
    parser.add_argument("--chain-file", help="writes channel, flops and inversions of every chain traced")
    parser.add_argument("--capture-root", help="clock root of the registers that the capture test checks")
    parser.add_argument("--capture-include", help="writes the capture test's register table")
    arguments = parser.parse_args()

    misses = 0

    def figure(passed, text):
        nonlocal misses
        print(("pass " if passed else "MISS ") + text)
        if not passed:
            misses += 1

    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file, masters)
        blocks = read_block_chains(arguments.block)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 2

    tracer = Tracer(design, blocks)
    chains = {}
    for channel in range(arguments.first, arguments.first + arguments.count):
        elements, problem = tracer.trace(channel, f"scan_in[{channel}]", f"scan_out[{channel}]")
        if problem:
            figure(False, problem)
        else:
            chains[channel] = elements
    if not chains:
        print("FAIL no chain could be traced")
        return 1

    # lengths
    lengths = {}
    for channel, elements in chains.items():
        own = sum(1 for element in elements if element[0] == "flop")
        inside = sum(blocks[element[1].master.name][element[3]][0] for element in elements if element[0] == "block")
        lengths[channel] = own + inside
    figure(len(chains) == arguments.count, f"{len(chains)} of {arguments.count} chains traced from scan_in to scan_out")
    groups = {}
    for channel, elements in chains.items():
        through = [element[1].name for element in elements if element[0] == "block"]
        groups.setdefault(" ".join(through) or "own", []).append(lengths[channel])
    for group, members in sorted(groups.items()):
        mean = sum(members) / len(members)
        worst = max(abs(length - mean) / mean * 100 for length in members)
        label = "chains" if group == "own" else f"chains through {group},"
        figure(worst <= arguments.tolerance,
               f"{len(members)} {label} lengths {min(members)} to {max(members)}, mean {mean:.1f}, "
               f"worst {worst:.2f}% off the mean (limit {arguments.tolerance:g}%)")

    # coverage
    on_chains = {element[1].name for elements in chains.values() for element in elements if element[0] == "flop"}
    scan_flops = [component for component in design.components.values() if is_scan_flop(component)]
    off_chains = [component.name for component in scan_flops if component.name not in on_chains]
    plain = [component for component in design.components.values() if is_flop(component) and not is_scan_flop(component)]
    figure(not off_chains, f"{len(on_chains)} scan flops on chains, {len(off_chains)} off them"
           + (f" (first {off_chains[0]})" if off_chains else "") + f", {len(plain)} plain flops")

    # scan enable
    enables = [component for component in design.components.values()
               if is_scan_flop(component) or component.master.name.startswith("ICG")]
    stray = [component.name for component in enables if tracer.source_of(component, "SE") != "scan_en"]
    figure(not stray, f"{len(enables) - len(stray)} of {len(enables)} scan and clock-gate enables driven from scan_en"
           + (f" (first miss {stray[0]})" if stray else ""))

    # hops, with each chain's length and longest hop, and every hop over the limit
    longest = 0.0
    longest_pair = ""
    long_hops = 0
    for channel, elements in sorted(chains.items()):
        previous = None
        chain_longest = 0.0
        chain_pair = "no hop between flops of this level"
        for element in elements:
            if element[0] == "block":
                previous = None
            if element[0] != "flop":
                continue
            if previous is not None:
                hop = distance(previous, element[1])
                pair = f"{previous.name} to {element[1].name}"
                if hop > chain_longest:
                    chain_longest, chain_pair = hop, pair
                if hop > longest:
                    longest, longest_pair = hop, pair
                if hop > arguments.hop_limit:
                    long_hops += 1
                    print(f"long hop {hop:.1f} um in chain {channel}: {pair}")
            previous = element[1]
        print(f"chain {channel}: {lengths[channel]} flops, longest own hop {chain_longest:.1f} um ({chain_pair})")
    figure(long_hops == 0, f"longest flop-to-flop hop {longest:.1f} um ({longest_pair}), "
           f"{long_hops} hops over {arguments.hop_limit:g} um")

    # lockup latches
    crossings = 0
    missing = []
    wrong_clock = []
    end_latches = 0
    for channel, elements in chains.items():
        previous_flop = None
        latch_since = None
        for element in elements:
            kind, component = element[0], element[1]
            if kind == "latch":
                latch_since = component
                if previous_flop is not None and tracer.source_of(component) != tracer.source_of(previous_flop):
                    wrong_clock.append(component.name)
                if previous_flop is not None and not component.master.name.startswith("DLL"):
                    wrong_clock.append(component.name)
            elif kind == "flop":
                if previous_flop is not None and tracer.source_of(component) != tracer.source_of(previous_flop):
                    crossings += 1
                    if latch_since is None:
                        missing.append(f"{previous_flop.name} to {component.name}")
                previous_flop = component
                latch_since = None
            elif kind == "block":
                previous_flop = None
                latch_since = None
        if latch_since is not None:
            end_latches += 1
        elif arguments.end_lockups:
            missing.append(f"end of chain {channel}")
    figure(not missing, f"{crossings} clock-branch changes, {end_latches} chain ends with a lockup latch, "
           f"{len(missing)} lockup latches missing" + (f" (first {missing[0]})" if missing else ""))
    figure(not wrong_clock, f"{len(wrong_clock)} lockup latches not transparent-low on the clock of the flop before them"
           + (f" (first {wrong_clock[0]})" if wrong_clock else ""))

    # files for the shift and capture simulations
    if arguments.chain_file:
        with open(arguments.chain_file, "w") as handle:
            for channel, elements in sorted(chains.items()):
                inversions = 0
                for element in elements:
                    inversions += element[2]
                    if element[0] == "flop":
                        inversions += 1
                    elif element[0] == "block":
                        inversions += blocks[element[1].master.name][element[3]][1]
                handle.write(f"{channel} {lengths[channel]} {inversions % 2}\n")
    if arguments.capture_include:
        try:
            count = write_capture_table(arguments.capture_include, arguments.capture_root, chains, tracer,
                                        arguments.def_file)
        except Unreadable as error:
            print(f"FAIL {error}")
            return 2
        print(f"pass {count} registers under {arguments.capture_root} listed for the capture test")

    print(f"scan chains {arguments.first} to {arguments.first + arguments.count - 1}: {misses} misses")
    return 1 if misses else 0


def write_capture_table(path, root, chains, tracer, source):
    rows = []
    for channel, elements in sorted(chains.items()):
        if any(element[0] == "block" for element in elements):
            continue
        total = sum(element[2] + (element[0] == "flop") for element in elements)
        upstream = 0
        position = 0
        for element in elements:
            if element[0] == "flop":
                upstream += 1
                if tracer.source_of(element[1]) == root:
                    rows.append((channel, position, upstream % 2, (total - upstream) % 2, element[1].name))
                position += 1
            upstream += element[2]
    if not rows:
        raise Unreadable(f"no register under {root} on the chains")
    columns = list(zip(*rows))
    with open(path, "w") as handle:
        handle.write(f"// written by scripts/scan_chains.py from {source}\n")
        handle.write(f"localparam int CAPTURE_COUNT = {len(rows)};\n")
        handle.write(f"int capture_channel [CAPTURE_COUNT] = '{{{', '.join(map(str, columns[0]))}}};\n")
        handle.write(f"int capture_position [CAPTURE_COUNT] = '{{{', '.join(map(str, columns[1]))}}};\n")
        handle.write(f"bit capture_loaded_inverted [CAPTURE_COUNT] = '{{{', '.join(map(str, columns[2]))}}};\n")
        handle.write(f"bit capture_unloaded_inverted [CAPTURE_COUNT] = '{{{', '.join(map(str, columns[3]))}}};\n")
        handle.write("string capture_name [CAPTURE_COUNT] = '{\n")
        handle.write(",\n".join(f'  "{name}"' for name in columns[4]) + "\n};\n")
        handle.write("logic capture_d [CAPTURE_COUNT];\n")
        handle.write("logic capture_qn [CAPTURE_COUNT];\n")
        for number, name in enumerate(columns[4]):
            handle.write(f"assign capture_d[{number}] = dut.\\{name} .D;\n")
            handle.write(f"assign capture_qn[{number}] = dut.\\{name} .QN;\n")
    return len(rows)


if __name__ == "__main__":
    sys.exit(main())
