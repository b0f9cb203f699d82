#!/usr/bin/env python3
"""Whether a LEF abstract equals a reference abstract in everything but its comments.

Both files are read in full: the header, one MACRO with its attributes, every PIN with
its direction, use and shapes, and the obstructions. A statement that the reader does
not know, a file cut short, or a file without pins or obstructions cannot be read, and
that fails the check; it never passes. The comparison is of the content first (size,
pins, obstructions, each named where it differs), then of the lines themselves, with
the comment lines (which hold the source commit) left out.
"""
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

NAME = "views-lef-same"
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_ATTRIBUTES = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"}
PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE"}
failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"{NAME}: FAIL: {message}")


def content_lines(path):
    """The file's lines without comment lines, with their numbers."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    return [(number, line) for number, line in enumerate(text.splitlines(), 1) if not line.lstrip().startswith("#")]


def number(word, where):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise Unreadable(f"line {where}: '{word}' is no number")


def statements(lines):
    """(line number, words) of each statement; one statement a line, as the views are written."""
    for where, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] not in ("END", "PORT", "OBS", "UNITS", "MACRO", "PIN") and words[-1] != ";":
            raise Unreadable(f"line {where}: statement without ';': {line.strip()}")
        yield where, words[:-1] if words[-1] == ";" else words


def read_lef(path):
    """{'header', 'macro', 'attributes', 'pins': {name: {attrs, shapes}}, 'obstructions': {layer: Counter}}"""
    stream = statements(content_lines(path))
    lef = {"header": {}, "macro": None, "attributes": {}, "pins": {}, "obstructions": {}}

    def take(context):
        try:
            return next(stream)
        except StopIteration:
            raise Unreadable(f"the file ends inside {context}")

    def rect(where, words, layer):
        if layer is None:
            raise Unreadable(f"line {where}: RECT before any LAYER")
        if len(words) != 5:
            raise Unreadable(f"line {where}: RECT needs four numbers")
        return (layer, tuple(number(word, where) for word in words[1:]))

    ended = False
    while True:
        try:
            where, words = next(stream)
        except StopIteration:
            break
        if ended:
            raise Unreadable(f"line {where}: statement after END LIBRARY")
        key = words[0]
        if key in HEADER:
            lef["header"][key] = tuple(words[1:])
        elif key == "UNITS":
            units = []
            while True:
                where, words = take("UNITS")
                if words == ["END", "UNITS"]:
                    break
                units.append(tuple(words))
            lef["header"]["UNITS"] = tuple(units)
        elif key == "MACRO":
            if lef["macro"] is not None:
                raise Unreadable(f"line {where}: a second MACRO")
            if len(words) != 2:
                raise Unreadable(f"line {where}: MACRO without one name")
            lef["macro"] = words[1]
            read_macro(lef, take, rect)
        elif words == ["END", "LIBRARY"]:
            ended = True
        else:
            raise Unreadable(f"line {where}: unknown statement {key}")
    if lef["macro"] is None:
        raise Unreadable("no MACRO")
    if not ended:
        raise Unreadable("no END LIBRARY")
    if "SIZE" not in lef["attributes"]:
        raise Unreadable(f"MACRO {lef['macro']} has no SIZE")
    if not lef["pins"]:
        raise Unreadable(f"MACRO {lef['macro']} has no pins")
    if not lef["obstructions"]:
        raise Unreadable(f"MACRO {lef['macro']} has no obstructions")
    return lef


def read_macro(lef, take, rect):
    name = lef["macro"]
    while True:
        where, words = take(f"MACRO {name}")
        key = words[0]
        if key in MACRO_ATTRIBUTES:
            lef["attributes"][key] = tuple(words[1:])
        elif key == "PIN":
            if len(words) != 2:
                raise Unreadable(f"line {where}: PIN without one name")
            pin = words[1]
            if pin in lef["pins"]:
                raise Unreadable(f"line {where}: pin {pin} twice")
            lef["pins"][pin] = read_pin(pin, take, rect)
        elif key == "OBS":
            if lef["obstructions"]:
                raise Unreadable(f"line {where}: a second OBS")
            layer = None
            while True:
                where, words = take("OBS")
                if words == ["END"]:
                    break
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                    lef["obstructions"].setdefault(layer, Counter())
                elif words[0] == "RECT":
                    shape = rect(where, words, layer)
                    lef["obstructions"][layer][shape[1]] += 1
                else:
                    raise Unreadable(f"line {where}: unknown statement {words[0]} in OBS")
            if not any(lef["obstructions"].values()):
                raise Unreadable(f"line {where}: OBS without rectangles")
        elif words == ["END", name]:
            return
        else:
            raise Unreadable(f"line {where}: unknown statement {key} in MACRO {name}")


def read_pin(pin, take, rect):
    found = {"attributes": {}, "shapes": Counter()}
    while True:
        where, words = take(f"PIN {pin}")
        key = words[0]
        if key in PIN_ATTRIBUTES:
            found["attributes"][key] = tuple(words[1:])
        elif key == "PORT":
            layer = None
            while True:
                where, words = take(f"a PORT of pin {pin}")
                if words == ["END"]:
                    break
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT":
                    found["shapes"][rect(where, words, layer)] += 1
                else:
                    raise Unreadable(f"line {where}: unknown statement {words[0]} in pin {pin}")
        elif words == ["END", pin]:
            if not found["shapes"]:
                raise Unreadable(f"pin {pin} has no shapes")
            return found
        else:
            raise Unreadable(f"line {where}: unknown statement {key} in pin {pin}")


def shapes(counter, limit=2):
    listed = sorted(counter.elements())
    text = ", ".join(f"{item[0]} {' '.join(str(v) for v in item[1])}" if isinstance(item[0], str)
                     else " ".join(str(v) for v in item) for item in listed[:limit])
    return text + (f" and {len(listed) - limit} more" if len(listed) > limit else "")


def compare(lef, reference, names):
    label, ref_label = names
    if lef["header"] != reference["header"]:
        fail(f"header {lef['header']} differs from {ref_label}'s {reference['header']}")
    if lef["macro"] != reference["macro"]:
        fail(f"MACRO {lef['macro']}, {ref_label} has MACRO {reference['macro']}")
    for key in sorted(set(lef["attributes"]) | set(reference["attributes"])):
        if lef["attributes"].get(key) != reference["attributes"].get(key):
            fail(f"{key} {' '.join(lef['attributes'].get(key, ('none',)))}, "
                 f"{ref_label} has {' '.join(reference['attributes'].get(key, ('none',)))}")
    pins, ref_pins = lef["pins"], reference["pins"]
    for pin in sorted(set(ref_pins) - set(pins)):
        fail(f"pin {pin} of {ref_label} is missing")
    for pin in sorted(set(pins) - set(ref_pins)):
        fail(f"pin {pin} is not in {ref_label}")
    differ = 0
    for pin in sorted(set(pins) & set(ref_pins)):
        ours, theirs = pins[pin], ref_pins[pin]
        if ours != theirs:
            differ += 1
            if differ <= 10:
                if ours["attributes"] != theirs["attributes"]:
                    fail(f"pin {pin} differs: {ours['attributes']}, {ref_label} {theirs['attributes']}")
                else:
                    fail(f"pin {pin} differs: {shapes(ours['shapes'] - theirs['shapes'])} in place of "
                         f"{shapes(theirs['shapes'] - ours['shapes'])} of {ref_label}")
    if differ > 10:
        fail(f"{differ} pins differ in all")
    obs, ref_obs = lef["obstructions"], reference["obstructions"]
    for layer in sorted(set(obs) | set(ref_obs)):
        ours, theirs = obs.get(layer, Counter()), ref_obs.get(layer, Counter())
        if ours != theirs:
            extra, missing = ours - theirs, theirs - ours
            fail(f"{layer} obstructions differ: {sum(extra.values())} not in {ref_label} "
                 f"({shapes(extra) or 'none'}), {sum(missing.values())} of {ref_label} missing "
                 f"({shapes(missing) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the abstract to judge")
    parser.add_argument("--reference", required=True, help="the abstract that it must equal")
    args = parser.parse_args()

    read = {}
    for path in (args.lef, args.reference):
        try:
            read[path] = read_lef(path)
        except Unreadable as error:
            print(f"{NAME}: FAIL: cannot read {path}: {error}")
            print(f"{NAME}: fail, a LEF that cannot be read is never the same")
            sys.exit(1)
    lef, reference = read[args.lef], read[args.reference]
    compare(lef, reference, (args.lef, args.reference))

    # The lines themselves, so that a change of form that the reader takes for the
    # same content (order, digits) shows too.
    ours = [line for _, line in content_lines(args.lef)]
    theirs = [line for _, line in content_lines(args.reference)]
    if not failures and ours != theirs:
        at = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        fail(f"same content in other lines: {len(ours)} lines against {len(theirs)}, the first difference at "
             f"content line {at + 1}: '{ours[at].strip() if at < len(ours) else 'end of file'}', "
             f"{args.reference} '{theirs[at].strip() if at < len(theirs) else 'end of file'}'")
    if failures:
        print(f"{NAME}: fail, {len(failures)} problems against {args.reference}")
        sys.exit(1)
    rects = sum(sum(counter.values()) for counter in lef["obstructions"].values())
    print(f"{NAME}: pass, {args.lef} equals {args.reference} apart from its comment lines: "
          f"size {' '.join(lef['attributes']['SIZE'])}, {len(lef['pins'])} pins, "
          f"{len(lef['obstructions'])} obstructed layers with {rects} rectangles, {len(ours)} lines")


if __name__ == "__main__":
    main()
