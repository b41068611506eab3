import sys
import klayout.db as db

# layers and LEF views
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# every macro takes its layout from the GDS files, never its LEF outline
cells = db.Layout()
for path in gds.split():
    cells.read(path)
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    print("stream_gds: no layout for " + ", ".join(sorted(empty)[:20]))
    sys.exit(1)

# the pins also on the drawing datatype, so that wires from above join them
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is not None:
        drawing = layout.layer(number, 20)
        top.shapes(drawing).insert(top.shapes(pins))

layout.write(out)
print("stream_gds: wrote %s, top cell %s" % (out, top.name))
