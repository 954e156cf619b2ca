#!/usr/bin/env python3
"""Damaged copies of the hand-off views"""

import argparse
import os
import re
import shutil
import sys


def link_views(source, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(source, name)), link)


def rewrite(target, name, change):
    path = os.path.join(target, name)
    with open(path) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"damage to {name} changed nothing")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(changed)


def truncated(text):
    return text[: len(text) // 2]


def m7_closed(text):
    return re.sub(r"(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+", r"\1     RECT  0 0 206.496 164.97 ;\n", text, count=1)


def m7_opened(text):
    block = re.search(r"\n    LAYER M7 ;\n((     RECT [^\n]*\n)+)", text)
    rects = block.group(1).splitlines(keepends=True)
    return text.replace(block.group(1), "".join(rects[:10] + rects[11:]), 1)


def pin_moved(text):
    def move(match):
        return re.sub(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;", r"RECT  0 \1 0.084 \2 ;", match.group(0))
    return re.sub(r"  PIN dec_valid\n.*?  END dec_valid\n", move, text, count=1, flags=re.S)


def lib_pin_removed(text):
    return re.sub(r"\n    pin\(\"llr_valid\"\) \{.*?\n    \}\n", "\n", text, count=1, flags=re.S)


def model_driver(text):
    # Shift every arc as a 25 ps driver on the clock port would: clock to
    # output later, setup earlier, hold later
    shifts = {"rising_edge": 25.0, "setup_rising": -25.0, "hold_rising": 25.0}
    lines = []
    shift = 0.0
    in_table = False
    for line in text.splitlines(keepends=True):
        found = re.search(r"timing_type : (\w+)", line)
        if found:
            shift = shifts.get(found.group(1), 0.0)
        if re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line):
            in_table = True
        elif re.match(r"\s*(rise_transition|fall_transition)\(", line):
            in_table = False
        values = re.match(r'(\s*values\(")([^"]+)("\);.*)$', line, re.S)
        if values and in_table and shift:
            numbers = ",".join(f"{float(value) + shift:.5f}" for value in values.group(2).split(","))
            line = f"{values.group(1)}{numbers}{values.group(3)}"
        lines.append(line)
    return "".join(lines)


def spef_net_removed(text):
    nets = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    start = nets[len(nets) // 2]
    end = text.index("*END\n", start) + len("*END\n")
    return text[:start] + text[end:]


def sdc_unknown_port(text):
    return text + "set_false_path -from [get_ports llr_byte]\n"


def chains_swapped(text):
    lines = text.splitlines(keepends=True)
    header = next(index for index, line in enumerate(lines) if line.startswith("chain 5 "))
    first, second = header + 11, header + 12
    a, b = lines[first].split(), lines[second].split()
    lines[first] = lines[first].replace(a[3], b[3])
    lines[second] = lines[second].replace(b[3], a[3])
    return "".join(lines)


def chains_inversion(text):
    lines = text.splitlines(keepends=True)
    header = next(index for index, line in enumerate(lines) if line.startswith("chain 2 "))
    fields = lines[header + 30].split(" ")
    position = next(index for index, field in enumerate(fields) if field in ("0", "1") and index > 0
                    and fields[index - 1].strip().isdigit())
    fields[position] = "1" if fields[position] == "0" else "0"
    lines[header + 30] = " ".join(fields)
    return "".join(lines)


def pg_unsupplied(text):
    return text.replace(".VDD(VDD)", ".VDD()", 1)


def gds_renamed(target):
    import klayout.db as kdb

    path = os.path.join(target, "tornio_pdec.gds")
    layout = kdb.Layout()
    layout.read(path)
    layout.top_cells()[0].name = "tornio_pdec_top"
    os.remove(path)
    layout.write(path)


def missing_view(target):
    os.remove(os.path.join(target, "tornio_pdec_pg.v"))


DAMAGE = {
    "lef_truncated": ("tornio_pdec.lef", truncated),
    "lef_m7_closed": ("tornio_pdec.lef", m7_closed),
    "lef_m7_opened": ("tornio_pdec.lef", m7_opened),
    "lef_pin_moved": ("tornio_pdec.lef", pin_moved),
    "lib_pin_removed": ("tornio_pdec_func_SS.lib", lib_pin_removed),
    "model_driver": (["tornio_pdec_func_FF.lib", "tornio_pdec_func_FF_hold.lib"], model_driver),
    "spef_net_removed": ("tornio_pdec.spef", spef_net_removed),
    "sdc_unknown_port": ("tornio_pdec_capture_SS.sdc", sdc_unknown_port),
    "chains_swapped": ("tornio_pdec.chains", chains_swapped),
    "chains_inversion": ("tornio_pdec.chains", chains_inversion),
    "pg_unsupplied": ("tornio_pdec_pg.v", pg_unsupplied),
    "gds_renamed": (None, gds_renamed),
    "missing_view": (None, missing_view),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", required=True, choices=sorted(DAMAGE))
    arguments = parser.parse_args()
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    link_views(arguments.views, arguments.out)
    names, change = DAMAGE[arguments.damage]
    if names is None:
        change(arguments.out)
    else:
        for name in [names] if isinstance(names, str) else names:
            rewrite(arguments.out, name, change)
    print(f"Damaged {arguments.out}: {arguments.damage}")


if __name__ == "__main__":
    main()
