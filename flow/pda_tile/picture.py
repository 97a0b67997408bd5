# Layout pictures for the run records, drawn by KLayout in batch mode:
#   klayout -b -r picture.py -rd def_file=DEF -rd lefs="TECH.lef CELLS.lef" -rd png=OUT.png -rd kind=route|clock
import os

import pya

# Metal colours, lowest first
metals = [("M1", 19, "#8080ff"), ("M2", 20, "#ff8080"), ("M3", 30, "#80c080"),
          ("M4", 40, "#e0c040"), ("M5", 50, "#c080ff"), ("M6", 60, "#40c0c0")]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "name"
lefdef.routing_suffix = ""
lefdef.special_routing_suffix = ""
lefdef.pins_suffix = ""
lefdef.produce_via_geometry = True
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Metals and the outline of every placed cell, with clock cells apart
picture = pya.Layout()
picture.dbu = layout.dbu
root = picture.create_cell("pda_tile")
outline = picture.layer(pya.LayerInfo(1000, 0))
clock = picture.layer(pya.LayerInfo(1001, 0))
gates = picture.layer(pya.LayerInfo(1002, 0))
holds = picture.layer(pya.LayerInfo(1003, 0))
wires = {}
for name, number, colour in metals:
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name == name:
            target = picture.layer(pya.LayerInfo(number, 0))
            root.shapes(target).insert(pya.Region(top.begin_shapes_rec(layer_index)))
            wires[name] = (number, colour)
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith(("FILLER", "DECAP", "TAPCELL", "VIA")):
        continue
    root.shapes(outline).insert(box)
    if master.startswith("ICG"):
        root.shapes(gates).insert(box)
    elif name.startswith("clkbuf") or name.startswith("delaybuf") or name.startswith("clkload"):
        root.shapes(clock).insert(box)
    elif name.startswith("hold"):
        root.shapes(holds).insert(box)

# Through a file, so that the view builds its own layer list
path = png + ".oas"
picture.write(path)
view = pya.LayoutView()
view.load_layout(path, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {1000: "#e0e0e0", 1001: "#2040ff", 1002: "#ff2020", 1003: "#20a020"}
shown = [1000, 1003, 1001, 1002] if kind == "clock" else [1000] + [wires[name][0] for name in ("M2", "M3", "M4", "M5", "M6") if name in wires]
for name, number, colour in metals:
    colours[number] = colour

# Colours and visibility by kind
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    number = props.source_layer
    props.visible = number in shown
    props.fill_color = int(colours.get(number, "#000000")[1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0 if number in (1000,) else 1
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
view.save_image(png, 1200, 1000)
os.remove(path)
print("picture", png)
