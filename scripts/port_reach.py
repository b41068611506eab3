#!/usr/bin/env python3
"""Reach from each signal port's pin to the cells on the port's net, read from a placed or routed DEF.

For an input the cells on the pin's net are its first cells, for an output the driver and any other
load. The reach of a port is the Manhattan distance from the pin to the farthest of them (cell
centres). With --stage NAME=DEF for the stages in order, the table also names the stage that added
the farthest cell and the last stage that moved it. With --bound, every port must lie within it.
"""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"port_reach: FAIL {message}")
    sys.exit(1)


def statements(stream, section, path):
    """Statements of one DEF section, each as its text up to the first '+' and the rest."""
    text = []
    for line in stream:
        line = line.strip()
        if line.startswith(f"END {section}"):
            return
        if not line or line.startswith("#"):
            continue
        text.append(line)
        if line.endswith(";"):
            whole = " ".join(text)
            text = []
            head, _, rest = whole.partition(" + ")
            yield head.rstrip(" ;"), rest
    fail(f"{path} ends inside {section}")


def read_lef(paths):
    size = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    size[macro] = (float(words[1]), float(words[3]))
    if not size:
        fail(f"{' '.join(paths)} hold no macro")
    return size


PLACE = re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_components(path):
    """Master and placement (x, y, orientation) of every component, and the database units."""
    units = None
    components = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "COMPONENTS":
                for head, rest in statements(stream, "COMPONENTS", path):
                    name_master = head.split()
                    if len(name_master) != 3 or name_master[0] != "-":
                        fail(f"{path}: unread component {head!r}")
                    place = PLACE.search(rest)
                    components[name_master[1]] = (name_master[2],
                                                  (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
                break
    if units is None:
        fail(f"{path} has no UNITS")
    if not components:
        fail(f"{path} has no COMPONENTS section")
    return units, components


def read_def(path):
    units = None
    components = {}
    pins = {}
    nets = {}
    sections = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for head, rest in statements(stream, "COMPONENTS", path):
                    name_master = head.split()
                    if len(name_master) != 3 or name_master[0] != "-":
                        fail(f"{path}: unread component {head!r}")
                    place = PLACE.search(rest)
                    components[name_master[1]] = (name_master[2],
                                                  (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
            elif words[0] == "PINS":
                sections.add("PINS")
                for head, rest in statements(stream, "PINS", path):
                    name = head.split()[1]
                    if "USE POWER" in rest or "USE GROUND" in rest:
                        continue
                    direction = re.search(r"DIRECTION\s+(\w+)", rest)
                    place = PLACE.search(rest)
                    box = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                    if not (direction and place and box):
                        fail(f"{path}: pin {name} has no direction, placement or shape")
                    offset_x = (int(box.group(2)) + int(box.group(4))) / 2
                    offset_y = (int(box.group(3)) + int(box.group(5))) / 2
                    orientation = place.group(4)
                    if orientation in ("S", "FS"):
                        offset_x, offset_y = -offset_x, -offset_y
                    elif orientation in ("E", "FE"):
                        offset_x, offset_y = offset_y, -offset_x
                    elif orientation in ("W", "FW"):
                        offset_x, offset_y = -offset_y, offset_x
                    pins[name] = (direction.group(1), int(place.group(2)) + offset_x, int(place.group(3)) + offset_y, box.group(1))
            elif words[0] == "NETS":
                sections.add("NETS")
                for head, _ in statements(stream, "NETS", path):
                    match = re.match(r"-\s+(\S+)\s*(.*)$", head)
                    if not match:
                        fail(f"{path}: unread net {head!r}")
                    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    if units is None:
        fail(f"{path} has no UNITS")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    return units, components, pins, nets


def centre(components, size, name, units):
    master, place = components[name]
    if place is None:
        fail(f"cell {name} is not placed")
    if master not in size:
        fail(f"no size for {master} of {name}")
    width, height = size[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] / units + width / 2, place[1] / units + height / 2


parser = argparse.ArgumentParser(description="reach from each port's pin to the cells on its net")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for sizes")
parser.add_argument("--stage", nargs="*", default=[], metavar="NAME=DEF",
                    help="the stages' DEFs in order, to name where the farthest cell came from")
parser.add_argument("--bound", type=float, help="largest reach allowed, um: any port beyond it fails")
parser.add_argument("--detail", type=float, metavar="UM", help="list every cell of the ports that reach beyond UM")
parser.add_argument("--rows", type=int, default=0, help="rows of the table printed, the farthest first (0: all)")
arguments = parser.parse_args()

size = read_lef(arguments.lef)
units, components, pins, nets = read_def(arguments.def_file)
net_of_pin = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        if inst == "PIN":
            net_of_pin[pin] = net

rows = []
details = []
for port, (direction, pin_x, pin_y, layer) in sorted(pins.items()):
    net = net_of_pin.get(port)
    if net is None:
        fail(f"port {port} is on no net")
    cells = [(inst, pin) for inst, pin in nets[net] if inst != "PIN"]
    x, y = pin_x / units, pin_y / units
    if not cells:
        rows.append((0.0, port, direction, x, y, "-", "-", 0))
        continue
    farthest = max(cells, key=lambda cell: sum(abs(a - b) for a, b in zip(centre(components, size, cell[0], units), (x, y))))
    cx, cy = centre(components, size, farthest[0], units)
    reach = abs(cx - x) + abs(cy - y)
    rows.append((reach, port, direction, x, y, farthest[0], components[farthest[0]][0], len(cells)))
    if arguments.detail is not None and reach > arguments.detail:
        for inst, pin in cells:
            ix, iy = centre(components, size, inst, units)
            details.append(f"  {port}: {inst}/{pin} {components[inst][0].replace('sky130_fd_sc_hd__', '')} at {ix:.1f} {iy:.1f}, {abs(ix - x) + abs(iy - y):.1f} um")
rows.sort(key=lambda row: (-row[0], row[1]))

# the stage that added the farthest cell and the last stage that moved it
history = {}
if arguments.stage:
    wanted = {row[5] for row in rows if row[5] != "-"}
    previous = {}
    for entry in arguments.stage:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"--stage {entry!r} is not NAME=DEF")
        _, stage_components = read_components(path)
        for inst in wanted:
            if inst in stage_components:
                place = stage_components[inst][1]
                added, moved = history.get(inst, (name, None))
                if inst not in previous or previous[inst] != place:
                    moved = name
                history[inst] = (added, moved)
                previous[inst] = place
            elif inst in history:
                history.pop(inst)
                previous.pop(inst, None)

print(f"port reach in {arguments.def_file}: {len(rows)} signal ports, um from the pin to the farthest cell on its net")
print(f"{'port':24} {'dir':6} {'pin x':>8} {'pin y':>8} {'reach':>8} {'cells':>5}  {'farthest cell':28} {'kind':30} added / moved")
shown = rows if arguments.rows <= 0 else rows[:arguments.rows]
for reach, port, direction, x, y, inst, master, count in shown:
    added, moved = history.get(inst, ("-", "-"))
    print(f"{port:24} {direction:6} {x:8.1f} {y:8.1f} {reach:8.1f} {count:5}  {inst:28} {master.replace('sky130_fd_sc_hd__', ''):30} {added} / {moved}")
if details:
    print("cells of the ports beyond %g um:" % arguments.detail)
    print("\n".join(details))
if arguments.bound is not None:
    over = [row for row in rows if row[0] > arguments.bound]
    print(f"ports beyond {arguments.bound:g} um: {len(over)}")
    if over:
        print("port_reach: FAIL " + " ".join(row[1] for row in over))
        sys.exit(1)
    print("port_reach: PASS")
