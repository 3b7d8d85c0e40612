import collections
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# read outlines, wires and pins
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
# the LEF macros name a FOREIGN cell and would come in empty, outline and all
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_labels = False
config.produce_fills = False
# supply straps and vias are read onto layers that are never drawn, since leaving them out makes the reader warn
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 10
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 11

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# outlines by kind of cell
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
kinds = {kind: layout.layer(pya.LayerInfo(kind)) for kind in ("FILL", "LOGIC", "MACRO")}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.dbbox().height() > 2:
        kind = "MACRO"
    elif cell.name.startswith(("DECAP", "FILLER", "TAPCELL")):
        kind = "FILL"
    else:
        kind = "LOGIC"
    cell.move(outline, kinds[kind])

# outline less the notch
die = pya.Region(top.shapes(outline))
blockage = layout.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
if blockage is not None:
    die -= pya.Region(top.shapes(blockage))
top.shapes(layout.layer(pya.LayerInfo("DIE"))).insert(die)

# frame, fill, stipple, width
styles = {
    "FILL": (0xeeeeee, 0xeeeeee, 0, 0),
    "LOGIC": (0x707070, 0x707070, 0, 0),
    "M2": (0x3b7dd8, 0x3b7dd8, 0, 0),
    "M3": (0x3aa655, 0x3aa655, 0, 0),
    "M4": (0xf28e2b, 0xf28e2b, 0, 0),
    "M5": (0xd62728, 0xd62728, 0, 0),
    "M6": (0x8c57c4, 0x8c57c4, 0, 0),
    "M7": (0x17a2b8, 0x17a2b8, 0, 0),
    "MACRO": (0x1f3f66, 0x6a8bb3, 0, 2),
    "DIE": (0x404040, 0x404040, 1, 2),
    "M4.PIN": (0x000000, 0x000000, 0, 1),
    "M5.PIN": (0x000000, 0x000000, 0, 1),
}

# layer view
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, (frame, fill, stipple, width) in styles.items():
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    node = pya.LayerProperties()
    node.source_layer_index = index
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = stipple
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

box = top.dbbox().enlarged(1, 1)
scale = 1400 / max(box.width(), box.height())
width, height = round(box.width() * scale), round(box.height() * scale)


def render(names, oversampling=1):
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current().dup()
        node.visible = layout.get_info(node.source_layer_index).name in names
        view.set_layer_properties(iterator, node)
        iterator.next()
    return view.get_pixels_with_options(width, height, 0, oversampling, 0, box)


# drawing passes
passes = [(["FILL", "LOGIC"], 1.0, 2), (["M2"], 0.2, 1), (["M3"], 0.2, 1), (["M4"], 0.3, 1), (["M5"], 0.4, 1),
          (["M6"], 0.55, 1), (["M7"], 0.65, 1), (["MACRO", "DIE", "M4.PIN", "M5.PIN"], 1.0, 1)]
blank = render([])
picture = pya.QImage(width, height, pya.QImage.Format_ARGB32)
picture.fill(0xffffffff)
painter = pya.QPainter(picture)
for names, opacity, oversampling in passes:
    painter.setOpacity(opacity)
    painter.drawImage(0, 0, blank.diff(render(names, oversampling)).to_qimage())
painter.end()

# palette of the commonest colours
counts = collections.Counter(picture.pixel(x, y) for y in range(height) for x in range(width))
palette = [colour for colour, _ in counts.most_common(256)]
picture.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt.ThresholdDither).save(png)
