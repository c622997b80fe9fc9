# ============================================================================
# layout_image.py : small PNG of a placed database
# ============================================================================

"""Run as: PYTHON_EXE flow/layout_image.py JSON PNG"""

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

WIDTH = 900
PALETTE = [0x4878d0, 0xee854a, 0x6acc64, 0xd65f5f, 0x956cb4, 0x8c613c, 0xdc7ec0, 0x797979, 0xd5bb67, 0x82c6e2]


def main(json_path, png_path):
    shapes = json.load(open(json_path))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = []

    def draw(name, rects, fill, frame, pattern):
        index = layout.layer(len(layers) + 1, 0, name)
        for lx, ly, ux, uy in rects:
            top.shapes(index).insert(kdb.DBox(lx, ly, ux, uy))
        layers.append((index, fill, frame, pattern))

    draw("die", [shapes["die"]], 0xffffff, 0x000000, 1)
    groups = sorted(shapes["cells"])
    for number, group in enumerate(groups):
        colour = PALETTE[number % len(PALETTE)]
        draw(group, shapes["cells"][group], colour, colour, 0)
    draw("blockages", shapes["blockages"], 0xff0000, 0xff0000, 5)
    draw("macros", [m["box"] for m in shapes["macros"]], 0xd0d0d0, 0x000000, 0)
    draw("macro pins", [p for m in shapes["macros"] for p in m["pins"]], 0x000000, 0x000000, 0)
    draw("ports", shapes["pins"], 0xff00ff, 0xff00ff, 0)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, fill, frame, pattern in layers:
        props = klay.LayerPropertiesNode()
        props.source_layer_index = index
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    die = shapes["die"]
    height = int(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, WIDTH, height)
    print("legend: " + ", ".join(f"{g} #{PALETTE[n % len(PALETTE)]:06x}" for n, g in enumerate(groups)))


main(sys.argv[1], sys.argv[2])
