# Spare cluster sites

import math
import sys

import numpy as np

BIN = 5.0


def read_cells(path, with_kinds=False):
    points = []
    kinds = []
    with open(path) as cells:
        for number, line in enumerate(cells, 1):
            fields = line.split()
            if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] != "point"):
                sys.exit(f"spare sites: {path}:{number}: expected 'x y' or 'x y point', got '{line.strip()}'")
            points.append((float(fields[0]), float(fields[1])))
            kinds.append(len(fields) == 3)
    if not points:
        sys.exit(f"spare sites: {path} lists no cells")
    return (np.array(points), np.array(kinds)) if with_kinds else np.array(points)


def nearest(targets, point, reach):
    """The cell nearest to a point, or the point itself where no cell lies within reach."""
    gaps = np.hypot(targets[:, 0] - point[0], targets[:, 1] - point[1])
    return targets[gaps.argmin()] if gaps.min() <= reach else point


def distances(bins, sites):
    return np.hypot(bins[:, None, 0] - sites[None, :, 0], bins[:, None, 1] - sites[None, :, 1])


def cover(bins, targets, reach, offset):
    spacing = math.sqrt(3.0) * reach
    low = bins.min(0) - spacing
    high = bins.max(0) + spacing
    lattice = []
    row = 0
    y = low[1] + offset[1] * spacing
    while y < high[1]:
        x = low[0] + offset[0] * spacing + (spacing / 2 if row % 2 else 0.0)
        while x < high[0]:
            lattice.append((x, y))
            x += spacing
        y += spacing * math.sqrt(3.0) / 2
        row += 1
    lattice = np.array(lattice)

    # Move each lattice point to its nearest cell, and drop points with no cell in reach
    sites = []
    for start in range(0, len(lattice), 256):
        block = distances(lattice[start:start + 256], targets)
        closest = block.argmin(1)
        for index, cell in enumerate(closest):
            if block[index, cell] <= reach:
                sites.append(targets[cell])
    sites = np.unique(np.array(sites), axis=0) if sites else np.empty((0, 2))

    # Add a site at the cell farthest from all until every cell is in reach
    gap = distances(bins, sites).min(1) if len(sites) else np.full(len(bins), np.inf)
    added = []
    while gap.max() > reach:
        far = nearest(targets, bins[gap.argmax()], reach)
        added.append(far)
        gap = np.minimum(gap, np.hypot(bins[:, 0] - far[0], bins[:, 1] - far[1]))
    if added:
        sites = np.vstack([sites, np.array(added)]) if len(sites) else np.array(added)

    # Take out sites that no cell needs, the least needed first
    near = distances(bins, sites) <= reach
    keep = np.ones(len(sites), bool)
    while True:
        count = near[:, keep].sum(1)
        only = near & (count == 1)[:, None]
        needed = only.sum(0)
        removed = False
        for index in sorted(np.flatnonzero(keep), key=lambda index: (needed[index], index)):
            if needed[index] == 0:
                keep[index] = False
                removed = True
                break
        if not removed:
            break
    return sites[keep]


def extend(bins, targets, reach, existing):
    gap = distances(bins, existing).min(1)
    added = []
    while gap.max() > reach:
        far = nearest(targets, bins[gap.argmax()], reach)
        added.append(far)
        gap = np.minimum(gap, np.hypot(bins[:, 0] - far[0], bins[:, 1] - far[1]))
    return np.array(added) if added else np.empty((0, 2))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spare_sites.py CELLS REACH_UM SITES [EXISTING]")
    cells_path, reach, sites_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    cells, points = read_cells(cells_path, with_kinds=True)
    bins = np.unique(np.round(cells / BIN) * BIN, axis=0)
    # Sites stand at cells; ports and points along nets need a cluster in reach, and take one at their own place
    # only where no cell lies within reach
    targets = np.unique(np.round(cells[~points] / BIN) * BIN, axis=0)
    print(f"spare sites: {len(cells)} cells and points in {len(bins)} bins of {BIN:g} um, reach {reach:g} um")

    # With the sites of clusters in place, add sites only where cells lie out of their reach
    if len(sys.argv) == 5:
        existing = read_cells(sys.argv[4])
        added = extend(bins, targets, reach, existing)
        print(f"spare sites: {len(existing)} clusters in place, {len(added)} sites added")
        with open(sites_path, "w") as out:
            for x, y in added:
                out.write(f"{x:.2f} {y:.2f}\n")
        return
    # Try the lattice at 12 x 9 offsets, since one site more or less decides the share of the area
    best = None
    for ox in [step / 12 for step in range(12)]:
        for oy in [step / 9 for step in range(9)]:
            sites = cover(bins, targets, reach, (ox, oy))
            if best is None or len(sites) < len(best):
                best = sites
    gap = distances(bins, best).min(1)
    if gap.max() > reach:
        sys.exit(f"spare sites: a cell lies {gap.max():.1f} um from every site")
    print(f"spare sites: {len(best)} sites, largest distance {gap.max():.1f} um")
    with open(sites_path, "w") as out:
        for x, y in sorted(map(tuple, best), key=lambda site: (site[1], site[0])):
            out.write(f"{x:.2f} {y:.2f}\n")


if __name__ == "__main__":
    main()
