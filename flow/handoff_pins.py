import re
import sys

layout_def, out = sys.argv[1:3]

units = 1000.0
die = None
pins = []
with open(layout_def) as stream:
    inside = False
    text = ""
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            text += line
if die is None or not text:
    sys.exit("handoff_pins: no die area or pins in " + layout_def)

# each pin with its first shape
for entry in text.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not shapes or not place:
        sys.exit("handoff_pins: pin %s has no placed shape" % name.group(1))
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    layer = shapes[0][0]
    x1, y1, x2, y2 = (int(value) for value in shapes[0][1:])
    # the floorplan places every pin unrotated
    if orientation != "N":
        sys.exit("handoff_pins: pin %s has orientation %s" % (name.group(1), orientation))
    box = ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
    pins.append((name.group(1).replace("\\", ""), direction, layer, box, len(shapes)))

# sides: west and east counted from the south, north and south from the west
rows = []
for name, direction, layer, box, count in pins:
    if count > 1 or direction == "inout":
        side = "top"
    elif box[0] <= die[0]:
        side = "west"
    elif box[2] >= die[2]:
        side = "east"
    elif box[1] <= die[1]:
        side = "south"
    elif box[3] >= die[3]:
        side = "north"
    else:
        sys.exit("handoff_pins: pin %s is on no edge of the die" % name)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    rows.append([name, side, centre, layer, direction, count])

sides = ["west", "north", "east", "south", "top"]
with open(out, "w") as stream:
    stream.write("%-18s %-6s %5s %10s %10s %-6s %s\n" % ("port", "side", "order", "x_um", "y_um", "layer", "direction"))
    for side in sides:
        along = 0 if side in ("north", "south") else 1
        ordered = sorted((row for row in rows if row[1] == side), key=lambda row: (row[2][along], row[0]))
        for order, (name, side, centre, layer, direction, count) in enumerate(ordered, 1):
            if side == "top":
                # supply pins are the met5 straps over the whole block
                stream.write("%-18s %-6s %5s %10s %10s %-6s %s (%d straps)\n"
                             % (name, side, "-", "-", "-", layer, direction, count))
            else:
                stream.write("%-18s %-6s %5d %10.3f %10.3f %-6s %s\n"
                             % (name, side, order, centre[0], centre[1], layer, direction))
print("handoff_pins: %d ports written to %s" % (len(rows), out))
