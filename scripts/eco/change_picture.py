"""Picture of a metal-only change: the wires it adds and drops, over those it keeps."""

import argparse
import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402
import metal_eco  # noqa: E402

# Layer, fill colour and frame colour of each kind of shape
STYLE = {
    "kept": (1, 0xd0d0d0, 0xb0b0b0),
    "spare": (2, 0xffe680, 0xc09000),
    "dropped": (3, 0x4060ff, 0x2040c0),
    "added": (4, 0xe02020, 0xa00000),
}
SHOWN = ("M2", "M3", "M4")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--final", required=True, help="routed DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' outlines")
    parser.add_argument("--spares", required=True, help="the spare instances that the change uses")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = def_wiring.Def(arguments.start)
    final = def_wiring.Def(arguments.final)
    cells = def_wiring.read_pin_boxes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}
    x1, y1, x2, y2 = (round(value * 1000) for value in arguments.window)
    window = db.Box(x1, y1, x2, y2)

    def draw(kind, elements):
        for element in elements:
            for layer, a, b, c, d in metal_eco.element_rects(element):
                box = db.Box(a, b, c, d)
                if layer in SHOWN and box.overlaps(window):
                    top.shapes(layers[kind]).insert(box)

    for name, net in final.nets.items():
        old = collections.Counter(element.key() for element in start.nets[name].elements) \
            if name in start.nets else collections.Counter()
        new = collections.Counter(element.key() for element in net.elements)
        draw("kept", [element for element in net.elements if old[element.key()]])
        draw("added", [element for element in net.elements if not old[element.key()]])
        if name in start.nets:
            draw("dropped", [element for element in start.nets[name].elements if not new[element.key()]])
    with open(arguments.spares) as source:
        for name in source.read().split():
            master, x, y, _ = final.components[name]
            width, height = cells[master]["size"]
            top.shapes(layers["spare"]).insert(db.Box(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(db.DBox(arguments.window[0], arguments.window[1], arguments.window[2], arguments.window[3]))
    width = 1600
    height = round(width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.out, width, height)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
