import fnmatch
import re
from collections import Counter, defaultdict

import pya

# UNITS BY LEVEL
# A unit is a colour, the instance name patterns of its registers and named cells, and the ports that it
# serves. Synthesis leaves the logic between registers unnamed, and repair names its buffers after itself,
# so those cells take the unit of their neighbours on the nets.
UNITS = {
    "pisgah_bow": [
        ("slice input registers", "#2b6cc4", ["u_slc?_input.*"], ["slc?_data*"]),
        ("deskew write side", "#7fb8e6", ["u_deskew?.*"], []),
        ("read-pointer copies", "#8c1c5a", ["u_deskew_ctrl.u_pointer?.*"], []),
        ("deskew control, frame tracking", "#e0457b", ["u_deskew_ctrl.*", "u_frame?.*"], []),
        ("lane scramblers", "#2e9e44", ["u_lane?.*"], []),
        ("FIFO control", "#f08a24", ["u_fifo?.*", "u_fifo_ctrl.*"], []),
        ("PCS transmit", "#7b4fc4", ["u_pcs?.*"], ["ln?_data*", "ln?_hdr*"]),
        ("configuration and status", "#a8872a", ["u_config.*", "u_status.*"], ["st_*"]),
    ],
    "bow_slice": [
        ("input register", "#2b6cc4", ["slice_word*"], ["sl_data*"]),
        ("wire aligners", "#7fb8e6", ["g_wire*.u_align.*"], []),
        ("PRBS checkers", "#2e9e44", ["g_wire*.u_prbs.*"], []),
        ("remap and DBI", "#e0457b", ["u_remap.*", "u_dbi.*"], []),
        ("frame sync and CRC", "#8c1c5a", ["u_frame.*", "u_crc.*"], []),
        ("elastic buffer", "#f08a24", ["u_buffer.*"], ["eb_*"]),
        ("configuration and status", "#a8872a", ["u_config.*"], ["cfg_*", "sts_*"]),
    ],
}
CLOCKS = ("clocks and resets", "#404040",
          ["clkbuf_*", "clkload*", "clkleaf_*", "delaybuf_*", "clk_test_port_buffer*", "u_*_clock_mux.*",
           "u_*_reset_sync.*", "u_slc_reset.*", "u_core_reset.*", "u_slc_flush.*", "u_core_flush.*"],
          ["clk_*", "rst_*"])
OTHER = ("other logic", "#c8c8c8", [], [])
SPARES = ("spare cells", "#00d8e8", ["spare_*"], [])
HIDDEN_MASTERS = ["FILLER*", "DECAP*", "TAPCELL*"]
BLOCK_MASTERS = ["fakeregfile_*", "bow_slice"]
PORT_COLOUR = "#606060"

# Scan and clock pins join cells of every unit, and a net as wide as a reset or scan enable says nothing about
# where its cells belong, so neither carries a unit.
SKIPPED_PINS = {"SI", "SE", "CLK"}
MAX_NET_PINS = 24


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def colour(text):
    return int(text[1:], 16)


# DEF CONNECTIVITY AND PINS
def read_def(path):
    nets = []
    pins = {}
    section = None
    pin_name = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            head = line.lstrip()
            if head.startswith("NETS "):
                section = "nets"
                continue
            if head.startswith("PINS "):
                section = "pins"
                continue
            if head.startswith("END "):
                section = None
                continue
            if section == "nets" and head.startswith("- "):
                text = head.split(" + ", 1)[0]
                nets.append([(plain(instance), pin) for instance, pin in connection.findall(text)])
            elif section == "pins":
                if head.startswith("- "):
                    pin_name = plain(head.split()[1])
                    if "USE POWER" in head or "USE GROUND" in head:
                        pin_name = None
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", head)
                if placed and pin_name:
                    pins[pin_name] = (int(placed.group(1)), int(placed.group(2)))
    return nets, pins


# BLOCK OUTLINES
# A partition's abstract can read as an empty cell, so blocks are drawn from their placement in the DEF and the
# SIZE of their LEF macro.
def read_macro_sizes(paths, patterns):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1] if matches(fields[1], patterns) else None
                elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
                    name = None
    return sizes


def read_block_placements(path, sizes):
    boxes = []
    units_per_um = 1000.0
    section = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            head = line.strip()
            if head.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = float(head.split()[3])
            elif head.startswith("COMPONENTS "):
                section = True
            elif head.startswith("END COMPONENTS"):
                break
            elif section:
                entry += " " + head
                if not head.endswith(";"):
                    continue
                fields = entry.split()
                entry = ""
                if len(fields) < 3 or fields[2] not in sizes:
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if not placed:
                    continue
                x, y = int(placed.group(1)) / units_per_um, int(placed.group(2)) / units_per_um
                w, h = sizes[fields[2]]
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    w, h = h, w
                boxes.append((plain(fields[1]), fields[2], pya.DBox(x, y, x + w, y + h)))
    return boxes


def assign_units(names, units, nets):
    unit_of = {}
    for name in names:
        for index, (_, _, patterns, _) in enumerate(units):
            if matches(name, patterns):
                unit_of[name] = index
                break

    neighbours = defaultdict(list)
    for net in nets:
        members = [(instance, pin) for instance, pin in net if pin not in SKIPPED_PINS]
        if len(members) > MAX_NET_PINS:
            continue
        cells = list(dict.fromkeys(instance for instance, pin in members if instance in names))
        ports = [pin for instance, pin in members if instance == "PIN"]
        for port in ports:
            for index, (_, _, _, port_patterns) in enumerate(units):
                if matches(plain(port), port_patterns):
                    for cell in cells:
                        unit_of.setdefault(cell, index)
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # Clock and reset cells are fixed and carry no unit to their loads.
    clock_index = len(units) - 1
    open_cells = [name for name in names if name not in unit_of]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter(unit_of[other] for other in neighbours[name]
                            if other in unit_of and unit_of[other] != clock_index)
            if votes:
                found[name] = max(votes, key=lambda index: (votes[index], -index))
        if not found:
            break
        unit_of.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit_of


# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.instance_property_name = "name"
# Cells come from their LEF, so that each has its outline and size.
config.macro_resolution_mode = 1

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
level = top.name

units = [SPARES] + UNITS.get(level, []) + [CLOCKS]
die = top.dbbox()

# CELLS BY UNIT
cells = {}
blocks = []
for instance in top.each_inst():
    master = instance.cell.name
    name = plain(str(instance.property("name") or ""))
    if matches(master, HIDDEN_MASTERS):
        continue
    if matches(master, BLOCK_MASTERS):
        blocks.append((name, master, instance.dbbox()))
        continue
    cells[name] = instance.bbox()

placed_blocks = read_block_placements(def_file, read_macro_sizes(config.lef_files, BLOCK_MASTERS))
if len(placed_blocks) != len(blocks):
    raise RuntimeError(f"{len(blocks)} blocks in the layout, {len(placed_blocks)} with a placement and a LEF SIZE")
blocks = placed_blocks

nets, ports = read_def(def_file)
unit_of = assign_units(cells, units, nets)
shown = units + [OTHER]
unit_layers = [layout.layer(300 + index, 0, label) for index, (label, _, _, _) in enumerate(shown)]
for name, box in cells.items():
    top.shapes(unit_layers[unit_of.get(name, len(shown) - 1)]).insert(box)
top.clear_insts()
counts = Counter(unit_of.get(name, len(shown) - 1) for name in cells)
for index, (label, _, _, _) in enumerate(shown):
    print(f"{label}: {counts[index]} cells")


# TEXT AS SHAPES
# Labels are drawn as polygons, so that they scale with the picture like the cells do.
def write(layer, text, x, y, height, rotate=False, centre=True):
    region = pya.TextGenerator.default_generator().text(text, dbu, height / 0.8)
    box = region.bbox()
    shift = pya.Trans(-box.center().x, -box.center().y) if centre else pya.Trans(-box.left, -box.bottom)
    region.transform(shift)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.transform(pya.Trans(int(round(x / dbu)), int(round(y / dbu))))
    top.shapes(layer).insert(region)


labels = not int(globals().get("bare", "0"))
pixels_wide = int(width)
pixels_high = int(globals().get("height", "0") or 0)
legend_width = 0.9 * die.width() if labels else 0.0
content_width = die.width() + legend_width
scale = pixels_wide / content_width
if pixels_high:
    scale = min(scale, pixels_high / die.height())
text_height = 13.0 / scale

# BLOCKS
# Partitions and register files are outlined and named. A partition seen from the top is its abstract, so
# nothing of its own cells is drawn there.
block_frame = layout.layer(400, 0, "blocks")
block_fill = layout.layer(401, 0, "block fill")
text_layer = layout.layer(402, 0, "labels")
die_layer = layout.layer(403, 0, "die")
port_layers = {}

# SPARE GROUPS
# Each group of spare cells is framed, so that the groups show at any size of the picture.
spare_frame = layout.layer(405, 0, "spare groups")
spare_groups = defaultdict(pya.Box)
for name, box in cells.items():
    found = re.match(r"spare_(.+?)_(?:tie_(?:lo|hi)|[A-Z].*)$", name)
    if found:
        spare_groups[found.group(1)] += box
margin = int(0.5 / dbu)
for box in spare_groups.values():
    top.shapes(spare_frame).insert(box.enlarged(margin, margin))
if spare_groups:
    print(f"spare groups: {len(spare_groups)}")

# CELLS OF A METAL FIX
# The spares that a fix wires are ringed well beyond their size, so that they show in a small picture.
marked_frame = layout.layer(406, 0, "spares used")
marked = str(globals().get("marked", "")).split()
ring = int(max(2.0, 0.8 * text_height) / dbu)
for name in marked:
    if name not in cells:
        raise SystemExit(f"marked cell {name} is not in {def_file}")
    top.shapes(marked_frame).insert(cells[name].enlarged(ring, ring))
if marked:
    print(f"marked cells: {len(marked)}")

for name, master, box in blocks:
    shape = pya.Box(int(box.left / dbu), int(box.bottom / dbu), int(box.right / dbu), int(box.top / dbu))
    top.shapes(block_frame).insert(shape)
    top.shapes(block_fill).insert(shape)
    if not labels:
        continue
    if master == "bow_slice":
        write(text_layer, name, box.center().x, box.center().y + text_height, 1.5 * text_height)
        write(text_layer, master, box.center().x, box.center().y - text_height, text_height)
    else:
        short = name.replace(".u_macro", "").replace(".u_ram_", " ").replace(".u_ram", "").replace("u_", "")
        size = min(text_height, 0.6 * box.width())
        write(text_layer, short, box.center().x, box.center().y, size, rotate=box.height() > box.width())
top.shapes(die_layer).insert(pya.Box(int(die.left / dbu), int(die.bottom / dbu),
                                     int(die.right / dbu), int(die.top / dbu)))

# PORTS
# Each port is a short mark outside the die edge nearest to it, in the colour of the unit that it serves.
mark = max(1.2, 0.5 * text_height)
for port, (x, y) in ports.items():
    x_um, y_um = x * dbu, y * dbu
    index = next((index for index, (_, _, _, patterns) in enumerate(units) if matches(port, patterns)), None)
    key = shown[index][1] if index is not None else PORT_COLOUR
    if key not in port_layers:
        port_layers[key] = layout.layer(500 + len(port_layers), 0, f"ports {key}")
    gaps = {"west": x_um - die.left, "east": die.right - x_um, "south": y_um - die.bottom, "north": die.top - y_um}
    side = min(gaps, key=gaps.get)
    half = 0.15
    if side == "west":
        box = pya.DBox(die.left - mark, y_um - half, die.left, y_um + half)
    elif side == "east":
        box = pya.DBox(die.right, y_um - half, die.right + mark, y_um + half)
    elif side == "south":
        box = pya.DBox(x_um - half, die.bottom - mark, x_um + half, die.bottom)
    else:
        box = pya.DBox(x_um - half, die.top, x_um + half, die.top + mark)
    top.shapes(port_layers[key]).insert(box.to_itype(dbu))

# LEGEND
legend = layout.layer(404, 0, "legend")
if labels:
    left = die.right + 3.0 * text_height
    y = die.top - text_height
    write(legend, level, left, y, 1.4 * text_height, centre=False)
    y -= 2.5 * text_height
    entries = [(label, unit_layers[index]) for index, (label, _, _, _) in enumerate(shown) if counts[index]]
    if blocks:
        entries.append(("partition or register file", block_fill))
    if marked:
        entries.append(("spare used by the metal fix", marked_frame))
    for label, layer in entries:
        top.shapes(layer).insert(pya.DBox(left, y, left + text_height, y + text_height).to_itype(dbu))
        write(legend, label, left + 1.6 * text_height, y, text_height, centre=False)
        y -= 1.8 * text_height
    write(legend, "ports: marks outside the die edge", left, y, 0.8 * text_height, centre=False)
    write(legend, "fill and tap cells not drawn", left, y - 1.4 * text_height, 0.8 * text_height, centre=False)

# LAYERS OF THE PICTURE
view.clear_layers()
styles = {unit_layers[index]: (colour(entry[1]), colour(entry[1]), 0, 1) for index, entry in enumerate(shown)}
styles[block_fill] = (colour("#eeeeee"), colour("#eeeeee"), 0, 1)
styles[block_frame] = (colour("#000000"), colour("#000000"), 1, 2)
styles[spare_frame] = (colour("#008c99"), colour("#008c99"), 1, 2)
styles[marked_frame] = (colour("#e8002a"), colour("#e8002a"), 1, 3)
styles[die_layer] = (colour("#000000"), colour("#000000"), 1, 2)
styles[text_layer] = (colour("#000000"), colour("#000000"), 0, 1)
styles[legend] = (colour("#000000"), colour("#000000"), 0, 1)
for key, layer in port_layers.items():
    styles[layer] = (colour(key), colour(key), 0, 1)
order = [block_fill] + unit_layers + list(port_layers.values()) + [block_frame, spare_frame, marked_frame, die_layer,
                                                                   text_layer, legend]
for layer in order:
    frame, fill, pattern, line_width = styles[layer]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = 0
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = line_width
    view.insert_layer(view.end_layers(), props)

view.max_hier()
content = top.dbbox().enlarged(2.0 * mark, 2.0 * mark)
image_width = pixels_wide
image_height = int(round(pixels_wide * content.height() / content.width()))
if pixels_high and image_height > pixels_high:
    image_height = pixels_high
    image_width = int(round(pixels_high * content.width() / content.height()))
view.zoom_box(content)
view.save_image(png, image_width, image_height)
