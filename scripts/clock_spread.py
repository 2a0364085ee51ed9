#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

from layout_reader import Unreadable, open_text, read_def, read_lefs, unescape


class Register:
    def __init__(self, name, cell, clock, net):
        self.name = name
        self.cell = cell
        self.clock = clock
        self.net = net
        self.arrivals = {}
        self.place = None
        self.path = []


class Stage:
    def __init__(self, instance, cell, net, input_net):
        self.instance = instance
        self.cell = cell
        self.net = net
        self.input_net = input_net
        self.arrivals = {}
        self.place = None


class Timing:
    def __init__(self):
        self.registers = {}
        self.sinks = {}
        self.stages = {}
        self.periods = {}
        self.paths = []


def read_arrivals(path, corner, timing):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            kind = words[0]
            if kind == "clock":
                timing.periods[words[1]] = float(words[2])
            elif kind in ("register", "sink"):
                table = timing.registers if kind == "register" else timing.sinks
                name = unescape(words[1])
                entry = table.setdefault(name, Register(name, words[2], words[3], unescape(words[4])))
                entry.arrivals[corner] = (float(words[5]), float(words[6]))
            elif kind == "stage":
                net = unescape(words[3])
                stage = timing.stages.setdefault(net, Stage(unescape(words[1]), words[2], net, unescape(words[4])))
                stage.arrivals[corner] = (float(words[5]), float(words[6]))
            elif kind == "path":
                timing.paths.append((corner, words[1:]))


def clock_path(timing, net):
    path = []
    while net in timing.stages and len(path) < 100:
        stage = timing.stages[net]
        path.append(stage)
        net = stage.input_net
    return path[::-1]


# routed wire of each net, summed over its segments in the DEF
def wire_lengths(path, nets, units):
    lengths = {}
    inside = False
    name = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                name = unescape(words[1])
                if name in nets:
                    lengths[name] = 0.0
                last = None
                words = words[2:]
            if name not in lengths:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("NEW", "ROUTED", "FIXED", "COVER"):
                    last = None
                elif word == "RECT":
                    index = words.index(")", index)
                    last = None
                elif word == "(" and index + 2 < len(words) and words[index + 1] != "PIN":
                    x, y = words[index + 1], words[index + 2]
                    if x == "*" or y == "*" or re.fullmatch(r"-?\d+", x):
                        point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                        if last is not None:
                            lengths[name] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
                    index = words.index(")", index)
                index += 1
    return lengths


def def_units(path):
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    raise Unreadable(f"{path}: no units")


def uncertainties(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found.get("setup", 0.0), found.get("hold", 0.0)


def unit_of(name):
    return name.split(".")[0]


def regions_of(design, block_master):
    blocks = [c.footprint() for c in design.components.values() if c.master.name == block_master]
    if not blocks:
        return lambda x, y: "top"
    centre_y = (design.die[1] + design.die[3]) / 2
    centre_x = (design.die[0] + design.die[2]) / 2
    west = min(b[0] for b in blocks)
    east = max(b[2] for b in blocks)
    south_top = max((b[3] for b in blocks if b[1] < centre_y), default=design.die[1])
    north_bottom = min((b[1] for b in blocks if b[1] >= centre_y), default=design.die[3])
    south_bottom = min(b[1] for b in blocks)
    north_top = max(b[3] for b in blocks)
    column_east = max((b[2] for b in blocks if b[0] < centre_x), default=centre_x)
    column_west = min((b[0] for b in blocks if b[0] >= centre_x), default=centre_x)

    print(f"regions: blocks from x {west:.1f} to {east:.1f} um, channel {column_east:.1f} to {column_west:.1f}, "
          f"spine y {south_top:.1f} to {north_bottom:.1f}")

    def region(x, y):
        if x < west:
            return "west strip"
        if x > east:
            return "east strip"
        if south_top <= y <= north_bottom:
            return "spine"
        if y < south_bottom:
            return "south edge"
        if y > north_top:
            return "north edge"
        if column_east <= x <= column_west:
            return "channel"
        return "over a block"
    return region


def spread(values):
    return max(values) - min(values)


def row(label, registers, corners):
    text = f"  {label:<34} {len(registers):>5}"
    for corner, side in corners:
        values = [r.arrivals[corner][side] for r in registers]
        text += f"  {min(values):7.1f} {max(values):7.1f} {statistics.mean(values):7.1f}"
    return text


def correlation(first, second):
    if len(first) < 3 or spread(first) == 0 or spread(second) == 0:
        return 0.0
    return statistics.correlation(first, second)


def common_point(first, second):
    shared = None
    for one, other in zip(first, second):
        if one is not other:
            break
        shared = one
    return shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True, help="arrivals at the setup corner")
    parser.add_argument("--hold", required=True, help="arrivals at the hold corner")
    parser.add_argument("--clock", default="clk", help="clock whose tree registers the bound holds")
    parser.add_argument("--limit", type=float, required=True, help="skew bound in ps")
    parser.add_argument("--off-tree", nargs="*", default=[], help="registers hung ahead of the tree")
    parser.add_argument("--probes", nargs="*", default=[], help="register name prefixes of the ECO region")
    parser.add_argument("--margins", nargs="*", default=[], help="LAUNCH:CAPTURE pairs of probes")
    parser.add_argument("--near", type=float, default=20.0, help="um around a probe group for nearby leaves")
    parser.add_argument("--bin", type=float, default=50.0)
    parser.add_argument("--block-master", default=None)
    parser.add_argument("--constraints", required=True, help="the file that sets the clock uncertainty")
    arguments = parser.parse_args()

    timing = Timing()
    try:
        read_arrivals(arguments.setup, "setup", timing)
        read_arrivals(arguments.hold, "hold", timing)
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file, masters)
        units = def_units(arguments.def_file)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL cannot read the arrivals or the layout: {error}")
        return 2
    registers = [r for r in timing.registers.values() if len(r.arrivals) == 2]
    if not registers or len(registers) != len(timing.registers):
        print(f"FAIL {len(timing.registers)} registers, {len(registers)} with arrivals at both corners")
        return 2
    missing = [r.name for r in registers if r.name not in design.components]
    if missing:
        print(f"FAIL {len(missing)} registers are not in the layout, such as {missing[0]}")
        return 2
    for entry in list(registers) + list(timing.sinks.values()):
        component = design.components.get(entry.name.split("/")[0])
        entry.place = component.centre() if component else None
        entry.path = clock_path(timing, entry.net)
    for stage in timing.stages.values():
        component = design.components.get(stage.instance)
        stage.place = component.centre() if component else None
    wires = wire_lengths(arguments.def_file, set(timing.stages), units)
    print(f"clock arrivals at the top's own registers, ps, func mode, {arguments.setup} and {arguments.hold}")
    region = regions_of(design, arguments.block_master)
    setup_uncertainty, hold_uncertainty = uncertainties(arguments.constraints)

    # setup at the slow corner counts the late arrival, hold at the fast one the early
    late, early = 0, 1
    corners = [("setup", late), ("hold", early)]
    heading = f"  {'':<34} {'regs':>5}  {'SS late min, max, mean':>23}  {'FF early min, max, mean':>23}"
    misses = 0

    def figure(passed, text):
        nonlocal misses
        print(("pass " if passed else "MISS ") + text)
        if not passed:
            misses += 1

    by_clock = defaultdict(list)
    for register in registers:
        by_clock[register.clock].append(register)
    print(heading)
    for clock, group in by_clock.items():
        print(row(f"{clock}, every register", group, corners))
        off = [r for r in group if r.name in arguments.off_tree]
        tree = [r for r in group if r.name not in arguments.off_tree]
        if off:
            print(row(f"{clock}, off the tree", off, corners))
            print(row(f"{clock}, on the tree", tree, corners))
    for name in arguments.off_tree:
        if name not in timing.registers:
            print(f"FAIL no register {name}, which is named off the tree")
            return 2

    # by unit
    print()
    print("by unit, registers on the tree")
    print(heading)
    for clock, group in by_clock.items():
        units_seen = defaultdict(list)
        for register in group:
            if register.name in arguments.off_tree:
                continue
            units_seen[unit_of(register.name)].append(register)
        for unit in sorted(units_seen, key=lambda u: min(r.arrivals["setup"][late] for r in units_seen[u])):
            print(row(f"{unit} ({clock})", units_seen[unit], corners))

    # by place
    print()
    print("by region, registers on the tree")
    print(heading)
    for clock, group in by_clock.items():
        places = defaultdict(list)
        for register in group:
            if register.name in arguments.off_tree:
                continue
            places[region(*register.place)].append(register)
        for name in sorted(places):
            print(row(f"{name} ({clock})", places[name], corners))
    print()
    print(f"by {arguments.bin:g} um bin, lower left corner, registers on the tree")
    print(heading)
    for clock, group in by_clock.items():
        bins = defaultdict(list)
        for register in group:
            if register.name in arguments.off_tree:
                continue
            x, y = register.place
            bins[(int(x // arguments.bin * arguments.bin), int(y // arguments.bin * arguments.bin))].append(register)
        for key in sorted(bins):
            print(row(f"({key[0]}, {key[1]}) ({clock})", bins[key], corners))

    # clock paths of the earliest and latest registers
    def hop(stage, following):
        if stage.place is None or following is None or following.place is None:
            return 0.0
        return abs(stage.place[0] - following.place[0]) + abs(stage.place[1] - following.place[1])

    def show_path(register):
        x, y = register.place
        print(f"  {register.name} ({register.cell}, {register.clock}) at ({x:.1f}, {y:.1f}), {region(x, y)}: "
              f"SS late {register.arrivals['setup'][late]:.1f}, FF early {register.arrivals['hold'][early]:.1f}")
        print(f"    {'level':>5} {'stage':<34} {'cell':<22} {'at':>16} {'SS late':>8} {'FF early':>8} "
              f"{'net wire':>8} {'hop':>6}")
        for level, stage in enumerate(register.path, 1):
            following = register.path[level] if level < len(register.path) else register
            place = f"({stage.place[0]:.1f}, {stage.place[1]:.1f})" if stage.place else "-"
            print(f"    {level:>5} {stage.instance:<34} {stage.cell:<22} {place:>16} "
                  f"{stage.arrivals['setup'][late]:8.1f} {stage.arrivals['hold'][early]:8.1f} "
                  f"{wires.get(stage.net, 0.0):8.1f} {hop(stage, following):6.1f}")

    print()
    print("earliest and latest registers, with the stages of their clock paths (wire and hop in um)")
    for clock, group in by_clock.items():
        tree = [r for r in group if r.name not in arguments.off_tree]
        for name in arguments.off_tree:
            if timing.registers[name].clock == clock:
                print(f"{clock}, off the tree")
                show_path(timing.registers[name])
        ordered = sorted(tree, key=lambda r: r.arrivals["setup"][late])
        print(f"{clock}, earliest on the tree")
        show_path(ordered[0])
        print(f"{clock}, latest on the tree")
        show_path(ordered[-1])

    # what the spread of the tree comes from
    print()
    print("cause, registers on the tree")
    for clock, group in by_clock.items():
        tree = [r for r in group if r.name not in arguments.off_tree]
        shared = tree[0].path
        for register in tree[1:]:
            point = common_point(shared, register.path)
            shared = shared[:shared.index(point) + 1] if point else []
        top = len(shared)
        print(f"  {clock}: {len(tree)} registers share {top} stages, down to "
              f"{shared[-1].instance if shared else 'the port'}")

        def below(register):
            path = register.path + [register]
            return sum(hop(stage, following) for stage, following in zip(path[top - 1:], path[top:]))

        for depth in (top + 1, top + 2):
            branches = defaultdict(list)
            for register in tree:
                if len(register.path) >= depth:
                    branches[register.path[depth - 1]].append(register)
            print(f"  {clock}: branches at level {depth}: registers, stages, hops from level {top} in um, "
                  f"SS late and FF early arrivals")
            for stage, members in sorted(branches.items(), key=lambda item: item[0].place or (0, 0)):
                stages = [len(m.path) for m in members]
                lengths = [below(m) for m in members]
                setup_values = [m.arrivals["setup"][late] for m in members]
                hold_values = [m.arrivals["hold"][early] for m in members]
                place = f"({stage.place[0]:.1f}, {stage.place[1]:.1f})" if stage.place else "-"
                print(f"    {stage.instance:<32} {stage.cell:<20} at {place:>15} {len(members):>5} "
                      f"{min(stages):>3}-{max(stages):<3} {min(lengths):6.1f}-{max(lengths):<6.1f} "
                      f"{min(setup_values):6.1f}-{max(setup_values):<6.1f} {min(hold_values):6.1f}-{max(hold_values):.1f}")
        for corner, side, label in (("setup", late, "SS late"), ("hold", early, "FF early")):
            leaves = defaultdict(list)
            for register in tree:
                leaves[register.net].append(register)
            inputs = []
            local = []
            for net, members in leaves.items():
                leaf = timing.stages.get(net)
                parent = timing.stages.get(leaf.input_net) if leaf else None
                if parent:
                    inputs.append(parent.arrivals[corner][side])
                local.append(spread([m.arrivals[corner][side] for m in members]))
            levels = []
            for depth in range(top + 1, max(len(r.path) for r in tree) + 1):
                values = [r.path[depth - 1].arrivals[corner][side] for r in tree if len(r.path) >= depth]
                levels.append(f"{depth}: {spread(values):.1f}")
            print(f"  {clock} {label}: {len(leaves)} leaf nets, whose inputs spread {spread(inputs):.1f} ps; the "
                  f"registers on one leaf spread at most {max(local):.1f} ps; spread of the stage outputs by level "
                  + ", ".join(levels))
        lengths = [below(r) for r in tree]
        stages = [len(r.path) for r in tree]
        arrivals = [r.arrivals["setup"][late] for r in tree]
        print(f"  {clock}: hops below level {top} {min(lengths):.1f} to {max(lengths):.1f} um; correlation of the SS "
              f"late arrival with them {correlation(lengths, arrivals):+.2f}, with the stage count "
              f"{correlation(stages, arrivals):+.2f}")

    # clock sinks that are not registers
    print()
    print("other clock sinks")
    for sink in sorted(timing.sinks.values(), key=lambda s: s.name):
        feed = " < ".join(stage.instance for stage in sink.path[::-1][:2])
        print(f"  {sink.name} on {sink.net} ({len(sink.path)} stages, {feed}): SS late "
              f"{sink.arrivals['setup'][late]:.1f}, FF early {sink.arrivals['hold'][early]:.1f}")

    # ECO region
    if arguments.probes:
        print()
        print(f"leaf nets of the ECO region and within {arguments.near:g} um of it: arrivals at their registers, "
              f"min and max of SS late, SS early, FF early, FF late")
        groups = {}
        for probe in arguments.probes:
            members = [r for r in registers if r.name.startswith(probe)]
            if not members:
                print(f"FAIL no register named {probe}*")
                return 2
            groups[probe] = members
            xs = [r.place[0] for r in members]
            ys = [r.place[1] for r in members]
            box = (min(xs) - arguments.near, min(ys) - arguments.near, max(xs) + arguments.near, max(ys) + arguments.near)
            own = {r.net for r in members}
            near = {r.net for r in registers if r.name not in arguments.off_tree
                    and box[0] <= r.place[0] <= box[2] and box[1] <= r.place[1] <= box[3]}
            print(f"  {probe}: {len(members)} registers in ({min(xs):.1f}, {min(ys):.1f}) to "
                  f"({max(xs):.1f}, {max(ys):.1f}), {region(statistics.mean(xs), statistics.mean(ys))}")
            for net in sorted(own | near):
                on_leaf = [r for r in registers if r.net == net]
                leaf = timing.stages.get(net)
                place = f"({leaf.place[0]:.1f}, {leaf.place[1]:.1f})" if leaf and leaf.place else "-"
                values = "  ".join(f"{min(r.arrivals[c][s] for r in on_leaf):6.1f} {max(r.arrivals[c][s] for r in on_leaf):6.1f}"
                                  for c, s in (("setup", late), ("setup", early), ("hold", early), ("hold", late)))
                mark = "own" if net in own else "near"
                print(f"    {mark:<4} {net:<34} {on_leaf[0].clock:<7} driver at {place:>16}, {len(on_leaf):>3} registers  {values}")

        print()
        print(f"margins of a new path, uncertainty {setup_uncertainty:g} ps setup and {hold_uncertainty:g} ps hold, "
              f"common path pessimism removed")
        for pair in arguments.margins:
            launch_name, capture_name = pair.split(":")
            if launch_name not in groups or capture_name not in groups:
                print(f"FAIL {pair} names a group that is not among the probes")
                return 2
            worst_setup = None
            worst_hold = None
            for launch in groups[launch_name]:
                for capture in groups[capture_name]:
                    shared = common_point(launch.path, capture.path)
                    period = min(timing.periods[launch.clock], timing.periods[capture.clock])
                    crpr_setup = shared.arrivals["setup"][late] - shared.arrivals["setup"][early] if shared else 0.0
                    crpr_hold = shared.arrivals["hold"][late] - shared.arrivals["hold"][early] if shared else 0.0
                    skew_setup = launch.arrivals["setup"][late] - capture.arrivals["setup"][early] - crpr_setup
                    skew_hold = capture.arrivals["hold"][late] - launch.arrivals["hold"][early] - crpr_hold
                    window = period - setup_uncertainty - skew_setup
                    need = skew_hold + hold_uncertainty
                    if worst_setup is None or window < worst_setup[0]:
                        worst_setup = (window, skew_setup, launch, capture, shared)
                    if worst_hold is None or need > worst_hold[0]:
                        worst_hold = (need, skew_hold, launch, capture, shared)
            window, skew, launch, capture, shared = worst_setup
            print(f"  {launch_name} to {capture_name}, setup at SS: {window:.1f} ps for clock to output, logic and "
                  f"setup time (launch {skew:+.1f} ps after capture, common point {shared.instance if shared else '-'}; "
                  f"{launch.name} to {capture.name})")
            need, skew, launch, capture, shared = worst_hold
            print(f"  {launch_name} to {capture_name}, hold at FF: the data must take {need:.1f} ps beyond the hold time "
                  f"(capture {skew:+.1f} ps after launch; {launch.name} to {capture.name})")
        for corner, words in timing.paths:
            if words[-1] == "none":
                print(f"  existing paths {words[1]} to {words[2]}: none")
            else:
                side = "setup at SS" if words[0] == "max" else "hold at FF"
                print(f"  existing worst path {words[1]} to {words[2]}, {side}: slack {float(words[3]):+.1f} ps "
                      f"({unescape(words[4])} to {unescape(words[5])})")

    # the bound
    print()
    bounded = [r for r in by_clock.get(arguments.clock, []) if r.name not in arguments.off_tree]
    if not bounded:
        print(f"FAIL no register of {arguments.clock} on the tree")
        return 2
    for corner, label in (("setup", "SS"), ("hold", "FF")):
        ordered = sorted(bounded, key=lambda r: r.arrivals[corner][late])
        value = ordered[-1].arrivals[corner][late] - ordered[0].arrivals[corner][late]
        figure(value <= arguments.limit,
               f"skew among the top's own {arguments.clock} registers on the tree, {label} late arrivals: "
               f"{value:.1f} ps over {len(bounded)} registers, {ordered[0].name} to {ordered[-1].name} "
               f"(limit {arguments.limit:g} ps)")
    print(f"clock spread of the top: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
