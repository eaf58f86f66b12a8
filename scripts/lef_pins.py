#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

MAX_REPORTS = 20


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].split():
                    self.items.append((word, number))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError("%s: ends early, inside a statement or block" % self.path)
        word, _ = self.items[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                raise LefError("%s line %d: expected %s, found %s" % (self.path, self.line(), word, found))

    def fail(self, what):
        raise LefError("%s line %d: unparsed %s" % (self.path, self.line(), what))


def number(tokens, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        tokens.fail("number %s" % text)


def rect(tokens, words):
    if len(words) != 4:
        tokens.fail("RECT %s" % " ".join(words))
    left, bottom, right, top = (number(tokens, word) for word in words)
    return (min(left, right), min(bottom, top), max(left, right), max(bottom, top))


def shapes(tokens, block):
    """LAYER and RECT statements up to END; a list of (layer, rect)."""
    found = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return found
        words = tokens.statement()
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and layer is not None:
            found.append((layer, rect(tokens, words)))
        else:
            tokens.fail("%s statement in %s: %s %s" % (word, block, word, " ".join(words)))


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            break
        if word == "PORT":
            port = shapes(tokens, "PORT of %s" % name)
            if not port:
                tokens.fail("empty PORT of %s" % name)
            pin["ports"].append(tuple(sorted(port)))
            continue
        words = tokens.statement()
        if word == "DIRECTION" and len(words) == 1:
            pin["direction"] = words[0]
        elif word == "USE" and len(words) == 1:
            pin["use"] = words[0]
        elif word == "SHAPE" and len(words) == 1:
            pin["shape"] = words[0]
        else:
            tokens.fail("%s statement in PIN %s" % (word, name))
    if not pin["ports"]:
        tokens.fail("PIN %s without a PORT" % name)
    pin["ports"].sort()
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "pins": {}, "obstructions": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            break
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail("second PIN %s" % pin)
            macro["pins"][pin] = read_pin(tokens, pin)
            continue
        if word == "OBS":
            for layer, box in shapes(tokens, "OBS"):
                macro["obstructions"].setdefault(layer, []).append(box)
            continue
        words = tokens.statement()
        if word == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "ORIGIN" and len(words) == 2:
            macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            macro[word.lower()] = " ".join(words)
        else:
            tokens.fail("%s statement in MACRO %s" % (word, name))
    for key in ("size", "origin"):
        if key not in macro:
            raise LefError("%s: MACRO %s has no %s" % (tokens.path, name, key.upper()))
    return macro


def read(path):
    tokens = Tokens(path)
    macros = []
    units = None
    ended = False
    while tokens.peek() is not None:
        if ended:
            tokens.fail("text after END LIBRARY")
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros.append(read_macro(tokens, name))
        elif word == "UNITS":
            while True:
                word = tokens.next()
                if word == "END":
                    tokens.expect("UNITS")
                    break
                words = tokens.statement()
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    units = words[1]
        elif word == "END":
            tokens.expect("LIBRARY")
            ended = True
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            tokens.statement()
        else:
            tokens.fail("statement %s" % word)
    if not ended:
        raise LefError("%s: no END LIBRARY, the file may be cut short" % path)
    if len(macros) != 1:
        raise LefError("%s: %d macros, expected one" % (path, len(macros)))
    macros[0]["units"] = units
    return macros[0]


def text(box):
    return "(%s)" % " ".join(str(value) for value in box)


def cells(boxes, xs, ys):
    """Grid cells between the given coordinates that the boxes cover."""
    covered = set()
    for left, bottom, right, top in boxes:
        for i in range(xs.index(left), xs.index(right)):
            for j in range(ys.index(bottom), ys.index(top)):
                covered.add((i, j))
    return covered


def outside_outline(boxes, outline, size):
    """Parts of the boxes outside the outline, as cells of a grid that the caller shares."""
    width, height = size
    frame = [(Decimal(0), Decimal(0), width, height)]
    xs = sorted({value for box in boxes + outline + frame for value in (box[0], box[2])})
    ys = sorted({value for box in boxes + outline + frame for value in (box[1], box[3])})
    return cells(boxes, xs, ys) - cells(outline, xs, ys), xs, ys


def compare(reference, block, own_grid=False):
    failures = []
    notes = []
    for key, label, joint in (("name", "MACRO", ""), ("units", "DATABASE MICRONS", ""), ("class", "CLASS", ""),
                              ("foreign", "FOREIGN", ""), ("origin", "ORIGIN", " "), ("size", "SIZE", " BY ")):
        ours, theirs = block.get(key), reference.get(key)
        if ours != theirs:
            if joint:
                ours, theirs = (joint.join(str(value) for value in pair) for pair in (ours, theirs))
            failures.append("%s %s, the reference has %s" % (label, ours, theirs))

    # outline on the OVERLAP layer
    outline = sorted(reference["obstructions"].get("OVERLAP", []))
    if not outline:
        failures.append("the reference has no outline on the OVERLAP layer")
    elif sorted(block["obstructions"].get("OVERLAP", [])) != outline:
        failures.append("OVERLAP outline %s, the reference has %s" % (
            " ".join(text(box) for box in sorted(block["obstructions"].get("OVERLAP", []))) or "missing",
            " ".join(text(box) for box in outline)))

    # obstructions outside the outline (the notch and beyond) exactly as in the reference
    layers = sorted((set(reference["obstructions"]) | set(block["obstructions"])) - {"OVERLAP"})
    if outline:
        for layer in layers:
            theirs = reference["obstructions"].get(layer, [])
            ours = block["obstructions"].get(layer, [])
            outside, xs, ys = outside_outline(theirs + ours, outline, reference["size"])
            expected = cells(theirs, xs, ys) & outside
            found = cells(ours, xs, ys) & outside
            if expected != found:
                extra = sorted(found - expected)
                where = extra[0] if extra else sorted(expected - found)[0]
                box = (xs[where[0]], ys[where[1]], xs[where[0] + 1], ys[where[1] + 1])
                failures.append("%s obstruction outside the outline differs from the reference at %s" % (layer, text(box)))

    # pins
    pins = reference["pins"]
    for name in sorted(set(pins) - set(block["pins"])):
        failures.append("PIN %s missing" % name)
    for name in sorted(set(block["pins"]) - set(pins)):
        failures.append("PIN %s is not in the reference" % name)
    shapes_compared = 0
    for name in sorted(set(pins) & set(block["pins"])):
        theirs, ours = pins[name], block["pins"][name]
        for key in ("direction", "use", "shape"):
            if theirs.get(key) != ours.get(key):
                failures.append("PIN %s %s %s, the reference has %s" % (name, key.upper(), ours.get(key), theirs.get(key)))
        if own_grid and theirs.get("use") in ("POWER", "GROUND"):
            # a level with a grid of its own keeps the supply pins' names, use and layers only
            layers_ours = sorted({shape[0] for port in ours["ports"] for shape in port})
            layers_theirs = sorted({shape[0] for port in theirs["ports"] for shape in port})
            if layers_ours != layers_theirs:
                failures.append("PIN %s on %s, the reference on %s" % (name, " ".join(layers_ours) or "no layer",
                                                                      " ".join(layers_theirs)))
            notes.append("PIN %s: %d shapes on %s, the reference %d (the level's own grid)" % (
                name, sum(len(port) for port in ours["ports"]), " ".join(layers_ours),
                sum(len(port) for port in theirs["ports"])))
            continue
        if theirs["ports"] != ours["ports"]:
            ours_flat = sorted(shape for port in ours["ports"] for shape in port)
            theirs_flat = sorted(shape for port in theirs["ports"] for shape in port)
            moved = [shape for shape in ours_flat if shape not in theirs_flat]
            lost = [shape for shape in theirs_flat if shape not in ours_flat]
            if moved or lost:
                detail = "%d shapes not in the reference (first %s %s), %d of the reference's missing" % (
                    len(moved), moved[0][0] if moved else "-", text(moved[0][1]) if moved else "", len(lost))
            else:
                detail = "shapes grouped into other PORTs"
            failures.append("PIN %s: %s" % (name, detail))
        shapes_compared += sum(len(port) for port in theirs["ports"])
    return failures, notes, len(pins), shapes_compared, len(layers), outline


def main():
    parser = argparse.ArgumentParser(description="a block's LEF abstract against a reference: name, size, outline and pins")
    parser.add_argument("reference", help="LEF of the released footprint")
    parser.add_argument("lef", help="LEF to check")
    parser.add_argument("--own-grid", action="store_true",
                        help="compare the supply pins by name, use and layers only, for a level with its own grid")
    args = parser.parse_args()
    try:
        reference = read(args.reference)
        block = read(args.lef)
    except (OSError, LefError) as error:
        print("FAIL  %s" % error)
        return 1

    failures, notes, pins, shapes, layers, outline = compare(reference, block, args.own_grid)
    for note in notes:
        print("NOTE  %s" % note)
    for failure in failures[:MAX_REPORTS]:
        print("FAIL  %s" % failure)
    if len(failures) > MAX_REPORTS:
        print("FAIL  and %d more" % (len(failures) - MAX_REPORTS))
    if failures:
        print("%s against %s: %d differences" % (args.lef, args.reference, len(failures)))
        return 1
    width, height = reference["size"]
    print("PASS  %s against %s: MACRO %s, SIZE %s BY %s, outline of %d rectangles, obstructions outside it as in "
          "the reference on %d layers, %d pins with %d shapes equal%s"
          % (args.lef, args.reference, reference["name"], width, height, len(outline), layers, pins, shapes,
             ", supply pins by layer" if args.own_grid else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
