#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PREFIX = "spare_"
TIE_HOLDER = "tieoff"


def fail(message):
    print(f"spares_near: FAIL {message}")
    sys.exit(1)


def statements(stream, section):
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
    fail(f"DEF ends inside {section}")


def read_lef(path):
    size = {}
    directions = defaultdict(dict)
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not size:
        fail(f"{path} holds no macro")
    return size, directions


def read_def(path):
    units = die = None
    components = {}
    connections = defaultdict(list)
    sections = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"unread DIEAREA {line.strip()!r}")
                die = numbers
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for head, rest in statements(stream, "COMPONENTS"):
                    name_master = head.split()
                    place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
                    if len(name_master) != 3 or name_master[0] != "-":
                        fail(f"unread component {head!r}")
                    components[name_master[1]] = (name_master[2], place)
            elif words[0] == "NETS":
                sections.add("NETS")
                for head, _ in statements(stream, "NETS"):
                    match = re.match(r"-\s+(\S+)\s*(.*)$", head)
                    if not match:
                        fail(f"unread net {head!r}")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                        connections[inst].append((pin, match.group(1)))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    return units, die, components, connections


parser = argparse.ArgumentParser(description="free spare cells of each kind nearest a location")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--lef", required=True, help="cell LEF, for pin directions and sizes")
parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="location in um")
parser.add_argument("--regions", action="store_true", help="count the free spares of each kind in each region instead")
parser.add_argument("--count", type=int, default=3, help="spares listed of each kind")
arguments = parser.parse_args()

size, directions = read_lef(arguments.lef)
units, die, components, connections = read_def(arguments.def_file)
if arguments.at is None and not arguments.regions:
    fail("give --at X Y or --regions")
x, y = arguments.at or (die[0] / units, die[1] / units)
if not (die[0] / units <= x <= die[2] / units and die[1] / units <= y <= die[3] / units):
    fail(f"location {x:g} {y:g} um is outside the die {die[0] / units:g} {die[1] / units:g} to {die[2] / units:g} {die[3] / units:g} um")

# a spare is free while its outputs are open and its inputs stay on a tie of its group
spares = {name: value for name, value in components.items() if name.startswith(PREFIX)}
if not spares:
    fail(f"{arguments.def_file} has no instance named {PREFIX}*")
tie_nets = set()
for name, (master, _) in spares.items():
    if name.split("_")[-2] == TIE_HOLDER:
        for pin, net in connections[name]:
            if directions[master].get(pin) == "OUTPUT":
                tie_nets.add(net)

free = defaultdict(list)
used = 0
taken = []
for name, (master, place) in spares.items():
    match = re.match(rf"{PREFIX}(\w+?)_([a-z0-9]+)_(\d+)$", name)
    if not match:
        fail(f"spare {name} does not read as {PREFIX}REGION_KIND_NUMBER")
    region, kind, _ = match.groups()
    if kind == TIE_HOLDER:
        continue
    if master not in size:
        fail(f"{master} of {name} is not in {arguments.lef}")
    if not place:
        fail(f"spare {name} is not placed")
    pins = dict(connections[name])
    inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
    outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
    if any(pin in pins for pin in outputs) or any(pins.get(pin) not in tie_nets for pin in inputs):
        used += 1
        taken.append((name, master, region))
        continue
    width, height = size[master]
    centre_x = int(place.group(2)) / units + width / 2
    centre_y = int(place.group(3)) / units + height / 2
    distance = abs(centre_x - x) + abs(centre_y - y)
    free[kind].append((distance, name, master, centre_x, centre_y, region))

if arguments.regions:
    regions = sorted({entry[5] for entries in free.values() for entry in entries} | {entry[2] for entry in taken})
    kinds = sorted(free)
    print(f"free spares by region in {arguments.def_file}: {sum(map(len, free.values()))} free, {used} in use")
    print(f"{'region':12}" + "".join(f"{kind:>7}" for kind in kinds))
    for region in regions:
        print(f"{region:12}" + "".join(f"{sum(1 for entry in free[kind] if entry[5] == region):7}" for kind in kinds))
    for name, master, region in sorted(taken):
        print(f"in use: {name} ({master})")
    sys.exit(0)

print(f"free spares nearest {x:g} {y:g} um in {arguments.def_file}: {sum(map(len, free.values()))} free, {used} in use")
print(f"{'kind':6} {'instance':28} {'cell':26} {'x um':>8} {'y um':>8} {'distance':>9}")
for kind in sorted(free):
    for distance, name, master, centre_x, centre_y, region in sorted(free[kind])[: arguments.count]:
        print(f"{kind:6} {name:28} {master:26} {centre_x:8.1f} {centre_y:8.1f} {distance:9.1f}")
if not free:
    fail("every spare is in use")
