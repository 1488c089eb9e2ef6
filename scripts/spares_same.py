#!/usr/bin/env python3

import argparse
import sys

SHOWN = 10


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_spares(path):
    """master, x, y and orientation of each spare_ component"""
    spares = {}
    declared = None
    count = 0
    with open(path) as lines:
        for line in lines:
            tokens = line.split()
            if len(tokens) == 3 and tokens[0] == "COMPONENTS" and tokens[2] == ";":
                if not tokens[1].isdigit():
                    raise ParseError(f"COMPONENTS count {tokens[1]}")
                declared = int(tokens[1])
                break
        if declared is None:
            raise ParseError("no COMPONENTS section")

        words = []
        for line in lines:
            tokens = line.split()
            if tokens[:2] == ["END", "COMPONENTS"]:
                break
            for token in tokens:
                if token != ";":
                    words.append(token)
                    continue
                if len(words) < 3 or words[0] != "-" or words[2] == "+":
                    raise ParseError(f"component statement {' '.join(words[:4])}")
                count += 1
                name = unescape(words[1])
                if name.startswith("spare_"):
                    spares[name] = (words[2],) + place(name, words)
                words = []
        else:
            raise ParseError("no END COMPONENTS")
        if words:
            raise ParseError("COMPONENTS ends inside a statement")
    if count != declared:
        raise ParseError(f"COMPONENTS declares {declared} and holds {count}")
    return spares


def place(name, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ParseError(f"component {name}: placement {' '.join(words[index:index + 6])}")
            try:
                return int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except ValueError:
                raise ParseError(f"component {name}: placement {' '.join(words[index:index + 6])}")
    return None, None, None


def where(spare):
    master, x, y, orient = spare
    return "unplaced" if x is None else f"( {x} {y} ) {orient}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", metavar="REFERENCE.def")
    parser.add_argument("layout", metavar="LAYOUT.def")
    args = parser.parse_args()

    designs = {}
    for path in (args.reference, args.layout):
        try:
            designs[path] = read_spares(path)
        except (OSError, ParseError, IndexError, UnicodeDecodeError) as error:
            print(f"FAIL spares-same: cannot read {path}: {error}")
            sys.exit(1)
        if not designs[path]:
            print(f"FAIL spares-same: no spare cell in {path}")
            sys.exit(1)
    reference = designs[args.reference]
    layout = designs[args.layout]

    # compare cell by cell
    missing = sorted(set(reference) - set(layout))
    added = sorted(set(layout) - set(reference))
    common = sorted(set(reference) & set(layout))
    resized = [name for name in common if reference[name][0] != layout[name][0]]
    moved = [name for name in common if reference[name][1:] != layout[name][1:]]

    findings = [
        ("missing", missing, lambda name: f"{name} {reference[name][0]}"),
        ("added", added, lambda name: f"{name} {layout[name][0]} at {where(layout[name])}"),
        ("moved", moved, lambda name: f"{name} {where(reference[name])} to {where(layout[name])}"),
        ("resized", resized, lambda name: f"{name} {reference[name][0]} to {layout[name][0]}"),
    ]
    if not any(names for _, names, _ in findings):
        print(f"spares-same: {len(layout):,} spare cells as in {args.reference}")
        return

    for kind, names, describe in findings:
        for name in names[:SHOWN]:
            print(f"  {kind} {describe(name)}")
        if len(names) > SHOWN:
            print(f"  {kind} and {len(names) - SHOWN} more")
    counts = ", ".join(f"{len(names)} {kind}" for kind, names, _ in findings if names)
    print(f"FAIL spares-same: {counts} of {len(reference):,} spare cells in {args.reference} "
          f"({len(layout):,} in {args.layout})")
    sys.exit(1)


if __name__ == "__main__":
    main()
