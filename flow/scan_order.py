#!/usr/bin/env python3
"""Scan chain order from flop placement: reads a job file, writes one line per flop (chain, flop)."""

import math
import sys
from itertools import permutations

# weight of the part of a hop beyond this share of the limit
SOFT_SHARE = 0.8
STEEPNESS = 20.0
# extra cost of a hop between two clock trees, to keep the lockup latches few
DOMAIN_STEP = 150.0
NEIGHBOURS = 30
# flops closer than this, with no macro between, form one group
REACH = 100.0
# flops of smaller groups are put in one by one
MIN_BLOCK = 20
# longest stretch that may be turned round across the middle of the path
SPAN = 100
# room left for the legalizer to move a flop
MARGIN = 10.0
# longest stretch that mending a hop may move
MOVE_LIMIT = 200
BIN = 50.0
# pivots of the sectors, as offsets from the mean of a group's scan-in pads (um), and how many are tried
PIVOT_X = (0, -300, -600, -1000, -2000)
PIVOT_Y = (0, -150, 150, -300, 300)
PIVOT_TRIES = 1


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
        self.target = limit - MARGIN
        self.cache = {}

    def fits(self, a, b):
        return abs(a[1] - b[1]) + abs(a[2] - b[2]) <= self.target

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


def spans(barrier, first, last):
    """True if turning round first to last would carry flops far across the barrier."""
    return barrier is not None and first < barrier <= last and last - first > SPAN


def improve(path, metric, neighbours, fixed_end, barrier=None):
    """2-opt and Or-opt on an open path whose first flop stays first, and whose last stays last if fixed_end."""
    count = len(path)
    if count < 4:
        return path
    cost = metric.cost

    def edge(i):
        return cost(path[i], path[i + 1]) if 0 <= i < count - 1 else 0.0

    def turn_round(first, last):
        path[first:last + 1] = path[first:last + 1][::-1]
        for k in range(first, last + 1):
            position[path[k][0]] = k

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
                    if gain > 1e-6 and not spans(barrier, i + 1, j):
                        turn_round(i + 1, j)
                        changed = True
                        a, b = path[i], path[i + 1]
                elif j < i:
                    e = path[j + 1]
                    gain = cost(c, e) + cost(a, b) - cost(c, a) - cost(e, b)
                    if gain > 1e-6 and not spans(barrier, j + 1, i):
                        turn_round(j + 1, i)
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


def mend(path, metric, fixed_end, barrier=None):
    """Takes each hop over the limit out of the path by turning round the stretch after it (2-opt),
    choosing the turn that adds the least wire. A hop that no turn mends stays."""
    limit = metric.limit
    count = len(path)
    skipped = set()
    for _ in range(200):
        bad = next((i for i in range(count - 1) if i not in skipped
                    and not metric.fits(path[i], path[i + 1])), None)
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
                if not metric.fits(a, c) or (d is not None and not metric.fits(b, d)):
                    continue
                added = metric.wire(a, c) + (metric.wire(b, d) - metric.wire(c, d) if d is not None else 0.0)
                if added < best_added and not spans(barrier, bad + 1, j):
                    best, best_added = (bad + 1, j), added
            elif j < bad:
                c, e = path[j], path[j + 1]
                if not metric.fits(c, a) or not metric.fits(e, b):
                    continue
                added = metric.wire(c, a) + metric.wire(e, b) - metric.wire(c, e)
                if added < best_added and not spans(barrier, j + 1, bad):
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
            if after is not None and not metric.fits(before, after):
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
                    if not metric.fits(p, piece[0]) or (q is not None and not metric.fits(piece[-1], q)):
                        continue
                    added = wire(p, piece[0]) + (wire(piece[-1], q) - wire(p, q) if q is not None else 0.0)
                    if added < best_added:
                        best, best_added = (k, piece), added
            if best is not None:
                k, piece = best
                path[:] = rest[:k + 1] + piece + rest[k + 1:]
                return True
    return False


def pad_wires(run, scan_in, scan_out):
    first, last = run[0], run[-1]
    return (abs(first[1] - scan_in[0]) + abs(first[2] - scan_in[1])
            + abs(last[1] - scan_out[0]) + abs(last[2] - scan_out[1]))


def components(flops, metric, reach):
    """Groups of flops joined by hops of at most reach that pass no macro."""
    parent = {flop[0]: flop[0] for flop in flops}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    bins = {}
    for flop in flops:
        bins.setdefault((int(flop[1] // reach), int(flop[2] // reach)), []).append(flop)
    for (bx, by), members in bins.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in bins.get((bx + dx, by + dy), ()):
                    for flop in members:
                        if flop[0] < other[0] and metric.wire(flop, other) <= reach:
                            a, b = root(flop[0]), root(other[0])
                            if a != b:
                                parent[a] = b
    groups = {}
    for flop in flops:
        groups.setdefault(root(flop[0]), []).append(flop)
    return sorted(groups.values(), key=lambda group: (-len(group), min(flop[0] for flop in group)))


def open_path(flops, first, last, metric):
    """Short path through flops from first to last, or from first to anywhere if last is None."""
    if len(flops) == 1:
        return list(flops)
    path = greedy_path(flops, first, metric)
    if last is not None:
        path.remove(last)
        path.append(last)
    path = improve(path, metric, nearest(flops, NEIGHBOURS), last is not None)
    return mend(path, metric, last is not None)


def near_in(bins, flop, metric, skip):
    """Nearest flop of a binned group by wire, within the limit."""
    best, best_wire = None, math.inf
    reach = int(metric.limit // BIN) + 1
    bx, by = int(flop[1] // BIN), int(flop[2] // BIN)
    for dx in range(-reach, reach + 1):
        for dy in range(-reach, reach + 1):
            for other in bins.get((bx + dx, by + dy), ()):
                if other[0] != skip:
                    value = metric.wire(flop, other)
                    if value < best_wire:
                        best, best_wire = other, value
    return best


def insert_loose(path, loose, metric):
    """Puts each loose flop between two neighbours of the path where both new hops are within the
    limit and the least is added. A flop with no such place yet waits for the next round, since the
    flops put in meanwhile can open one; what is left at the end is spliced in at the least cost."""
    reach = int(metric.target // BIN) + 1
    bins = bins_of(path)
    waiting = list(loose)
    while waiting:
        deferred = []
        position = {flop[0]: k for k, flop in enumerate(path)}
        for flop in waiting:
            bx, by = int(flop[1] // BIN), int(flop[2] // BIN)
            best, best_added = None, math.inf
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    for other in bins.get((bx + dx, by + dy), ()):
                        if not metric.fits(flop, other):
                            continue
                        k = position[other[0]]
                        for p, q in ((k - 1, k), (k, k + 1)):
                            if p < 0 or q >= len(path) or not metric.fits(flop, path[p if q == k else q]):
                                continue
                            added = metric.cost(path[p], flop) + metric.cost(flop, path[q]) - metric.cost(path[p], path[q])
                            if added < best_added:
                                best, best_added = q, added
            if best is None:
                deferred.append(flop)
                continue
            path.insert(best, flop)
            bins.setdefault((bx, by), []).append(flop)
            position = {other[0]: k for k, other in enumerate(path)}
        if len(deferred) == len(waiting):
            for flop in deferred:
                splice(path, [flop], metric)
            return
        waiting = deferred


def splice(path, group, metric):
    """Puts a path through group between two neighbours of path, at the place that adds the least."""
    bins = bins_of(group)
    xl = min(flop[1] for flop in group) - metric.limit
    xh = max(flop[1] for flop in group) + metric.limit
    yl = min(flop[2] for flop in group) - metric.limit
    yh = max(flop[2] for flop in group) + metric.limit
    places = []
    for k in range(len(path) - 1):
        p, q = path[k], path[k + 1]
        if not (xl <= p[1] <= xh and yl <= p[2] <= yh):
            continue
        enter = near_in(bins, p, metric, None)
        if enter is None:
            continue
        leave = near_in(bins, q, metric, enter[0]) if len(group) > 1 else enter
        if leave is None:
            continue
        added = metric.cost(p, enter) + metric.cost(leave, q) - metric.cost(p, q)
        places.append((added, k, enter, leave))
    if not places:
        # nothing within reach: the group goes next to its nearest flop, and mending takes it from there
        k = min(range(len(path) - 1), key=lambda n: manhattan(path[n], group[0]))
        enter = min(group, key=lambda flop: manhattan(path[k], flop))
        leave = min((flop for flop in group if flop is not enter or len(group) == 1),
                    key=lambda flop: manhattan(path[k + 1], flop))
        places = [(0.0, k, enter, leave)]
    places.sort(key=lambda place: (place[0], place[1]))
    added, k, enter, leave = places[0]
    inner = open_path(group, enter, leave if leave is not enter else None, metric)
    path[k + 1:k + 1] = inner


def keeps_limit(run, metric):
    return all(manhattan(a, b) <= metric.limit for a, b in zip(run, run[1:]))


def final_check(result, metric, lengths):
    problems = []
    for chain, run in sorted(result.items()):
        if len(run) != lengths[chain]:
            problems.append("chain %d holds %d flops, not %d" % (chain, len(run), lengths[chain]))
        for a, b in zip(run, run[1:]):
            if manhattan(a, b) > metric.limit:
                problems.append("chain %d: hop of %.0f um from flop %d to flop %d" % (chain, manhattan(a, b), a[0], b[0]))
            if b[3] == "fall" and a[3] != "fall":
                problems.append("chain %d: falling-edge flop %d after flop %d" % (chain, b[0], a[0]))
        if run[-1][4]:
            problems.append("chain %d ends on synchronizer flop %d" % (chain, run[-1][0]))
    if problems:
        sys.exit("scan order: " + "; ".join(problems[:10]))


def free_end(run, metric):
    """Turns round a tail of the run so that it ends on a flop other than a synchronizer's first stage."""
    if not run[-1][4]:
        return run
    best, best_added = None, math.inf
    for j in range(max(1, len(run) - 200), len(run) - 1):
        if run[j][4] or run[j][3] == "fall":
            continue
        if not metric.fits(run[j - 1], run[-1]):
            continue
        added = metric.wire(run[j - 1], run[-1]) - metric.wire(run[j - 1], run[j])
        if added < best_added:
            best, best_added = j, added
    if best is None:
        return run
    return run[:best] + run[best:][::-1]


def to_pad(pad, flop):
    return abs(flop[1] - pad[0]) + abs(flop[2] - pad[1])


def group_path(flops, start, end, metric):
    """Path through flops from start, ending at end where it can: the group of start is walked, the
    other large groups spliced in and the loose flops put in where they add the least."""
    parts = components(flops, metric, REACH)
    main_group = next(group for group in parts if start in group)
    if len(main_group) < MIN_BLOCK:
        return open_path(flops, start, end, metric)
    if end is not None and end not in main_group:
        end = None
    blocks = [group for group in parts if group is not main_group and len(group) >= MIN_BLOCK]
    loose = [flop for group in parts if group is not main_group and len(group) < MIN_BLOCK for flop in group]
    path = greedy_path(main_group, start, metric)
    for group in blocks:
        splice(path, group, metric)
    insert_loose(path, loose, metric)
    if end is not None:
        path.remove(end)
        path.append(end)
    path = improve(path, metric, nearest(flops, NEIGHBOURS), end is not None)
    return mend(path, metric, end is not None)


def chain_run(chain, flops, head, metric):
    """A chain through flops that starts at the flop nearest its scan-in pad, behind the falling-edge
    head if it has one, and ends near its scan-out point where the hop limit allows."""
    if head:
        begin = min(flops, key=lambda flop: metric.cost(head[-1], flop))
    else:
        begin = min(flops, key=lambda flop: to_pad(chain[2], flop))
    if len(flops) == 1:
        return head + flops
    end = min((flop for flop in flops if flop is not begin), key=lambda flop: to_pad(chain[3], flop))
    body = group_path(flops, begin, end, metric)
    if not keeps_limit(body, metric):
        body = group_path(flops, begin, None, metric)
    if not keeps_limit(body, metric):
        body = dead_end_path(flops, begin, metric) or body
    return free_end(head + body, metric)


def dead_end_path(flops, begin, metric):
    """A path that takes in a part of the flops with a single way in (such as a row of flops beyond a
    row of macros) last: the flops on the far side of the widest gap that the path must cross are
    walked from the nearest flop across it, after the rest has been walked up to that flop."""
    parts = components(flops, metric, REACH)
    own = next(part for part in parts if begin in part)
    near = set(flop[0] for flop in own)
    others = [flop for flop in flops if flop[0] not in near]
    if not others:
        return None
    bins = bins_of(others)
    candidates = []
    for flop in own:
        other = near_in(bins, flop, metric, None)
        if other is not None and manhattan(flop, other) <= metric.target:
            candidates.append((manhattan(flop, other), flop, other))
    for _, gate, entry in sorted(candidates, key=lambda entry: entry[0])[:5]:
        if gate is begin:
            continue
        path = group_path(own, begin, gate, metric) + group_path(others, entry, None, metric)
        if keeps_limit(path, metric):
            return path
    return None


def sector_parts(share, metric):
    """The share's large groups, its groups of fewer than MIN_BLOCK flops (spare clusters, lone flops),
    and for each of these its nearest flop of a large group."""
    parts = components(share, metric, REACH)
    small = [part for part in parts if len(part) < MIN_BLOCK]
    large = [flop for part in parts if len(part) >= MIN_BLOCK for flop in part]
    if not large:
        return None
    bins = bins_of(large)
    anchors = []
    for part in small:
        candidates = [near_in(bins, flop, metric, None) for flop in part]
        candidates = [flop for flop in candidates if flop is not None] or [large[0]]
        anchors.append(min(candidates, key=lambda other: min(metric.wire(other, flop) for flop in part)))
    return large, small, anchors


def sectors(sizes, pivot, parts):
    """The share cut by angle round the pivot into one sector for each chain. The small groups stay
    whole and join the sector of their anchor; the large groups fill the rest of each sector in angle
    order."""
    angle = lambda flop: math.atan2(flop[2] - pivot[1], flop[1] - pivot[0])
    large, small, anchors = parts
    large = sorted(large, key=lambda flop: (angle(flop), flop[0]))
    taken = [0] * len(sizes)
    for _ in range(4):
        counts = [size - share_taken for size, share_taken in zip(sizes, taken)]
        if sum(counts) != len(large) or min(counts) < 0:
            bounds = [round(len(large) * sum(sizes[:k + 1]) / float(sum(sizes))) for k in range(len(sizes))]
            counts = [high - low for low, high in zip([0] + bounds[:-1], bounds)]
        owner, first = {}, 0
        for index, count in enumerate(counts):
            for flop in large[first:first + count]:
                owner[flop[0]] = index
            first += count
        homes = [owner[anchor[0]] for anchor in anchors]
        settled = [0] * len(sizes)
        for part, home in zip(small, homes):
            settled[home] += len(part)
        if settled == taken:
            break
        taken = settled
    result = [[] for _ in sizes]
    for flop in large:
        result[owner[flop[0]]].append(flop)
    for part, home in zip(small, homes):
        result[home].extend(part)
    if [len(sector) for sector in result] != sizes:
        return None
    return result


def turned(chain, piece, head, metric):
    """The piece walked back from its flop nearest the pad to its first flop, then on from beyond that
    flop; the one hop that this adds is mended."""
    if head:
        begin = min(piece, key=lambda flop: metric.cost(head[-1], flop))
    else:
        begin = min(piece, key=lambda flop: to_pad(chain[2], flop))
    k = piece.index(begin)
    body = piece[k::-1] + piece[k + 1:]
    return free_end(head + mend(body, metric, False), metric)


def sector_runs(members, share, sizes, heads, metric):
    """Chains of one group, each through a sector of the group's flops round a point west of the
    scan-in pads, so that every chain has flops near its own pad. Of the pivots, the one whose
    farthest first flop is nearest is tried first; None where none keeps the hop limit."""
    px = sum(chain[2][0] for chain in members) / len(members)
    py = sum(chain[2][1] for chain in members) / len(members)
    parts = sector_parts(share, metric)
    if parts is None:
        return None
    tries = []
    for dx in PIVOT_X:
        for dy in PIVOT_Y:
            cut = sectors(sizes, (px + dx, py + dy), parts)
            if cut is not None:
                reach = max(to_pad(chain[2], min(sector, key=lambda flop: to_pad(chain[2], flop)))
                            for chain, sector in zip(members, cut))
                tries.append((reach, dx, dy, cut))
    tries.sort(key=lambda entry: entry[:3])
    for reach, dx, dy, cut in tries[:PIVOT_TRIES]:
        runs = {chain[0]: chain_run(chain, sector, heads.get(chain[0], []), metric) for chain, sector in zip(members, cut)}
        if all(keeps_limit(run, metric) for run in runs.values()):
            print("scan order: group of chains %s in sectors round (%.0f, %.0f) um"
                  % (" ".join(str(chain[0]) for chain in members), px + dx, py + dy))
            return runs
    return None


def main():
    job = read_job(sys.argv[1])
    metric = Metric(job["obstacles"], job["limit"])
    chains = sorted(job["chains"])
    flops = job["flops"]
    total = len(flops)
    lengths = [total // len(chains) + (1 if k < total % len(chains) else 0) for k in range(len(chains))]

    fall = [flop for flop in flops if flop[3] == "fall"]
    rest = [flop for flop in flops if flop[3] != "fall"]
    if len(fall) > min(lengths):
        sys.exit("scan order: %d falling-edge flops do not fit at the head of one chain" % len(fall))
    groups = sorted(set(chain[1] for chain in chains))
    last_group = [chain for chain in chains if chain[1] == groups[-1]]
    sink = (-1, sum(chain[3][0] for chain in last_group) / len(last_group),
            sum(chain[3][1] for chain in last_group) / len(last_group), "", False)
    corner = (-2, min(chain[2][0] for chain in chains), min(flop[2] for flop in flops), "", False)

    # falling-edge flops head the path, so they head the chain that takes its first piece
    head = []
    if fall:
        head = open_path(fall, min(fall, key=lambda flop: manhattan(corner, flop)), None, metric)
        start = min(rest, key=lambda flop: metric.cost(head[-1], flop))
    else:
        start = min(rest, key=lambda flop: manhattan(corner, flop))

    # The main group is walked south half first, so that the first chains stay south; the other
    # groups and the loose flops are then spliced in where they add the least.
    parts = components(rest, metric, REACH)
    main_group = next(group for group in parts if start in group)
    blocks = [group for group in parts if group is not main_group and len(group) >= MIN_BLOCK]
    loose = [flop for group in parts if group is not main_group and len(group) < MIN_BLOCK for flop in group]
    end = min(main_group, key=lambda flop: metric.wire(sink, flop))
    split = sorted(flop[2] for flop in flops)[total // 2]
    south = [flop for flop in main_group if flop[2] < split and flop is not end or flop is start]
    north = [flop for flop in main_group if flop not in set(south)]
    body = greedy_path(south, start, metric)
    if north:
        body += greedy_path(north, min(north, key=lambda flop: metric.cost(body[-1], flop)), metric)
    body.remove(end)
    body.append(end)
    for group in blocks:
        splice(body, group, metric)
    insert_loose(body, loose, metric)
    barrier = sum(lengths[chain[0]] for chain in chains if chain[1] == groups[0]) - len(head)
    body = improve(body, metric, nearest(rest, NEIGHBOURS), True, barrier)
    body = mend(body, metric, True, barrier)
    path = head + body

    # Chains 0 to 3 (stat_busy, stat_fetch, stat_error, stat_full) take the first half of the path,
    # chains 4 to 7 (out_data[3:0]) the second; within a half, pieces go to chains by the shortest pad wires.
    pieces, first = [], 0
    for size in lengths:
        pieces.append(path[first:first + size])
        first += size
    result = {}
    for group in groups:
        members = [chain for chain in chains if chain[1] == group]
        own = [pieces[chain[0]] for chain in members]
        best, best_wire = None, math.inf
        for choice in permutations(range(len(members))):
            wire, picked = 0.0, []
            for chain, piece in zip(members, choice):
                if len(own[piece]) != lengths[chain[0]]:
                    wire = math.inf
                    break
                ways = [own[piece]]
                if all(flop[3] != "fall" for flop in own[piece]):
                    ways.append(own[piece][::-1])
                way = min(ways, key=lambda run: pad_wires(run, chain[2], chain[3]))
                wire += pad_wires(way, chain[2], chain[3])
                picked.append(way)
            if wire < best_wire:
                best, best_wire = picked, wire
        for chain, way in zip(members, best):
            result[chain[0]] = free_end(way, metric)

    # Each chain then starts at its flop nearest its scan-in pad: a group whose chains can each take a
    # sector of its flops does so; otherwise each piece of the path is walked again from that flop,
    # where the hop limit allows.
    for group in groups:
        members = sorted((chain for chain in chains if chain[1] == group), key=lambda chain: chain[2][1])
        heads = {}
        for chain in members:
            fall_run = [flop for flop in result[chain[0]] if flop[3] == "fall"]
            if fall_run:
                heads[chain[0]] = open_path(fall_run, min(fall_run, key=lambda flop: to_pad(chain[2], flop)), None, metric)
        share = [flop for chain in members for flop in result[chain[0]] if flop[3] != "fall"]
        sizes = [lengths[chain[0]] - len(heads.get(chain[0], [])) for chain in members]
        runs = sector_runs(members, share, sizes, heads, metric)
        if runs is None:
            runs = {}
            for chain in members:
                head = heads.get(chain[0], [])
                piece = [flop for flop in result[chain[0]] if flop[3] != "fall"]
                run = chain_run(chain, piece, head, metric)
                if not keeps_limit(run, metric):
                    run = turned(chain, piece, head, metric)
                runs[chain[0]] = run if keeps_limit(run, metric) else result[chain[0]]
        result.update(runs)

    final_check(result, metric, lengths)
    with open(sys.argv[2], "w") as stream:
        for chain in sorted(result):
            for flop in result[chain]:
                stream.write("%d %d\n" % (chain, flop[0]))


if __name__ == "__main__":
    main()
