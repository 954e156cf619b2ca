#!/usr/bin/env python3
# Spare cluster centres

import argparse
import sys

import numpy as np


def manhattan_to_nearest(x, y, centres):
    distance = np.full(x.shape, np.inf)
    for cx, cy in centres:
        distance = np.minimum(distance, np.abs(x - cx) + np.abs(y - cy))
    return distance


def outside(point, boxes, margin):
    # Move a point out of every box that holds it, to the nearest edge
    x, y = point
    for _ in range(len(boxes) + 1):
        inside = [box for box in boxes if box[0] < x < box[2] and box[1] < y < box[3]]
        if not inside:
            return x, y
        x0, y0, x1, y1 = inside[0]
        moves = [(x0 - margin - x, 0), (x1 + margin - x, 0), (0, y0 - margin - y), (0, y1 + margin - y)]
        dx, dy = min(moves, key=lambda move: abs(move[0]) + abs(move[1]))
        x, y = x + dx, y + dy
    sys.exit("clusters.py: no place outside the macros near %.2f, %.2f" % point)


def main():
    parser = argparse.ArgumentParser(description="Place spare cluster centres over the standard cells.")
    parser.add_argument("cells", help="lines of x, y (um, cell centre) and area (um2)")
    parser.add_argument("out")
    parser.add_argument("--cluster-area", type=float, required=True, help="um2 of one cluster with its ties")
    parser.add_argument("--origin", type=float, nargs=2, required=True, help="core's lower-left corner (um)")
    parser.add_argument("--share", type=float, default=0.02)
    parser.add_argument("--tile", type=float, default=16.0)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--reach", type=float, default=15.0)
    parser.add_argument("--blocked", help="lines of x0, y0, x1, y1 (um): macros with their halos")
    parser.add_argument("--margin", type=float, default=0.5, help="um from a blocked box's edge")
    args = parser.parse_args()

    data = np.loadtxt(args.cells, ndmin=2)
    if data.shape[0] == 0 or data.shape[1] != 3:
        sys.exit("clusters.py: %s holds no cells of three columns" % args.cells)
    x, y, area = data.T
    total = area.sum()
    count = int(round(args.share * total / args.cluster_area))
    print("clusters.py: %d cells, %.1f um2, %d clusters of %.3f um2 for %.1f%%" %
          (len(x), total, count, args.cluster_area, 100 * args.share))

    # Start at the centroids of the tiles with the most logic
    column = np.floor((x - args.origin[0]) / args.tile).astype(int)
    row = np.floor((y - args.origin[1]) / args.tile).astype(int)
    tiles = {}
    for key in sorted(set(zip(column.tolist(), row.tolist()))):
        tiles[key] = (column == key[0]) & (row == key[1])
    ranked = sorted(tiles, key=lambda key: (-area[tiles[key]].sum(), key))
    if len(ranked) < count:
        sys.exit("clusters.py: only %d tiles hold logic, %d clusters asked" % (len(ranked), count))
    centres = np.array([[np.average(x[tiles[key]], weights=area[tiles[key]]),
                         np.average(y[tiles[key]], weights=area[tiles[key]])] for key in ranked[:count]])

    # Move them by area-weighted k-means
    for _ in range(args.rounds):
        nearest = np.argmin((x[:, None] - centres[None, :, 0]) ** 2 + (y[:, None] - centres[None, :, 1]) ** 2, axis=1)
        for index in range(count):
            members = nearest == index
            if members.any():
                centres[index] = [np.average(x[members], weights=area[members]),
                                  np.average(y[members], weights=area[members])]
    # Take every centre off the macros and their halos
    blocked = []
    if args.blocked:
        blocked = [tuple(map(float, line.split())) for line in open(args.blocked) if line.strip()]
    moved = 0
    for index, centre in enumerate(centres):
        new = outside(tuple(centre), blocked, args.margin)
        if new != tuple(centre):
            centres[index] = new
            moved += 1
    print("clusters.py: %d centres moved off %d macros" % (moved, len(blocked)))
    distance = manhattan_to_nearest(x, y, centres)
    print("clusters.py: after k-means, farthest cell %.2f um from a centre" % distance.max())

    # Add a centre at the farthest cell until every cell is within reach
    added = 0
    while True:
        farthest = int(np.argmax(distance))
        if distance[farthest] <= args.reach:
            break
        centres = np.vstack([centres, [x[farthest], y[farthest]]])
        distance = np.minimum(distance, np.abs(x - x[farthest]) + np.abs(y - y[farthest]))
        added += 1
    print("clusters.py: %d centres added for a reach of %.1f um, %d clusters, %.2f%% of the logic area,"
          " farthest cell %.2f um" % (added, args.reach, len(centres), 100 * len(centres) * args.cluster_area / total,
                                     distance.max()))

    with open(args.out, "w") as out:
        for index, (cx, cy) in enumerate(centres):
            out.write("%d %.3f %.3f\n" % (index, cx, cy))
    print("clusters.py: wrote %s" % args.out)


if __name__ == "__main__":
    main()
