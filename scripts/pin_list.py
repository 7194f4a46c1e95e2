#!/usr/bin/env python3
# ============================================================================
# pin_list.py : die area and block pins of a DEF
# ============================================================================
# Usage: python3 scripts/pin_list.py DEF COMMIT > LIST
# Writes one line for the die area and one line for each shape of each block
# pin: name, direction, use, layer, the shape's rectangle relative to the
# pin's placement, and the placement (status, point, orientation), in um.
# Lines are sorted, so two lists compare line by line. COMMIT names the
# commit whose layout the DEF is, for the first line of the list.
# A statement of the PINS section that is not read here is an error.

import sys
from decimal import Decimal


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Statements of a DEF
# ----------------------------------------------------------------------------
# Yields each statement as its list of tokens, without the closing ';'.
# Section heads such as 'PINS 540 ;' and ends such as 'END PINS' are
# statements too.
def statements(handle):
    tokens = []
    for line in handle:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
        if tokens and tokens[0] == "END" and len(tokens) == 2:
            yield tokens
            tokens = []
    if tokens:
        raise DefError(f"statement without ';' at the end: {' '.join(tokens[:8])}")


def microns(value, dbu):
    return format(Decimal(value) / dbu, "f")


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"point expected at '{' '.join(tokens[at:at + 4])}'")
    return tokens[at + 1], tokens[at + 2]


# ----------------------------------------------------------------------------
# One pin
# ----------------------------------------------------------------------------
# '- NAME + NET N [+ SPECIAL] + DIRECTION D + USE U' then, for each port,
# '[+ PORT] + LAYER L ( x y ) ( x y ) ... + FIXED|PLACED|COVER ( x y ) O'.
def pin_lines(tokens, dbu):
    name = tokens[1]
    direction = "-"
    use = "-"
    ports = []
    shapes = []
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"pin {name}: '+' expected at '{tokens[at]}'")
        keyword = tokens[at + 1]
        if keyword == "NET":
            at += 3
        elif keyword == "SPECIAL":
            at += 2
        elif keyword == "DIRECTION":
            direction = tokens[at + 2]
            at += 3
        elif keyword == "USE":
            use = tokens[at + 2]
            at += 3
        elif keyword == "PORT":
            if shapes:
                raise DefError(f"pin {name}: a port without placement")
            at += 2
        elif keyword == "LAYER":
            if tokens[at + 3] != "(":
                raise DefError(f"pin {name}: layer rule '{tokens[at + 3]}' is not read")
            layer = tokens[at + 2]
            low = point(tokens, at + 3)
            high = point(tokens, at + 7)
            shapes.append((layer, low + high))
            at += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = point(tokens, at + 2)
            placement = (keyword, x, y, tokens[at + 6])
            ports.append((shapes, placement))
            shapes = []
            at += 7
        else:
            raise DefError(f"pin {name}: '+ {keyword}' is not read")
    if shapes or not ports:
        raise DefError(f"pin {name}: a port without placement")

    lines = []
    for port_shapes, (status, x, y, orientation) in ports:
        for layer, rectangle in port_shapes:
            numbers = " ".join(microns(value, dbu) for value in rectangle)
            lines.append(f"{name} {direction} {use} {layer} {numbers} "
                         f"{status} {microns(x, dbu)} {microns(y, dbu)} {orientation}")
    return lines


# ----------------------------------------------------------------------------
# Die area and pins of a DEF
# ----------------------------------------------------------------------------
# Reading stops at the end of the PINS section.
def read_def(path):
    dbu = None
    die = None
    lines = []
    pins_seen = 0
    in_pins = False
    with open(path) as handle:
        for tokens in statements(handle):
            if not tokens:
                continue
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = Decimal(tokens[3])
            elif tokens[0] == "DIEAREA":
                corners = [tokens[at + 1:at + 3] for at in range(1, len(tokens), 4)]
                die = [value for corner in corners for value in corner]
            elif tokens[0] == "PINS":
                in_pins = True
            elif tokens == ["END", "PINS"]:
                break
            elif in_pins:
                if tokens[0] != "-":
                    raise DefError(f"unread statement in PINS: {' '.join(tokens[:8])}")
                if dbu is None:
                    raise DefError("no UNITS DISTANCE MICRONS before PINS")
                lines.extend(pin_lines(tokens, dbu))
                pins_seen += 1
    if dbu is None or die is None:
        raise DefError(f"{path} has no units or no DIEAREA")
    if not in_pins or pins_seen == 0:
        raise DefError(f"{path} has no PINS section or no pins")
    die_line = "DIEAREA " + " ".join(microns(value, dbu) for value in die)
    return [die_line] + sorted(lines)


def header(commit):
    return [
        f"# Generated by scripts/pin_list.py from the top's routed layout (final.def) of commit {commit}; do not edit.",
        "# Die area, then one line for each shape of each block pin, in um:",
        "# pin direction use layer x1 y1 x2 y2 (relative to the placement) status x y orientation",
    ]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_list.py DEF COMMIT")
    try:
        lines = read_def(sys.argv[1])
    except (OSError, DefError, IndexError, ArithmeticError) as error:
        sys.exit(f"pin_list: cannot read {sys.argv[1]}: {error}")
    print("\n".join(header(sys.argv[2]) + lines))


if __name__ == "__main__":
    main()
