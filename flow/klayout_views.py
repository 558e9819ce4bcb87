# ----------------------------------------------------------------------
# klayout_views.py    GDS stream-out and layout picture by KLayout
# ----------------------------------------------------------------------
"""Usage: klayout_views.py gds DEF GDS | picture DEF PNG [WIDTH]"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = os.environ.get("BLOCK", "gorse_pac")


def lef_files():
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    for flavor in ("L", "R", "SL"):
        lefs.append(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for macro in ("fakeram7_256x34", "fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"):
        lefs.append(os.path.join(PLATFORM, "lef", f"{macro}.lef"))
    return lefs


# The kit's .lyt names its LEF files relative to the DEF's folder, so a
# DEF read from build/ loses its vias. Absolute paths are set here.
def load_options():
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files()
    options.lefdef_config.macro_resolution_mode = 1
    # The DEF is read at the kit's own database unit, since reading the
    # cells' GDS into a layout of another unit rescales the whole layout
    options.lefdef_config.dbu = technology.dbu
    return options


def write_gds(def_path, gds_path):
    layout = db.Layout()
    layout.read(def_path, load_options())
    top = layout.cell(TOP)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(layout.cell(TOP))

    # The fakeram macros have no layout in the kit
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not cell.name.startswith(("fakeram", "VIA_", TOP))]
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:10])}")
    merged.write(gds_path)


# Signal wiring on M3 to M5 with the macros outlined on top. The rails,
# the straps and, once the rows are filled, the cell outlines would cover
# everything else.
WIRE_COLORS = {30: 0xff9db8dc, 40: 0xffeec08f, 50: 0xff97cfa6}
MACRO_LAYER = (1000, 0)


def write_picture(def_path, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(def_path, load_options(), True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    outline = layout.layer(*MACRO_LAYER)
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            top.shapes(outline).insert(instance.bbox())

    view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        if props.source_layer in WIRE_COLORS and props.source_datatype == 0:
            props.fill_color = WIRE_COLORS[props.source_layer]
            props.frame_color = WIRE_COLORS[props.source_layer]
            props.dither_pattern = 0
        else:
            props.visible = False
        view.set_layer_properties(layers, props)
        layers.next()

    macros = lay.LayerPropertiesNode()
    macros.source = f"{MACRO_LAYER[0]}/{MACRO_LAYER[1]}@1"
    macros.frame_color = 0xff202020
    macros.fill_color = 0xff606060
    macros.dither_pattern = 1
    macros.width = 2
    view.insert_layer(view.end_layers(), macros)

    view.max_hier()
    box = top.dbbox()
    height = max(100, int(width * box.height() / box.width()))
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box.enlarged(2, 2), False)


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "gds":
        write_gds(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "picture":
        write_picture(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 800)
    else:
        sys.exit(__doc__)
