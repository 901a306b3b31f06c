import argparse
import re
import sys

import klayout.db as kdb


def layout_of(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer_diff: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    args = parser.parse_args()
    names = {}
    if args.lyp:
        with open(args.lyp) as stream:
            for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(.*?)</name>", stream.read()):
                names[f"{layer}:{datatype}"] = name

    base, base_top = layout_of(args.base)
    changed, changed_top = layout_of(args.changed)
    if base.dbu != changed.dbu:
        sys.exit("layer_diff: the two layouts have different database units")
    store = kdb.DeepShapeStore()
    layers = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True

    # XOR OF EACH LAYER
    # A layer differs when the XOR of its shapes, flattened through the hierarchy, is not empty.
    differing = 0
    print("layer\tname\tbase_shapes\tchanged_shapes\txor_area_um2")
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        if not difference.is_empty():
            differing += 1
        print(f"{layer}:{datatype}\t{names.get(f'{layer}:{datatype}', '')}\t{regions[0].count()}\t{regions[1].count()}\t{area:.4f}")
    print(f"layer_diff: {differing} of {len(layers)} layers differ")


if __name__ == "__main__":
    main()
