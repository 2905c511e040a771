#!/usr/bin/env python3
"""Layout picture"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawing order and colours, back to front
KINDS = [
    ("die", 0x202020, 0x808080, True),
    ("core", 0x000000, 0x606060, False),
    ("tap", 0x404040, 0x404040, True),
    ("fill", 0x282828, 0x282828, True),
    ("logic", 0x3070c0, 0x3070c0, True),
    ("buffer", 0xe0c000, 0xe0c000, True),
    ("register", 0x30b040, 0x30b040, True),
    ("macro", 0x903030, 0xff6060, True),
    ("block", 0x603090, 0xc080ff, True),
    ("strap_M5", 0xff9000, 0xff9000, True),
    ("strap_M6", 0xffd0a0, 0xffd0a0, True),
    ("strap_M7", 0xa0ffa0, 0xa0ffa0, True),
    ("strap_M8", 0xff80ff, 0xff80ff, True),
    ("strap_M9", 0x80ffff, 0x80ffff, True),
    ("wire_M2", 0x6080ff, 0x6080ff, True),
    ("wire_M3", 0x60ff80, 0x60ff80, True),
    ("wire_M4", 0xff6060, 0xff6060, True),
    ("wire_M5", 0xff9000, 0xff9000, True),
    ("wire_M6", 0x40e0ff, 0x40e0ff, True),
    ("wire_M7", 0xff40ff, 0xff40ff, True),
    ("pin", 0xffffff, 0xffffff, True),
    ("highlight", 0xff3030, 0xffffff, True),
]


def main():
    parser = argparse.ArgumentParser(description="Draw a layout dump into a PNG.")
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--without", default="", help="comma-separated kinds to leave out")
    parser.add_argument("--window", default="", help="x0,y0,x1,y1 in microns to draw, else the whole layout")
    args = parser.parse_args()
    without = {kind for kind in args.without.split(",") if kind}

    # Build one layer for each kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {}
    for number, (kind, _, _, _) in enumerate(KINDS):
        layers[kind] = layout.layer(number + 1, 0, kind)

    with open(args.dump) as dump:
        for line in dump:
            words = line.split()
            kind = words[0]
            if kind not in layers or kind in without:
                continue
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    # Colour the layers and draw
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, (kind, fill, frame, filled) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if filled else 1
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if args.window:
        x0, y0, x1, y1 = (float(word) for word in args.window.split(","))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"Layout picture: {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
