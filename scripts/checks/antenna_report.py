"""Markers of the strict antenna deck, by rule.

The kit's antenna deck counts a net as protected when any diode joins it,
even one that only a higher metal reaches, so a long wire into a copy's input
can pass there while its lower metals charge a gate alone. The strict deck
(made by mk/antenna.mk from the kit's deck) counts a diode only on the
layers where it is already joined. This script reads its KLayout marker
database and lists the markers by rule, with the place of the first ones.

    python3 scripts/checks/antenna_report.py [--min-y UM] REPORT.lyrdb

With --min-y, only markers whose centre lies at or above that height count.

Exit status: 0 with no marker, 1 with markers, 2 when the database is missing
or unreadable, or lacks the deck's last rules (a deck that did not run to its end).
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's last rule of each kind: the cumulative metal and via ratios end on TopMetal2 and TopVia2, and Ant.i
# is the last rule it runs.
LAST_RULES = ("Ant.b_TopMetal2", "Ant.e_TopMetal2", "Ant.d_TopVia2", "Ant.f_TopVia2", "Ant.i")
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
    min_y = None
    if len(argv) == 4 and argv[1] == "--min-y":
        try:
            min_y = float(argv[2])
        except ValueError:
            print(f"ANTENNA ERROR: --min-y needs a height in um, not {argv[2]!r}")
            return 2
        argv = [argv[0], argv[3]]
    if len(argv) != 2:
        print("usage: python3 scripts/checks/antenna_report.py [--min-y UM] REPORT.lyrdb")
        return 2
    try:
        root = ElementTree.parse(argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA ERROR: cannot read {argv[1]}: {error}")
        return 2
    listed = root.find("categories")
    categories = [c.findtext("name") for c in (listed if listed is not None else []) if c.tag == "category"]
    missing = [rule for rule in LAST_RULES if rule not in categories]
    if missing:
        print(f"ANTENNA ERROR: {argv[1]} lacks the rules {', '.join(missing)}; the deck did not run to its end")
        return 2
    items = {}
    for item in root.find("items") if root.find("items") is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        place = centre(values if values is not None else [])
        if min_y is not None and (place is None or place[1] < min_y):
            continue
        items.setdefault(rule, []).append(place)
    print(f"{len(categories)} rules in the report"
          + (f"; markers below y = {min_y:g} um left out" if min_y is not None else ""))
    total = sum(len(places) for places in items.values())
    for rule in sorted(items):
        places = items[rule]
        shown = ", ".join(f"({x:.2f} {y:.2f})" for x, y in [p for p in places if p][:5])
        print(f"  {rule}: {len(places)} markers, first at {shown}")
    if total:
        print(f"ANTENNA FAIL: {total} markers in {argv[1]}")
        return 1
    print(f"ANTENNA PASS: no marker in {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
