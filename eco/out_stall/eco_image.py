# Layout picture of the output-stall ECO
#
# klayout -zz -rd layout=DEF -rd report=eco_report.txt -rd image=PNG -r eco/out_stall/eco_image.py

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width = int(globals().get("width", 1000))

# read the ECO's new cells
added = set()
with open(report) as file:
    for line in file:
        words = line.split()
        if len(words) == 2 and words[0] == "added":
            # the database escapes brackets in names, which the DEF may not
            added.add(words[1].replace("\\", ""))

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

# draw the released cells grey and the new ones with a ring around each
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
cell_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
new_layer = picture.layer(3, 0)
ring_layer = picture.layer(4, 0)
frame_layer = picture.layer(5, 0)
scale = 1000.0
section = None
die = None
found = 0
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
            if name.startswith(("FILLER", "TAP", "PHY_EDGE")) or "(" not in words:
                continue
            at = words.index("(")
            x, y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
            w, h = sizes[master]
            box = pya.DBox(x, y, x + w, y + h)
            if master.startswith("fake"):
                top.shapes(macro_layer).insert(box)
            elif name.replace("\\", "") in added:
                top.shapes(new_layer).insert(box)
                centre = box.center()
                top.shapes(ring_layer).insert(pya.DPath([centre, centre], 2.4, 1.2, 1.2, True))
                found += 1
            else:
                top.shapes(cell_layer).insert(box)
top.shapes(frame_layer).insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                          pya.DPoint(die.right, die.bottom), die.p1], 0.4))
print(f"eco image: {found} of {len(added)} new cells marked")
if found != len(added):
    raise SystemExit("eco image: some new cells are missing from the layout")

# set the colours and fit the picture
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
styles = [("1/0", 0xc8c8c8, 0xc8c8c8, 0), ("2/0", 0x606060, 0xeeeeee, 2), ("4/0", 0xd01010, 0xd01010, 1),
          ("3/0", 0x101010, 0x101010, 1), ("5/0", 0x202020, 0x202020, 1)]
for source, frame, fill, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if source != "4/0" else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox().enlarged(1.5, 1.5)
view.zoom_box(box)
height = round(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"eco image: wrote {image}, {width} x {height} pixels")
