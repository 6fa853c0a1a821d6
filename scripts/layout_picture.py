# ----------------------------------------------------------------------------
# layout_picture.py   PNG picture of a placed or routed DEF
# ----------------------------------------------------------------------------
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE
#                [-rd width=PIXELS] [-rd start=DEF] [-rd mark=REGEX]
#                [-rd congestion=REPORT]
#
# With start, the cells that the DEF holds and the start DEF does not (an
# ECO's cells) are marked in red, and with mark the cells whose names match.
# With congestion, the global router's congestion boxes are drawn in orange.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
platform_dir = f"{flow_home}/platforms/sky130hd"
sram_lef = f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

def_file = def_file_arg = globals().get("def")
png_file = globals().get("png")
width = int(globals().get("width", "1600"))
start_file = globals().get("start")
if not def_file or not png_file:
    sys.exit("layout_picture.py: give -rd def=FILE -rd png=FILE")

# LEF and DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform_dir}/lef/sky130_fd_sc_hd.tlef",
    f"{platform_dir}/lef/sky130_fd_sc_hd_merged.lef",
    sram_lef,
]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Cell outlines, macros and the top straps only, so the placement reads
layout = view.cellview(0).layout()
shown = {"OUTLINE", "met5", "met4"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    datatype = info.datatype if info is not None else -1
    keep = name == "OUTLINE" or (name in shown and datatype == 0)
    node.visible = keep
    if name == "OUTLINE":
        node.fill_color = 0x3060c0
        node.frame_color = 0x203080
        node.dither_pattern = 1
    elif keep:
        node.fill_color = 0xc0c0c0
        node.frame_color = 0xc0c0c0
        node.dither_pattern = 1
    view.set_layer_properties(iterator, node)
    iterator.next()

# Tap and fill cells hidden
for cell in layout.each_cell():
    if "tapvpwrvgnd" in cell.name or "__fill" in cell.name or "__decap" in cell.name:
        view.hide_cell(cell.cell_index(), 0)

# Cells new since the start, each drawn at least 6 um wide so that it shows
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
PHYSICAL = re.compile(r'__(fill|decap|tapvpwrvgnd)')


def components(path):
    placed = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not PHYSICAL.search(match.group(2)):
                    placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return placed


mark_pattern = re.compile(globals().get("mark", "")) if globals().get("mark") else None
if start_file or mark_pattern:
    start_names = set(components(start_file)) if start_file else set()
    marked = 0
    eco_layer = layout.layer(db.LayerInfo(1000, 0, "ECO"))
    top = layout.top_cell()
    for name, (master, x, y) in components(def_file).items():
        if start_file and name in start_names:
            continue
        if mark_pattern and not mark_pattern.search(name):
            continue
        cell = layout.cell(master)
        size = cell.dbbox() if cell is not None else db.DBox(0, 0, 1, 1)
        half = max(3.0, size.width() / 2, size.height() / 2)
        cx = x / 1000.0 + size.width() / 2
        cy = y / 1000.0 + size.height() / 2
        top.shapes(eco_layer).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
        marked += 1
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if node.layer_index() == eco_layer:
            node.visible = True
            node.fill_color = 0xe02020
            node.frame_color = 0xa00000
            node.dither_pattern = 0
            view.set_layer_properties(iterator, node)
        iterator.next()
    print(f"layout_picture.py: {marked} cells marked")

# Congestion boxes of the global router's report
congestion_file = globals().get("congestion", "")
if congestion_file:
    boxes = 0
    hot_layer = layout.layer(db.LayerInfo(1001, 0, "CONGESTION"))
    top = layout.top_cell()
    for match in re.finditer(r'bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)', open(congestion_file).read()):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(hot_layer).insert(db.DBox(cx - 12, cy - 12, cx + 12, cy + 12))
        boxes += 1
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if node.layer_index() == hot_layer:
            node.visible = True
            node.fill_color = 0xff8000
            node.frame_color = 0xc05000
            node.dither_pattern = 0
            view.set_layer_properties(iterator, node)
        iterator.next()
    print(f"layout_picture.py: {boxes} congestion boxes drawn")

bbox = layout.top_cell().dbbox()
view.zoom_box(bbox)
height = int(width * bbox.height() / bbox.width())
view.save_image(png_file, width, height)
print(f"layout_picture.py: wrote {png_file} ({width} x {height})")
