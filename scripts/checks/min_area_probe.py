# Measures the merged, flattened metal polygon under each minimum-area DRC marker and writes a CSV.
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

MARGINS_UM = (2.0, 8.0, 32.0, 128.0)


def fail(message):
    print(f"min_area_probe: {message}", file=sys.stderr)
    sys.exit(1)


def read_deck(path):
    text = open(path, encoding="utf-8").read()
    layers = {}
    for name, number, datatype in re.findall(r'^(Metal\d)\s*=\s*source\.polygons\("(\d+)/(\d+)"\)', text, re.M):
        layers[name] = (int(number), int(datatype))
    rules = {}
    pattern = (r'(Metal\d)_outside_EdgeSeal\.ext_with_area\(\[\["<",\s*([0-9.]+)\.um2\]\]\)\s*'
               r'end\.\(\)\.output\("(M\d\.d)",\s*"[^"]*=\s*([0-9.]+)"\)')
    for layer, limit, rule, stated in re.findall(pattern, text):
        if float(limit) != float(stated):
            fail(f"{rule}: the check uses {limit} but its text states {stated}")
        if layer not in layers:
            fail(f"{rule}: no layer definition for {layer} in the deck")
        rules[rule] = (layer, layers[layer], float(limit))
    if not rules:
        fail(f"no minimum-area rule found in {path}")
    return rules


def read_markers(path):
    report = rdb.ReportDatabase("markers")
    report.load(path)
    markers = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        values = [value for value in item.each_value() if value.is_polygon()]
        if len(values) != 1:
            fail(f"marker {len(markers)} ({rule}) holds {len(values)} polygons")
        markers.append((rule, values[0].polygon()))
    return markers


def load(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in {path}")
    return layout, cell


class Probe:
    def __init__(self, layout, cell):
        self.layout = layout
        self.cell = cell
        self.dbu = layout.dbu

    def measure(self, layer, marker, with_sources=False):
        """Area (um2) of the merged polygons that overlap the marker, taken from every cell below self.cell."""
        index = self.layout.find_layer(*layer)
        if index is None:
            return 0.0, True, ""
        target = db.Region(marker.to_itype(self.dbu))
        for margin in MARGINS_UM:
            window = marker.bbox().enlarged(margin, margin).to_itype(self.dbu)
            shapes = db.Region(db.RecursiveShapeIterator(self.layout, self.cell, index, window, False))
            hits = shapes.merged().overlapping(target)
            area = hits.area() * self.dbu ** 2
            inner = window.enlarged(-1, -1)
            complete = hits.is_empty() or hits.bbox().inside(inner)
            if complete or margin == MARGINS_UM[-1]:
                break
        sources = ""
        if with_sources and not hits.is_empty():
            sources = self.sources(index, hits, window)
        return area, complete, sources

    def sources(self, index, hits, window):
        names = {}
        iterator = db.RecursiveShapeIterator(self.layout, self.cell, index, window, False)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_polygon() or shape.is_box() or shape.is_path():
                piece = db.Region(shape.polygon.transformed(iterator.trans()))
                if not piece.interacting(hits).is_empty():
                    kind = "path" if shape.is_path() else "shape"
                    key = f"{iterator.cell().name}:{kind}"
                    names[key] = names.get(key, 0) + 1
            iterator.next()
        return " ".join(f"{key}x{count}" for key, count in sorted(names.items()))


def copy_instances(layout, top, copy_name):
    copy = layout.cell(copy_name)
    if copy is None:
        return []
    found = []
    for instance in top.each_inst():
        if instance.cell_index == copy.cell_index():
            if instance.is_regular_array():
                fail(f"{copy_name} is placed as an array, which is not handled")
            trans = instance.dcplx_trans
            found.append((trans, copy.dbbox().transformed(trans)))
    return found


def measure(args):
    rules = read_deck(args.deck)
    markers = read_markers(args.markers)
    if args.first:
        markers = markers[:args.first]
    layout, top = load(args.gds, args.cell)
    full = Probe(layout, top)
    checked = Probe(*load(args.checked, args.cell)) if args.checked else None
    copies = copy_instances(layout, top, args.copy_cell) if args.copy_cell else []
    copy_probe = None
    if args.copy_cell:
        if args.copy_gds:
            copy_probe = Probe(*load(args.copy_gds, args.copy_cell))
        elif copies:
            copy_probe = Probe(layout, layout.cell(args.copy_cell))
        else:
            fail(f"no instance of {args.copy_cell} in {args.cell}")

    rows = []
    for number, (rule, marker) in enumerate(markers):
        if rule not in rules:
            fail(f"marker {number}: rule {rule} has no limit in the deck")
        layer_name, layer, limit = rules[rule]
        marker_area = marker.area()
        area, complete, sources = full.measure(layer, marker, with_sources=True)
        if area == 0.0:
            fail(f"marker {number} ({rule}) at {marker.bbox()}: no {layer_name} under it in {args.gds}")
        row = {
            "marker": number, "rule": rule, "layer": f"{layer[0]}/{layer[1]}", "limit_um2": limit,
            "x_um": round(marker.bbox().center().x, 3), "y_um": round(marker.bbox().center().y, 3),
            "marker_area_um2": round(marker_area, 4),
            "merged_area_um2": round(area, 4), "complete": "yes" if complete else "no",
            "sources": sources,
        }
        if checked:
            checked_area, _, _ = checked.measure(layer, marker)
            row["checked_area_um2"] = round(checked_area, 4)
        if copy_probe:
            inside = [entry for entry in copies if entry[1].contains(marker.bbox().center())]
            if len(inside) == 1:
                trans = inside[0][0]
                local = marker.transformed(trans.inverted())
                copy_area, _, _ = copy_probe.measure(layer, local)
                row["copy_x_um"] = round(local.bbox().center().x, 3)
                row["copy_y_um"] = round(local.bbox().center().y, 3)
                row["copy_trans"] = str(trans)
                row["copy_area_um2"] = round(copy_area, 4)
            else:
                row["copy_trans"] = "outside" if not inside else "ambiguous"
        if not complete and area < limit:
            fail(f"marker {number} ({rule}): polygon runs past {MARGINS_UM[-1]} um and is not yet at the limit")
        real = area < limit - 1e-9
        row["verdict"] = "real" if real else "artifact"
        rows.append(row)

    fields = ["marker", "rule", "layer", "limit_um2", "x_um", "y_um", "marker_area_um2", "checked_area_um2",
              "merged_area_um2", "complete", "copy_trans", "copy_x_um", "copy_y_um", "copy_area_um2",
              "verdict", "sources"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    # summary
    summary = {}
    for row in rows:
        key = (row["rule"], row["verdict"])
        summary[key] = summary.get(key, 0) + 1
    for (rule, verdict), count in sorted(summary.items()):
        print(f"{rule:6} {verdict:9} {count}")
    print(f"markers {len(rows)}, real {sum(1 for row in rows if row['verdict'] == 'real')}")
    if args.checked:
        disagree = [row for row in rows if row["checked_area_um2"] >= row["limit_um2"]]
        print(f"markers whose polygon in the checked GDS is not under the limit: {len(disagree)}")
    real = [row for row in rows if row["verdict"] == "real"]
    if real:
        fail(f"{len(real)} of {len(rows)} markers are under the limit in the full layout")


def make_bad_input(args):
    # A copy cell with two via cells inside, instantiated twice in a top cell. The copy holds a stub that is
    # legal only with the via cells' pads (0.1459 um2 merged), and a lone Metal2 island of 0.2 x 0.5 um (0.100 um2).
    rules = read_deck(args.deck)
    layer = rules["M2.d"][1]
    layout = db.Layout()
    layout.dbu = 0.001
    metal2 = layout.layer(*layer)
    via1 = layout.create_cell("VIA_Via1_YY")
    via1.shapes(metal2).insert(db.DBox(-0.1, -0.145, 0.1, 0.145))
    via2 = layout.create_cell("VIA_Via2_YX")
    via2.shapes(metal2).insert(db.DBox(-0.105, -0.145, 0.105, 0.145))
    copy = layout.create_cell("copy")
    copy.shapes(metal2).insert(db.DBox(0.0, 0.0, 0.2, 0.57))
    for via in (via1, via2):
        copy.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(0.1, 0.0))))
    copy.shapes(metal2).insert(db.DBox(5.0, 0.0, 5.2, 0.5))
    copy.shapes(metal2).insert(db.DBox(10.0, 0.0, 10.2, 3.0))
    top = layout.create_cell("top")
    top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(db.DVector(20.0, 20.0))))
    top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(db.DTrans.R180, db.DVector(60.0, 40.0))))
    layout.write(args.gds)

    report = rdb.ReportDatabase("bad input")
    report.top_cell_name = "top"
    cell = report.create_cell("top")
    category = report.create_category("M2.d")
    for trans in (db.DTrans(db.DVector(20.0, 20.0)), db.DTrans(db.DTrans.R180, db.DVector(60.0, 40.0))):
        for box in (db.DBox(0.0, 0.0, 0.2, 0.57), db.DBox(5.0, 0.0, 5.2, 0.5)):
            item = report.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(db.DPolygon(box).transformed(trans))
    report.save(args.markers)
    print(f"wrote {args.gds} and {args.markers}: 2 stubs with via pads and 2 islands of 0.100 um2")


def main():
    parser = argparse.ArgumentParser(description="Merged metal area under minimum-area DRC markers")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("measure", help="measure every marker of a report")
    run.add_argument("--gds", required=True, help="the layout with its full hierarchy")
    run.add_argument("--cell", required=True, help="top cell of --gds and --checked")
    run.add_argument("--markers", required=True, help="marker database (.lyrdb)")
    run.add_argument("--deck", required=True, help="the deck that made the markers, read for layers and limits")
    run.add_argument("--csv", required=True)
    run.add_argument("--checked", help="the GDS that the deck read, measured the same way")
    run.add_argument("--copy-cell", help="hardened block cell; markers are mapped into it")
    run.add_argument("--copy-gds", help="the block's own GDS (default: the block cell inside --gds)")
    run.add_argument("--first", type=int, help="only the first N markers")
    run.set_defaults(handler=measure)

    bad = commands.add_parser("make-bad-input", help="write a small GDS and markers with real sub-limit islands")
    bad.add_argument("--deck", required=True)
    bad.add_argument("--gds", required=True)
    bad.add_argument("--markers", required=True)
    bad.set_defaults(handler=make_bad_input)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
