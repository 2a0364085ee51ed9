#!/usr/bin/env python3
"""Placement order of scan flops, and the moves that close the gaps between groups of them.

Input lines: ``index x y`` in um. Output lines: the indices in scan order, or with --close-gaps the
moves, ``index x y``.

The flops are ordered along its minimum spanning tree: a depth-first walk that emits a flop on the
way down at even depth and on the way back at odd depth visits every flop, and two flops emitted
one after the other are at most three tree edges apart. A nearest-neighbour order, by contrast,
ends in dead ends and jumps back across the block. The walk is then shortened by or-opt moves (a
run of one to three flops moved between two neighbours) and 2-opt moves (a stretch reversed), each
taken only if it shortens the order and makes no hop longer than the limit. A hop still over the
limit is then removed where a reversal or a moved run finds a way round it, and one that is left is
shortened by the reversal next to it that gives the shortest new hops.

An order crosses a gap between two groups of flops twice, out and back, so a wide gap is closed in
the placement before the chains are stitched: a row of flops from either side is moved into it.
"""
import argparse
import math
import sys


# The least gain that a move must make, in um. Legal positions lie on a grid, where many moves gain
# exactly nothing, and rounding would otherwise let them cycle.
GAIN = 1e-3


def distance(points, a, b):
    return abs(points[a][0] - points[b][0]) + abs(points[a][1] - points[b][1])


class Grid:
    def __init__(self, points, members, size):
        self.points = points
        self.size = size
        self.bins = {}
        for index in members:
            self.bins.setdefault(self.key(index), []).append(index)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.reach = max(max(columns) - min(columns), max(rows) - min(rows)) + 1

    def key(self, index):
        x, y = self.points[index]
        return (int(x // self.size), int(y // self.size))

    def nearest(self, index, count, accept=None):
        """The count nearest members (Manhattan), nearest first, that accept() takes."""
        column, row = self.key(index)
        found = []
        for ring in range(self.reach + 1):
            if len(found) >= count and (ring - 1) * self.size > found[count - 1][0]:
                break
            for dx in range(-ring, ring + 1):
                for dy in (range(-ring, ring + 1) if abs(dx) == ring else (-ring, ring)):
                    for other in self.bins.get((column + dx, row + dy), ()):
                        if other != index and (accept is None or accept(other)):
                            found.append((distance(self.points, index, other), other))
            found.sort()
        return [other for _, other in found[:count]]


class Forest:
    def __init__(self, members):
        self.parent = {index: index for index in members}

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return False
        self.parent[a] = b
        return True


def spanning_tree(points, members, grid, neighbours):
    """Minimum spanning tree over the nearest-neighbour graph, joined across its islands."""
    edges = set()
    for index in members:
        for other in neighbours[index]:
            edges.add((distance(points, index, other), min(index, other), max(index, other)))
    forest = Forest(members)
    tree = {index: [] for index in members}

    def take(candidates):
        for length, a, b in sorted(candidates):
            if forest.join(a, b):
                tree[a].append(b)
                tree[b].append(a)

    take(edges)
    while True:
        groups = {}
        for index in members:
            groups.setdefault(forest.find(index), []).append(index)
        if len(groups) == 1:
            return tree
        # every island but the largest is joined to its nearest flop outside it
        largest = max(groups.values(), key=len)
        bridges = []
        for group in groups.values():
            if group is largest:
                continue
            root = forest.find(group[0])
            best = None
            for index in group:
                near = grid.nearest(index, 1, lambda other: forest.find(other) != root)
                if near:
                    candidate = (distance(points, index, near[0]), min(index, near[0]), max(index, near[0]))
                    if best is None or candidate < best:
                        best = candidate
            bridges.append(best)
        take(bridges)


def tree_walk(tree, root):
    """Even depth on the way down, odd depth on the way back: consecutive flops are at most three
    tree edges apart."""
    order = []
    depth = {root: 0}
    stack = [(root, iter(tree[root]))]
    order.append(root)
    while stack:
        node, children = stack[-1]
        child = next(children, None)
        if child is None:
            stack.pop()
            if depth[node] % 2 == 1:
                order.append(node)
            continue
        if child in depth:
            continue
        depth[child] = depth[node] + 1
        if depth[child] % 2 == 0:
            order.append(child)
        stack.append((child, iter(tree[child])))
    return order


def or_opt(points, order, neighbours, limit):
    """Moves runs of one to three flops between two neighbours where that shortens the order. The
    first flop stays first."""
    following = {}
    preceding = {}
    for a, b in zip(order, order[1:]):
        following[a] = b
        preceding[b] = a
    following[order[-1]] = None
    preceding[order[0]] = None
    first = order[0]

    def d(a, b):
        if a is None or b is None:
            return 0
        return distance(points, a, b)

    def fits(a, b):
        return a is None or b is None or distance(points, a, b) <= limit

    improved = 0
    changed = True
    while changed:
        changed = False
        for start in order:
            if start == first:
                continue
            run = [start]
            for length in range(3):
                if length > 0:
                    nxt = following[run[-1]]
                    if nxt is None:
                        break
                    run.append(nxt)
                head, tail = run[0], run[-1]
                before, after = preceding[head], following[tail]
                removed = d(before, head) + d(tail, after) - d(before, after)
                if removed <= GAIN or not fits(before, after):
                    continue
                best = None
                candidates = set(neighbours[head]) | set(neighbours[tail])
                for anchor in candidates:
                    if anchor in run:
                        continue
                    for a, b in ((anchor, following[anchor]), (preceding[anchor], anchor)):
                        if a is None or a in run or b in run:
                            continue
                        if a == before and b == after:
                            continue
                        for x, y in ((head, tail), (tail, head)):
                            added = d(a, x) + d(y, b) - d(a, b)
                            if added < removed - GAIN and fits(a, x) and fits(y, b):
                                if best is None or added < best[0]:
                                    best = (added, a, b, x, y)
                if best is None:
                    continue
                _, a, b, x, y = best
                # take the run out
                if before is not None:
                    following[before] = after
                if after is not None:
                    preceding[after] = before
                # put it in between a and b, from x to y
                seq = run if x == head else list(reversed(run))
                following[a] = seq[0]
                preceding[seq[0]] = a
                for p, q in zip(seq, seq[1:]):
                    following[p] = q
                    preceding[q] = p
                following[seq[-1]] = b
                if b is not None:
                    preceding[b] = seq[-1]
                improved += 1
                changed = True
                break
    result = [first]
    while following[result[-1]] is not None:
        result.append(following[result[-1]])
    return result, improved


def two_opt(points, order, neighbours, limit):
    """Reverses a stretch where that shortens the order; the first flop stays first."""
    position = {index: place for place, index in enumerate(order)}
    count = len(order)
    improved = 0
    changed = True
    while changed:
        changed = False
        for i in range(count - 1):
            a, b = order[i], order[i + 1]
            ab = distance(points, a, b)
            for c in neighbours[a]:
                j = position[c]
                if j <= i + 1:
                    continue
                # a..b ... c d  ->  a c ... b d
                ac = distance(points, a, c)
                if ac >= ab:
                    break
                d = order[j + 1] if j + 1 < count else None
                old = ab + (distance(points, c, d) if d is not None else 0)
                new = ac + (distance(points, b, d) if d is not None else 0)
                if new < old - GAIN and (d is None or distance(points, b, d) <= limit) and ac <= limit:
                    order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                    for place in range(i + 1, j + 1):
                        position[order[place]] = place
                    improved += 1
                    changed = True
                    break
    return order, improved


def repair_long_hops(points, order, neighbours, limit, keep_last=False):
    """Removes hops over the limit where a move of a short run, or a reversal, finds one with no hop
    over the limit, even at the cost of a longer order."""
    count = len(order)

    def d(a, b):
        return distance(points, a, b)

    for _ in range(3):
        repaired = 0
        i = 0
        while i < count - 1:
            a, b = order[i], order[i + 1]
            if d(a, b) <= limit:
                i += 1
                continue
            position = {index: place for place, index in enumerate(order)}
            done = False
            # a reversal: a c ... b d
            for c in neighbours[a] + neighbours[b]:
                j = position[c]
                if c in neighbours[a] and j > i + 1:
                    # a [b ... c] d  ->  a [c ... b] d
                    dd = order[j + 1] if j + 1 < count else None
                    if d(a, c) <= limit and (dd is None and not keep_last or dd is not None and d(b, dd) <= limit):
                        order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                        done = True
                        break
                if c in neighbours[b] and 0 < j < i:
                    # e [c ... a] b  ->  e [a ... c] b, with e next to a
                    e = order[j - 1]
                    if d(c, b) <= limit and d(e, a) <= limit:
                        order[j:i + 1] = order[j:i + 1][::-1]
                        done = True
                        break
            if not done:
                # a run of up to five flops on either side of the hop, moved between two neighbours
                for length in range(1, 6):
                    for run_start in (i + 1, i + 1 - length):
                        run_end = run_start + length - 1
                        if run_start < 1 or run_end >= count or (keep_last and run_end == count - 1):
                            continue
                        run = order[run_start:run_end + 1]
                        before = order[run_start - 1]
                        after = order[run_end + 1] if run_end + 1 < count else None
                        if after is not None and d(before, after) > limit:
                            continue
                        rest = order[:run_start] + order[run_end + 1:]
                        where = {index: place for place, index in enumerate(rest)}
                        best = None
                        for end in (run[0], run[-1]):
                            for anchor in neighbours[end]:
                                if anchor not in where:
                                    continue
                                k = where[anchor]
                                for left in (k - 1, k):
                                    if left < 0:
                                        continue
                                    x = rest[left]
                                    y = rest[left + 1] if left + 1 < len(rest) else None
                                    if y is None and keep_last:
                                        continue
                                    for seq in (run, run[::-1]):
                                        if d(x, seq[0]) > limit or (y is not None and d(seq[-1], y) > limit):
                                            continue
                                        cost = d(x, seq[0]) + (d(seq[-1], y) - d(x, y) if y is not None else 0)
                                        if best is None or cost < best[0]:
                                            best = (cost, left, seq)
                        if best is not None:
                            _, left, seq = best
                            order[:] = rest[:left + 1] + seq + rest[left + 1:]
                            done = True
                            break
                    if done:
                        break
            if done:
                repaired += 1
                i = max(i - 6, 0)
            else:
                i += 1
        if repaired == 0:
            break
    return order


def shorten_longest_hops(points, order, limit, window=40):
    """Where a hop is still over the limit, reverses the stretch on either side of it, out to a
    window of flops, that gives the two new hops the shortest longest one, if that is shorter than
    the hop. Each move replaces a hop with two shorter ones, so the moves end."""
    count = len(order)

    def d(a, b):
        return distance(points, a, b)

    changed = True
    while changed:
        changed = False
        for i in range(count - 1):
            a, b = order[i], order[i + 1]
            hop = d(a, b)
            if hop <= limit:
                continue
            best = None
            # e [c ... a] b  ->  e [a ... c] b
            for j in range(max(i - window, 1), i):
                worst = max(d(order[j - 1], a), d(order[j], b))
                if best is None or worst < best[0]:
                    best = (worst, j, i)
            # a [b ... c] f  ->  a [c ... b] f
            for j in range(i + 2, min(i + window, count - 1)):
                worst = max(d(a, order[j]), d(b, order[j + 1]))
                if best is None or worst < best[0]:
                    best = (worst, i + 1, j)
            if best is not None and best[0] < hop - GAIN:
                _, low, high = best
                order[low:high + 1] = order[low:high + 1][::-1]
                changed = True
    return order


def order_flops(points, members, start, limit, bin_size):
    grid = Grid(points, members, bin_size)
    neighbours = {index: grid.nearest(index, 10) for index in members}
    tree = spanning_tree(points, members, grid, neighbours)
    root = min(members, key=lambda index: abs(points[index][0] - start[0]) + abs(points[index][1] - start[1]))
    order = tree_walk(tree, root)
    assert len(order) == len(members)
    for _ in range(4):
        order, moved = or_opt(points, order, neighbours, limit)
        order, reversed_ = two_opt(points, order, neighbours, limit)
        if moved + reversed_ == 0:
            break
    order = repair_long_hops(points, order, neighbours, limit)
    return shorten_longest_hops(points, order, limit)


def close_gaps(points, gap, spacing, bin_size):
    """Moves that close each spanning-tree edge longer than the gap with a row of flops at most the
    spacing apart. Any order crosses such an edge twice, out and back, so the row carries two lanes:
    hops of about twice the spacing. Each point of the row takes the nearest flop not yet moved."""
    members = list(points)
    grid = Grid(points, members, bin_size)
    neighbours = {index: grid.nearest(index, 10) for index in members}
    tree = spanning_tree(points, members, grid, neighbours)
    edges = sorted({(distance(points, a, b), min(a, b), max(a, b)) for a in tree for b in tree[a]}, reverse=True)
    moved = {}
    held = set()
    for length, a, b in edges:
        if length <= gap:
            break
        held.update((a, b))
    for length, a, b in edges:
        if length <= gap:
            break
        (xa, ya), (xb, yb) = points[a], points[b]
        count = math.ceil(length / spacing) - 1
        for step in range(1, count + 1):
            x = xa + (xb - xa) * step / (count + 1)
            y = ya + (yb - ya) * step / (count + 1)
            best = None
            for other in grid.nearest(a if step <= count / 2 else b, 40):
                if other in moved or other in held:
                    continue
                cost = abs(points[other][0] - x) + abs(points[other][1] - y)
                if best is None or cost < best[0]:
                    best = (cost, other)
            if best is not None:
                moved[best[1]] = (x, y)
    return moved, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", help="lines of index, x and y, in um")
    parser.add_argument("result", help="written: the indices in scan order, or the moves")
    parser.add_argument("--start", nargs=2, type=float, default=(0.0, 0.0), help="the order starts nearest this point")
    parser.add_argument("--limit", type=float, help="longest hop that a move in the order may make")
    parser.add_argument("--close-gaps", type=float, help="writes moves (index, x, y) that close wider gaps to this")
    parser.add_argument("--spacing", type=float, default=8.0, help="flop spacing in a closed gap")
    parser.add_argument("--bin", type=float, default=5.0)
    arguments = parser.parse_args()

    points = {}
    with open(arguments.flops) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                sys.exit(f"unreadable line: {line.strip()}")
            points[int(words[0])] = (float(words[1]), float(words[2]))
    if not points:
        sys.exit("no flops")

    if arguments.close_gaps is not None:
        moved, edges = close_gaps(points, arguments.close_gaps, arguments.spacing, arguments.bin)
        wide = [length for length, _, _ in edges if length > arguments.close_gaps]
        print(f"gaps: {len(wide)} spanning-tree edges over {arguments.close_gaps:g} um"
              f" (longest {edges[0][0]:.1f} um), {len(moved)} flops moved")
        with open(arguments.result, "w") as handle:
            handle.write("".join(f"{index} {x:.3f} {y:.3f}\n" for index, (x, y) in sorted(moved.items())))
        return

    if arguments.limit is None:
        sys.exit("--limit or --close-gaps is needed")
    order = order_flops(points, list(points), tuple(arguments.start), arguments.limit, arguments.bin)
    hops = [distance(points, a, b) for a, b in zip(order, order[1:])]
    print(f"order: {len(order)} flops, length {sum(hops):.0f} um, longest hop {max(hops, default=0):.1f} um,"
          f" {sum(1 for hop in hops if hop > arguments.limit)} over {arguments.limit:g} um")
    with open(arguments.result, "w") as handle:
        handle.write("".join(f"{index}\n" for index in order))


if __name__ == "__main__":
    main()
