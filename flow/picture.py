"""A PNG of a placed or routed DEF: klayout -zz -r flow/picture.py -rd def=FILE -rd png=FILE"""
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
# cell sizes, since the LEF cells carry no outline here
sizes = {}
for name in lefs[1:]:
    master = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# a flat picture: cell boxes, memories, the notch, M7 straps and wires and pins, each on a layer of its own
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("cfr")
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["die", "cells", "memories", "notch", "straps", "pins"])}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu)).transformed(instance.cplx_trans)
    if name.startswith(("fakeram", "fakeregfile")):
        canvas.shapes(layers["memories"]).insert(box)
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(layers["cells"]).insert(box)
for info, target in (("PLACEMENT_BLK", "notch"), ("M7", "straps"), ("M4.PIN", "pins"), ("M5.PIN", "pins")):
    index = source.find_layer(pya.LayerInfo(info))
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layers[target]).insert(shape.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
styles = {"die": (0x000000, 0xffffff, 1), "cells": (0xb0b0b0, 0xd9d9d9, 0), "memories": (0x1f4e79, 0x2e75b6, 0),
          "notch": (0xc00000, 0xc00000, 5), "straps": (0xe07000, 0xf4b183, 0), "pins": (0x000000, 0x000000, 0)}
names = {picture.get_info(index).layer: name for name, index in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    node.frame_color, node.fill_color, node.dither_pattern = styles[names[node.source_layer]]
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = canvas.dbbox().enlarged(2, 2)
view.save_image_with_options(png, 1000, round(1000 * box.height() / box.width()), 0, 0, 0, box, False)
