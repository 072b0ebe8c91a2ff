# Layout picture

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width = int(globals().get("width", 900))

# read the layout with the kit's layer map, and its LEFs for a DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.dbu = 0.001
options.lefdef_config.macro_resolution_mode = 1
print(f"layout image: reading {layout}")
view = pya.LayoutView()
view.load_layout(layout, options, False)
view.max_hier_levels = 8

# show cell outlines and the signal metals above the cell pins
# Metals are drawn transparent and stippled, so the placement stays visible
# under the routing.
shown = [
    ("235/0", 0x909090, 0xd8d8d8, 0),
    ("40/0", 0xe0a000, 0xe0a000, 2),
    ("50/0", 0xe04040, 0xe04040, 2),
    ("60/0", 0x8040e0, 0x8040e0, 2),
    ("70/0", 0x30a0b0, 0x30a0b0, 2),
]
for source, frame, fill, pattern in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.transparent = pattern != 0
    view.insert_layer(view.end_layers(), properties)

# fit the die and write the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
box = view.cellview(0).cell.bbox().to_dtype(view.cellview(0).layout().dbu)
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"layout image: wrote {image}, {width} x {height} pixels")
