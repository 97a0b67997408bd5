# A picture of a pda_top DEF in KLayout batch mode, with the variables def_file, lefs, png, width and height
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_special_routing = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"

view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("inst-visible", "false"), ("inst-color", "#ffffff")]:
    view.set_config(key, value)
view.load_layout(def_file, options, True)
view.max_hier()
view.clear_layers()

# Cells as grey outlines. Only the tile's obstructions reach M6 and the SRAMs' stop at M4,
# so M4 shows the SRAMs and M6 over it the tiles. The supply grid is left out.
styles = [
    ("0/0", 0x707070, 0x707070, 1),
    ("18/3", 0xe8b060, 0xa07020, 0),
    ("22/3", 0xb8cce8, 0x4060a0, 0),
]
for source, fill, frame, dither in styles:
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png, int(width), int(height))
