#!/usr/bin/env python3
"""Spare cluster sites."""

import argparse
import heapq
import sys


def read_inputs(path):
    rows, cells, seeds, keepouts, fixed, boxes = [], [], [], [], [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            if kind == "row" and len(values) == 4:
                rows.append(tuple(float(value) for value in values))
            elif kind == "cell" and len(values) == 2:
                cells.append(tuple(float(value) for value in values))
            elif kind == "keepout" and len(values) == 4:
                keepouts.append(tuple(float(value) for value in values))
            elif kind == "fixed" and len(values) == 4:
                fixed.append(tuple(float(value) for value in values))
            elif kind == "box" and len(values) == 5:
                boxes[values[0]] = tuple(float(value) for value in values[1:])
            elif kind == "seed" and len(values) == 3:
                seeds.append((values[0], float(values[1]), float(values[2])))
            else:
                sys.exit("spare_sites.py: line %d of %s not understood: %s" % (number, path, line.rstrip()))
    if not rows or not cells:
        sys.exit("spare_sites.py: %s holds %d rows and %d cells" % (path, len(rows), len(cells)))
    seeds = [(name, x, y, boxes.get(name)) for name, x, y in seeds]
    return rows, cells, seeds, keepouts, fixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", help="rows, logic cell centres and seeds, in um")
    parser.add_argument("sites", help="cluster sites written here")
    parser.add_argument("--radius", type=float, required=True, help="Manhattan reach of a cluster, um")
    parser.add_argument("--half-width", type=float, required=True, help="half the cluster's row length, um")
    parser.add_argument("--step", type=float, default=2.0, help="pitch of the candidate sites, um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin of the logic cells, um")
    args = parser.parse_args()
    rows, cells, seeds, keepouts, fixed = read_inputs(args.inputs)
    print("Read %d rows, %d logic cells, %d seeds and %d keep-outs" % (len(rows), len(cells), len(seeds), len(keepouts)),
          flush=True)

    # Count a cell that global placement left off the rows at the nearest row point
    # Legalization will move it there, onto a row beside the tile it stands over.
    moved = 0
    for index, (x, y) in enumerate(cells):
        if any(x1 <= x <= x2 and y1 - 0.5 <= y <= y2 + 0.5 for x1, y1, x2, y2 in rows):
            continue
        best = None
        for x1, y1, x2, y2 in rows:
            point = (min(max(x, x1), x2), min(max(y, y1), y2))
            gap = abs(point[0] - x) + abs(point[1] - y)
            if best is None or gap < best[0]:
                best = (gap, point)
        cells[index] = best[1]
        moved += 1
    print("%d logic cells off the rows counted at the nearest row" % moved, flush=True)

    # Bin the logic cells
    size = args.bin
    bins = {}
    for x, y in cells:
        key = (int(x // size), int(y // size))
        bins[key] = bins.get(key, 0) + 1

    # Candidate sites along every few rows, clear of the row ends
    row_pitch = min(row[3] - row[1] for row in rows)
    every = max(1, int(round(args.step / row_pitch)))
    lines = sorted({round(row[1], 4) for row in rows})
    kept_lines = set(lines[::every])
    candidates = []
    for x1, y1, x2, y2 in sorted(rows):
        if round(y1, 4) not in kept_lines:
            continue
        x = x1 + args.half_width + 0.5
        while x <= x2 - args.half_width - 0.5:
            candidates.append((round(x, 3), round((y1 + y2) / 2, 4)))
            x += args.step
    candidates = sorted(site for site in set(candidates)
                        if not any(x1 - args.half_width <= site[0] <= x2 + args.half_width and y1 <= site[1] <= y2
                                   for x1, y1, x2, y2 in keepouts))

    # Keep each cluster's row span clear of the fixed cells, taps among them
    fixed_rows = {}
    for x1, y1, x2, y2 in fixed:
        for line in lines:
            if y1 < line + row_pitch and y2 > line:
                fixed_rows.setdefault(line, []).append((x1, x2))
    candidates = [site for site in candidates
                  if not any(x1 < site[0] + args.half_width + 0.1 and x2 > site[0] - args.half_width - 0.1
                             for x1, x2 in fixed_rows.get(round(site[1] - row_pitch / 2, 4), []))]
    print("%d candidate sites" % len(candidates), flush=True)

    # Bins that each candidate reaches with the whole bin inside the radius
    reach = args.radius - size
    span = int(reach // size) + 1
    offsets = [(i, j) for i in range(-span, span + 1) for j in range(-span, span + 1)]

    def covered(site):
        cx, cy = site
        ci, cj = int(cx // size), int(cy // size)
        found = []
        for i, j in offsets:
            key = (ci + i, cj + j)
            if key in bins and abs((key[0] + 0.5) * size - cx) + abs((key[1] + 0.5) * size - cy) <= reach:
                found.append(key)
        return found

    # Keep every two clusters on one row a cluster's length apart
    taken = {}

    def free(site):
        return all(abs(site[0] - x) >= 2 * args.half_width + 0.5 for x in taken.get(site[1], ()))

    def take(site):
        taken.setdefault(site[1], []).append(site[0])

    # Place the seeded clusters first, each on the candidate nearest its seed and inside its box
    open_bins = set(bins)
    sites = []
    for name, x, y, box in seeds:
        inside = [site for site in candidates
                  if free(site) and (box is None or (box[0] + args.half_width <= site[0] <= box[2] - args.half_width
                                                     and box[1] <= site[1] <= box[3]))]
        if not inside:
            sys.exit("spare_sites.py: no candidate site for seed %s" % name)
        site = min(inside, key=lambda site: (abs(site[0] - x) + abs(site[1] - y), site))
        sites.append((name, site))
        take(site)
        open_bins.difference_update(covered(site))

    # Cover the remaining bins greedily, the candidate that reaches most open bins first
    reaches = {site: covered(site) for site in candidates}
    queue = [(-len(found), site) for site, found in reaches.items() if found]
    heapq.heapify(queue)
    count = 0
    while open_bins:
        if not queue:
            sys.exit("spare_sites.py: %d bins of logic cells out of reach of every candidate" % len(open_bins))
        gain, site = heapq.heappop(queue)
        if not free(site):
            continue
        fresh = sum(1 for key in reaches[site] if key in open_bins)
        if fresh == 0:
            continue
        if queue and fresh < -queue[0][0]:
            heapq.heappush(queue, (-fresh, site))
            continue
        sites.append(("c%02d" % count, site))
        take(site)
        count += 1
        open_bins.difference_update(reaches[site])

    # Drop the greedy clusters whose bins the others reach too, fewest bins first
    counts = {}
    for name, site in sites:
        for key in (covered(site) if name[0] != "c" or site not in reaches else reaches[site]):
            counts[key] = counts.get(key, 0) + 1
    dropped = 0
    for name, site in sorted(sites, key=lambda entry: (len(reaches.get(entry[1], ())), entry[1])):
        if not name.startswith("c"):
            continue
        if all(counts[key] > 1 for key in reaches[site]):
            for key in reaches[site]:
                counts[key] -= 1
            sites.remove((name, site))
            dropped += 1
    if dropped:
        sites = [(name, site) for name, site in sites if not name.startswith("c")] + \
            [("c%02d" % index, site) for index, (name, site) in enumerate(entry for entry in sites if entry[0].startswith("c"))]
    print("Dropped %d clusters that others cover" % dropped)

    # Report the farthest logic cell
    worst = 0.0
    for x, y in cells:
        worst = max(worst, min(abs(x - site[0]) + abs(y - site[1]) for name, site in sites))
    print("%d clusters, %d seeded; farthest logic cell %.1f um from its nearest site" % (len(sites), len(seeds), worst))
    with open(args.sites, "w") as handle:
        for name, (x, y) in sites:
            handle.write("%s %.3f %.4f\n" % (name, x, y))


if __name__ == "__main__":
    main()
