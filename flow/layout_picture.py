import argparse
import os
import sys
import time

import numpy
import klayout.db as db
import klayout.lay as lay

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
BOUNDARY = db.LayerInfo(189, 4)
SIGNAL_METALS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
POWER_WIDTH_UM = 0.5  # Metal5 straps and via pads are 0.62 um and wider, signal wires 0.2 um

# Picture classes, bottom first: kit layer giving the colour, layers drawn, opacity.
# Standard cells are drawn from Metal1 and the SRAMs from the kit's SRAM marker,
# which covers their bit cells but not their decoders and drivers.
CLASSES = [
    ("Metal1.drawing", ["8/0"], 0.85),
    ("SRAM.drawing", ["25/0"], 0.85),
    ("Metal2.drawing", ["signal_Metal2"], 0.20),
    ("Metal3.drawing", ["signal_Metal3"], 0.20),
    ("Metal4.drawing", ["signal_Metal4"], 0.20),
    ("Metal5.drawing", ["signal_Metal5"], 0.20),
    ("Metal5.drawing", ["power_Metal5"], 0.30),
    ("TopMetal1.drawing", ["126/0"], 0.30),
    ("TopMetal2.drawing", ["134/0"], 0.25),
]


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"FAIL {path} has {len(layout.top_cells())} top cells, expected one")
    return layout


def boundary(layout, cell):
    index = layout.find_layer(BOUNDARY)
    if index is None or cell.shapes(index).is_empty():
        return None
    return db.Region(cell.shapes(index)).bbox().to_dtype(layout.dbu)


def merge(top, part_path):
    part = read(part_path)
    source = part.top_cell()
    target = top.cell(source.name)
    if target is None or target.is_top():
        sys.exit(f"FAIL {top.top_cell().name} holds no instance of {source.name}")

    # Check what the top holds before it is replaced
    instances = target.child_instances()
    shapes = sum(target.shapes(index).size() for index in top.layer_indexes())
    if instances:
        held = f"a full layout ({instances} instances, {shapes} shapes)"
    elif shapes:
        held = f"an abstract ({shapes} shapes, no instances)"
    else:
        held = "an empty cell"
    outline = boundary(top, target)
    if outline is not None and outline != boundary(part, source):
        sys.exit(f"FAIL {source.name} in {top.top_cell().name} has the outline {outline}, "
                 f"{part_path} has {boundary(part, source)}")
    placed = len(list(target.each_parent_inst()))
    print(f"{source.name} in {top.top_cell().name}: {held}, {placed} instances placed, replaced by {part_path}")

    # Replace the content
    # Sub cells come in under new names where the top has the same name, so a
    # cell of the top's own is never overwritten by the partition's.
    target.prune_subcells()
    target.clear()
    target.copy_tree(source)
    return target


def split_routing(layout, cells):
    # Routing lies in the level cells themselves, the cells' own metal one level down
    for name, (layer, datatype) in SIGNAL_METALS.items():
        original = layout.layer(layer, datatype)
        signal = layout.layer(db.LayerInfo(f"signal_{name}"))
        power = layout.layer(db.LayerInfo(f"power_{name}"))
        for cell in cells:
            for shape in cell.shapes(original).each():
                box = shape.bbox()
                wide = min(box.width(), box.height()) * layout.dbu >= POWER_WIDTH_UM
                cell.shapes(power if wide else signal).insert(shape)
            cell.shapes(original).clear()


def kit_colours(view, path):
    view.load_layer_props(path)
    colours = {}
    layer = view.begin_layers()
    while not layer.at_end():
        colours[layer.current().name] = layer.current().eff_fill_color()
        layer.next()
    return colours


def coverage(view, sources, width, height, box):
    # Drawn white on black, so the oversampled grey level is the covered fraction
    view.clear_layers()
    for source in sources:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = 0xffffff
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, 1, 3, 0, box).to_bytes()
    argb = numpy.frombuffer(pixels, dtype=numpy.uint8, offset=8).reshape(height, width, 4)
    return argb[:, :, 0] / 255.0


def main():
    parser = argparse.ArgumentParser(description="Draws a GDS to a PNG, with a partition's GDS merged into its instances.")
    parser.add_argument("gds", help="the layout drawn")
    parser.add_argument("part", nargs="?", help="a partition's GDS, merged into the cell of its name")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layer-properties", help="a .lyp file, by default the kit's")
    args = parser.parse_args()
    start = time.time()

    properties = args.layer_properties or os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS)
    if not os.path.isfile(properties):
        sys.exit(f"FAIL no layer properties at {properties}")

    layout = read(args.gds)
    top = layout.top_cell()
    levels = [top]
    if args.part:
        levels.append(merge(layout, args.part))
    split_routing(layout, levels)

    # View
    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    colours = kit_colours(view, properties)

    # Classes blended over black
    box = top.dbbox()
    width = args.width
    height = round(width * box.height() / box.width())
    picture = numpy.zeros((height, width, 3))
    for kit_layer, sources, opacity in CLASSES:
        if kit_layer not in colours:
            sys.exit(f"FAIL {properties} has no layer {kit_layer}")
        colour = colours[kit_layer]
        rgb = numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255], dtype=float)
        alpha = opacity * coverage(view, sources, width, height, box)[:, :, None]
        picture = picture * (1 - alpha) + rgb * alpha

    # PNG
    # Each channel is cut to 16 levels to keep the file small.
    channels = (numpy.clip(picture, 0, 255).astype(numpy.uint32) >> 4) << 4
    argb = (0xff << 24) | (channels[:, :, 0] << 16) | (channels[:, :, 1] << 8) | channels[:, :, 2]
    header = numpy.array([width, height], dtype="<u4").tobytes()
    image = lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes())
    image.transparent = False
    image.write_png(args.png)
    print(f"{args.png}: {width} x {height} px, {os.path.getsize(args.png) // 1024} kB, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
