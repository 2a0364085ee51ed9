#!/usr/bin/env python3
"""Spare-cell islands of a level: where they stand, and where each cell of an island goes.

Reads a JSON file written by spares.tcl (rows, fixed cells, island mix, radius, seeds) and writes one
line for each spare cell: name, master, x, y and orientation in microns, lower left corner.

The island centres cover the level's rows: every sample point of a row (every 1 um along its
middle) lies within the design radius of a centre. The rows fall into rectangles (rows of equal
ends, one above the other); each rectangle gets the smallest regular grid of centres that keeps
its corners within the radius, after the seeds that the level names, and centres whose points
are all covered by others are then dropped, those that cover least first. An island's cells are shared out over a few rows next to its centre and placed
side by side in each row, in the free stretch nearest the centre.
"""
import argparse
import json
import math

import numpy as np


def row_points(rows, step):
    points = []
    for row in rows:
        x0, x1 = row["x0"], row["x1"]
        y = row["y"] + row["height"] / 2
        count = max(1, int(math.floor((x1 - x0) / step)))
        for index in range(count + 1):
            points.append((min(x0 + index * step, x1), y))
    return np.array(points)


def row_blocks(rows):
    """Rectangles of rows that share both ends and follow one another."""
    by_span = {}
    for row in rows:
        by_span.setdefault((round(row["x0"], 3), round(row["x1"], 3)), []).append(row)
    blocks = []
    for (x0, x1), members in sorted(by_span.items()):
        members.sort(key=lambda row: row["y"])
        bottom = members[0]["y"]
        top = bottom + members[0]["height"]
        for row in members[1:]:
            if row["y"] > top + 1e-3:
                blocks.append((x0, bottom, x1, top))
                bottom = row["y"]
            top = row["y"] + row["height"]
        blocks.append((x0, bottom, x1, top))
    return blocks


def block_lattice(block, radius):
    """The fewest centres on a regular grid over a rectangle that keep its corners within the radius."""
    x0, y0, x1, y1 = block
    width, height = x1 - x0, y1 - y0
    best = None
    for rows in range(1, 64):
        half_height = height / (2 * rows)
        if half_height >= radius:
            continue
        half_width = (radius * radius - half_height * half_height) ** 0.5
        columns = max(1, math.ceil(width / (2 * half_width) - 1e-9))
        if best is None or rows * columns < best[0] * best[1]:
            best = (rows, columns)
    rows, columns = best
    return [(x0 + (column + 0.5) * width / columns, y0 + (row + 0.5) * height / rows)
            for row in range(rows) for column in range(columns)]


def choose_centres(rows, radius, seeds):
    """Seeds, then a lattice over each block of rows, less the centres whose points others cover."""
    points = row_points(rows, 1.0)
    centres = [tuple(seed) for seed in seeds]
    for block in row_blocks(rows):
        centres.extend(block_lattice(block, radius))
    array = np.array(centres)
    inside = ((points[:, None, 0] - array[None, :, 0]) ** 2 +
              (points[:, None, 1] - array[None, :, 1]) ** 2) <= radius * radius
    if not inside.any(axis=1).all():
        raise SystemExit(f"spares: {int((~inside.any(axis=1)).sum())} row points outside every lattice")
    count = inside.sum(axis=1)
    keep = list(range(len(centres)))
    # the smallest cover first: centres that cover the fewest points are tried first
    for index in sorted(range(len(seeds), len(centres)), key=lambda i: (inside[:, i].sum(), i)):
        if (count[inside[:, index]] > 1).all():
            count -= inside[:, index]
            keep.remove(index)
    return [centres[index] for index in keep], len(points)


class Row:
    def __init__(self, row, site_width):
        self.row = row
        self.site = site_width
        self.x0 = row["x0"]
        self.x1 = row["x1"]
        self.y = row["y"]
        self.busy = []

    def block(self, x0, x1):
        self.busy.append((x0, x1))

    def free(self, x0, width):
        if x0 < self.x0 - 1e-6 or x0 + width > self.x1 + 1e-6:
            return False
        return all(x0 + width <= b0 + 1e-6 or x0 >= b1 - 1e-6 for b0, b1 in self.busy)

    def snap(self, x):
        return self.x0 + round((x - self.x0) / self.site) * self.site

    def place(self, centre_x, width, limit):
        """Lower left x of a free stretch of width, nearest centre_x, or None."""
        start = self.snap(centre_x - width / 2)
        for step in range(int(limit / self.site)):
            for x in (start + step * self.site, start - step * self.site):
                if self.free(x, width):
                    return x
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup")
    parser.add_argument("output")
    args = parser.parse_args()
    setup = json.load(open(args.setup))
    rows = setup["rows"]
    if not rows:
        raise SystemExit("spares: the level has no rows")
    centres, sample_count = choose_centres(rows, setup["design_radius"], setup.get("seeds", []))
    site = setup["site_width"]
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row["y"], 4), []).append(Row(row, site))
    ys = sorted(by_y)
    for fixed in setup["fixed"]:
        x0, y0, x1, y1 = fixed
        for y in ys:
            if y0 - 1e-6 <= y < y1 - 1e-6:
                for row in by_y[y]:
                    row.block(x0, x1)
    cells = setup["cells"]
    rows_an_island = setup["island_rows"]
    lines = []
    widths = []
    for number, (cx, cy) in enumerate(centres):
        # the rows nearest the centre, and the cells dealt out over them in turn
        near = sorted(ys, key=lambda y: (abs(y + rows[0]["height"] / 2 - cy), y))
        shares = [[] for _ in range(rows_an_island)]
        for index, cell in enumerate(cells):
            shares[index % rows_an_island].append(cell)
        row_index = 0
        extent = []
        for share in shares:
            width = sum(cell["width"] for cell in share)
            placed = None
            while placed is None:
                if row_index >= len(near):
                    raise SystemExit(f"spares: island {number} at ({cx:.1f}, {cy:.1f}) does not fit")
                y = near[row_index]
                row_index += 1
                for row in sorted(by_y[y], key=lambda r: abs((r.x0 + r.x1) / 2 - cx)):
                    x = row.place(cx, width, setup.get("search", 20.0))
                    if x is not None:
                        placed = (row, x)
                        break
            row, x = placed
            for cell in share:
                name = setup["name"].format(island=number, kind=cell["kind"], index=cell["index"])
                lines.append(f"{name} {cell['master']} {x:.3f} {row.y:.3f} {row.row['orient']} {cell['kind']}")
                extent.append((x, row.y, x + cell["width"], row.y + row.row["height"]))
                x += cell["width"]
            row.block(placed[1], x)
        width_um = max(e[2] for e in extent) - min(e[0] for e in extent)
        widths.append(width_um)
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spares: {len(centres)} islands covering {sample_count} row points within {setup['design_radius']} um, "
          f"{len(lines)} cells, widest island {max(widths):.2f} um")


if __name__ == "__main__":
    main()
