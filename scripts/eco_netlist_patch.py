#!/usr/bin/env python3
"""Applies a functional ECO to a synthesized netlist the way flow/lib/func_eco.tcl applies it to a database: the
register pins that the patched netlist puts on the changed nets get copies of those nets' fan-in cones, and the
node's registers that the release netlist lacks are added. Gates and registers keep the release netlist's names, so
the result can stand as the reference of an equivalence check against the patched layout."""
import argparse
import re
import sys

CELL_START = re.compile(r"^\s+(sg13g2_\w+|RM_\w+|demod_part)\s+(\S+)\s+\($")
CELL_PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
CELL_END = re.compile(r"^\s+\);$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")


def fail(message):
    print(f"eco_netlist_patch: FAIL: {message}")
    sys.exit(1)


def strip(net):
    return net.strip().lstrip("\\").strip()


def read(path):
    lines = open(path).read().split("\n")
    cells = {}
    current = None
    for index, line in enumerate(lines):
        if current is None:
            match = CELL_START.match(line)
            if match:
                current = {"master": match[1], "name": strip(match[2]), "pins": {}, "lines": {}}
        else:
            match = CELL_PIN.match(line)
            if match:
                current["pins"][match[1]] = strip(match[2])
                current["lines"][match[1]] = index
            elif CELL_END.match(line):
                cells[current["name"]] = current
                current = None
    if current is not None:
        fail(f"{path} ends inside cell {current['name']}")
    if not cells:
        fail(f"no cells in {path}")
    return lines, cells


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|\d+'[hbd][0-9a-fA-F]+", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--node", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    arguments = parser.parse_args()

    release_lines, release = read(arguments.release)
    _, patched = read(arguments.patched)
    drivers = {}
    loads = {}
    for cell in patched.values():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell["name"], pin)
            else:
                loads.setdefault(net, []).append((cell["name"], pin))

    # CHANGED PINS AND ADDED REGISTERS
    changed = []
    for net in arguments.nets:
        if net not in loads:
            fail(f"the patched netlist has no net {net}")
        for name, pin in loads[net]:
            if SEQUENTIAL.match(patched[name]["master"]) and name in release:
                changed.append((name, pin, net))
    added = sorted(name for name, cell in patched.items()
                   if name.startswith(arguments.node + ".") and SEQUENTIAL.match(cell["master"])
                   and name not in release)
    if not changed:
        fail("no register pin of the release netlist is on a changed net")

    release_nets = {net for cell in release.values() for net in cell["pins"].values()}
    new_cells = []
    new_nets = []
    mapped = {}

    def fresh(name, taken):
        candidate = name
        index = 0
        while candidate in taken:
            index += 1
            candidate = f"{name}_eco{index}"
        return candidate

    for name in added:
        q = patched[name]["pins"]["Q"]
        mapped[q] = fresh(q, release_nets)
        new_nets.append(mapped[q])

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net not in drivers:
            if net not in release_nets and not re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
                fail(f"net {net} has no driver in the patched netlist and is not in the release netlist")
            mapped[net] = net
            return net
        name, pin = drivers[net]
        cell = patched[name]
        if SEQUENTIAL.match(cell["master"]):
            if name not in release:
                fail(f"the release netlist has no register {name}")
            mapped[net] = release[name]["pins"][pin]
            return mapped[net]
        # A gate that the release netlist has under the same name and master is the same gate.
        if name in release and release[name]["master"] == cell["master"]:
            mapped[net] = release[name]["pins"][pin]
            return mapped[net]
        pins = {pin_name: (map_net(pin_net) if pin_name not in OUTPUT_PINS else None)
                for pin_name, pin_net in cell["pins"].items()}
        output = fresh(net, release_nets | set(new_nets))
        new_nets.append(output)
        pins[pin] = output
        new_cells.append((cell["master"], fresh(name, set(release) | {c[1] for c in new_cells}), pins))
        mapped[net] = output
        return output

    for name in added:
        cell = patched[name]
        pins = {pin: (mapped[net] if pin == "Q" else map_net(net)) for pin, net in cell["pins"].items()}
        new_cells.append((cell["master"], name, pins))
    edits = {}
    for name, pin, net in changed:
        line = release[name]["lines"].get(pin)
        if line is None:
            fail(f"{name} has no pin {pin} in the release netlist")
        text = release_lines[line]
        replacement = "(" + escaped(map_net(net)) + ")"
        edits[line] = re.sub(r"\((.*)\)", lambda match: replacement, text, count=1)

    # OUTPUT
    lines = [edits.get(index, line) for index, line in enumerate(release_lines)]
    first_wire = next(index for index, line in enumerate(lines) if line.startswith("  wire "))
    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    cell_text = []
    for master, name, pins in new_cells:
        cell_text.append(f"  {master} {escaped(name)} (")
        connections = [f"    .{pin}({escaped(net)})" for pin, net in pins.items()]
        cell_text.append(",\n".join(connections))
        cell_text.append("  );")
    lines = (lines[:first_wire] + [f"  wire {escaped(net)};" for net in new_nets] + lines[first_wire:end]
             + cell_text + lines[end:])
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"eco_netlist_patch: {len(changed)} register pins changed, {len(added)} registers and "
          f"{len(new_cells) - len(added)} gates added")


if __name__ == "__main__":
    main()
