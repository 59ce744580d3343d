#!/usr/bin/env python3
"""Copy a DEF for streaming to GDS, without the short end points of routed wires.

The detailed router ends some wires with a point a few nanometres past the
last one, with an end extension of 0, for example

    VIA23 ( 218310 * ) ( 218313 * 0 )

OpenDB takes each segment of a wire as a rectangle with its own extensions,
so the segment before that point keeps its half-width extension and the wire
reaches 218319. KLayout's DEF reader joins such a path into one, ends it at
218313 with no extension, and warns 'Joining path ... because of short-edged
begin or end segments'; the GDS then lacks the 6 nm past the point.

A last point that lies closer to the point before it than half the narrowest
wire width (9 nm), with an end extension of 0, after a segment that ends with
the default extension, covers nothing that the segment's own extension does
not cover. So it is dropped here, and the
path that KLayout draws is the union of OpenDB's rectangles. Nothing else in
the file changes.

usage: def_wire_tails.py IN.def OUT.def
"""

import re
import sys

HALF_WIDTH = 9  # database units (nm): half the M2 and M3 wire width, the narrowest
TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ROUTE_END = {"NEW", ";", "+"}


def fix_nets(text):
    """Return the NETS section text without the short end points, and their count."""
    drops = []  # spans of text to remove
    in_route = False
    layer_next = False
    elements = []  # the current statement: ('point', x, y, ext, start, end), ('via',) or ('other',)
    previous = ""
    x = y = None

    def close_statement():
        if len(elements) >= 3 and elements[-1][0] == "point" and elements[-2][0] == "point" \
                and elements[-3][0] in ("point", "via"):
            last, before = elements[-1], elements[-2]
            if last[3] == "0" and before[3] is None \
                    and abs(last[1] - before[1]) + abs(last[2] - before[2]) < HALF_WIDTH:
                drops.append((last[4], last[5]))

    for match in TOKEN.finditer(text):
        word = match.group(0)
        if in_route and word in ROUTE_END:
            close_statement()
            in_route = False
            elements = []
        if word in ROUTE_START:
            in_route = True
            layer_next = True
            elements = []
        elif layer_next:
            layer_next = False  # the layer name
        elif in_route and word.startswith("("):
            group = word[1:-1].split()
            if previous == "RECT" or previous == "VIRTUAL" or len(group) not in (2, 3):
                elements.append(("other",))
            else:
                x = x if group[0] == "*" else int(group[0])
                y = y if group[1] == "*" else int(group[1])
                ext = group[2] if len(group) == 3 else None
                elements.append(("point", x, y, ext, match.start(), match.end()))
        elif in_route:
            elements.append(("via",) if re.fullmatch(r"[A-Za-z_].*", word) else ("other",))
        previous = word
    if in_route:
        close_statement()

    pieces = []
    cursor = 0
    for start, end in drops:
        # the blank before the point goes with it
        cut = start
        while cut > cursor and text[cut - 1] in " \t":
            cut -= 1
        pieces.append(text[cursor:cut])
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces), len(drops)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_wire_tails: no NETS section in {sys.argv[1]}")
    nets, count = fix_nets(text[start:end])
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"def_wire_tails: {count} short wire end points dropped")


if __name__ == "__main__":
    main()
