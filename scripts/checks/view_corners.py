"""Corner order of the copy's timing views.

The copy's Liberty views are written one corner to a session: with several
corners loaded, write_timing_model gives the fast view the slow corner's
clock-to-output, and the top then reads hold against delays that are too long.
This check reads the three views and requires every clock-to-output arc to be
faster at the fast corner than at the typical one, and faster there than at
the slow one, entry by entry of each delay table. It fails when a view is
missing or unreadable, when the views do not hold the same arcs, when no arc is
found, or when any entry is out of order.

    python3 scripts/checks/view_corners.py FAST.lib TYP.lib SLOW.lib
"""

import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")


class LibertyError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)
    return tokens


def parse_group(tokens, index):
    """Parses 'name ( args ) { body }' from tokens[index]; returns (group, next index)."""
    name = tokens[index]
    if tokens[index + 1] != "(":
        raise LibertyError(f"group {name} has no argument list")
    index += 2
    args = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index].strip('"'))
        index += 1
    index += 1
    group = {"name": name, "args": args, "attrs": {}, "groups": []}
    if tokens[index] == ";":
        return group, index + 1
    if tokens[index] != "{":
        raise LibertyError(f"group {name}({','.join(args)}) has no body")
    index += 1
    while tokens[index] != "}":
        key = tokens[index]
        if tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            group["attrs"][key] = " ".join(value)
            index += 1
        elif tokens[index + 1] == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            if tokens[close + 1] == "{":
                child, index = parse_group(tokens, index)
                group["groups"].append(child)
            else:
                values = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
                group["attrs"].setdefault(key, []).append(values)
                index = close + 1
                if tokens[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"unexpected token {key!r} in group {name}")
    return group, index + 1


def read_arcs(path):
    try:
        with open(path, encoding="utf-8") as handle:
            tokens = tokenize(handle.read())
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}") from error
    if not tokens or tokens[0] != "library":
        raise LibertyError(f"{path} does not start with a library group")
    library, _ = parse_group(tokens, 0)
    arcs = {}
    for cell in (g for g in library["groups"] if g["name"] == "cell"):
        pins = [g for g in cell["groups"] if g["name"] == "pin"]
        for bus in (g for g in cell["groups"] if g["name"] == "bus"):
            pins.extend(g for g in bus["groups"] if g["name"] == "pin")
        for pin in pins:
            for timing in (g for g in pin["groups"] if g["name"] == "timing"):
                timing_type = timing["attrs"].get("timing_type")
                if timing_type not in EDGE_TYPES:
                    continue
                related = timing["attrs"].get("related_pin", "")
                for table in (g for g in timing["groups"] if g["name"] in DELAY_TABLES):
                    rows = table["attrs"].get("values")
                    if not rows:
                        raise LibertyError(f"{path}: {pin['args']} {table['name']} has no values")
                    numbers = []
                    for row in rows[0]:
                        try:
                            numbers.extend(float(v) for v in row.split(","))
                        except ValueError as error:
                            raise LibertyError(f"{path}: unreadable values {row!r}") from error
                    key = (cell["args"][0], pin["args"][0], related, timing_type, table["name"])
                    arcs[key] = numbers
    return arcs


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    names = ("fast", "typ", "slow")
    try:
        views = {name: read_arcs(path) for name, path in zip(names, argv[1:])}
    except LibertyError as error:
        print(f"VIEWS ERROR: {error}")
        return 2
    keys = set(views["fast"])
    if not keys:
        print("VIEWS ERROR: no clock-to-output arc in the fast view")
        return 2
    for name in names[1:]:
        if set(views[name]) != keys:
            print(f"VIEWS FAIL: the {name} view holds other arcs than the fast view "
                  f"({len(set(views[name]) ^ keys)} differ)")
            return 1
    misses = []
    for key in sorted(keys):
        fast, typ, slow = (views[name][key] for name in names)
        if not len(fast) == len(typ) == len(slow):
            misses.append(f"{key[1]} {key[4]}: tables of {len(fast)}, {len(typ)} and {len(slow)} entries")
            continue
        for entry, (f, t, s) in enumerate(zip(fast, typ, slow)):
            if not f < t < s:
                misses.append(f"{key[1]} from {key[2]} {key[4]} entry {entry}: fast {f:.5f}, typ {t:.5f}, "
                              f"slow {s:.5f} ns")
                break
    pins = sorted({key[1] for key in keys})
    print(f"{len(keys)} clock-to-output tables on {len(pins)} pins in each view")
    if misses:
        for line in misses[:20]:
            print(f"  out of order: {line}")
        print(f"VIEWS FAIL: {len(misses)} tables not ordered fast < typical < slow")
        return 1
    worst = min(keys, key=lambda k: min(t - f for f, t in zip(views["fast"][k], views["typ"][k])))
    print(f"closest fast-to-typical pair: {worst[1]} {worst[4]}, "
          f"{min(t - f for f, t in zip(views['fast'][worst], views['typ'][worst])):.5f} ns apart")
    print("VIEWS PASS: every clock-to-output table is ordered fast < typical < slow")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
