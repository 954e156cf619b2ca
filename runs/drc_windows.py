"""Count the DRC windows that sign-off's deck judged in one or more runs.

Sign-off's drc check cuts the GDS into windows and runs the deck on a drawn
sample of them, one window*.gds file each in the run's drc folder. This
script reads each window with KLayout and takes the bounding boxes of its
shapes, layer by layer, as the window's identity: the same window cut in
two runs gives the same boxes. It prints the number of windows of each run
and of all runs together.

Usage: $PYTHON_EXE runs/drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]
where each SIGNOFF_OUT is the --out folder of a signoff run with drc.
"""
import glob
import sys

import klayout.db as db

def windows(folder):
    files = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}/drc")
    places = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        boxes = []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty():
                info = layout.get_info(layer)
                boxes.append((info.layer, info.datatype, str(box)))
        if not boxes:
            sys.exit(f"drc_windows: no shape in {name}")
        places.add(tuple(sorted(boxes)))
    if len(places) != len(files):
        sys.exit(f"drc_windows: {len(files)} windows in {folder} but {len(places)} places")
    return places


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        places = windows(folder)
        union |= places
        print(f"{folder}: {len(places)} windows")
    print(f"all runs: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
