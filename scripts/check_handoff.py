#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--layout-def", required=True)
parser.add_argument("--reference-timing", required=True, nargs="+")
parser.add_argument("--work", required=True)
parser.add_argument("--parts", default="files,geometry,netlists,timing")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

design = "xrc"
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
modes = ["func", "shift"]
keepout = 350.0
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
cell_library = os.path.join(pdk, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__%s.lib")
sram_libraries = [os.path.join(pdk, "sky130_sram_macros", "lib", name + "_TT_1p8V_25C.lib")
                  for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]

# slack of a port through the Liberty view against the block itself, ns: a view may read looser by
# view_tolerance at most, and tighter by view_margin or by view_margin_share of the block's slack,
# whichever is more, which is listed beyond view_tolerance; a view that is pessimistic by a few
# percent on a path with nanoseconds to spare costs the chip nothing, while near zero slack the
# absolute margin holds
view_tolerance = 0.010
view_margin = 0.100
view_margin_share = 0.05
# worst slack of the hand-off session against the block's reference timing, which gives three decimals
slack_tolerance = 0.0015

# one port of each interface, with the mode in which it carries paths
sample_ports = [
    ("lanes", "lane_data[0]", "func"),
    ("lanes", "lane_data[63]", "func"),
    ("X lists", "xpos_tvalid", "func"),
    ("X lists", "xpos_tdata[0]", "func"),
    ("X lists", "xpos_tready", "func"),
    ("expected", "esig_tvalid", "func"),
    ("expected", "esig_tdata[0]", "func"),
    ("expected", "esig_tready", "func"),
    ("results", "res_tready", "func"),
    ("results", "res_tvalid", "func"),
    ("results", "res_tdata[0]", "func"),
    ("AHB-Lite", "haddr[2]", "func"),
    ("AHB-Lite", "hwdata[0]", "func"),
    ("AHB-Lite", "hrdata[0]", "func"),
    ("AHB-Lite", "hreadyout", "func"),
    ("scan", "scan_in[0]", "shift"),
    ("scan", "scan_out[0]", "shift"),
]

# warnings that the timing sessions may print while reading the hand-off constraints
explained_warnings = {}

# ports and pins that check_setup lists in each mode
spare_flop = r"spare_\w+_(flop|flopnr|gate)_\d+/CLK"
spare_reason = "a spare flop or clock gate, whose clock is tied low until an ECO takes it"
explained_unchecked = {
    "func": {
        r"core_rst_n|rx_rst_n\[\d+\]": "reset pins, bounded by set_max_delay from the pin since they are released "
        "through the synchronizer of their own domain",
        r"scan_clk": "the scan clock, which stops in func",
        spare_flop: spare_reason,
    },
    "shift": {
        r"core_clk|hclk|rx_clk\[\d+\]": "the functional clocks, which stop in shift, where every clock multiplexer "
        "selects scan_clk",
        spare_flop: spare_reason,
    },
}

# port checks of the block that no view carries
explained_view_gaps = {
    r"(core_rst_n|rx_rst_n\[\d+\]) max": "the reset pins are bounded by set_max_delay from the pin alone, "
    "which a view can't carry, so the chip must bound them",
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def path(name):
    return os.path.join(arguments.handoff, name)


# files
def expected_files():
    names = [design + ".gds", design + ".lef", design + ".v", design + "_physical.v", design + "_pins.txt"]
    names += ["%s_%s.spef" % (design, corner) for corner in corners]
    names += ["%s_%s.sdc" % (design, mode) for mode in modes]
    names += ["%s_%s_%s.lib" % (design, mode, corner) for mode in modes for corner in corners]
    return names


def check_files():
    listed = {}
    manifest = path("manifest.txt")
    if not os.path.exists(manifest):
        fail("no manifest in " + arguments.handoff)
        return
    for line in open(manifest):
        words = line.split()
        if len(words) == 3 and words[0] != "file":
            listed[words[0]] = (int(words[1]), words[2])
    for name in expected_files():
        if not os.path.exists(path(name)):
            fail("missing view " + name)
            continue
        if name not in listed:
            fail("view %s is not in the manifest" % name)
            continue
        digest = hashlib.sha256()
        with open(path(name), "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        if (os.path.getsize(path(name)), digest.hexdigest()) != listed[name]:
            fail("view %s differs from its manifest entry" % name)
    extra = sorted(set(listed) - set(expected_files()))
    if extra:
        fail("manifest lists views that the hand-off does not have: " + ", ".join(extra))
    print("files: %d views, manifest read" % len(expected_files()))


# geometry
def read_def(file):
    units = 1000.0
    die = None
    text = ""
    components = {}
    with open(file) as stream:
        section = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS") or line.startswith("COMPONENTS"):
                section = line.split()[0]
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "PINS":
                text += line
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    components[match.group(1)] = components.get(match.group(1), 0) + 1
    pins = {}
    for entry in text.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place.group(3) != "N":
            fail("DEF pin %s has orientation %s, which the check does not read" % (name.group(1), place.group(3)))
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, round((x + int(x1)) / units, 3), round((y + int(y1)) / units, 3),
                           round((x + int(x2)) / units, 3), round((y + int(y2)) / units, 3)))
        pins[name.group(1).replace("\\", "")] = (direction, sorted(shapes))
    return die, pins, components


def read_lef(file):
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for line in open(file):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(word), 3) for word in words[1:5])
            if in_obstruction:
                obstructions.append((layer,) + box)
            elif pin is not None:
                pins[pin].append((layer,) + box)
    return size, {name: sorted(shapes) for name, shapes in pins.items()}, obstructions


def side_of(box, die):
    if box[1] <= die[0]:
        return "west"
    if box[3] >= die[2]:
        return "east"
    if box[2] <= die[1]:
        return "south"
    if box[4] >= die[3]:
        return "north"
    return None


def planned_side(name):
    if re.match(r"(rx_clk|rx_rst_n|lane_data)\[", name):
        return "west"
    if name.startswith("xpos_") or name.startswith("esig_"):
        return "north"
    if name.startswith("res_"):
        return "east"
    return "south"


def check_geometry():
    die, def_pins, components = read_def(arguments.layout_def)
    srams = {master: count for master, count in components.items() if "sram" in master}
    size, lef_pins, obstructions = read_lef(path(design + ".lef"))
    signals = sorted(name for name, (direction, shapes) in def_pins.items() if direction != "inout")
    print("geometry: die %.3f x %.3f um, %d signal pins, %d supply pins in the DEF"
          % (die[2], die[3], len(signals), len(def_pins) - len(signals)))

    # abstract
    if size is None or abs(size[0] - die[2]) > 0.0005 or abs(size[1] - die[3]) > 0.0005 or die[:2] != (0, 0):
        fail("LEF size %s differs from the DEF die %s" % (size, die))
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            fail("LEF pin %s is missing" % name)
        elif name not in def_pins:
            fail("LEF pin %s is not in the DEF" % name)
        elif lef_pins[name] != def_pins[name][1]:
            fail("LEF pin %s at %s, DEF at %s" % (name, lef_pins[name][:2], def_pins[name][1][:2]))
    over = [shape for shape in obstructions if shape[1] < keepout and shape[2] < keepout]
    for shape in over:
        fail("LEF obstruction over the keep-out: %s %s" % (shape[0], shape[1:]))
    layers = sorted(set(shape[0] for shape in obstructions))
    note("LEF: %d obstructions on %s, %d over the keep-out" % (len(obstructions), " ".join(layers), len(over)))

    # sides and lane order
    sides = {}
    for name in signals:
        shapes = def_pins[name][1]
        side = side_of(shapes[0], die)
        sides[name] = side
        if side != planned_side(name):
            fail("pin %s is on the %s side, planned %s" % (name, side, planned_side(name)))
        if shapes[0][1] < keepout and shapes[0][2] < keepout:
            fail("pin %s lies in the keep-out" % name)
    lanes = {}
    for name in signals:
        match = re.match(r"(rx_clk|rx_rst_n)\[(\d+)\]|lane_data\[(\d+)\]", name)
        if match:
            lane = int(match.group(2)) if match.group(2) else int(match.group(3)) // 16
            y = def_pins[name][1][0][2]
            low, high = lanes.get(lane, (y, y))
            lanes[lane] = (min(low, y), max(high, y))
    for lane in sorted(lanes)[1:]:
        if lanes[lane][0] <= lanes[lane - 1][1]:
            fail("lane %d pins reach below those of lane %d" % (lane, lane - 1))
    note("sides: %s, lanes %s south to north" % (
        ", ".join("%s %d" % (side, list(sides.values()).count(side)) for side in ("west", "north", "east", "south")),
        " ".join(str(lane) for lane in sorted(lanes))))

    # pin order
    rows = {}
    for line in open(path(design + "_pins.txt")).readlines()[1:]:
        words = line.split()
        rows[words[0]] = words
    for name in sorted(set(def_pins) | set(rows)):
        if name not in rows:
            fail("pin order leaves out %s" % name)
            continue
        if name not in def_pins:
            fail("pin order lists %s, which the DEF does not have" % name)
            continue
        if name not in sides:
            continue
        words = rows[name]
        box = def_pins[name][1][0]
        centre = ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
        if words[1] != sides[name] or abs(float(words[3]) - centre[0]) > 0.0005 or \
                abs(float(words[4]) - centre[1]) > 0.0005 or words[5] != box[0] or words[6] != def_pins[name][0]:
            fail("pin order row of %s differs from the DEF: %s" % (name, " ".join(words)))
    for side in ("west", "north", "east", "south"):
        along = 3 if side in ("north", "south") else 4
        listed = sorted((row for row in rows.values() if row[1] == side), key=lambda row: int(row[2]))
        positions = [float(row[along]) for row in listed]
        if positions != sorted(positions) or [int(row[2]) for row in listed] != list(range(1, len(listed) + 1)):
            fail("pin order of the %s side does not follow the positions" % side)
    note("pin order: %d rows" % len(rows))

    # stream layout
    import klayout.db as db
    layout = db.Layout()
    layout.read(path(design + ".gds"))
    top = layout.top_cell()
    scale = layout.dbu
    box = top.bbox()
    outline = (round(box.left * scale, 3), round(box.bottom * scale, 3), round(box.right * scale, 3), round(box.top * scale, 3))
    if outline != tuple(round(value, 3) for value in die):
        fail("GDS outline %s differs from the DEF die %s" % (outline, die))
    numbers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
    pin_shapes = {}
    labels = {}
    for layer, number in numbers.items():
        for datatype, table in ((16, pin_shapes), (5, labels)):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if datatype == 16 and shape.is_box():
                    item = shape.box
                    table.setdefault(layer, set()).add((round(item.left * scale, 3), round(item.bottom * scale, 3),
                                                        round(item.right * scale, 3), round(item.top * scale, 3)))
                elif datatype == 5 and shape.is_text():
                    text = shape.text
                    table.setdefault(layer, []).append((text.string, text.x * scale, text.y * scale))
    missing = 0
    for name, (direction, shapes) in sorted(def_pins.items()):
        for shape in shapes:
            if shape[1:] not in pin_shapes.get(shape[0], set()):
                missing += 1
                fail("GDS has no %s pin shape of %s at %s" % (shape[0], name, shape[1:]))
        if not any(text == name and x1 <= x <= x2 and y1 <= y <= y2
                   for layer, x1, y1, x2, y2 in shapes for text, x, y in labels.get(layer, [])):
            fail("GDS has no label of pin %s on its shapes" % name)
    children = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if "sram" in name:
            children[name] = children.get(name, 0) + 1
    for master, count in srams.items():
        cell = layout.cell(master)
        if cell is None or cell.is_empty() or cell.child_cells() == 0:
            fail("GDS has no layout for %s" % master)
        if children.get(master, 0) != count:
            fail("GDS places %d of %s, the DEF %d" % (children.get(master, 0), master, count))
    note("GDS: outline %s, %d pin shapes missing, SRAMs %s" % (
        outline, missing, ", ".join("%s x%d" % (master, count) for master, count in sorted(children.items()))))


# netlists
physical_masters = r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_"


def instances(file):
    counts = {}
    with open(file) as stream:
        for line in stream:
            match = re.match(r"\s*(sky130_\S+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def check_netlists():
    print("netlists: instances by cell against the DEF")
    components = read_def(arguments.layout_def)[2]
    logical = {master: count for master, count in components.items() if not re.match(physical_masters, master)}
    for name, expected in ((design + "_physical.v", components), (design + ".v", logical)):
        counts = instances(path(name))
        for master in sorted(set(counts) | set(expected)):
            if counts.get(master, 0) != expected.get(master, 0):
                fail("%s has %d of %s, the DEF %d" % (name, counts.get(master, 0), master, expected.get(master, 0)))
        note("%s: %d instances, %d of them fill, decap or tap cells" % (
            name, sum(counts.values()), sum(count for master, count in counts.items() if re.match(physical_masters, master))))
    text = open(path(design + "_physical.v")).read(1 << 24)
    if not re.search(r"\.VPWR\(VDD\)", text) or not re.search(r"\.VGND\(VSS\)", text):
        fail("%s_physical.v does not connect the cells' supply pins" % design)


# timing
def wrapper(file):
    with open(path(design + ".v")) as stream:
        text = stream.read(1 << 20)
    match = re.search(r"module %s\s*\((.*?)\);(.*?)\n\s*\n" % design, text, re.S)
    ports = [port.strip() for port in match.group(1).split(",")]
    with open(file, "w") as stream:
        stream.write("module %s_view (%s);\n%s\n" % (design, ", ".join(ports), match.group(2)))
        stream.write("  %s u_block (\n    %s);\nendmodule\n" % (design, ",\n    ".join(".%s(%s)" % (port, port) for port in ports)))


def filtered_sdc(mode, kind):
    lines = []
    for line in open(path("%s_%s.sdc" % (design, mode))).read().splitlines():
        exception = re.match(r"\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b", line)
        # a session on a view has none of the block's paths and cells, so it takes no exception and no
        # derate of the SRAMs; the view's checks hold the block's derates already, and its clock-to-output
        # arcs take the session's own, as they would in the chip
        if (kind == "unbounded" and exception and re.search(r"\s-(to|through)\b", line)) or \
                (kind == "view" and (exception or "srams" in line)):
            line = re.sub(r"\S.*", "# left out for the comparison with the views", line)
        lines.append(line)
    with open(os.path.join(arguments.work, "%s_%s_%s.sdc" % (design, mode, kind)), "w") as stream:
        stream.write("\n".join(lines) + "\n")


session_script = r"""
read_liberty {cell_library}
{libraries}
read_verilog {netlist}
link_design {top}
{parasitics}
puts "SDC BEGIN"
read_sdc {sdc}
puts "SDC END"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
if {{[info exists gray_stages]}} {{ puts "MATCHED gray_stages [llength $gray_stages]" }}
if {{[info exists srams]}} {{ puts "MATCHED srams [llength $srams]" }}
puts "SETUP BEGIN"
check_setup -verbose
puts "SETUP END"
set sources {{}}
foreach clock [all_clocks] {{
    lappend sources {{*}}[get_full_name [get_property $clock sources]]
}}
foreach port [get_ports *] {{
    set name [get_full_name $port]
    if {{$name in $sources}} {{
        continue
    }}
    if {{[get_property $port direction] eq "input"}} {{
        set words [list -from $port]
    }} else {{
        set words [list -to $port]
    }}
    foreach side {{max min}} {{
        sta::redirect_string_begin
        report_checks {{*}}$words -path_delay $side -format end -digits 4
        set text [sta::redirect_string_end]
        set slack none
        foreach {{- value}} [regexp -all -inline {{(-?[0-9.]+) \((?:MET|VIOLATED)\)}} $text] {{
            if {{$slack eq "none" || $value < $slack}} {{
                set slack $value
            }}
        }}
        puts "PORT $name $side $slack"
    }}
}}
"""


def run_session(mode, corner, kind):
    name = "%s_%s_%s" % (mode, corner, kind)
    if kind == "view":
        netlist = os.path.join(arguments.work, "view_top.v")
        top = design + "_view"
        libraries = "read_liberty " + path("%s_%s_%s.lib" % (design, mode, corner))
        parasitics = ""
    else:
        netlist = path(design + ".v")
        top = design
        libraries = "\n".join("read_liberty " + file for file in sram_libraries)
        parasitics = "read_spef " + path("%s_%s.spef" % (design, corner))
    sdc = path("%s_%s.sdc" % (design, mode)) if kind == "block" else \
        os.path.join(arguments.work, "%s_%s_%s.sdc" % (design, mode, kind))
    script = os.path.join(arguments.work, name + ".tcl")
    with open(script, "w") as stream:
        stream.write(session_script.format(cell_library=cell_library % corner, libraries=libraries, netlist=netlist,
                                           top=top, parasitics=parasitics, sdc=sdc))
    log = os.path.join(arguments.work, name + ".log")
    with open(log, "w") as stream:
        result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    if result.returncode != 0 or "SETUP END" not in text:
        return name, None, text
    slacks = {}
    for port, side, value in re.findall(r"^PORT (\S+) (max|min) (\S+)$", text, re.M):
        slacks[(port, side)] = None if value == "none" else float(value)
    return name, slacks, text


def reference_slack():
    figures = {}
    for file in arguments.reference_timing:
        for line in open(file):
            match = re.match(r"(\w+)\s+(\S+)\s+setup wns\s+(-?[\d.]+) ns.*hold wns\s+(-?[\d.]+) ns", line)
            if match:
                figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            elif line.strip():
                fail("unread line in %s: %s" % (file, line.strip()))
    return figures


def reference_spread(mode, corner):
    text = open(path("%s_%s.sdc" % (design, mode))).read()
    row = re.search(r"^\s*%s \{(.*)\}\s*$" % corner, text, re.M)
    times = re.findall(r"\{(-?[\d.]+) (-?[\d.]+)\}", row.group(1))
    return max(float(late) - float(early) for early, late in times)


def check_timing():
    wrapper(os.path.join(arguments.work, "view_top.v"))
    for mode in modes:
        for kind in ("unbounded", "view"):
            filtered_sdc(mode, kind)
    reference = reference_slack()
    jobs = [(mode, corner, kind) for mode in modes for corner in corners for kind in ("block", "unbounded", "view")]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, slacks, text in pool.map(lambda job: run_session(*job), jobs):
            results[name] = (slacks, text)
            if slacks is None:
                fail("timing session %s did not finish: see %s" % (name, os.path.join(arguments.work, name + ".log")))

    print("timing: worst slack of the hand-off netlist, parasitics and constraints, against the block's reference")
    for mode in modes:
        for corner in corners:
            slacks, text = results["%s_%s_block" % (mode, corner)]
            if slacks is None:
                continue
            sdc_lines = text.split("SDC BEGIN", 1)[1].split("SDC END", 1)[0].splitlines()
            for line in sdc_lines:
                if not re.search(r"warning|error", line, re.I):
                    continue
                if re.search(r"not found|no match|unmatched", line, re.I):
                    fail("%s %s: the constraints name an object that the netlist does not have: %s" % (mode, corner, line))
                elif not any(re.search(pattern, line) for pattern in explained_warnings):
                    fail("%s %s: unexplained warning while reading the constraints: %s" % (mode, corner, line))
            matched = dict(re.findall(r"^MATCHED (\S+) (\d+)$", text, re.M))
            for variable, count in matched.items():
                if int(count) == 0:
                    fail("%s %s: %s matches nothing" % (mode, corner, variable))
            setup = re.findall(r"^worst slack max (\S+)$", text, re.M)
            hold = re.findall(r"^worst slack min (\S+)$", text, re.M)
            expected = reference.get((mode, corner))
            if not setup or not hold or expected is None:
                fail("%s %s: no worst slack, or none in %s" % (mode, corner, " ".join(arguments.reference_timing)))
                continue
            setup, hold = float(setup[0]), float(hold[0])
            # the block's reference credits an output path with the clock path that its register shares with
            # the reference register, and a plain output delay can't, so there the hand-off may read lower by
            # up to the spread of early and late arrival at the reference register
            credit = reference_spread(mode, corner)
            for kind, value, reference_value in (("setup", setup, expected[0]), ("hold", hold, expected[1])):
                if not -slack_tolerance <= reference_value - value <= credit + slack_tolerance:
                    fail("%s %s: %s %+.4f ns, the reference %+.3f, more than %.4f ns apart" % (
                        mode, corner, kind, value, reference_value, credit))
            unchecked = text.split("SETUP BEGIN", 1)[1].split("SETUP END", 1)[0].strip().splitlines()
            note("%-5s %-13s setup %+.4f hold %+.4f ns (reference %+.3f %+.3f, output credit up to %.4f), matched %s" % (
                mode, corner, setup, hold, expected[0], expected[1], credit,
                " ".join("%s %s" % item for item in sorted(matched.items()))))
            warning = None
            items = {}
            for line in unchecked:
                if not line.startswith(" "):
                    warning = line.strip()
                    items[warning] = 0
                    note("      check_setup: " + warning)
                    continue
                items[warning] = items.get(warning, 0) + 1
                item = line.strip()
                reasons = [reason for pattern, reason in explained_unchecked[mode].items() if re.fullmatch(pattern, item)]
                if warning is None or not reasons:
                    fail("%s %s: check_setup lists %s, which is not explained" % (mode, corner, item))
            for warning, count in items.items():
                if not count:
                    fail("%s %s: check_setup warns without naming the objects: %s" % (mode, corner, warning))

    print("views: port slack through each Liberty view against the block, ns (view - block, looser by %.3f or tighter by %.3f or %.0f%% of the slack at most)"
          % (view_tolerance, view_margin, 100 * view_margin_share))
    for mode in modes:
        for corner in corners:
            block = results["%s_%s_block" % (mode, corner)][0]
            unbounded = results["%s_%s_unbounded" % (mode, corner)][0]
            view = results["%s_%s_view" % (mode, corner)][0]
            if block is None or unbounded is None or view is None:
                continue
            compared = 0
            spread = (0.0, 0.0)
            touched = 0
            for key in sorted(block):
                port, side = key
                if block[key] is None and unbounded.get(key) is None and view.get(key) is None:
                    continue
                compared += 1
                if view.get(key) is None or unbounded.get(key) is None:
                    reasons = [reason for pattern, reason in explained_view_gaps.items()
                               if re.fullmatch(pattern, "%s %s" % key)]
                    if block[key] is not None and reasons:
                        note("%s %s %s %s: the block has %+.4f, the view has no check, since %s" % (
                            mode, corner, port, side, block[key], reasons[0]))
                    elif block[key] is not None:
                        fail("%s %s %s %s: the block has %+.4f, the view has no check" % (mode, corner, port, side, block[key]))
                    elif view.get(key) is not None:
                        note("%s %s %s %s: the view checks %+.4f, the block nothing" % (mode, corner, port, side, view[key]))
                    continue
                difference = view[key] - unbounded[key]
                margin = max(view_margin, view_margin_share * unbounded[key])
                if difference > view_tolerance or difference < -margin:
                    fail("%s %s %s %s: view %+.4f, block without the left-out exceptions %+.4f" % (
                        mode, corner, port, side, view[key], unbounded[key]))
                elif difference < -view_tolerance:
                    note("%s %s %s %s: the view is tighter, %+.4f against %+.4f" % (
                        mode, corner, port, side, view[key], unbounded[key]))
                spread = (min(spread[0], difference), max(spread[1], difference))
                if block[key] is not None and abs(unbounded[key] - block[key]) > 0.0:
                    touched += 1
                if block[key] is not None and abs(unbounded[key] - block[key]) > view_tolerance:
                    looser = view[key] > block[key]
                    message = "%s %s %s %s: block %+.4f, view %+.4f, the left-out exceptions make the view %s" % (
                        mode, corner, port, side, block[key], view[key], "looser" if looser else "tighter")
                    if looser:
                        fail(message)
                    else:
                        note(message)
            note("%-5s %-13s %d port checks compared, view - block from %+.4f to %+.4f ns, %d changed by the "
                 "exceptions that the views leave out" % (mode, corner, compared, spread[0], spread[1], touched))
            for interface, port, port_mode in sample_ports:
                if port_mode != mode:
                    continue
                figures = []
                for side in ("max", "min"):
                    values = [table.get((port, side)) for table in (block, view)]
                    if values[0] is None or values[1] is None:
                        fail("%s %s %s %s: no check on the block or through the view" % (mode, corner, port, side))
                        figures.append("%s -" % side)
                    else:
                        figures.append("%s %+.4f %+.4f (%+.4f)" % (side, values[0], values[1], values[1] - values[0]))
                note("%-5s %-13s %-9s %-14s %s" % (mode, corner, interface, port, "  ".join(figures)))


os.makedirs(arguments.work, exist_ok=True)
parts = arguments.parts.split(",")
for part in parts:
    try:
        {"files": check_files, "geometry": check_geometry, "netlists": check_netlists, "timing": check_timing}[part]()
    except Exception as error:
        fail("%s check stopped: %r" % (part, error))

if failures:
    print("handoff check: %d failed" % len(failures))
    sys.exit(1)
print("handoff check: passed (%s)" % ", ".join(parts))
