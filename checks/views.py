#!/usr/bin/env python3
"""Tornio-PDEC view read-backs"""

import argparse
import re
import sys

passed = 0
failed = 0


def verdict(name, ok, figure, limit, offenders=()):
    global passed, failed
    offenders = list(offenders)
    for offender in offenders[:10]:
        print(f"    {offender}")
    if len(offenders) > 10:
        print(f"    ... {len(offenders) - 10} more")
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure} ({limit})")
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def read_text(path, name):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        verdict(name, False, f"cannot read {path}: {error.strerror}", "a readable file")
        finish()


# Top-level ports of the netlist's top module, as (direction, range, name)
def netlist_ports(text, module):
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    body = match.group(1)
    ports = []
    for line in body.split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*$", line)
        if declaration:
            ports.append(declaration.groups())
    return ports


def wrapper(arguments):
    text = read_text(arguments.netlist, "netlist")
    ports = netlist_ports(text, "tornio_pdec")
    if not ports:
        print(f"no module tornio_pdec in {arguments.netlist}")
        sys.exit(1)
    lines = ["module tornio_pdec_top (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  tornio_pdec u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.out} with {len(ports)} ports")


def read_ports(path):
    rows = {}
    for line in read_text(path, "port timing").splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            continue
        port, direction, setup, hold, bound = fields
        rows[port] = (direction, None if setup == "-" else float(setup),
                      None if hold == "-" else float(hold), bound == "1")
    return rows


def compare(arguments):
    view = arguments.view
    flat = read_ports(arguments.flat)
    model = read_ports(arguments.model)
    if not flat or not model:
        verdict(f"{view} port timing", False, "no port rows", "both sides timed")
        finish()
    tolerance = arguments.tolerance
    groups = {"setup at inputs": [], "hold at inputs": [],
              "clock to output, latest": [], "clock to output, earliest": []}
    unmatched = []
    bounds = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            unmatched.append(f"{port} only on the {'flat' if port in flat else 'model'} side")
            continue
        direction, flat_setup, flat_hold, flat_bound = flat[port]
        _, model_setup, model_hold, model_bound = model[port]
        if flat_bound or model_bound:
            if flat_setup is not None and model_setup is not None:
                bounds.append((model_setup - flat_setup, port))
            continue
        names = ("setup at inputs", "hold at inputs") if direction == "input" else \
                ("clock to output, latest", "clock to output, earliest")
        for name, flat_slack, model_slack in zip(names, (flat_setup, flat_hold), (model_setup, model_hold)):
            if (flat_slack is None) != (model_slack is None):
                side = "model" if flat_slack is None else "flat"
                unmatched.append(f"{port} {name.split(',')[0]} timed only on the {side} side")
            elif flat_slack is not None:
                groups[name].append((model_slack - flat_slack, port))

    timed = sum(len(entries) for entries in groups.values())
    verdict(f"{view} arcs on both sides", not unmatched and timed > 0,
            f"{timed} port checks alike, {len(unmatched)} on one side only",
            "every timed port in both", unmatched)
    for name, entries in groups.items():
        if not entries:
            print(f"    {view} {name}: no port is timed in this mode")
            continue
        difference, port = max(entries, key=lambda entry: abs(entry[0]))
        outside = [f"{entry[1]}: model {entry[0]:+.1f} ps" for entry in sorted(entries, key=lambda entry: -abs(entry[0]))
                   if abs(entry[0]) > tolerance]
        verdict(f"{view} {name}", not outside,
                f"largest difference {difference:+.1f} ps at {port}, over {len(entries)} ports",
                f"within {tolerance:g} ps", outside)
    if bounds:
        difference, port = max(bounds, key=lambda entry: abs(entry[0]))
        print(f"    {view} ports bounded without clock latency ({len(bounds)}): model up to "
              f"{difference:+.1f} ps at {port}, not judged, since the model's arcs have the latency taken off")
    finish()


# Netlist reading: instances with their connections, and each net's driver and loads
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "CO", "S"}
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, text, module):
        match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ValueError(f"no module {module}")
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                name = plain(name)
                bits = [name] if high is None else \
                    [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                self.aliases.setdefault(plain(assignment.group(2)), []).append(plain(assignment.group(1)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            master, name, body = instance.groups()
            name = plain(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
                net = plain(net)
                if not net:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.instances[name] = (master, pins)

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    # Scan inputs and scan output ports that a net reaches through buffers and
    # inverters, each with the inversions on the way. A chain cell may also
    # drive a functional output, which is not part of the chain.
    def reached(self, net, inversions=0):
        found = []
        queue = [(net, inversions)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for alias in self.aliases.get(net, []):
                queue.append((alias, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    output = self.net(name, "Y")
                    if output:
                        queue.append((output, inversions + (1 if INVERTERS.match(master) else 0)))
        return found

    # Walk a net back through single-input cells and clock gates to the
    # first instance that is none of them, or to a port
    def source(self, net, through_inverters=True, limit=500):
        for _ in range(limit):
            if net not in self.driver:
                owners = [alias for alias, targets in self.aliases.items() if net in targets]
                if owners:
                    net = owners[0]
                    continue
                return ("port", net) if net in self.inputs else ("none", net)
            name, pin = self.driver[net]
            master = self.master(name)
            if pin == "GCLK" and master.startswith("ICG"):
                net = self.net(name, "CLK")
            elif pin == "Y" and (BUFFERS.match(master) or (through_inverters and INVERTERS.match(master))):
                net = self.net(name, "A")
            else:
                return ("instance", name)
        return ("none", net)


def read_netlist(path, name):
    text = read_text(path, name)
    try:
        return Netlist(text, "tornio_pdec")
    except ValueError as error:
        verdict(name, False, f"cannot read {path}: {error}", "a netlist of tornio_pdec")
        finish()


# Chain definition: header signals, and for each chain its ports, group and cells
def read_chains(path):
    signals = []
    chains = {}
    unparsed = []
    current = None
    for number, line in enumerate(read_text(path, "chain file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        signal = re.match(r"signal (\S+) (.+)$", line)
        header = re.match(r"chain (\d+) group (\d+) (\S+) (\S+) length (\d+) output_inverted ([01])$", line)
        cell = re.match(r"\s+(\d+) ([01]) (\S+)\s+(\S+)$", line)
        if signal:
            signals.append((signal.group(1), signal.group(2)))
        elif header:
            current = int(header.group(1))
            chains[current] = {"group": int(header.group(2)), "in": header.group(3), "out": header.group(4),
                               "length": int(header.group(5)), "output_inverted": int(header.group(6)), "cells": []}
        elif cell and current is not None:
            chains[current]["cells"].append((int(cell.group(1)), int(cell.group(2)), cell.group(3), cell.group(4)))
        else:
            unparsed.append(f"line {number}: {line[:60]}")
    return signals, chains, unparsed


def group_of(netlist, net):
    kind, name = netlist.source(net)
    if kind == "instance":
        group = re.match(r"u_clock_ctrl\.g_group\[([0-3])\]\.u_mux\.u_mux$", name)
        if group:
            return int(group.group(1))
        if name == "u_clock_ctrl.u_ring_mux.u_mux":
            return 0
    return None


def chains(arguments):
    netlist = read_netlist(arguments.netlist, "netlist")
    signals, defined, unparsed = read_chains(arguments.chains)
    verdict("chain file parsed", not unparsed and len(defined) == 16,
            f"{len(defined)} chains, {len(unparsed)} lines unparsed", "16 chains, every line", unparsed)

    # Test procedure signals
    named = {name for name, _ in signals}
    problems = [f"{name} is not an input port" for name in sorted(named) if name not in netlist.inputs]
    problems += [f"{name} not declared" for name in ("test_clk", "test_mode", "scan_en") if name not in named]
    verdict("test signals", not problems, f"{len(named)} declared", "test_clk, test_mode and scan_en, each an input", problems)

    # Each chain traced from its scan input. An unused spare flop, with its
    # CLK, D, SE and SI all on a spare tie cell, belongs to no chain.
    def unused_spare(name):
        if not name.startswith("spare_"):
            return False
        for pin in ("CLK", "D", "SE", "SI"):
            driver = netlist.driver.get(netlist.net(name, pin))
            if driver is None or not re.match(r"spare_\d+_tie_", driver[0]) or not netlist.master(driver[0]).startswith("TIELO"):
                return False
        return True

    flops = [name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")]
    scan_flops = {name for name in flops if not unused_spare(name)}
    print(f"views: {len(flops) - len(scan_flops)} unused spare flops left out of the chains")
    on_chains = 0
    for chain in range(16):
        entry = defined.get(chain)
        problems = []
        if entry is None:
            verdict(f"chain {chain}", False, "not in the chain file", "traced as defined")
            continue
        if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]" or entry["group"] != chain // 4:
            problems.append(f"header {entry['in']} {entry['out']} group {entry['group']}")
        cells = []
        targets = netlist.reached(entry["in"]) if entry["in"] in netlist.inputs else []
        while True:
            flops = [target for target in targets if target[0] == "flop"]
            ports = [target for target in targets if target[0] == "port"]
            if len(flops) == 1 and not ports and len(cells) <= len(scan_flops):
                _, name, inversions = flops[0]
                cells.append((name, inversions % 2))
                output = netlist.net(name, "QN")
                targets = netlist.reached(output, inversions + 1) if output else []
                continue
            if not flops and len(ports) == 1 and ports[0][1] == entry["out"]:
                if ports[0][2] % 2 != entry["output_inverted"]:
                    problems.append("output inversion differs")
                break
            problems.append(f"after {len(cells)} cells the trace reaches {len(flops)} scan inputs and ports "
                            f"{[port[1] for port in ports]}")
            break
        listed = [(name, inverted) for _, inverted, _, name in entry["cells"]]
        if [name for name, _ in cells] != [name for name, _ in listed]:
            first = next((index for index, (a, b) in enumerate(zip(cells, listed)) if a[0] != b[0]),
                         min(len(cells), len(listed)))
            problems.append(f"order differs from position {first} ({len(cells)} traced, {len(listed)} listed)")
        elif cells != listed:
            problems.append("inversion flags differ")
        if entry["length"] != len(listed) or [position for position, *_ in entry["cells"]] != list(range(len(listed))):
            problems.append("length or positions inconsistent")
        masters = [master for _, _, master, name in entry["cells"]
                   if name in netlist.instances and netlist.master(name) != master]
        if masters:
            problems.append(f"{len(masters)} masters differ")
        wrong_group = [name for name, _ in cells if group_of(netlist, netlist.net(name, "CLK")) != chain // 4]
        if wrong_group:
            problems.append(f"{len(wrong_group)} cells not on group {chain // 4}'s clock")
        enables = [name for name, _ in cells
                   if netlist.source(netlist.net(name, "SE"), through_inverters=False) != ("port", "scan_en")]
        if enables:
            problems.append(f"{len(enables)} cells with SE not on scan_en")
        on_chains += len(cells)
        verdict(f"chain {chain}", not problems, f"{len(cells)} cells traced", "as defined, in its group, SE on scan_en", problems)

    verdict("scan flops on the chains", on_chains == len(scan_flops) and on_chains > 0,
            f"{on_chains} of {len(scan_flops)}", "every scan flop on one chain")

    # Each group's clock mux takes test_clk
    problems = []
    for group in range(4):
        mux = f"u_clock_ctrl.g_group[{group}].u_mux.u_mux"
        if mux not in netlist.instances:
            problems.append(f"no {mux}")
            continue
        sources = {netlist.source(net) for pin, net in netlist.instances[mux][1].items() if pin not in OUTPUT_PINS}
        if ("port", "test_clk") not in sources:
            problems.append(f"group {group} mux has no input from test_clk")
    verdict("group clocks from test_clk", not problems, f"{4 - len(problems)} of 4 groups", "every group mux", problems)
    finish()


def supplies(arguments):
    plain_netlist = read_netlist(arguments.netlist, "netlist")
    supplied = read_netlist(arguments.supplied, "netlist with supply pins")
    ports = {"VDD", "VSS"} <= (supplied.inputs | supplied.outputs | set(re.findall(
        r"\binout\s+(\w+)", read_text(arguments.supplied, "netlist with supply pins"))))
    verdict("supply ports", ports, "VDD and VSS" if ports else "missing", "VDD and VSS ports")
    missing = sorted(set(plain_netlist.instances) - set(supplied.instances))
    verdict("same instances", not missing and len(supplied.instances) >= len(plain_netlist.instances),
            f"{len(supplied.instances)} with supplies, {len(plain_netlist.instances)} without, {len(missing)} missing",
            "every instance of the netlist", missing)
    unsupplied = [name for name, (_, pins) in supplied.instances.items()
                  if pins.get("VDD") != "VDD" or pins.get("VSS") != "VSS"]
    verdict("supply pins connected", not unsupplied, f"{len(unsupplied)} of {len(supplied.instances)} without both",
            "VDD and VSS on every instance", unsupplied)
    finish()


# ASAP7 drawing layers and the label layer of each pin layer, as in the kit's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
LABEL_DATATYPE = 2


def lef_macro(path):
    text = read_text(path, "abstract")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        pins[name] = layers
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def gds(arguments):
    import klayout.db as kdb

    size, pins = lef_macro(arguments.lef)
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        verdict("GDS read", False, f"cannot read {arguments.gds}: {error}", "a GDS")
        finish()
    tops = [cell.name for cell in layout.top_cells()]
    verdict("GDS top cell", tops == ["tornio_pdec"], ", ".join(tops) or "none", "exactly one, tornio_pdec")
    if not tops:
        finish()
    top = layout.cell(tops[0]) if len(tops) == 1 else layout.cell("tornio_pdec") or layout.top_cells()[0]
    box = top.dbbox()
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    ok = size is not None and outline == (0.0, 0.0, round(size[0], 3), round(size[1], 3))
    verdict("GDS outline", ok, "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*outline),
            f"the abstract's SIZE {size[0]:.3f} by {size[1]:.3f}" if size else "an abstract SIZE")

    empty = []
    for name, number in list(METALS.items()) + list(VIAS.items()):
        index = layout.find_layer(number, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            empty.append(f"{name} ({number}/0)")
    verdict("GDS layers", not empty, f"{len(METALS) + len(VIAS) - len(empty)} of {len(METALS) + len(VIAS)} drawn",
            "M1 to M9 and V1 to V8", empty)

    labels = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, set()).add(name)
    unlabelled = [f"{pin} on {'/'.join(sorted(layers))}" for pin, layers in sorted(pins.items())
                  if not layers & labels.get(pin, set())]
    verdict("GDS pin labels", pins and not unlabelled, f"{len(pins) - len(unlabelled)} of {len(pins)} pins labelled",
            "a label on each LEF pin's layer", unlabelled)

    masters = {}
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        masters[master] = masters.get(master, 0) + 1
    fill = sum(count for master, count in masters.items() if re.match(r"(FILLER|DECAP)", master))
    macros = sum(count for master, count in masters.items() if re.match(r"fake(ram|regfile)", master))
    verdict("GDS cells", fill > 0 and macros == 12, f"{fill} filler and decap cells, {macros} macros",
            "filled rows and the 12 SRAM macros")
    finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)
    command = commands.add_parser("compare")
    command.add_argument("--view", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.set_defaults(run=compare)
    command = commands.add_parser("chains")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.set_defaults(run=chains)
    command = commands.add_parser("supplies")
    command.add_argument("--netlist", required=True)
    command.add_argument("--supplied", required=True)
    command.set_defaults(run=supplies)
    command = commands.add_parser("gds")
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", required=True)
    command.set_defaults(run=gds)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
