#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import Counter

import numpy as np

from layout_reader import Unreadable, driver, open_text, read_def, read_lefs, unescape
from scan_chains import Tracer

MASTERS = {
    "tielo": "TIELOx1", "tiehi": "TIEHIx1", "inv": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x1", "mux2": "AO22x1", "buf": "BUFx4",
    "sdff": r"SDFHx\d+",
}
LIBRARY_SUFFIX = "_ASAP7_75t_R"
SPARE_NAME = re.compile(r"spare_i(\d+)_([a-z0-9]+)_(\d+)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Spare:
    def __init__(self, component, island, kind, index):
        self.component = component
        self.island = island
        self.kind = kind
        self.index = index

    @property
    def name(self):
        return self.component.name

    def tied_pins(self):
        if self.kind == "sdff":
            return ["D"]
        directions = self.component.master.directions
        return sorted(pin for pin, direction in directions.items() if direction == "INPUT")

    def output_pins(self):
        directions = self.component.master.directions
        return sorted(pin for pin, direction in directions.items() if direction == "OUTPUT")


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not all(word.isdigit() for word in words):
                raise Unreadable(f"{path}, line {number}: {line.strip()}")
            chains[int(words[0])] = (int(words[1]), int(words[2]))
    if not chains:
        raise Unreadable(f"no chains in {path}")
    return chains


def placement_status(path, prefix):
    status = {}
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if len(words) > 2 and words[0] == "-" and unescape(words[1]).startswith(prefix):
                status[unescape(words[1])] = next(
                    (word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "none")
    return status


def root_of(design, net):
    """Instance or port at the root of a net, through buffers, inverters and clock gates, with the inversions."""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source, pin = driver(design, net)
        if source is None:
            return pin or f"undriven net {net}", net, inversions
        name = source.master.name
        if name.startswith(INVERTERS):
            inversions += 1
            net = source.pins.get("A")
        elif name.startswith(BUFFERS):
            net = source.pins.get("A")
        elif name.startswith("ICG"):
            net = source.pins.get("CLK")
        else:
            return source.name, net, inversions
    return "an open pin" if net is None else f"a loop at {net}", net, inversions


def row_points(rows, step=1.0):
    xs = []
    ys = []
    for x0, y0, x1, y1 in rows:
        count = int(math.floor((x1 - x0) / step + 1e-9))
        x = x0 + step * np.arange(count + 1)
        if x[-1] < x1 - 1e-6:
            x = np.append(x, x1)
        xs.append(x)
        ys.append(np.full(len(x), (y0 + y1) / 2))
    return np.column_stack([np.concatenate(xs), np.concatenate(ys)])


def nearest_distances(points, targets):
    best = np.empty(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = np.hypot(chunk[:, None, 0] - targets[None, :, 0], chunk[:, None, 1] - targets[None, :, 1])
        best[start:start + 20000] = distance.min(axis=1)
    return best


def box_centre(components):
    boxes = [component.footprint() for component in components]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def separation(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def first_of(items):
    return f" (first {items[0]})" if items else ""


def is_flop(component):
    return component.master.name.startswith(("SDF", "DFF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="KIND COUNT pairs of one island")
    parser.add_argument("--reach", type=float, required=True, help="um from any row point to an island centre")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--block", action="append", help="MASTER=FILE: chain file of a hardened block")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--enable-port", default="scan_en")
    parser.add_argument("--axi-root", help="instance whose output is the root of the AXI clock tree")
    parser.add_argument("--axi-registers", default="u_axi_regs.*")
    parser.add_argument("--revision", help="instance of the revision cells")
    parser.add_argument("--version", type=int, help="IDCODE version that the revision cells must drive")
    parser.add_argument("--pair-limit", type=float, default=5.0)
    parser.add_argument("--tap-flops", default="u_tap.dr_shift*")
    arguments = parser.parse_args()

    misses = 0

    def figure(passed, text):
        nonlocal misses
        print(("pass " if passed else "MISS ") + text)
        if not passed:
            misses += 1

    if len(arguments.mix) % 2 or not all(word.isdigit() for word in arguments.mix[1::2]):
        print(f"FAIL the mix is not KIND COUNT pairs: {' '.join(arguments.mix)}")
        return 2
    mix = {kind: int(count) for kind, count in zip(arguments.mix[0::2], arguments.mix[1::2])}
    unknown = [kind for kind in mix if kind not in MASTERS]
    if unknown:
        print(f"FAIL no master known for kind {unknown[0]}")
        return 2

    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file, masters)
        status = placement_status(arguments.def_file, "spare_")
        chain_file = read_chain_file(arguments.chains)
        blocks = {}
        for entry in arguments.block or []:
            master, path = entry.split("=", 1)
            blocks[master] = read_chain_file(path)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2
    if not design.rows:
        print("FAIL the layout has no rows")
        return 2

    # names and islands
    spares = []
    unparsed = []
    for component in design.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(component.name)
        if match is None or match.group(2) not in MASTERS:
            unparsed.append(component.name)
            continue
        spares.append(Spare(component, int(match.group(1)), match.group(2), int(match.group(3))))
    figure(bool(spares) and not unparsed, f"{len(spares)} spare cells named spare_iNN_KIND_N, {len(unparsed)} other "
           f"names" + first_of(unparsed))
    if not spares:
        print(f"spare cells: {misses} misses")
        return 1
    islands = {}
    for spare in spares:
        islands.setdefault(spare.island, []).append(spare)
    numbers = sorted(islands)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    figure(not gaps, f"{len(islands)} islands, numbered {numbers[0]} to {numbers[-1]}"
           + (f", missing {', '.join(map(str, gaps[:8]))}" if gaps else ""))

    # masters and placement
    wrong = [f"{spare.name} {spare.component.master.name}" for spare in spares
             if not re.fullmatch(MASTERS[spare.kind] + LIBRARY_SUFFIX, spare.component.master.name)]
    drives = Counter(spare.component.master.name.split("_")[0] for spare in spares if spare.kind == "sdff")
    figure(not wrong, f"{len(spares) - len(wrong)} of {len(spares)} spare cells on their kind's master, "
           f"flops {', '.join(f'{count} {name}' for name, count in sorted(drives.items()))}" + first_of(wrong))
    loose = [f"{name} {state}" for name, state in sorted(status.items()) if state != "FIXED"]
    named = sum(1 for name in design.components if name.startswith("spare_"))
    figure(not loose and len(status) == named, f"{len(status) - len(loose)} of {named} spare cells fixed"
           + first_of(loose))

    # mix of every island
    expected = " ".join(f"{kind} {count}" for kind, count in mix.items())
    off_mix = []
    for number in numbers:
        kinds = {}
        for spare in islands[number]:
            kinds.setdefault(spare.kind, set()).add(spare.index)
        for kind in sorted(set(kinds) | set(mix)):
            held = kinds.get(kind, set())
            full = set(range(mix.get(kind, 0)))
            # placement removes the spare flops of an island that few working flops stand near
            if held != full and not (kind == "sdff" and held < full):
                off_mix.append(f"island {number} has {len(held)} {kind}, {mix.get(kind, 0)} expected")
    figure(not off_mix, f"{len(islands) - len({entry.split()[1] for entry in off_mix})} of {len(islands)} islands "
           f"hold {expected} ({sum(mix.values())} cells), or fewer sdff" + first_of(off_mix))
    with_flops = [number for number in numbers if any(spare.kind == "sdff" for spare in islands[number])]
    figure(bool(with_flops), f"{len(with_flops)} of {len(islands)} islands keep spare flops")

    # reach from the rows
    points = row_points(design.rows)
    centres = {number: box_centre([spare.component for spare in islands[number]]) for number in numbers}
    island_array = np.array([centres[number] for number in numbers])
    reach = nearest_distances(points, island_array)
    worst = int(reach.argmax())
    figure(reach[worst] <= arguments.reach,
           f"{len(points)} points on {len(design.rows)} rows within {reach[worst]:.1f} um of an island centre, "
           f"farthest at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) (limit {arguments.reach:g} um)")
    for kind in mix:
        cells = np.array([spare.component.centre() for spare in spares if spare.kind == kind])
        if len(cells):
            reach = nearest_distances(points, cells)
            print(f"note every row point within {reach.max():.1f} um of a spare {kind}")

    # tie nets and open outputs
    tie_nets = set()
    stray = []
    tied = 0
    by_name = {spare.name: spare for spare in spares}
    for spare in spares:
        if spare.kind in ("tielo", "tiehi"):
            continue
        # gate inputs are tied low and flop data inputs high
        tie_kind = "tiehi" if spare.kind == "sdff" else "tielo"
        for pin in spare.tied_pins():
            tied += 1
            net = spare.component.pins.get(pin)
            if net is None:
                stray.append(f"{spare.name}/{pin} on no net")
                continue
            source, _ = driver(design, net)
            owner = by_name.get(source.name) if source is not None else None
            if owner is None or owner.kind != tie_kind or owner.island != spare.island:
                stray.append(f"{spare.name}/{pin} on {net}, not driven by a {tie_kind} cell of island {spare.island}")
                continue
            tie_nets.add(net)
    for net in sorted(tie_nets):
        source, _ = driver(design, net)
        island = by_name[source.name].island
        for instance, pin in design.nets[net]:
            if instance == source.name and pin in ("L", "H"):
                continue
            member = by_name.get(instance)
            if member is None or member.island != island or pin not in member.tied_pins():
                stray.append(f"{instance}/{pin} on tie net {net}")
    figure(not stray, f"{tied} tied inputs on {len(tie_nets)} nets, each driven by a tie cell of its own "
           f"island (low for gates, high for flops) and shared with no other cell, {len(stray)} misses"
           + first_of(stray))
    connected = []
    outputs = 0
    for spare in spares:
        if spare.kind in ("tielo", "sdff"):
            continue
        for pin in spare.output_pins():
            outputs += 1
            net = spare.component.pins.get(pin)
            if spare.kind == "tiehi" and net in tie_nets:
                continue
            if net is not None and len(design.nets.get(net, [])) > 1:
                connected.append(f"{spare.name}/{pin} on {net}")
    figure(not connected, f"{outputs - len(connected)} of {outputs} outputs of spare gates and tie-high cells open "
           f"or tying spare flops"
           + first_of(connected))

    # scan enable and clocks of the flops
    flops = [spare for spare in spares if spare.kind == "sdff"]
    enables = {}
    for flop in flops:
        root, _, inversions = root_of(design, flop.component.pins.get("SE"))
        if root != arguments.enable_port or inversions % 2:
            enables[flop.name] = f"{root}, {inversions} inversions"
    figure(bool(flops) and not enables, f"{len(flops) - len(enables)} of {len(flops)} spare flops take SE from "
           f"{arguments.enable_port}" + first_of([f"{name} from {text}" for name, text in enables.items()]))
    clocks = {}
    axi_nets = set()
    for flop in flops:
        root, net, inversions = root_of(design, flop.component.pins.get("CLK"))
        if inversions % 2:
            root = f"{root} inverted"
        clocks[flop.name] = root
        if root == arguments.axi_root:
            axi_nets.add(net)
    trees = [arguments.clock_port] + ([arguments.axi_root] if arguments.axi_root else [])
    strays = [f"{name} on {root}" for name, root in clocks.items() if root not in trees]
    counts = Counter(clocks.values())
    figure(not strays, f"{len(flops) - len(strays)} of {len(flops)} spare flops on the clock trees, "
           + ", ".join(f"{counts[tree]} on {tree}" for tree in trees) + first_of(strays))
    mixed = [str(number) for number in numbers
             if len({clocks[spare.name] for spare in islands[number] if spare.kind == "sdff"}) > 1]
    figure(not mixed, f"{len(islands) - len(mixed)} of {len(islands)} islands clock their flops from one tree"
           + first_of(mixed))
    if arguments.axi_root:
        axi_flops = [flop for flop in flops if clocks[flop.name] == arguments.axi_root]
        registers = [component for component in design.components.values()
                     if fnmatch.fnmatchcase(component.name, arguments.axi_registers) and is_flop(component)]
        if axi_flops and registers:
            register_array = np.array([register.centre() for register in registers])
            distances = nearest_distances(np.array([flop.component.centre() for flop in axi_flops]), register_array)
            farthest = int(distances.argmax())
            owners = sorted({flop.island for flop in axi_flops})
            figure(distances[farthest] <= arguments.reach,
                   f"{len(axi_flops)} spare flops of islands {', '.join(map(str, owners))} on the AXI clock "
                   f"({arguments.axi_root}, root net {', '.join(sorted(axi_nets))}), farthest "
                   f"{distances[farthest]:.1f} um from an AXI register ({axi_flops[farthest].name}, "
                   f"limit {arguments.reach:g} um)")
        else:
            figure(False, f"{len(axi_flops)} spare flops on the AXI clock ({arguments.axi_root}), "
                   f"{len(registers)} AXI registers ({arguments.axi_registers})")

    # chains traced in this layout, against the chain file
    tracer = Tracer(design, {master: dict(chains) for master, chains in blocks.items()})
    on_chains = set()
    disagree = []
    for channel, (length, _) in sorted(chain_file.items()):
        elements, problem = tracer.trace(channel, f"scan_in[{channel}]", f"scan_out[{channel}]")
        if problem:
            disagree.append(problem)
            continue
        own = [element[1].name for element in elements if element[0] == "flop"]
        inside = sum(blocks[element[1].master.name][element[3]][0] for element in elements if element[0] == "block")
        if len(own) + inside != length:
            disagree.append(f"chain {channel} has {len(own) + inside} flops, {length} in the chain file")
        on_chains.update(own)
    figure(not disagree, f"{len(chain_file) - len(disagree)} of {len(chain_file)} chains of the chain file "
           f"traced at their length" + first_of(disagree))
    off = [flop.name for flop in flops if flop.name not in on_chains]
    figure(bool(flops) and not off, f"{len(flops) - len(off)} of {len(flops)} spare flops on the scan chains"
           + first_of(off))

    if arguments.revision:
        check_revision(design, arguments, figure)

    print(f"spare cells: {len(spares)} in {len(islands)} islands, {misses} misses")
    return 1 if misses else 0


def check_revision(design, arguments, figure):
    tap_flops = [component for component in design.components.values()
                 if fnmatch.fnmatchcase(component.name, arguments.tap_flops) and is_flop(component)]
    version = 0
    complete = True
    for bit in range(4):
        cells = {}
        problems = []
        for side, master in (("high", "TIEHIx1"), ("low", "TIELOx1")):
            name = f"{arguments.revision}.u_bit{bit}_{side}"
            component = design.components.get(name)
            if component is None:
                problems.append(f"no {name}")
            elif component.master.name != master + LIBRARY_SUFFIX:
                problems.append(f"{name} is {component.master.name}")
            else:
                cells[side] = component
        if len(cells) < 2:
            figure(False, f"revision bit {bit}: {', '.join(problems)}")
            complete = False
            continue
        driving = []
        for side, component in cells.items():
            pin = "H" if side == "high" else "L"
            net = component.pins.get(pin)
            if net is not None and len(design.nets.get(net, [])) > 1:
                driving.append(side)
        wanted = "high" if arguments.version is not None and arguments.version >> bit & 1 else "low"
        high, low = cells["high"].centre(), cells["low"].centre()
        apart = separation(high, low)
        middle = ((high[0] + low[0]) / 2, (high[1] + low[1]) / 2)
        if len(driving) == 1:
            version |= (driving[0] == "high") << bit
            reading = f"{driving[0]} cell drives {int(driving[0] == 'high')}"
        else:
            complete = False
            reading = f"{len(driving)} cells drive loads"
        if arguments.version is not None:
            reading += f" ({wanted} expected)"
        figure(apart <= arguments.pair_limit and driving == [wanted],
               f"revision bit {bit}: {reading}, pair {apart:.2f} um apart (limit {arguments.pair_limit:g} um)")
        where = f"note revision bit {bit}: high at ({high[0]:.2f}, {high[1]:.2f}), low at ({low[0]:.2f}, {low[1]:.2f})"
        if tap_flops:
            nearest = min(tap_flops, key=lambda flop: separation(flop.centre(), middle))
            where += f", {separation(nearest.centre(), middle):.1f} um from {nearest.name}"
        print(where)
    if not tap_flops:
        figure(False, f"no flop matches {arguments.tap_flops}")
    if arguments.version is not None:
        figure(complete and version == arguments.version,
               f"IDCODE version {version if complete else 'undefined'} from the revision cells "
               f"({arguments.version} expected)")


if __name__ == "__main__":
    sys.exit(main())
