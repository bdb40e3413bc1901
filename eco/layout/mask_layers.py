#!/usr/bin/env python3
"""Lists, for each GDS layer of two layouts of the block, whether its drawn shapes differ: the masks that a
revision changes. Shapes are flattened and compared as merged regions (XOR), so a change of hierarchy alone is no
difference. Layer names come from the kit's KLayout layer properties."""
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if not os.path.exists(path):
        sys.exit(f"mask_layers: no layer properties file {path}")
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            label = name.group(1).split()[0] if name.group(1).strip() else ""
            names.setdefault((int(source.group(1)), int(source.group(2))), label)
    return names


def read(path):
    if not os.path.exists(path):
        sys.exit(f"mask_layers: no layout {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--allowed", default="", help="names of the layers that may change (regular expression); "
                        "another layer that changes fails the check")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    base, base_top = read(arguments.base)
    revision, revision_top = read(arguments.revision)
    keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()} |
                  {(info.layer, info.datatype) for info in revision.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed = 0
    forbidden = []
    print(f"{'layer':>8}  {'name':<14} {'base shapes':>12} {'revision':>12} {'xor area um2':>14}  mask")
    for layer, datatype in keys:
        regions = []
        counts = []
        for layout, top in ((base, base_top), (revision, revision_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            counts.append(region.count())
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        same = difference.is_empty()
        changed += 0 if same else 1
        name = names.get((layer, datatype), "")
        if not same and arguments.allowed and not re.fullmatch(arguments.allowed, name):
            forbidden.append(f"{layer}/{datatype} {name}")
        print(f"{layer:>4}/{datatype:<3}  {name:<14} {counts[0]:>12} {counts[1]:>12} {area:>14.3f}  "
              f"{'same' if same else 'CHANGED'}")
    print(f"mask_layers: {changed} of {len(keys)} layers differ")
    if arguments.allowed:
        if forbidden:
            print(f"mask_layers: FAIL, layers outside {arguments.allowed} differ: {', '.join(forbidden)}")
            sys.exit(1)
        print(f"mask_layers: PASS, only layers matching {arguments.allowed} differ")


if __name__ == "__main__":
    main()
