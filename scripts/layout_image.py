# Layout picture

import glob
import os
import re
from collections import Counter

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width = int(globals().get("width", 1000))

# groups and colours
lane_hues = [
    (0x17408c, 0x5f8ee0, 0xb7cbf0),
    (0x16703a, 0x52b072, 0xb9e3c5),
    (0xa83c10, 0xe88450, 0xf7cbb0),
    (0x8c1c3c, 0xd8607e, 0xf2bccb),
]
lane_units = ["loop", "llr", "logic"]
groups = {}
for lane, hues in enumerate(lane_hues):
    for unit, colour in zip(lane_units, hues):
        groups[f"lane{lane}_{unit}"] = colour
shared = [
    ("dist", 0x8a4fc4, "distributor"),
    ("profile", 0x1aa3a3, "profile logic"),
    ("regs", 0xd4a600, "register block"),
    ("cdc", 0xe0248a, "clock crossings"),
    ("pack", 0x6b4a2b, "output packer"),
    ("clock", 0x8c8c8c, "clock tree"),
    ("other", 0xd4d4d4, "unassigned"),
]
for group, colour, _ in shared:
    groups[group] = colour


def named_group(name):
    match = re.match(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.(\w+)", name)
    if match:
        lane, unit = match.groups()
        if unit == "u_loop" and ".loop_" in name:
            return f"lane{lane}_loop"
        if unit == "u_llr":
            return f"lane{lane}_llr"
        return f"lane{lane}_logic"
    for prefix, group in (("u_dist.", "dist"), ("u_profile.", "profile"), ("u_regs.", "regs"),
                          ("u_cdc.", "cdc"), ("u_pack.", "pack")):
        if name.startswith(prefix):
            return group
    return None


# read cell sizes from the kit's LEFs
sizes = {}
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256")]
for lef in lefs:
    master = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))

# read placement and connections from the DEF
print(f"layout image: reading {layout}")
cells = {}
nets = []
die = None
scale = 1000.0
section = None
connections = None
with open(layout) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(float(words[2]) / scale, float(words[3]) / scale,
                           float(words[6]) / scale, float(words[7]) / scale)
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if name.startswith(("FILLER", "TAP", "PHY_EDGE")) or "PLACED" not in words and "FIXED" not in words:
                continue
            at = words.index("(")
            cells[name] = (master, float(words[at + 1]) / scale, float(words[at + 2]) / scale, words[at + 4])
        elif section == "NETS":
            if words[0] == "-":
                connections = []
                nets.append(connections)
            if connections is not None:
                text = line.split(" + ")[0] if words[0] != "+" else ""
                connections += [pin[0] for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                                if pin[0] != "PIN"]
                if words[0] == "+" or " + " in line or line.rstrip().endswith(";"):
                    connections = None
print(f"layout image: {len(cells)} cells, {len(nets)} nets")

# label named cells by their hierarchy
label = {}
for name in cells:
    group = named_group(name)
    if group is None and name.startswith("clkbuf"):
        group = "clock"
    label[name] = group

# spread the labels to unnamed cells over short nets
# Synthesis flattens the design, so gates and repair buffers carry no hierarchy.
# Each one takes the most common unit among its labelled neighbours, with the
# loop registers counted as their lane, until no more cells can be reached.
neighbours = {name: [] for name in cells}
for connections in nets:
    members = [name for name in connections if name in cells]
    if 2 <= len(members) <= 24:
        for name in members:
            neighbours[name].extend(member for member in members if member != name)
for step in range(40):
    changes = {}
    for name, group in label.items():
        if group is not None:
            continue
        votes = Counter()
        for member in neighbours[name]:
            vote = label[member]
            if vote is not None and vote != "clock":
                votes[vote.replace("_loop", "_logic")] += 1
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    if not changes:
        break
    label.update(changes)
    print(f"layout image: round {step}, {len(changes)} cells labelled")

# draw one layer per group
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {group: picture.layer(number, 0) for number, group in enumerate(groups)}
macro_layer = picture.layer(100, 0)
text_layer = picture.layer(101, 0)
frame_layer = picture.layer(102, 0)
macros = []
spans = {}
for name, (master, x, y, orient) in cells.items():
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.DBox(x, y, x + w, y + h)
    group = label[name] or "other"
    if master.startswith("fake"):
        macros.append((name, box))
        top.shapes(macro_layer).insert(box)
        continue
    top.shapes(layers[group]).insert(box)
    if group.endswith("_loop"):
        spans[group] = spans.get(group, box) + box
top.shapes(frame_layer).insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                          pya.DPoint(die.right, die.bottom), die.p1], 0.4))

# write text as polygons, so its size follows the layout
font = pya.TextGenerator.default_generator()


def write(text, x, y, height, vertical=False, left=False):
    region = pya.Region()
    for line, words in enumerate(text.split("\n")):
        part = font.text(words, picture.dbu, height / 0.8)
        region += part.moved(-part.bbox().center().x, -round(line * 1.4 * height / picture.dbu))
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    bounds = region.bbox()
    anchor = pya.Point(bounds.left, bounds.center().y) if left else bounds.center()
    top.shapes(text_layer).insert(region.moved(pya.Point(round(x / picture.dbu), round(y / picture.dbu)) - anchor))


# name the macros, and each lane above its loop columns
for name, box in macros:
    lane = re.search(r"g_lane\\?\[(\d+)", name)
    if "survivor_memory" in name:
        write(f"survivor memory\nlane {lane.group(1)}", box.center().x, box.center().y, 2.6, True)
    elif "window_buffer" in name:
        write(f"window buffer\nlane {lane.group(1)}", box.center().x, box.center().y, 2.6, True)
    else:
        write("profile table", box.center().x, box.center().y, 3.6)
lanes = sorted(int(group[4:-5]) for group in spans)
for lane in lanes:
    write(f"lane {lane}", spans[f"lane{lane}_loop"].center().x, die.top + 3.0, 3.2)

# draw the lane legend as a table of unit by lane
text_height = 2.8
pitch = 5.0
swatch = pya.DBox(0, 0, 7.0, 3.4)
x = die.left
y = die.bottom - 4.0 - pitch / 2
for lane in lanes:
    write(f"lane {lane}", x + 34.0 + lane * 17.0 + swatch.width() / 2, y, text_height)
for row, caption in enumerate(["loop registers", "list and LLR", "other logic"]):
    y -= pitch
    write(caption, x, y, text_height, left=True)
    for lane in lanes:
        spot = swatch.moved(x + 34.0 + lane * 17.0, y - swatch.height() / 2)
        top.shapes(layers[f"lane{lane}_{lane_units[row]}"]).insert(spot)

# list the shared units beside it
used = Counter(label[name] or "other" for name in cells)
entries = [(group, caption) for group, _, caption in shared if used[group]] + [("macro", "SRAM macro")]
rows = 4
for index, (group, caption) in enumerate(entries):
    x = die.left + 34.0 + len(lanes) * 17.0 + 4.0 + index // rows * 46.0
    y = die.bottom - 4.0 - pitch / 2 - index % rows * pitch
    spot = swatch.moved(x, y - swatch.height() / 2)
    top.shapes(macro_layer if group == "macro" else layers[group]).insert(spot)
    write(caption, x + swatch.width() + 1.5, y, text_height, left=True)

# set the colours and fit the picture
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
styles = [(f"{number}/0", colour, colour, 0) for number, colour in enumerate(groups.values())]
styles += [("100/0", 0x202020, 0xeeeeee, 2), ("102/0", 0x202020, 0x202020, 1), ("101/0", 0x101010, 0x101010, 1)]
for source, frame, fill, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = top.dbbox().enlarged(1.5, 1.5)
view.zoom_box(box)
height = round(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"layout image: wrote {image}, {width} x {height} pixels")
