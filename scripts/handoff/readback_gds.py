"""Read the hand-off GDS of both levels back in KLayout."""

import collections
import re
import sys

import klayout.db as db

LEVELS = ("tuberose", "channel_group")


def lef_size(path, macro):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^MACRO {macro}\n(?:.*\n)*?\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.MULTILINE)
    if not found:
        raise ValueError(f"{path}: no SIZE for macro {macro}")
    return float(found.group(1)), float(found.group(2))


def placements(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        child = instance.cell
        found[(child.name, str(instance.cplx_trans), str(child.bbox()), instance.size())] += 1
    return found


def compare_copy(copy_layout, top_layout):
    """Differences between the copy's own shapes and placements in its GDS and inside the top's GDS."""
    mine = copy_layout.cell("channel_group")
    theirs = top_layout.cell("channel_group")
    if theirs is None:
        return ["the top's GDS has no cell channel_group"]
    differences = []
    for index in copy_layout.layer_indexes():
        info = copy_layout.get_info(index)
        other = top_layout.find_layer(info)
        own = db.Region(mine.shapes(index))
        inside = db.Region(theirs.shapes(other)) if other is not None else db.Region()
        xor = own ^ inside
        if not xor.is_empty():
            differences.append(f"layer {info}: {xor.count()} polygons differ")
    for index in top_layout.layer_indexes():
        info = top_layout.get_info(index)
        if copy_layout.find_layer(info) is None and not theirs.shapes(index).is_empty():
            differences.append(f"layer {info}: shapes only in the top's copy")
    mine_placed = placements(mine)
    theirs_placed = placements(theirs)
    only_mine = sum((mine_placed - theirs_placed).values())
    only_theirs = sum((theirs_placed - mine_placed).values())
    if only_mine or only_theirs:
        differences.append(f"placements: {only_mine} only in the copy's GDS, {only_theirs} only in the top's")
    return differences


def main():
    handoff = sys.argv[1]
    failures = []
    layouts = {}
    for level in LEVELS:
        path = f"{handoff}/gds/{level}.gds"
        try:
            layout = db.Layout()
            layout.read(path)
        except Exception as error:
            failures.append(f"{path}: {error}")
            continue
        layouts[level] = layout
        tops = layout.top_cells()
        names = " ".join(cell.name for cell in tops)
        if len(tops) != 1 or tops[0].name != level:
            failures.append(f"{path}: top cells {names or 'none'}, {level} alone expected")
            continue
        box = tops[0].dbbox()
        if box.empty():
            failures.append(f"{path}: {level} is empty")
            continue
        width, height = lef_size(f"{handoff}/lef/{level}.lef", level)
        # Compared in database units: the outline's microns as floats can lie a rounding step below the extent's.
        extent = tops[0].bbox()
        if extent.left < 0 or extent.bottom < 0 or extent.right > round(width / layout.dbu) \
                or extent.top > round(height / layout.dbu):
            failures.append(f"{path}: extent {box} leaves the LEF outline {width} x {height} um")
        line = (f"readback gds {level}: 1 top cell {level}, {layout.cells()} cells, {len(layout.layer_indexes())} "
                f"layers, extent ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um within the "
                f"LEF's {width:.2f} x {height:.2f}")
        if level == "tuberose":
            copies = sum(instance.size() for instance in tops[0].each_inst() if instance.cell.name == "channel_group")
            line += f", {copies} channel_group placements"
        print(line)

    # The copy inside the top
    # The top's GDS takes the copy's layout in at its own GDS stage, so a copy built again later leaves the two
    # apart. Only the copy cell's own shapes and placements are compared, since its children come from the kit.
    if len(layouts) == len(LEVELS):
        differences = compare_copy(layouts["channel_group"], layouts["tuberose"])
        for text in differences:
            failures.append(f"channel_group in the top's GDS differs from its own GDS: {text}")
        if not differences:
            print("readback gds copy: channel_group in the top's GDS has the same shapes and placements as its own GDS")

    for text in failures:
        print(f"readback FAIL: {text}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
