#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from layout_reader import Unreadable, read_def, read_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, help="target in percent of the core")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--channel-master", help="hardened block whose side-by-side gaps are plain channels")
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of the cells")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of hold repair buffers")
    parser.add_argument("--hold-limit", type=float, default=7.0, help="percent of the cell area")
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
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 2
    if not design.rows:
        print("FAIL the layout has no rows")
        return 2

    components = list(design.components.values())
    cells = [c for c in components if not c.master.macro and not c.master.physical_only]
    taps = [c for c in components if c.master.kind == "CORE WELLTAP"]
    macros = [c for c in components if c.master.macro]
    cell_area = sum(c.master.area for c in cells)

    # utilization
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[2] for row in design.rows)
    top = max(row[3] for row in design.rows)
    core_area = (right - left) * (top - bottom)
    used = cell_area + sum(c.master.area for c in taps) + sum(c.master.area for c in macros)
    utilization = 100.0 * used / core_area
    text = (f"utilization {utilization:.1f}% ({len(cells)} cells {cell_area:.0f} um2, {len(taps)} taps, "
            f"{len(macros)} macros, core {right - left:.2f} x {top - bottom:.2f} um)")
    if arguments.utilization is None:
        print("note " + text)
    else:
        figure(abs(utilization - arguments.utilization) <= arguments.utilization_tolerance,
               text + f", target {arguments.utilization:g} +- {arguments.utilization_tolerance:g}%")

    # plain channels
    if arguments.channel_master:
        blocks = sorted((c for c in macros if c.master.name == arguments.channel_master), key=lambda c: c.x)
        if len(blocks) < 2:
            print(f"FAIL fewer than two {arguments.channel_master} in the layout")
            return 2
        channels = 0
        for index, west in enumerate(blocks):
            for east in blocks[index + 1:]:
                west_box, east_box = west.footprint(), east.footprint()
                if west_box[1] >= east_box[3] or east_box[1] >= west_box[3] or east_box[0] < west_box[2]:
                    continue
                if any(c.footprint()[0] >= west_box[2] and c.footprint()[2] <= east_box[0] for c in blocks
                       if c is not west and c is not east):
                    continue
                width = east_box[0] - west_box[2]
                channels += 1
                figure(width <= arguments.channel_limit,
                       f"channel between {west.name} and {east.name} {width:.2f} um (limit {arguments.channel_limit:g} um)")
        if channels == 0:
            figure(False, f"no side-by-side {arguments.channel_master} pair found")

    # threshold voltage mix
    slvt = [c for c in cells if c.master.name.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)
    figure(share <= arguments.slvt_limit,
           f"SLVT {share:.1f}% of cells ({len(slvt)} of {len(cells)}, limit {arguments.slvt_limit:g}%)")

    # hold repair
    # The delay cells are barred from every step but hold repair, so each one of them, whatever its
    # name, was put in or sized for hold, as was every buffer that hold repair named.
    named = [c for c in cells if fnmatch.fnmatchcase(c.name, arguments.hold_pattern)]
    delay = [c for c in cells if c.master.name.startswith("HB") and not fnmatch.fnmatchcase(c.name, arguments.hold_pattern)]
    hold_area = sum(c.master.area for c in named + delay)
    hold_share = 100.0 * hold_area / cell_area
    figure(hold_share < arguments.hold_limit,
           f"hold buffers {hold_share:.2f}% of cell area ({len(named)} named {arguments.hold_pattern} and "
           f"{len(delay)} other delay cells, {hold_area:.1f} um2, limit {arguments.hold_limit:g}%)")

    print(f"layout figures of {arguments.def_file}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
