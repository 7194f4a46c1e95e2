#!/usr/bin/env python3
# ============================================================================
# dropin_check.py : tile LEF and top pins against release 1.2
# ============================================================================
# Usage: python3 scripts/dropin_check.py [--ref-lef LEF] [--ref-pins LIST]
#            [--pins-out LIST] [--commit NAME] LEF TOP
# LEF is the tile abstract to judge. TOP is the top's routed DEF, whose pin
# list is written by scripts/pin_list.py (to --pins-out if given), or a pin
# list written before. The references are release 1.2's committed views.
# Every difference is printed, and the last line is DROPIN PASS or DROPIN
# FAIL. A missing or unreadable input fails the check.

import argparse
import sys
from decimal import Decimal, InvalidOperation

import pin_list


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
# A macro is read as its own statements (SIZE, CLASS, FOREIGN, ORIGIN,
# SITE, SYMMETRY and any other), and each pin as its own statements
# (DIRECTION, USE, SHAPE and any other) and its ports. A port is the sorted
# list of its geometry statements, each with the layer that it is on.
# Obstructions are skipped. Antenna figures of a pin are skipped as well,
# since they follow the tile's inside as its obstructions do.
def lef_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(line.split("#", 1)[0].split())
    return tokens


# Numbers are compared by value (0.140 equals 0.14)
def number(token):
    if token[0] not in "-.0123456789":
        return token
    try:
        return format(Decimal(token).normalize(), "f")
    except InvalidOperation:
        return token


class Walker:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def next(self):
        if self.at >= len(self.tokens):
            raise ReadError("file ends inside a block")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return " ".join(number(word) for word in words)
            words.append(token)

    def skip_to(self, *ends):
        while True:
            token = self.next()
            if token == "END" and self.tokens[self.at:self.at + len(ends)] == list(ends):
                self.at += len(ends)
                return


def read_port(walker):
    layer = None
    shapes = []
    while True:
        keyword = walker.next()
        if keyword == "END":
            return tuple(sorted(shapes))
        text = walker.statement(keyword)
        if keyword == "LAYER":
            layer = text
        elif layer is None:
            raise ReadError(f"port geometry before any LAYER: {text}")
        else:
            shapes.append(f"{layer} {text}")


def read_pin(walker, name):
    pin = {"statements": {}, "ports": []}
    while True:
        keyword = walker.next()
        if keyword == "END":
            end = walker.next()
            if end != name:
                raise ReadError(f"PIN {name} ends as {end}")
            pin["ports"].sort()
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(walker))
        elif keyword.startswith("ANTENNA"):
            walker.statement(keyword)
        else:
            pin["statements"][keyword] = walker.statement(keyword)


def read_macro(walker, name):
    macro = {"statements": {}, "pins": {}}
    while True:
        keyword = walker.next()
        if keyword == "END":
            end = walker.next()
            if end != name:
                raise ReadError(f"MACRO {name} ends as {end}")
            return macro
        if keyword == "PIN":
            pin_name = walker.next()
            macro["pins"][pin_name] = read_pin(walker, pin_name)
        elif keyword == "OBS":
            walker.skip_to()
        else:
            macro["statements"][keyword] = walker.statement(keyword)


def read_lef(path):
    try:
        walker = Walker(lef_tokens(path))
    except OSError as error:
        raise ReadError(str(error))
    macros = {}
    while walker.at < len(walker.tokens):
        keyword = walker.next()
        if keyword == "MACRO":
            name = walker.next()
            macros[name] = read_macro(walker, name)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            walker.skip_to(keyword)
        elif keyword == "END":
            if walker.next() != "LIBRARY":
                raise ReadError("END without LIBRARY at the top level")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            walker.statement(keyword)
        else:
            raise ReadError(f"statement {keyword} at the top level is not read")
    if not macros:
        raise ReadError("no MACRO")
    return macros


# ----------------------------------------------------------------------------
# Tile LEF comparison
# ----------------------------------------------------------------------------
def compare_statements(where, reference, built, differences):
    for keyword in sorted(set(reference) | set(built)):
        want = reference.get(keyword, "none")
        have = built.get(keyword, "none")
        if want != have:
            differences.append(f"{where} {keyword}: release 1.2 '{want}', built '{have}'")


def compare_ports(where, reference, built, differences):
    if len(reference) != len(built):
        differences.append(f"{where}: {len(reference)} ports in release 1.2, {len(built)} built")
    want = [shape for port in reference for shape in port]
    have = [shape for port in built for shape in port]
    for shape in sorted(set(want) - set(have)):
        differences.append(f"{where}: release 1.2 shape '{shape}' is not built")
    for shape in sorted(set(have) - set(want)):
        differences.append(f"{where}: built shape '{shape}' is not in release 1.2")
    if set(want) == set(have) and reference != built:
        differences.append(f"{where}: shapes grouped into ports differently")


def compare_lef(reference_path, built_path, differences):
    reference = read_lef(reference_path)
    built = read_lef(built_path)
    pins = 0
    moved = 0
    for name in sorted(set(reference) | set(built)):
        if name not in built:
            differences.append(f"MACRO {name}: not in the built LEF")
            continue
        if name not in reference:
            differences.append(f"MACRO {name}: not in release 1.2")
            continue
        compare_statements(f"MACRO {name}", reference[name]["statements"],
                           built[name]["statements"], differences)
        reference_pins = reference[name]["pins"]
        built_pins = built[name]["pins"]
        for pin in sorted(set(reference_pins) | set(built_pins)):
            where = f"MACRO {name} PIN {pin}"
            if pin not in built_pins:
                differences.append(f"{where}: not in the built LEF")
            elif pin not in reference_pins:
                differences.append(f"{where}: not in release 1.2")
            else:
                before = len(differences)
                compare_statements(where, reference_pins[pin]["statements"],
                                   built_pins[pin]["statements"], differences)
                compare_ports(where, reference_pins[pin]["ports"],
                              built_pins[pin]["ports"], differences)
                pins += 1
                moved += len(differences) > before
    if pins == 0:
        raise ReadError("no pin of release 1.2's LEF is in the built LEF")
    return pins, moved


# ----------------------------------------------------------------------------
# Top pin list comparison
# ----------------------------------------------------------------------------
# A list is read as its lines without comments, grouped by their first
# word: the pin's name, or DIEAREA. Numbers are compared by value.
def read_list(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] != "DIEAREA" and len(words) != 12:
                raise ReadError(f"unread line: {line.strip()}")
            groups.setdefault(words[0], set()).add(" ".join(number(word) for word in words))
    if "DIEAREA" not in groups or len(groups) < 2:
        raise ReadError("no DIEAREA or no pins")
    return groups


def built_list(top_path, pins_out, commit):
    if not top_path.endswith(".def"):
        return read_list(top_path)
    try:
        lines = pin_list.read_def(top_path)
    except (pin_list.DefError, IndexError, ArithmeticError) as error:
        raise ReadError(str(error))
    if pins_out:
        with open(pins_out, "w") as handle:
            handle.write("\n".join(pin_list.header(commit) + lines) + "\n")
    groups = {}
    for line in lines:
        words = line.split()
        groups.setdefault(words[0], set()).add(" ".join(number(word) for word in words))
    return groups


def compare_lists(reference, built, differences):
    lines = 0
    changed = 0
    for name in sorted(set(reference) | set(built)):
        want = reference.get(name, set())
        have = built.get(name, set())
        for line in sorted(want - have):
            differences.append(f"top {name}: release 1.2 '{line}' is not built")
        for line in sorted(have - want):
            differences.append(f"top {name}: built '{line}' is not in release 1.2")
        lines += len(want & have)
        changed += want != have
    return lines, changed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="drop-in check against release 1.2")
    parser.add_argument("lef")
    parser.add_argument("top")
    parser.add_argument("--ref-lef", default="handoff/release-1.2/tlr_tile.lef")
    parser.add_argument("--ref-pins", default="handoff/release-1.2/tlr_pins.txt")
    parser.add_argument("--pins-out")
    parser.add_argument("--commit", default="unknown")
    options = parser.parse_args()

    differences = []
    try:
        pins, moved = compare_lef(options.ref_lef, options.lef, differences)
        print(f"tile LEF: {options.lef} against {options.ref_lef}: "
              f"{pins} pins in both, {moved} of them differ")
    except (OSError, ValueError, ReadError) as error:
        differences.append(f"tile LEF cannot be compared: {error}")
    try:
        lines, changed = compare_lists(read_list(options.ref_pins),
                                       built_list(options.top, options.pins_out, options.commit),
                                       differences)
        print(f"top pins: {options.top} against {options.ref_pins}: "
              f"{lines} lines equal, {changed} pins or die area differ")
    except (OSError, ValueError, ReadError) as error:
        differences.append(f"top pin list cannot be compared: {error}")

    for difference in differences:
        print(f"DIFF  {difference}")
    print(f"{len(differences)} differences")
    if differences:
        print("DROPIN FAIL")
        sys.exit(1)
    print("DROPIN PASS")


if __name__ == "__main__":
    main()
