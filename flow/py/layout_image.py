import fnmatch

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
# Cells come from their LEF, so that each has its outline and size.
config.macro_resolution_mode = 1

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# CELLS BY KIND
# Each placed cell is drawn as a box on a layer of its kind, and the cells' own metal is left out.
kinds = [
    ("flip-flops", ["SDF*", "DFF*", "ICG*"], "#2f5f9e", "#8fb3e0"),
    ("repeaters", ["BUF*", "INV*", "HB*", "TIE*"], "#b3661a", "#f2c38f"),
    ("taps", ["TAPCELL*"], "#3a7a3a", "#3a7a3a"),
    ("logic", ["*"], "#707070", "#d4d4d4"),
]
boxes = {name: layout.layer(300 + index, 0, name) for index, (name, _, _, _) in enumerate(kinds)}
for instance in top.each_inst():
    master = instance.cell.name
    for name, patterns, _, _ in kinds:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            top.shapes(boxes[name]).insert(instance.bbox())
            break
top.clear_insts()

# SUPPLY STRAPS AND PINS
view.clear_layers()
shown = {"OUTLINE": ("#000000", 1), "M5": ("#6f8f2f", 1), "M6": ("#a0702a", 1), "M4.PIN": ("#d02020", 0)}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    for shape in list(top.shapes(index).each(pya.Shapes.STexts)):
        top.shapes(index).erase(shape)
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    if name in boxes:
        _, _, frame, fill = next(kind for kind in kinds if kind[0] == name)
        props.frame_color = int(frame[1:], 16)
        props.fill_color = int(fill[1:], 16)
        props.dither_pattern = 0
    elif name in shown:
        props.frame_color = props.fill_color = int(shown[name][0][1:], 16)
        props.dither_pattern = shown[name][1]
    else:
        continue
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
