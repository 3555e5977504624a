import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties_file):
    names = {}
    for properties in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name")
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if name.endswith(".drawing"):
            name = name[: -len(".drawing")]
        names[(int(layer), int(datatype))] = name
    return names


def read_top(path, top):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise RuntimeError(f"{path} has no cell {top}")
    return layout, layout.cell(top)


def text_set(layout, top, layer):
    if not any(next(cell.shapes(layer).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
        return set()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    return {(text.string, text.x, text.y) for text in db.Texts(shapes).each()}


def main():
    default_properties = os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    )
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="ipoh_txf")
    parser.add_argument("--out")
    parser.add_argument("--layer-properties", default=default_properties)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layer_properties)
        old, old_top = read_top(arguments.old, arguments.top)
        new, new_top = read_top(arguments.new, arguments.top)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        sys.exit(f"mask_layers: cannot run: {error}")

    if old.dbu != new.dbu:
        sys.exit(f"mask_layers: cannot run: database units differ ({old.dbu} and {new.dbu})")

    # Tiled XOR
    # Every layer goes through one pass over the tiles. The tiles clip the XOR, so its polygon
    # count is per tile, while its area is exact.
    keys = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = old.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.frame = old_top.dbbox() + new_top.dbbox()
    layers = {}
    for index, key in enumerate(keys):
        info = db.LayerInfo(*key)
        layers[key] = (old.layer(info), new.layer(info), db.Region())
        processor.input(f"old{index}", old_top.begin_shapes_rec(layers[key][0]))
        processor.input(f"new{index}", new_top.begin_shapes_rec(layers[key][1]))
        processor.output(f"xor{index}", layers[key][2])
        processor.queue(f"_output(xor{index}, (old{index} ^ new{index}) & _tile, false)")
    processor.execute("mask_layers")

    # Report
    # Labels are not part of a region, so they are compared as flat sets of string and position.
    lines = [f"{'layer':<8} {'name':<20} {'xor_area_um2':>16} {'xor_polygons':>12} {'text_changes':>12}  result"]
    differing = []
    for (layer, datatype), (old_layer, new_layer, xor) in layers.items():
        polygons = xor.count()
        area = xor.area() * old.dbu * old.dbu
        text_changes = len(text_set(old, old_top, old_layer) ^ text_set(new, new_top, new_layer))
        name = names.get((layer, datatype), "-")
        result = "differs" if polygons or text_changes else "same"
        if result == "differs":
            differing.append(name if name != "-" else f"{layer}/{datatype}")
        lines.append(f"{f'{layer}/{datatype}':<8} {name:<20} {area:16.6f} {polygons:12} {text_changes:12}  {result}")

    summary = f"mask_layers: {len(differing)} of {len(keys)} layers differ"
    if differing:
        summary += ": " + " ".join(differing)
    report = "\n".join(lines + ["", summary]) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(report)
        print(summary)
    else:
        print(report, end="")


if __name__ == "__main__":
    main()
