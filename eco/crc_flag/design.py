#!/usr/bin/env python3
# Design file of the CRC flag copy

import argparse
import json
from pathlib import Path

# Runs that follow a release run in the same simulation, through +then
FOLLOWERS = {
    "+test=core_reset": "+then=crc_fail",
}


def main():
    parser = argparse.ArgumentParser(description="Write the design file of the CRC flag copy.")
    parser.add_argument("base", type=Path, help="design file of release 1.1's copy")
    parser.add_argument("base_copy", type=Path, help="release 1.1's copy, relative to the project root")
    parser.add_argument("copy", type=Path, help="this copy, relative to the project root")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # point the RTL, the bench, the model and the data into this copy
    design = json.loads(args.base.read_text())
    old = args.base_copy.as_posix().rstrip("/") + "/"
    new = args.copy.as_posix().rstrip("/") + "/"

    def moved(path):
        return new + path[len(old):] if path.startswith(old) else path

    design["files"] = [moved(name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    design["model"] = moved(design["model"])

    # add the flag's runs behind release runs
    for run, follower in FOLLOWERS.items():
        matches = [i for i, entry in enumerate(bench["plusargs"]) if entry.split()[0] == run]
        if len(matches) != 1:
            raise SystemExit("design.py: the release run %s is missing" % run)
        bench["plusargs"][matches[0]] += " " + follower

    args.out.write_text(json.dumps(design, indent=1) + "\n")
    print("design.py: wrote %s with %d RTL files and %d runs" % (args.out, len(design["files"]),
                                                                len(bench["plusargs"])))


if __name__ == "__main__":
    main()
