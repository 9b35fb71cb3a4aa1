"""Draws a merged layout to a PNG, with every layer (routed) or with cells and macros alone (placed)."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    import pya as db
    import pya as lay

SIZE_LIMIT = 1_000_000


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged layout")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--style", choices=("routed", "placed"), default="routed")
    parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
    parser.add_argument("--top-metal", type=int, default=90,
                        help="GDS layer of the highest metal drawn in the routed style, with its vias "
                             "below; a dense supply mesh above it would hide the rest")
    parser.add_argument("--colors", type=int, default=64,
                        help="palette size of the written PNG, to keep it small")
    return parser.parse_args()


def layer(source, fill, frame=None, dither=0, levels=(0, 99)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.lower_hier_level, properties.upper_hier_level = levels
    return properties


# placed style
# Standard cells are drawn by their boundary layer. Macros, the leaf cells
# that have an outline but no cell boundary, get a hatched copy of their
# outline on a layer of the picture's own, and blocks only their frame.
MACRO_LAYER = db.LayerInfo(1000, 0)


def mark_macros(layout):
    outline = layout.find_layer(235, 0)
    boundary = layout.find_layer(100, 0)
    marker = layout.insert_layer(MACRO_LAYER)
    if outline is None:
        return
    for cell in layout.each_cell():
        if cell.child_cells() or cell.shapes(outline).is_empty():
            continue
        if boundary is None or cell.shapes(boundary).is_empty():
            cell.shapes(marker).insert(cell.shapes(outline))


def placed_layers(view):
    mark_macros(view.cellview(0).layout())
    view.clear_layers()
    view.insert_layer(view.end_layers(), layer("100/0@1", 0x7d8ea3, 0x7d8ea3))
    view.insert_layer(view.end_layers(), layer("1000/0@1", 0x2d6fb8, 0x1d4f88, dither=5))
    view.insert_layer(view.end_layers(), layer("235/0@1", 0x000000, 0x1d4f88, dither=1, levels=(1, 1)))
    view.insert_layer(view.end_layers(), layer("235/0@1", 0x000000, 0x000000, dither=1, levels=(0, 0)))


# routed style
# Every layer is drawn, from the devices up to M9, each above the one below
# it. Metals above M1 are stippled so that the layers under them show. The
# outlines of the die and the macros are drawn as frames, and the cells'
# boundaries, which would grey the whole core, not at all.
DEVICE_COLOR = 0x5a5a5a
METAL_COLORS = {
    19: 0x8c8c8c, 20: 0x3b7dd8, 30: 0x2fb35a, 40: 0xd8453b, 50: 0xe0b020,
    60: 0xb04ad8, 70: 0x2ec4c4, 80: 0xf08c2e, 90: 0xf0f0f0,
}
VIA_LAYERS = {18: 19, 21: 20, 25: 30, 35: 40, 45: 50, 55: 60, 65: 70, 75: 80, 85: 90, 95: 90}
OUTLINE_LAYERS = {235}
CELL_BOUNDARIES = {100}


def stack_rank(info):
    if info.layer in METAL_COLORS:
        return 10 * sorted(METAL_COLORS).index(info.layer) + 10
    if info.layer in VIA_LAYERS:
        return 10 * sorted(METAL_COLORS).index(VIA_LAYERS[info.layer]) + 15
    if info.layer in OUTLINE_LAYERS:
        return 1000
    return 0


def routed_layers(view, top_metal):
    if top_metal not in METAL_COLORS:
        raise ValueError(f"no metal on GDS layer {top_metal}")
    layout = view.cellview(0).layout()
    infos = {(info.layer, info.datatype): info for info in
             (layout.get_info(index) for index in layout.layer_indexes())}
    view.clear_layers()
    for info in sorted(infos.values(), key=lambda info: (stack_rank(info), info.layer, info.datatype)):
        source = f"{info.layer}/{info.datatype}@1"
        if info.datatype != 0 or info.layer in CELL_BOUNDARIES:
            continue
        if info.layer in METAL_COLORS and info.layer > top_metal:
            continue
        if info.layer in VIA_LAYERS and VIA_LAYERS[info.layer] > top_metal:
            continue
        if info.layer in OUTLINE_LAYERS:
            view.insert_layer(view.end_layers(), layer(source, 0x000000, 0xc8c8c8, dither=1))
        elif info.layer in METAL_COLORS:
            color = METAL_COLORS[info.layer]
            view.insert_layer(view.end_layers(), layer(source, color, color, dither=0 if info.layer == 19 else 2))
        elif info.layer in VIA_LAYERS:
            color = METAL_COLORS[VIA_LAYERS[info.layer]]
            view.insert_layer(view.end_layers(), layer(source, color, color))
        else:
            view.insert_layer(view.end_layers(), layer(source, DEVICE_COLOR, DEVICE_COLOR))


# The renderer gives a full-colour image, which for a dense layout runs to
# several megabytes; a palette keeps it small enough for the documents.
def shrink(picture, out, colors):
    tool = shutil.which(os.environ.get("MAGICK", "magick"))
    if tool is None:
        shutil.copyfile(picture, out)
        return
    subprocess.run([tool, str(picture), "-colors", str(colors), f"PNG8:{out}"], check=True)


def main():
    arguments = parse_arguments()
    if not Path(arguments.gds).is_file():
        print(f"layout_picture: error: no layout {arguments.gds}", file=sys.stderr)
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff" if arguments.style == "placed" else "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(str(arguments.gds), True)
    if arguments.style == "placed":
        placed_layers(view)
    else:
        routed_layers(view, arguments.top_metal)
    view.max_hier()

    layout = view.cellview(0).layout()
    box = view.cellview(0).cell.dbbox()
    margin = 0.01 * max(box.width(), box.height())
    box = box.enlarged(margin, margin)
    width = arguments.width
    height = max(1, round(width * box.height() / box.width()))

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        picture = Path(folder) / "full.png"
        view.save_image_with_options(str(picture), width, height, 0, 4, 0, box, False)
        shrink(picture, out, arguments.colors)
    size = out.stat().st_size
    print(f"layout_picture: {out}, {width} x {height} px, {size / 1e3:.0f} kB, "
          f"{layout.top_cell().name} {box.width():.1f} x {box.height():.1f} um")
    if size >= SIZE_LIMIT:
        print(f"layout_picture: error: {out} is {size} bytes, over the {SIZE_LIMIT} allowed",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
