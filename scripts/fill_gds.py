# Density fill of the chip top's GDS in the kit's filler purposes
#
# klayout -zz -r scripts/fill_gds.py -rd in_gds=IN -rd out_gds=OUT -rd top=tuberose [-rd threads=4]
# $PYTHON_EXE scripts/fill_gds.py in_gds=IN out_gds=OUT top=tuberose [threads=4]

import fnmatch
import sys
import time

import pya

if "in_gds" not in globals():
    globals().update(argument.split("=", 1) for argument in sys.argv[1:])
top = globals().get("top", "tuberose")
threads = int(globals().get("threads", 4))

# Tiles by layer
# Sizes, pitches and spacings are in um. Each layer is filled with its large tiles first and then with its small
# ones in what is left. Activ tiles stay off every cell outline, and metal tiles off the SRAMs and bond pads, and
# off the copies of channel_group where blocks is False. GatPoly gets no fill: its global density passes without.
FILL = [
    dict(name="Activ", layer=1, tiles=[(4.6, 5.6)], spacing=1.5, blocks=False),
    dict(name="Metal1", layer=8, tiles=[(2.6, 3.6), (1.2, 1.8)], spacing=0.5, blocks=True),
    dict(name="Metal2", layer=10, tiles=[(2.6, 3.6), (1.2, 1.8)], spacing=0.5, blocks=True),
    dict(name="Metal3", layer=30, tiles=[(2.2, 3.6), (1.2, 1.8)], spacing=0.5, blocks=True),
    dict(name="Metal4", layer=50, tiles=[(2.2, 3.6), (1.2, 1.8)], spacing=0.5, blocks=True),
    dict(name="Metal5", layer=67, tiles=[(2.4, 3.6), (1.2, 1.8)], spacing=0.5, blocks=True),
    dict(name="TopMetal1", layer=126, tiles=[(7.0, 10.0)], spacing=3.0, blocks=False),
    dict(name="TopMetal2", layer=134, tiles=[(7.0, 10.0)], spacing=3.0, blocks=False),
]
FRONT_END = (1, 5)
TOP_METALS = (126, 134)
FILLER = 22
KEEP_PURPOSES = [0, 2, 23]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
DIE_MARGIN = 5.0
TILE = 400.0

BLOCKS = ["channel_group"]
MACROS = ["RM_IHPSG13_*", "bondpad_*"]
PAD_RING = ["sg13g2_IOPad*", "sg13g2_Filler[0-9]*", "sg13g2_Corner"]

start = time.time()
layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"fill: no cell {top} in {in_gds}")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def log(message):
    print(f"fill: {time.time() - start:5.0f} s  {message}", flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Cell outlines
die = pya.Region(top_cell.bbox().enlarged(-units(DIE_MARGIN), -units(DIE_MARGIN)))
outlines = {"cells": pya.Region(), "blocks": pya.Region(), "macros": pya.Region(), "pads": pya.Region()}
cells = {"blocks": set(), "macros": set(), "pads": set()}
for instance in top_cell.each_inst():
    outlines["cells"].insert(instance.bbox())
    for kind, patterns in (("blocks", BLOCKS), ("macros", MACROS), ("pads", PAD_RING)):
        if matches(instance.cell.name, patterns):
            outlines[kind].insert(instance.bbox())
            cells[kind].add(instance.cell_index)

# SRAMs inside the copies
# Their shapes are left out of the spacing like those of the top's own SRAMs, so their outlines must be kept out
# at every depth. Without this, metal fill went over the copies' SRAMs.
nested = pya.RecursiveInstanceIterator(layout, top_cell)
nested.min_depth = 1
nested.max_depth = 1
while not nested.at_end():
    if matches(nested.inst_cell().name, MACROS):
        outlines["macros"].insert(nested.inst_cell().bbox().transformed(nested.trans() * nested.inst_trans()))
        cells["macros"].add(nested.inst_cell().cell_index())
    nested.next()
for region in outlines.values():
    region.merge()
log(f"{len(cells['blocks'])} block, {len(cells['macros'])} macro and {len(cells['pads'])} pad ring cells")


def open_area(entry):
    """Region open to one layer's fill, worked out in tiles."""
    number = entry["layer"]
    spacing = units(entry["spacing"])
    if number in FRONT_END:
        kept_out = outlines["cells"]
        skipped = None
    else:
        kinds = ["macros"] + ([] if entry["blocks"] else ["blocks"]) + (["pads"] if number in TOP_METALS else [])
        kept_out = pya.Region()
        skipped = set()
        for kind in kinds:
            kept_out += outlines[kind]
            skipped |= cells[kind]

    processor = pya.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.tile_border(entry["spacing"] + 5.0, entry["spacing"] + 5.0)
    processor.threads = threads
    processor.dbu = dbu
    processor.frame = top_cell.dbbox()
    processor.input("die", die)
    kept = {"near": [], "far": []}
    if not kept_out.is_empty():
        processor.input("outlines", kept_out)
        kept["near"].append("outlines")
    layers = [(number, purpose, "near") for purpose in KEEP_PURPOSES]
    if number not in FRONT_END:
        layers += [(*NO_METAL_FILL, "near"), (*TRANS, "far")]
    for layer, purpose, distance in layers:
        index = layout.find_layer(layer, purpose)
        if index is None or layout.begin_shapes(top_cell, index).at_end():
            continue
        iterator = top_cell.begin_shapes_rec(index)
        # Device shapes lie inside cell outlines, which are kept out whole, so only the top's own count.
        if skipped is None:
            iterator.max_depth = 0
        else:
            iterator.unselect_cells(list(skipped))
        name = f"layer{layer}_{purpose}"
        processor.input(name, iterator)
        kept[distance].append(name)
    blocked = [f"({' + '.join(names)}).sized({kind}_spacing)" for kind, names in kept.items() if names]
    area = pya.Region()
    processor.output("area", area)
    processor.var("near_spacing", spacing)
    processor.var("far_spacing", units(4.9 if number in TOP_METALS else 1.0))
    processor.queue(f"_output(area, {' - '.join(['(die & _tile)'] + blocked)})")
    processor.execute(f"{entry['name']} fill area")
    area.merge()
    return area


def fill_cell(entry, size, pitch):
    cell = layout.create_cell(f"FILL_{entry['name']}_{len(fill_cells)}")
    edge = units((pitch - size) / 2)
    shape = pya.Box(edge, edge, edge + units(size), edge + units(size))
    cell.shapes(layout.layer(entry["layer"], FILLER)).insert(shape)
    fill_cells.append(cell)
    return cell, pya.Box(0, 0, units(pitch), units(pitch))


def pieces(area):
    step = units(TILE)
    bounds = area.bbox()
    for left in range(bounds.left, bounds.right, step):
        for bottom in range(bounds.bottom, bounds.top, step):
            piece = area & pya.Region(pya.Box(left, bottom, left + step, bottom + step))
            if not piece.is_empty():
                yield piece


# Fill by layer
# Tiles go into a scratch cell as arrays and then into the top cell as plain shapes.
scratch = layout.create_cell("FILL_SCRATCH")
fill_cells = []
for entry in FILL:
    area = open_area(entry)
    log(f"{entry['name']}: {area.area() * dbu * dbu * 1e-6:.3f} mm2 open")
    patterns = [fill_cell(entry, size, pitch) for size, pitch in entry["tiles"]]
    # fill_region is slow on polygons with thousands of holes, so the area is filled in pieces on a common grid.
    for piece in pieces(area):
        for number, (cell, footprint) in enumerate(patterns):
            remaining = pya.Region() if number + 1 < len(patterns) else None
            scratch.fill_region(piece, cell.cell_index(), footprint, pya.Point(0, 0), remaining, pya.Vector(), None,
                                pya.Box())
            piece = remaining

scratch.flatten(True)
die_area = top_cell.bbox().area()
for entry in FILL:
    index = layout.layer(entry["layer"], FILLER)
    shapes = scratch.shapes(index)
    top_cell.shapes(index).insert(shapes)
    added = pya.Region(shapes).area() / die_area
    log(f"{entry['name']}: {shapes.size()} tiles, {100 * added:.2f}% of the die")
scratch.delete()
for cell in fill_cells:
    if not cell._destroyed():
        cell.delete()

layout.write(out_gds)
log(f"written {out_gds}")
