#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# The stock layer map sends DEF fill to layers that the kit does not have, so fill goes to the
# kit's own fill purpose (datatype 28) of each metal.
FILL_LAYERS = {
    "li1.FILL": "56/28",
    "met1.FILL": "36/28",
    "met2.FILL": "41/28",
    "met3.FILL": "34/28",
    "met4.FILL": "51/28",
    "met5.FILL": "59/28",
}

DEF_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "+", ";", "("}


def fail(message):
    sys.exit(f"stream: {message}")


def read_logged(layout, path, options=None):
    """Read a file into the layout and return the reader's warnings, which KLayout prints."""
    sys.stdout.flush()
    sys.stderr.flush()
    with tempfile.TemporaryFile(mode="w+") as log:
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])
        log.seek(0)
        text = log.read()
    print(text, end="")
    return [line for line in text.splitlines() if re.search(r"warning|error", line, re.I)]


# DEF CONTENT

def def_content(path):
    """Component masters, via references by name and fill count, counted from the DEF text."""
    masters = {}
    vias = {}
    fills = 0
    section = None
    words = []
    with open(path) as file:
        for line in file:
            start = re.match(r"^(COMPONENTS|SPECIALNETS|NETS|FILLS)\s+\d+\s*;", line)
            if start:
                section = start.group(1)
                continue
            if re.match(r"^END (COMPONENTS|SPECIALNETS|NETS|FILLS)\b", line):
                section = None
                continue
            if section == "COMPONENTS":
                component = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if component:
                    masters[component.group(1)] = masters.get(component.group(1), 0) + 1
            elif section == "FILLS":
                fills += len(re.findall(r"\bRECT\b|\bPOLYGON\b", line))
            elif section in ("NETS", "SPECIALNETS"):
                line_words = line.split()
                words.extend(line_words)
                if ";" in line_words:
                    count_vias(words, vias)
                    words = []
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    return masters, vias, fills


def count_vias(words, vias):
    """A via is the word that follows a point of a routing statement."""
    for i in range(1, len(words)):
        word = words[i]
        if words[i - 1] != ")" or word in DEF_KEYWORDS or re.fullmatch(r"[-0-9.*]+", word):
            continue
        copies = 1
        if i + 4 < len(words) and words[i + 1] == "DO" and words[i + 3] == "BY":
            copies = int(words[i + 2]) * int(words[i + 4])
        vias[word] = vias.get(word, 0) + copies


# OPTIONS

def reader_options(tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # Absolute LEF paths, because KLayout would take relative ones from the DEF's folder and
    # drop every via that they define without an error.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.map_file = ""
    layer_map = config.layer_map.to_string().splitlines()
    layer_map = [line for line in layer_map if line.split(":")[0].strip() not in FILL_LAYERS]
    layer_map += [f"{name} : {target}" for name, target in FILL_LAYERS.items()]
    config.layer_map = db.LayerMap.from_string("\n".join(layer_map))
    options.lefdef_config = config
    targets = set()
    for line in layer_map:
        target = re.search(r":\s*(\d+)/(\d+)\s*$", line)
        if target:
            targets.add((int(target.group(1)), int(target.group(2))))
    return options, targets


# CHECKS

def check_layers(layout, cells, targets, faults):
    """Every shape that the DEF gave must be on a layer of the kit's map."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() for cell in cells)
        if shapes and (info.layer, info.datatype) not in targets:
            faults.append(f"{shapes} shapes on {info.name or '?'} {info.layer}/{info.datatype}, which the layer map does not give")


def check_vias(layout, top, expected, faults, prefix):
    """Each via of the DEF must be placed in the GDS, and draw at least one cut."""
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(prefix):
            copies = inst.na * inst.nb if inst.is_regular_array() else 1
            found[name[len(prefix):]] = found.get(name[len(prefix):], 0) + copies
    cut_layers = [index for index in layout.layer_indexes()
                  if re.fullmatch(r"(mcon|via\d?)\.drawing", layout.get_info(index).name or "")]
    cuts = {}
    print(f"{'via':<40} {'DEF':>9} {'GDS':>9} {'cuts':>9}")
    for name in sorted(set(expected) | set(found)):
        cell = layout.cell(prefix + name)
        per_via = 0
        if cell is not None:
            for index in cut_layers:
                count = cell.shapes(index).size()
                per_via += count
                layer = layout.get_info(index).name
                cuts[layer] = cuts.get(layer, 0) + count * found.get(name, 0)
        print(f"{name:<40} {expected.get(name, 0):>9} {found.get(name, 0):>9} {per_via * found.get(name, 0):>9}")
        if expected.get(name, 0) != found.get(name, 0):
            faults.append(f"via {name}: {expected.get(name, 0)} in the DEF, {found.get(name, 0)} in the GDS")
        elif per_via == 0:
            faults.append(f"via {name} draws no cut")
    print(f"{'total':<40} {sum(expected.values()):>9} {sum(found.values()):>9} {sum(cuts.values()):>9}")
    for layer in sorted(cuts):
        print(f"cuts on {layer}: {cuts[layer]}")
    if sum(cuts.values()) == 0:
        faults.append("the GDS holds no via cut from the DEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    masters, vias, fills = def_content(args.def_file)
    if not masters:
        fail(f"{args.def_file} has no components")
    options, targets = reader_options(args.tech, args.lef)
    faults = []

    # DEF WITH LEF
    layout = db.Layout()
    for warning in read_logged(layout, args.def_file, options):
        faults.append(f"DEF reader: {warning}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no design {args.top}")

    # Placement blockages and regions are no mask data. KLayout warns when told not to make
    # them, so they are made on their own layers and deleted here.
    config = options.lefdef_config
    for index in layout.layer_indexes():
        if layout.get_info(index).name in (config.placement_blockage_layer, config.region_layer):
            layout.delete_layer(index)
    via_prefix = options.lefdef_config.via_cellname_prefix
    def_cells = [top.cell_index()]
    for cell in layout.each_cell():
        if cell.name.startswith(via_prefix) or cell.name.endswith("_DEF_FILL"):
            def_cells.append(cell.cell_index())
    check_layers(layout, def_cells, targets, faults)
    check_vias(layout, top, vias, faults, via_prefix)

    fill_cell = layout.cell(f"{args.top}_DEF_FILL")
    fill_shapes = 0
    if fill_cell is not None:
        fill_shapes = sum(fill_cell.shapes(index).size() for index in layout.layer_indexes())
    print(f"fill shapes: {fills} in the DEF, {fill_shapes} in the GDS")
    if fill_shapes != fills:
        faults.append(f"{fills} fill shapes in the DEF, {fill_shapes} in the GDS")

    placed = sum(1 for inst in top.each_inst() if inst.cell.name in masters)
    print(f"components: {sum(masters.values())} in the DEF, {placed} in the GDS")
    if placed != sum(masters.values()):
        faults.append(f"{sum(masters.values())} components in the DEF, {placed} in the GDS")

    # CELL LAYOUTS
    # The cells that the DEF made from LEF are emptied, and the GDS files then fill them by name.
    for cell in layout.each_cell():
        if cell.cell_index() not in def_cells:
            cell.clear()
    for path in args.gds:
        for warning in read_logged(layout, path):
            faults.append(f"GDS reader, {path}: {warning}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    missing = sorted(name for name in masters if merged.cell(name) is None or merged.cell(name).is_empty())
    for name in missing:
        faults.append(f"no layout for {name} ({masters[name]} instances)")
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name not in masters:
            faults.append(f"empty cell {cell.name}")
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            faults.append(f"orphan cell {cell.name}")
    print(f"masters: {len(masters)} in the DEF, {len(masters) - len(missing)} with layout")

    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        fail(f"{len(faults)} faults, {args.out} not written")

    # WRITE AND READ BACK
    partial = args.out + ".partial"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(partial, save)
    check = db.Layout()
    check.read(partial)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [args.top]:
        fail(f"{partial} has top cells {tops}")
    os.replace(partial, args.out)
    print(f"wrote {args.out}, {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()
