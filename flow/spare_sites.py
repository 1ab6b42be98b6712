# Spare cluster sites

import math
import sys

import numpy as np

BIN = 5.0


def read_cells(path):
    points = []
    with open(path) as cells:
        for number, line in enumerate(cells, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare sites: {path}:{number}: expected 'x y', got '{line.strip()}'")
            points.append((float(fields[0]), float(fields[1])))
    if not points:
        sys.exit(f"spare sites: {path} lists no cells")
    return np.array(points)


def distances(bins, sites):
    return np.hypot(bins[:, None, 0] - sites[None, :, 0], bins[:, None, 1] - sites[None, :, 1])


def cover(bins, reach, offset):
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
        block = distances(lattice[start:start + 256], bins)
        nearest = block.argmin(1)
        for index, cell in enumerate(nearest):
            if block[index, cell] <= reach:
                sites.append(bins[cell])
    sites = np.unique(np.array(sites), axis=0) if sites else np.empty((0, 2))

    # Add a site at the cell farthest from all until every cell is in reach
    gap = distances(bins, sites).min(1) if len(sites) else np.full(len(bins), np.inf)
    added = []
    while gap.max() > reach:
        far = bins[gap.argmax()]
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


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_sites.py CELLS REACH_UM SITES")
    cells_path, reach, sites_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    cells = read_cells(cells_path)
    bins = np.unique(np.round(cells / BIN) * BIN, axis=0)
    print(f"spare sites: {len(cells)} cells in {len(bins)} bins of {BIN:g} um, reach {reach:g} um")
    best = None
    for ox in (0.0, 0.25, 0.5, 0.75):
        for oy in (0.0, 1 / 3, 2 / 3):
            sites = cover(bins, reach, (ox, oy))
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
