#!/usr/bin/env python3
"""Scan chain order from flop placement: reads a job file, writes one line per flop (chain, flop)."""

import heapq
import math
import sys
from itertools import permutations

# weight of the part of a hop beyond this share of the limit
SOFT_SHARE = 0.8
STEEPNESS = 20.0
# extra cost of a hop between two clock trees, to keep the lockup latches few
DOMAIN_STEP = 150.0
NEIGHBOURS = 10
# flops this near the sink keep their own bearing
REACH = 400.0
# longest stretch that mending a hop may move
MOVE_LIMIT = 200
BIN = 50.0


def read_job(path):
    job = {"limit": 500.0, "obstacles": [], "chains": [], "flops": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "limit":
                job["limit"] = float(words[1])
            elif words[0] == "obstacle":
                job["obstacles"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "chain":
                index, group = int(words[1]), int(words[2])
                scan_in = (float(words[3]), float(words[4]))
                scan_out = (float(words[5]), float(words[6]))
                job["chains"].append((index, group, scan_in, scan_out))
            elif words[0] == "flop":
                job["flops"].append((int(words[1]), float(words[2]), float(words[3]), words[4], words[5] == "1"))
            else:
                raise ValueError("unknown line: " + line.strip())
    return job


class Metric:
    """Manhattan distance, plus the way round any box that cuts every monotone route in two."""

    def __init__(self, obstacles, limit):
        self.obstacles = obstacles
        self.limit = limit
        self.cache = {}

    def wire(self, a, b):
        x1, x2 = sorted((a[1], b[1]))
        y1, y2 = sorted((a[2], b[2]))
        extra = 0.0
        for xl, yl, xh, yh in self.obstacles:
            if xh <= x1 or xl >= x2 or yh <= y1 or yl >= y2:
                continue
            if xl <= x1 and xh >= x2:
                extra += 2.0 * min(x1 - xl, xh - x2)
            elif yl <= y1 and yh >= y2:
                extra += 2.0 * min(y1 - yl, yh - y2)
        return (x2 - x1) + (y2 - y1) + extra

    def cost(self, a, b):
        key = (a[0], b[0]) if a[0] < b[0] else (b[0], a[0])
        value = self.cache.get(key)
        if value is None:
            value = self.wire(a, b)
            soft = SOFT_SHARE * self.limit
            if value > soft:
                value += STEEPNESS * (value - soft)
            if a[3] != b[3]:
                value += DOMAIN_STEP
            self.cache[key] = value
        return value


def manhattan(a, b):
    return abs(a[1] - b[1]) + abs(a[2] - b[2])


def bins_of(flops):
    bins = {}
    for flop in flops:
        bins.setdefault((int(flop[1] // BIN), int(flop[2] // BIN)), []).append(flop)
    return bins


def nearest(flops, count):
    """The count nearest flops of each flop by Manhattan distance, from 50 um bins."""
    bins = bins_of(flops)
    result = {}
    for flop in flops:
        bx, by = int(flop[1] // BIN), int(flop[2] // BIN)
        found = []
        ring = 0
        while True:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) == ring:
                        found.extend(bins.get((bx + dx, by + dy), ()))
            # every flop beyond this ring is farther than ring * BIN
            if len(found) > count and sorted(manhattan(flop, other) for other in found)[count] <= ring * BIN:
                break
            if ring > 200:
                break
            ring += 1
        found = [other for other in found if other[0] != flop[0]]
        found.sort(key=lambda other: manhattan(flop, other))
        result[flop[0]] = found[:count]
    return result


def greedy_path(flops, first, metric):
    """Nearest neighbour path from first; the search widens ring by ring through the bins."""
    bins = bins_of(flops)
    left = set(flop[0] for flop in flops)
    by_index = {flop[0]: flop for flop in flops}
    path = []
    current = first
    while True:
        path.append(current)
        key = (int(current[1] // BIN), int(current[2] // BIN))
        bins[key].remove(current)
        left.discard(current[0])
        if not left:
            return path
        best, best_cost = None, math.inf
        for ring in range(6):
            for dx in range(-ring, ring + 1):
                step = 1 if abs(dx) == ring else 2 * ring
                for dy in range(-ring, ring + 1, max(step, 1)):
                    for other in bins.get((key[0] + dx, key[1] + dy), ()):
                        value = metric.cost(current, other)
                        if value < best_cost:
                            best, best_cost = other, value
            if best is not None and ring * BIN >= best_cost:
                break
        else:
            # nothing near: every flop left is a candidate
            for index in left:
                other = by_index[index]
                if manhattan(current, other) < best_cost:
                    value = metric.cost(current, other)
                    if value < best_cost:
                        best, best_cost = other, value
        current = best


def improve(path, metric, neighbours, fixed_end):
    """2-opt and Or-opt on an open path whose first flop stays first, and whose last stays last if fixed_end."""
    count = len(path)
    if count < 4:
        return path
    cost = metric.cost

    def edge(i):
        return cost(path[i], path[i + 1]) if 0 <= i < count - 1 else 0.0

    for _ in range(50):
        changed = False
        position = {flop[0]: i for i, flop in enumerate(path)}

        # 2-opt: a new edge from each flop to one of its neighbours
        for i in range(count - 1):
            a, b = path[i], path[i + 1]
            for c in neighbours[a[0]]:
                j = position[c[0]]
                if j > i + 1:
                    if j == count - 1:
                        if fixed_end:
                            continue
                        gain = cost(a, b) - cost(a, c)
                    else:
                        d = path[j + 1]
                        gain = cost(a, b) + cost(c, d) - cost(a, c) - cost(b, d)
                    if gain > 1e-6:
                        path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                        for k in range(i + 1, j + 1):
                            position[path[k][0]] = k
                        changed = True
                        a, b = path[i], path[i + 1]
                elif j < i:
                    e = path[j + 1]
                    gain = cost(c, e) + cost(a, b) - cost(c, a) - cost(e, b)
                    if gain > 1e-6:
                        path[j + 1:i + 1] = path[j + 1:i + 1][::-1]
                        for k in range(j + 1, i + 1):
                            position[path[k][0]] = k
                        changed = True
                        a, b = path[i], path[i + 1]

        # Or-opt: runs of one to three flops moved next to a neighbour, either way round
        i = 1
        while i < count - 1:
            moved = False
            for size in (1, 2, 3):
                last = i + size - 1
                if last >= count - 1 and fixed_end:
                    break
                if last >= count:
                    break
                run = path[i:last + 1]
                before = path[i - 1]
                after = path[last + 1] if last + 1 < count else None
                removed = cost(before, run[0]) + (cost(run[-1], after) - cost(before, after) if after else 0.0)
                best_gain, best_place, best_run = 1e-6, None, None
                for c in neighbours[run[0][0]] + neighbours[run[-1][0]]:
                    j = position[c[0]]
                    if i - 1 <= j <= last:
                        continue
                    for k in (j - 1, j):
                        if k < 0 or (k == count - 1 and fixed_end) or i - 1 <= k <= last:
                            continue
                        p = path[k]
                        q = path[k + 1] if k + 1 < count else None
                        if q is not None and i <= k + 1 <= last:
                            continue
                        for piece in (run, run[::-1]):
                            added = cost(p, piece[0]) + (cost(piece[-1], q) - cost(p, q) if q else 0.0)
                            gain = removed - added
                            if gain > best_gain:
                                best_gain, best_place, best_run = gain, k, piece
                if best_place is not None:
                    rest = path[:i] + path[last + 1:]
                    k = best_place if best_place < i else best_place - size
                    path[:] = rest[:k + 1] + best_run + rest[k + 1:]
                    position = {flop[0]: n for n, flop in enumerate(path)}
                    changed = moved = True
                    break
            if not moved:
                i += 1
        if not changed:
            break
    return path


def mend(path, metric, fixed_end):
    """Takes each hop over the limit out of the path by turning round the stretch after it (2-opt),
    choosing the turn that adds the least wire. A hop that no turn mends stays."""
    limit = metric.limit
    count = len(path)
    skipped = set()
    for _ in range(200):
        bad = next((i for i in range(count - 1) if i not in skipped
                    and metric.wire(path[i], path[i + 1]) > limit), None)
        if bad is None:
            break
        a, b = path[bad], path[bad + 1]
        best, best_added = None, math.inf
        for j in range(count):
            if j > bad + 1:
                c = path[j]
                d = path[j + 1] if j + 1 < count else None
                if d is None and fixed_end:
                    continue
                if metric.wire(a, c) > limit or (d is not None and metric.wire(b, d) > limit):
                    continue
                added = metric.wire(a, c) + (metric.wire(b, d) - metric.wire(c, d) if d is not None else 0.0)
                if added < best_added:
                    best, best_added = (bad + 1, j), added
            elif j < bad:
                c, e = path[j], path[j + 1]
                if metric.wire(c, a) > limit or metric.wire(e, b) > limit:
                    continue
                added = metric.wire(c, a) + metric.wire(e, b) - metric.wire(c, e)
                if added < best_added:
                    best, best_added = (j + 1, bad), added
        if best is not None:
            first, last = best
            path[first:last + 1] = path[first:last + 1][::-1]
            skipped = set()
        elif move_stretch(path, bad, metric, fixed_end):
            skipped = set()
        else:
            skipped.add(bad)
    return path


def move_stretch(path, bad, metric, fixed_end):
    """Moves a stretch of up to MOVE_LIMIT flops on either side of a long hop to a place where
    both its new hops and the hop that closes the gap are within the limit."""
    limit = metric.limit
    count = len(path)
    wire = metric.wire
    for size in range(1, MOVE_LIMIT + 1):
        for first in (bad + 1, bad - size + 1):
            last = first + size - 1
            if first < 1 or last >= count or (fixed_end and last == count - 1):
                continue
            before = path[first - 1]
            after = path[last + 1] if last + 1 < count else None
            if after is not None and wire(before, after) > limit:
                continue
            stretch = path[first:last + 1]
            rest = path[:first] + path[last + 1:]
            best, best_added = None, math.inf
            for k in range(len(rest)):
                p = rest[k]
                q = rest[k + 1] if k + 1 < len(rest) else None
                if q is None and fixed_end:
                    continue
                for piece in (stretch, stretch[::-1]):
                    if wire(p, piece[0]) > limit or (q is not None and wire(piece[-1], q) > limit):
                        continue
                    added = wire(p, piece[0]) + (wire(piece[-1], q) - wire(p, q) if q is not None else 0.0)
                    if added < best_added:
                        best, best_added = (k, piece), added
            if best is not None:
                k, piece = best
                path[:] = rest[:k + 1] + piece + rest[k + 1:]
                return True
    return False


def order_region(flops, distance, metric):
    """Open path from the flop farthest from the sink to the one nearest it, falling-edge flops first."""
    fall = [flop for flop in flops if flop[3] == "fall"]
    rest = [flop for flop in flops if flop[3] != "fall"]
    head = []
    if fall:
        start = max(fall, key=lambda flop: distance[flop[0]])
        head = greedy_path(fall, start, metric)
        head = improve(head, metric, nearest(fall, NEIGHBOURS), False)
    if head:
        start = min(rest, key=lambda flop: metric.cost(head[-1], flop))
    else:
        start = max(rest, key=lambda flop: distance[flop[0]])
    end = min(rest, key=lambda flop: distance[flop[0]])
    body = greedy_path(rest, start, metric)
    # the flop nearest the sink closes the chain
    body.remove(end)
    body.append(end)
    body = improve(body, metric, nearest(rest, NEIGHBOURS), True)
    body = mend(body, metric, True)
    return head + body


def geodesic_bearings(flops, sink, metric, reach):
    """Bearing from the sink of the point where each flop's shortest route of short hops enters
    the disc of the given reach round the sink, and the length of that route."""
    neighbours = nearest(flops, NEIGHBOURS)
    graph = {flop[0]: set() for flop in flops}
    for flop in flops:
        for other in neighbours[flop[0]]:
            if metric.wire(flop, other) <= metric.limit:
                graph[flop[0]].add(other)
                graph[other[0]].add(flop)
    distance, bearing, queue = {}, {}, []
    for flop in flops:
        if manhattan(flop, sink) <= reach:
            distance[flop[0]] = metric.wire(sink, flop)
            bearing[flop[0]] = math.atan2(flop[2] - sink[2], flop[1] - sink[1])
            heapq.heappush(queue, (distance[flop[0]], flop[0], flop))
    done = set()
    while queue:
        length, index, flop = heapq.heappop(queue)
        if index in done:
            continue
        done.add(index)
        for other in graph[index]:
            candidate = length + metric.wire(flop, other)
            if candidate < distance.get(other[0], math.inf):
                distance[other[0]] = candidate
                bearing[other[0]] = bearing[index]
                heapq.heappush(queue, (candidate, other[0], other))
    # flops that no route of short hops reaches keep their own bearing
    for flop in flops:
        if flop[0] not in bearing:
            distance[flop[0]] = metric.wire(sink, flop) + 10 * metric.limit
            bearing[flop[0]] = math.atan2(flop[2] - sink[2], flop[1] - sink[1])
    return bearing, distance


def pad_wires(run, scan_in, scan_out):
    first, last = run[0], run[-1]
    return (abs(first[1] - scan_in[0]) + abs(first[2] - scan_in[1])
            + abs(last[1] - scan_out[0]) + abs(last[2] - scan_out[1]))


def main():
    job = read_job(sys.argv[1])
    metric = Metric(job["obstacles"], job["limit"])
    chains = sorted(job["chains"])
    flops = job["flops"]
    total = len(flops)
    lengths = [total // len(chains) + (1 if k < total % len(chains) else 0) for k in range(len(chains))]

    # groups take their share of the flops from south to north
    groups = sorted(set(group for _, group, _, _ in chains))
    by_height = sorted(flops, key=lambda flop: (flop[2], flop[1]))
    result = {}
    start = 0
    for group in groups:
        members = [chain for chain in chains if chain[1] == group]
        share = sum(lengths[chain[0]] for chain in members)
        region = by_height[start:start + share]
        start += share
        sink = (-1, sum(chain[3][0] for chain in members) / len(members),
                sum(chain[3][1] for chain in members) / len(members), "", False)
        bearing, distance = geodesic_bearings(region, sink, metric, REACH)
        path = order_region(region, distance, metric)
        pieces, first = [], 0
        for chain in members:
            size = lengths[chain[0]]
            pieces.append(path[first:first + size])
            first += size

        # chains to pieces, either way round, by the shortest pad wires; falling-edge flops stay first
        best, best_wire = None, math.inf
        for choice in permutations(range(len(members))):
            wire, picked = 0.0, []
            for chain, piece in zip(members, choice):
                if len(pieces[piece]) != lengths[chain[0]]:
                    wire = math.inf
                    break
                scan_in, scan_out = chain[2], chain[3]
                ways = [pieces[piece]]
                if all(flop[3] != "fall" for flop in pieces[piece]):
                    ways.append(pieces[piece][::-1])
                way = min(ways, key=lambda run: pad_wires(run, scan_in, scan_out))
                wire += pad_wires(way, scan_in, scan_out)
                picked.append(way)
            if wire < best_wire:
                best, best_wire = picked, wire
        for chain, way in zip(members, best):
            result[chain[0]] = way

    with open(sys.argv[2], "w") as stream:
        for chain in sorted(result):
            for flop in result[chain]:
                stream.write("%d %d\n" % (chain, flop[0]))


if __name__ == "__main__":
    main()
