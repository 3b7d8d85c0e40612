"""A PNG of the floorplan, cells coloured by unit: klayout -zz -r flow/floorplan_picture.py -rd def=FILE -rd png=FILE"""
import collections
import os
import re

import pya

WIDTH = 900
MARGIN = 8.0
FONT = 3.2
MEMORIES = ("fakeram", "fakeregfile")
FILL = ("TAPCELL", "FILLER", "DECAP")
COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
           0x6baed6, 0xfdae6b, 0x74c476, 0xfc9272, 0x9e9ac8, 0xc49c94, 0xf7b6d2]
OTHER = 0xb8b8b8

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
sizes = {}
for name in lefs:
    master = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))


# def sections
def plain(name):
    return name.replace("\\", "")


units_per_um = 1000
die = None
blockages = []
cells = {}
pins = []
nets = []
section = None
pin = None
connections = None
location = re.compile(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
with open(globals()["def"]) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units_per_um = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = pya.DBox(*[number / units_per_um for number in numbers[:4]])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = location.search(line)
            if match and words[2] in sizes and not words[2].startswith(FILL):
                x, y, orientation = match.groups()
                cells[plain(words[1])] = (words[2], int(x) / units_per_um, int(y) / units_per_um, orientation)
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": plain(words[1]), "signal": "USE SIGNAL" in line}
                pins.append(pin)
            elif "+ USE" in line and "SIGNAL" in words:
                pin["signal"] = True
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                pin["box"] = [number / units_per_um for number in numbers[:4]]
            match = location.search(line)
            if match:
                pin["at"] = (int(match.group(1)) / units_per_um, int(match.group(2)) / units_per_um)
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            blockages.append(pya.DBox(*[number / units_per_um for number in numbers[:4]]))
        elif section == "NETS":
            if words[0] == "-":
                connections = []
                nets.append(connections)
            if connections is not None:
                head = line.split("+")[0]
                connections.extend(plain(name) for name, _ in re.findall(r"\( (\S+) (\S+) \)", head) if name != "PIN")
                if "+" in line or line.rstrip().endswith(";"):
                    connections = None


if die is None or not cells:
    raise RuntimeError(f"floorplan_picture: no DIEAREA or no placed cells in {globals()['def']}")


# units
# Synthesis flattened the hierarchy, so most gates and the repair buffers carry no
# unit in their names. They take the unit that most of their neighbours have.
def unit_of(name):
    top = re.split(r"[.\[]", name)[0]
    return top if top.startswith(("u_", "gen_")) else None


unit = {name: unit_of(name) for name in cells}
neighbours = collections.defaultdict(list)
for connections in nets:
    members = [name for name in connections if name in cells]
    if 2 <= len(members) <= 16:
        for name in members:
            neighbours[name].extend(member for member in members if member != name)
for _ in range(30):
    guesses = {}
    for name, known in unit.items():
        if known is None:
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other])
            if votes:
                guesses[name] = votes.most_common(1)[0][0]
    if not guesses:
        break
    unit.update(guesses)

counts = collections.Counter(unit[name] for name, cell in cells.items() if not cell[0].startswith(MEMORIES))
order = [name for name, _ in counts.most_common() if name][:len(COLOURS)]
colours = dict(zip(order, COLOURS))


# shapes
def cell_box(master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


def short(name):
    parts = []
    loop = None
    for part in name.split("."):
        if part in ("u_delay", "u_sram", "u_macro"):
            break
        stem = re.sub(r"^(u_|gen_|g_)", "", part)
        index = re.search(r"\[\d+\]$", stem)
        if part.startswith(("gen_", "g_")) and index and parts:
            parts[-1] += index.group(0)
            loop = stem[:index.start()]
        elif stem != loop:
            parts.append(stem)
    return ".".join(parts)


picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("floorplan")
styles = {}


def layer(name, frame, fill, pattern=0, width=1):
    styles[name] = (frame, fill, pattern, width)
    return picture.layer(len(styles), 0, name)


layers = {unit_name: layer(unit_name, colour, colour) for unit_name, colour in colours.items()}
layers[None] = layer("other", OTHER, OTHER)
outline_layer = layer("outline", 0x000000, 0xffffff, 1, 2)
memory_layer = layer("memories", 0x202020, 0xeeeeee, 0, 2)
pin_layer = layer("pins", 0x000000, 0x000000)
text_layer = layer("text", 0x000000, 0x000000, 0, 0)


def write(text, x, y, height, vertical=False, centre=True):
    label = pya.DText(text, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, pya.DVector(x, y)))
    label.size = height
    label.halign = pya.HAlign.HAlignCenter if centre else pya.HAlign.HAlignLeft
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(label)


outline = pya.Region(die.to_itype(picture.dbu))
for blockage in blockages:
    if blockage.right >= die.right or blockage.top >= die.top:
        outline -= pya.Region(blockage.to_itype(picture.dbu))
canvas.shapes(outline_layer).insert(outline)
for blockage in blockages:
    write("notch", blockage.center().x, blockage.center().y, FONT)

for name, (master, x, y, orientation) in cells.items():
    if master.startswith(MEMORIES):
        continue
    target = layers.get(unit[name], layers[None])
    canvas.shapes(target).insert(cell_box(master, x, y, orientation))

for name, (master, x, y, orientation) in sorted(cells.items()):
    if not master.startswith(MEMORIES):
        continue
    box = cell_box(master, x, y, orientation)
    canvas.shapes(memory_layer).insert(box)
    label = short(name)
    for height in (FONT, 2.6, 2.2, 1.8):
        width = len(label) * height * 0.8
        if width < box.width() - 2:
            write(label, box.center().x, box.center().y, height)
            break
        if width < box.height() - 2:
            write(label, box.center().x, box.center().y, height, vertical=True)
            break


# pins, and a label beside each group of them
groups = collections.defaultdict(list)
for pin in pins:
    if not pin["signal"] or "at" not in pin:
        continue
    x, y = pin["at"]
    left, bottom, right, top = pin["box"]
    mark = pya.DBox(x + left, y + bottom, x + right, y + top).enlarged(0.5, 0.5)
    canvas.shapes(pin_layer).insert(mark)
    edge = min(("W", x - die.left), ("E", die.right - x), ("S", y - die.bottom), ("N", die.top - y), key=lambda e: e[1])[0]
    groups[edge].append((pin["name"], x, y))

for edge, members in groups.items():
    along = 1 if edge in ("W", "E") else 0
    members.sort(key=lambda member: member[1 + along])
    clusters = [[members[0]]]
    for member in members[1:]:
        if member[1 + along] - clusters[-1][-1][1 + along] > 6:
            clusters.append([])
        clusters[-1].append(member)
    for cluster in clusters:
        stems = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name, _, _ in cluster)
        prefixes = collections.Counter(stem.rsplit("_", 1)[0] for stem in stems if "_" in stem)
        buses = collections.Counter()
        for stem, count in stems.items():
            prefix = stem.rsplit("_", 1)[0]
            buses[prefix if prefixes[prefix] > 1 else stem] += count
        text = ", ".join(name for name, _ in buses.most_common())
        middle = (cluster[0][1 + along] + cluster[-1][1 + along]) / 2
        if edge == "W":
            write(text, die.left - 4.5, middle, FONT * 0.8, vertical=True)
        elif edge == "E":
            write(text, die.right + 2.5, middle, FONT * 0.8, vertical=True)
        elif edge == "S":
            write(text, middle, die.bottom - 2.5, FONT * 0.8)
        else:
            write(text, middle, die.top + 2.5, FONT * 0.8)


# legend below the die
others = sum(count for name, count in counts.items() if name not in colours)
entries = [(name, layers[name], counts[name]) for name in order] + [("other", layers[None], others)]
columns = 5
pitch = (die.width() + 2 * MARGIN) / columns
for index, (name, target, count) in enumerate(entries):
    x = die.left - MARGIN + 2 + (index % columns) * pitch
    y = die.bottom - MARGIN - 6 - (index // columns) * (FONT * 1.9)
    canvas.shapes(target).insert(pya.DBox(x, y - FONT / 2, x + FONT, y + FONT / 2))
    write(f"{name} ({count})", x + FONT * 2, y, FONT * 0.85, centre=False)


# drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
names = {picture.get_info(index).layer: picture.get_info(index).name for index in range(picture.layers())}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    frame, fill, pattern, width = styles[names[node.source_layer]]
    node.frame_color, node.fill_color, node.dither_pattern, node.width = frame, fill, pattern, width
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
rows = (len(entries) + columns - 1) // columns
box = pya.DBox(die.left - MARGIN, die.bottom - MARGIN - 8 - rows * FONT * 1.9, die.right + MARGIN, die.top + MARGIN)
view.save_image_with_options(png, WIDTH, round(WIDTH * box.height() / box.width()), 0, 3, 0, box, False)
