#!/usr/bin/env python3
# Distance from the standard cells to each spare kind

import sys

import numpy as np


def read(path):
    xs, ys, labels = [], [], []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit("spares.py: %s line %d does not parse: %r" % (path, number, line))
            xs.append(float(fields[0]))
            ys.append(float(fields[1]))
            labels.append(fields[2])
    if not xs:
        sys.exit("spares.py: %s is empty" % path)
    return np.array(xs), np.array(ys), labels


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spares.py CELLS SPARES REACH_UM")
    x, y, names = read(sys.argv[1])
    sx, sy, kinds = read(sys.argv[2])
    reach = float(sys.argv[3])
    kinds = np.array(kinds)
    print("spares.py: %d cells, %d spares" % (len(x), len(sx)))

    # Find the nearest spare of each kind for every cell
    for kind in sorted(set(kinds) - {"tie"}):
        nearest = np.full(x.shape, np.inf)
        for px, py in zip(sx[kinds == kind], sy[kinds == kind]):
            nearest = np.minimum(nearest, np.abs(x - px) + np.abs(y - py))
        farthest = int(np.argmax(nearest))
        over = int((nearest > reach).sum())
        print("kind %s farthest %.2f um at %s, %d cells beyond %.1f um" % (kind, nearest[farthest], names[farthest], over, reach))


if __name__ == "__main__":
    main()
