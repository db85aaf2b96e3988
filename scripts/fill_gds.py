# Density fill of a level's GDS in the kit's filler purposes
#
# klayout -zz -r scripts/fill_gds.py -rd in_gds=IN -rd out_gds=OUT -rd top=CELL [-rd threads=4]
#   [-rd fill_cell=NAME] [-rd layers=Activ,Metal1,...] [-rd seal_ring=RING_GDS]
# $PYTHON_EXE scripts/fill_gds.py in_gds=IN out_gds=OUT top=CELL [threads=4] [fill_cell=NAME] [layers=...]
#   [seal_ring=RING_GDS]

import fnmatch
import sys
import time

import pya

if "in_gds" not in globals():
    globals().update(argument.split("=", 1) for argument in sys.argv[1:])
top = globals().get("top", "tuberose")
threads = int(globals().get("threads", 4))
fill_cell_name = globals().get("fill_cell", "")
seal_ring = globals().get("seal_ring", "")
chosen = [name for name in globals().get("layers", "").split(",") if name]


# KLayout ends with status 0 on SystemExit with a message, so failures print and exit with 1 themselves.
def fail(message):
    print(f"fill: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Tiles by layer
# Sizes, pitches and spacings are in um, a tile given as (size, pitch) or (width, height, x pitch, y pitch). Each
# layer takes its tiles in order, every kind in what the ones before left. Metal2 and Metal3 carry most of the
# logic's routing, so long narrow tiles along their routing direction go into the strips between wires. In a band
# of DENSE_RANGE around every SRAM the metals take denser tiles, and Metal5 goes over the SRAMs, whose abstract
# leaves it free. Activ tiles stay off every cell outline, metal tiles off the SRAMs, the bond pads and the copies,
# which carry their own fill. A tile sits in the middle of its pitch, at least 0.25 um inside its area, which with
# the metals' spacing of 0.2 um gives the 0.42 um of the kit's filler-to-metal rule. GatPoly gets no fill: its
# global density passes without.
FILL = [
    dict(name="Activ", layer=1, tiles=[(4.6, 5.6)], spacing=1.5),
    dict(name="Metal1", layer=8, tiles=[(2.6, 3.6), (1.2, 1.8)], dense=[(3.0, 3.5), (1.2, 1.7)], spacing=0.2),
    dict(name="Metal2", layer=10, tiles=[(2.6, 3.6), (1.0, 3.0, 1.5, 3.5), (1.0, 1.5)],
         dense=[(3.0, 3.5), (1.0, 3.0, 1.5, 3.5), (1.0, 1.5)], spacing=0.2),
    dict(name="Metal3", layer=30, tiles=[(2.2, 3.6), (3.0, 1.0, 3.5, 1.5), (1.0, 1.5)],
         dense=[(3.0, 3.5), (3.0, 1.0, 3.5, 1.5), (1.0, 1.5)], spacing=0.2),
    dict(name="Metal4", layer=50, tiles=[(2.2, 3.6), (1.2, 1.8)], dense=[(3.0, 3.5), (1.2, 1.7)], spacing=0.2),
    dict(name="Metal5", layer=67, tiles=[(2.4, 3.6), (1.2, 1.8)], dense=[(3.0, 3.5), (1.2, 1.7)], spacing=0.2,
         over_srams=True),
    dict(name="TopMetal1", layer=126, tiles=[(7.0, 10.0)], spacing=3.0),
    dict(name="TopMetal2", layer=134, tiles=[(7.0, 10.0)], spacing=3.0),
]
FRONT_END = (1, 5)
TOP_METALS = (126, 134)
FILLER = 22
KEEP_PURPOSES = [0, 2, 23]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
DIE_MARGIN = 5.0
SEAL_SPACING = 5.0
DENSE_RANGE = 60.0
TILE = 400.0
GRID = 0.005

BLOCKS = ["channel_group"]
SRAMS = ["RM_IHPSG13_*"]
BOND_PADS = ["bondpad_*"]
PAD_RING = ["sg13g2_IOPad*", "sg13g2_Filler[0-9]*", "sg13g2_Corner"]

if chosen:
    unknown = set(chosen) - {entry["name"] for entry in FILL}
    if unknown:
        fail(f"unknown layers {', '.join(sorted(unknown))}")
    FILL = [entry for entry in FILL if entry["name"] in chosen]

start = time.time()
layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {in_gds}")
if fill_cell_name and layout.has_cell(fill_cell_name):
    fail(f"{in_gds} has a cell {fill_cell_name} already")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def log(message):
    print(f"fill: {time.time() - start:5.0f} s  {message}", flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Fill boundary
# The die margin also keeps the copy's fill inside its abstract's obstructions, which leave the outer 4.8 um of
# its west edge to the top. With a seal ring the fill stays inside the ring's inner edge, as the kit's own filler
# does. The ring comes from the kit's generator on its own, for exactly this die, and is drawn into the GDS after
# the fill.
die = pya.Region(top_cell.bbox().enlarged(-units(DIE_MARGIN), -units(DIE_MARGIN)))
if seal_ring:
    ring_layout = pya.Layout()
    ring_layout.read(seal_ring)
    ring_top = ring_layout.top_cell()
    if ring_top.bbox() != top_cell.bbox():
        fail(f"seal ring {ring_top.dbbox()} does not match the die {top_cell.dbbox()}")
    ring = pya.Region(ring_top.begin_shapes_rec(ring_layout.layer(*EDGE_SEAL)))
    ring.merge()
    inside = ring.holes()
    if inside.count() != 1:
        fail(f"seal ring in {seal_ring} has {inside.count()} inner edges")
    die &= inside.sized(-units(SEAL_SPACING))
    log(f"seal ring {ring_top.dbbox()}, fill inside {inside.bbox().to_dtype(dbu)}")

# Cell outlines
kinds = ("blocks", "srams", "bond_pads", "pads")
cell_patterns = {"blocks": BLOCKS, "srams": SRAMS, "bond_pads": BOND_PADS, "pads": PAD_RING}
outlines = {kind: pya.Region() for kind in kinds + ("cells",)}
cells = {kind: set() for kind in kinds}
for instance in top_cell.each_inst():
    outlines["cells"].insert(instance.bbox())
    for kind in kinds:
        if matches(instance.cell.name, cell_patterns[kind]):
            outlines[kind].insert(instance.bbox())
            cells[kind].add(instance.cell_index)

# SRAMs inside the copies
# The copies are kept out whole, but the band of denser tiles around their SRAMs reaches into the top.
for instance in top_cell.each_inst():
    if instance.cell_index in cells["blocks"]:
        for child in instance.cell.each_inst():
            if matches(child.cell.name, SRAMS):
                outlines["srams"].insert(child.bbox().transformed(instance.cplx_trans))
                cells["srams"].add(child.cell_index)
for region in outlines.values():
    region.merge()
dense_zone = outlines["srams"].sized(units(DENSE_RANGE)) - outlines["srams"]
log(f"{len(cells['blocks'])} block, {len(cells['srams'])} SRAM, {len(cells['bond_pads'])} bond pad and "
    f"{len(cells['pads'])} pad ring cells")


def open_area(entry):
    """Region open to one layer's fill, worked out in tiles."""
    number = entry["layer"]
    spacing = units(entry["spacing"])
    if number in FRONT_END:
        kept_out = outlines["cells"]
        skipped = None
    else:
        excluded = ["blocks", "bond_pads"] + ([] if entry.get("over_srams") else ["srams"])
        excluded += ["pads"] if number in TOP_METALS else []
        kept_out = pya.Region()
        skipped = set()
        for kind in excluded:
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
        if index is None or top_cell.begin_shapes_rec(index).at_end():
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


def fill_pattern(entry, tile):
    width, height, x_pitch, y_pitch = tile if len(tile) == 4 else (tile[0], tile[0], tile[1], tile[1])
    cell = layout.create_cell(f"FILL_{entry['name']}_{len(fill_cells)}")
    left = units((x_pitch - width) / 2)
    bottom = units((y_pitch - height) / 2)
    cell.shapes(layout.layer(entry["layer"], FILLER)).insert(pya.Box(left, bottom, left + units(width),
                                                                     bottom + units(height)))
    fill_cells.append(cell)
    return cell, pya.Box(0, 0, units(x_pitch), units(y_pitch))


def pieces(area):
    step = units(TILE)
    bounds = area.bbox()
    for left in range(bounds.left, bounds.right, step):
        for bottom in range(bounds.bottom, bounds.top, step):
            piece = area & pya.Region(pya.Box(left, bottom, left + step, bottom + step))
            if not piece.is_empty():
                yield piece


def shifts(footprint):
    x_step = units(round(footprint.width() * dbu / 4 / GRID) * GRID)
    y_step = units(round(footprint.height() * dbu / 4 / GRID) * GRID)
    return [pya.Point(x_step * number, y_step * number) for number in range(4)]


def fill(area, patterns):
    # fill_region is slow on polygons with thousands of holes, so the area is filled in pieces on a common grid.
    # Each pattern is laid four times, shifted by a quarter pitch, so that a narrow strip between wires takes a row
    # of tiles wherever one fits. fill_region returns the polygons that took no tile apart from the rest of the
    # partly filled ones, and both go on to the next pass.
    for piece in pieces(area):
        for cell, footprint in patterns:
            for origin in shifts(footprint):
                parts = pya.Region()
                untouched = pya.Region()
                scratch.fill_region(piece, cell.cell_index(), footprint, origin, parts, pya.Vector(), untouched,
                                    pya.Box())
                piece = parts + untouched
                if piece.is_empty():
                    break


# Fill by layer
# Tiles go into a scratch cell as arrays and then into the fill's own cell as plain shapes. A tile keeps half its
# pattern's gap to the edge of its area, so tiles of the two zones never come closer than the smaller gap.
scratch = layout.create_cell("FILL_SCRATCH")
fill_cells = []
for entry in FILL:
    area = open_area(entry)
    log(f"{entry['name']}: {area.area() * dbu * dbu * 1e-6:.3f} mm2 open")
    if "dense" in entry:
        dense = area & dense_zone
        fill(dense, [fill_pattern(entry, tile) for tile in entry["dense"]])
        area -= dense_zone
    fill(area, [fill_pattern(entry, tile) for tile in entry["tiles"]])

scratch.flatten(True)
if fill_cell_name:
    target = layout.create_cell(fill_cell_name)
    top_cell.insert(pya.CellInstArray(target.cell_index(), pya.Trans()))
else:
    target = top_cell
die_area = top_cell.bbox().area()
for entry in FILL:
    index = layout.layer(entry["layer"], FILLER)
    shapes = scratch.shapes(index)
    target.shapes(index).insert(shapes)
    added = pya.Region(shapes).area() / die_area
    log(f"{entry['name']}: {shapes.size()} tiles, {100 * added:.2f}% of the die")
scratch.delete()
for cell in fill_cells:
    if not cell._destroyed():
        cell.delete()

layout.write(out_gds)
log(f"written {out_gds}")
