"""Markers of the strict antenna deck, by rule.

The kit's antenna deck counts a net as protected when any diode joins it,
even one that only a higher metal reaches, so a long wire into a copy's input
can pass there while its lower metals charge a gate alone. The strict deck
(made by mk/antenna.mk from the kit's deck) counts a diode only on the
layers where it is already joined. This script reads its KLayout marker
database and lists the markers by rule, with the place of the first ones.

    python3 scripts/checks/antenna_report.py REPORT.lyrdb

Exit status: 0 with no marker, 1 with markers, 2 when the database is missing
or unreadable, or names no category (a deck that did not run to its end).
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def centre(values):
    """Centre of the first polygon or box in an item's values, or None."""
    for value in values:
        text = value.text or ""
        numbers = [float(n) for n in NUMBER.findall(text.split(":", 1)[-1])]
        if len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


def main(argv):
    if len(argv) != 2:
        print("usage: python3 scripts/checks/antenna_report.py REPORT.lyrdb")
        return 2
    try:
        root = ElementTree.parse(argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA ERROR: cannot read {argv[1]}: {error}")
        return 2
    categories = [c.findtext("name") for c in root.iter("category")]
    if not categories:
        print(f"ANTENNA ERROR: {argv[1]} names no rule; the deck did not run to its end")
        return 2
    items = {}
    for item in root.find("items") if root.find("items") is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        items.setdefault(rule, []).append(centre(values if values is not None else []))
    print(f"{len(categories)} rules in the report")
    total = sum(len(places) for places in items.values())
    for rule in sorted(items):
        places = items[rule]
        shown = ", ".join(f"({x:.2f} {y:.2f})" for x, y in [p for p in places if p][:5])
        print(f"  {rule}: {len(places)} markers, first at {shown}")
    if total:
        print(f"ANTENNA FAIL: {total} markers of the strict deck")
        return 1
    print("ANTENNA PASS: no marker of the strict deck")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
