#!/usr/bin/env python3
# ============================================================================
# cell_patch.py
# Cells that a resynthesized module adds, for the ECO stage
# ============================================================================

"""Compare one module of two synthesized netlists and list what the new one adds.

Registers and named instances match by name. Other cells match by their
function and the sources of their inputs, repeated until nothing more
matches. Every cell of the old module must match; the new ones are written
with, for each pin, where its net comes from in terms that the ECO stage can
find in the routed database.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
NOT_CELLS = {"input", "output", "inout", "wire", "reg", "module", "assign"}


def fail(message):
    print(f"CELL PATCH FAIL {message}")
    sys.exit(1)


def module_text(path, name):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^module {name}\(.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {name} not in {path}")
    return match.group(0)


def read_module(path, name):
    text = module_text(path, name)
    header = re.match(rf"module {name}\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    cells = {}
    for match in CELL.finditer(text):
        kind, instance, body = match.groups()
        if kind in NOT_CELLS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[instance.lstrip("\\")] = (kind, pins)
    return ports, cells


def base(kind):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", kind)


def function(kind):
    """The cell's function without drive strength or Vt: AND3x4 and AND3x2 match"""
    return re.sub(r"x\d+[a-z]*$", "", base(kind))


SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR")


def signature(kind, inputs):
    if function(kind).startswith(SYMMETRIC) and not function(kind).startswith(("AO", "OA")):
        return (function(kind), tuple(sorted(str(source) for _, source in inputs)))
    return (function(kind), tuple(inputs))


def is_register(name, kind):
    return "$_DFF" in name or kind.startswith(("DFF", "SDF"))


def drivers(cells):
    driven = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (not kind.endswith(("_L", "_R", "_SL")) and pin in ("gclk", "clk_out", "q")):
                driven[net] = (name, pin)
    return driven


def match_cells(old, new, ports):
    """Map new cell names to old ones."""
    matched = {}
    for name, (kind, _) in new.items():
        if name in old and (is_register(name, kind) or not name.startswith("_")):
            if function(old[name][0]) != function(kind):
                fail(f"{name} is {old[name][0]} in the old netlist and {kind} in the new one")
            matched[name] = name

    old_driven = drivers(old)
    new_driven = drivers(new)

    def source(net, driven, names):
        if net in ports:
            return ("port", net)
        if net in driven:
            cell, pin = driven[net]
            if cell in names:
                return ("cell", names[cell], pin)
            return None
        return ("net", net)

    while True:
        old_names = {name: name for name in matched.values()}
        signatures = {}
        for name, (kind, pins) in old.items():
            if name in old_names:
                continue
            inputs = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUTS:
                    continue
                inputs.append((pin, source(net, old_driven, old_names)))
            if any(item[1] is None for item in inputs):
                continue
            signatures.setdefault(signature(kind, inputs), []).append(name)
        added = 0
        for name, (kind, pins) in new.items():
            if name in matched:
                continue
            inputs = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUTS:
                    continue
                inputs.append((pin, source(net, new_driven, matched)))
            if any(item[1] is None for item in inputs):
                continue
            candidates = signatures.get(signature(kind, inputs), [])
            free = [candidate for candidate in candidates if candidate not in matched.values()]
            if len(free) == 1:
                matched[name] = free[0]
                added += 1
        if not added:
            return matched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--module", required=True)
    parser.add_argument("--path", required=True, help="instance path of the module in the flat design")
    parser.add_argument("--port-net", action="append", default=[],
                        help="PORT=NET: a new port's net in the flat design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    old_ports, old = read_module(arguments.old, arguments.module)
    new_ports, new = read_module(arguments.new, arguments.module)
    port_nets = dict(item.split("=", 1) for item in arguments.port_net)
    for port in old_ports:
        if port not in new_ports:
            fail(f"port {port} removed")

    matched = match_cells(old, new, set(new_ports))
    unmatched_old = sorted(set(old) - set(matched.values()))
    if unmatched_old:
        fail(f"{len(unmatched_old)} cells of the release have no match: {' '.join(unmatched_old[:10])}")
    added = sorted(name for name in new if name not in matched)

    new_driven = drivers(new)
    old_loads = {}
    for name, (kind, pins) in old.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                old_loads.setdefault(net, []).append((name, pin))

    def leaf_driver(name, pin):
        """The library cell that drives a wrapper instance's output"""
        kind = old[name][0]
        if kind.endswith(("_L", "_R", "_SL")):
            return name, pin
        wrapper_ports, wrapper = read_module(arguments.old, kind)
        inner = drivers(wrapper)
        net = pin
        if net not in inner:
            fail(f"output {pin} of {kind} has no driver inside it")
        cell, cell_pin = inner[net]
        if not wrapper[cell][0].endswith(("_L", "_R", "_SL")):
            fail(f"{kind}/{cell} is not a library cell")
        return f"{name}/{cell}", cell_pin

    def instance(name):
        kind = new[name][0]
        if is_register(name, kind) or not name.startswith("_"):
            return f"{arguments.path}/{name}"
        return f"{arguments.path}/eco{name}"

    def new_net(net):
        return f"{arguments.path}/eco_{net.strip('_')}"

    lines = []
    for name in added:
        kind, pins = new[name]
        lines.append(f"cell {instance(name)} {kind}")
    for name in added:
        kind, pins = new[name]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                lines.append(f"conn {instance(name)} {pin} new {new_net(net)}")
                continue
            driver = new_driven.get(net)
            if driver and driver[0] in added:
                lines.append(f"conn {instance(name)} {pin} new {new_net(net)}")
            elif driver and new[driver[0]][0].startswith("TIEHI"):
                lines.append(f"conn {instance(name)} {pin} tie 1")
            elif driver and new[driver[0]][0].startswith("TIELO"):
                lines.append(f"conn {instance(name)} {pin} tie 0")
            elif driver:
                old_name = matched[driver[0]]
                leaf, leaf_pin = leaf_driver(old_name, driver[1])
                lines.append(f"conn {instance(name)} {pin} driver {arguments.path}/{leaf} {leaf_pin}")
            elif net in new_ports and net in old_loads:
                loads = " ".join(f"{arguments.path}/{cell}/{load_pin}" for cell, load_pin in old_loads[net])
                lines.append(f"conn {instance(name)} {pin} sink {loads}")
            elif net in port_nets:
                lines.append(f"conn {instance(name)} {pin} topnet {port_nets[net]}")
            else:
                fail(f"{name}/{pin}: net {net} has no source that the database can show")

    # Pins of release cells whose net now comes from an added cell
    reversed_match = {old_name: name for name, old_name in matched.items()}
    for old_name in sorted(reversed_match):
        name = reversed_match[old_name]
        old_pins = old[old_name][1]
        for pin, net in sorted(new[name][1].items()):
            if pin in OUTPUTS:
                continue
            driver = new_driven.get(net)
            if driver and driver[0] in added:
                lines.append(f"reconnect {arguments.path}/{old_name} {pin} {new_net(net)}")
            elif pin not in old_pins:
                fail(f"{old_name}/{pin} is new on a release cell")

    with open(arguments.out, "w") as output:
        output.write("# generated by eco/cell_patch.py\n")
        output.write("\n".join(lines) + "\n")
    print(f"CELL PATCH PASS {len(added)} cells added, {len(matched)} matched, 0 removed")


if __name__ == "__main__":
    main()
