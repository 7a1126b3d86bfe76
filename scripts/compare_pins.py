#!/usr/bin/env python3
"""Lists the pin shapes of a macro's LEF view, or compares them with a list written earlier."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

GRID = Decimal("0.001")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_pin_shapes(path):
    macros = []
    shapes = []
    pin = None
    direction = None
    layer = None
    in_port = False
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if in_obstruction:
                in_obstruction = words != ["END"]
            elif words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "PORT":
                in_port, layer = True, None
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ValueError(f"{path}:{number}: cannot read the rectangle of {pin}")
                x0, y0, x1, y1 = (Decimal(value).quantize(GRID) for value in values)
                shapes.append((pin, direction or "-", layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif in_port and words[0] in ("POLYGON", "VIA", "PATH"):
                # Only rectangles are compared, so another shape must stop the comparison rather than drop out of it.
                raise ValueError(f"{path}:{number}: {pin} has a {words[0]} shape, which this list cannot hold")
            elif in_port and words == ["END"]:
                in_port = False
            elif pin and words == ["END", pin]:
                pin = None
    if len(macros) != 1:
        raise ValueError(f"{path}: holds {len(macros)} macros, expected one")
    shapes.sort(key=lambda shape: (natural(shape[0]), shape[2], shape[3:]))
    return ["{} {} {} {} {} {} {}".format(*shape) for shape in shapes]


def read_list(path):
    with open(path) as list_file:
        return [line.strip() for line in list_file if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="LIST")
    action.add_argument("--reference", metavar="LIST")
    parser.add_argument("--source", help="what the LEF is, for the first line of a written list")
    arguments = parser.parse_args()

    shapes = read_pin_shapes(arguments.lef)
    pins = {shape.split()[0] for shape in shapes}

    if arguments.write:
        if not arguments.source:
            parser.error("--write needs --source")
        with open(arguments.write, "w") as list_file:
            list_file.write(f"# scripts/compare_pins.py --lef windward.lef --write {arguments.write}, "
                            f"from {arguments.source}\n")
            list_file.write("".join(shape + "\n" for shape in shapes))
        print(f"compare_pins: {len(shapes)} shapes of {len(pins)} pins written to {arguments.write}")
        return 0

    reference = read_list(arguments.reference)
    if not reference:
        print(f"compare_pins: FAIL, {arguments.reference} lists no shape")
        return 1
    missing = Counter(reference) - Counter(shapes)
    added = Counter(shapes) - Counter(reference)
    reference_pins = {shape.split()[0] for shape in reference}
    for pin in sorted(reference_pins - pins, key=natural):
        print(f"FAIL pin {pin} is missing")
    for pin in sorted(pins - reference_pins, key=natural):
        print(f"FAIL pin {pin} is new")
    for shape in sorted(missing.elements(), key=lambda text: natural(text)):
        if shape.split()[0] in pins:
            print(f"FAIL shape lost: {shape}")
    for shape in sorted(added.elements(), key=lambda text: natural(text)):
        if shape.split()[0] in reference_pins:
            print(f"FAIL shape added: {shape}")
    if missing or added:
        print(f"compare_pins: FAIL, {sum(missing.values())} of {len(reference)} reference shapes not found and "
              f"{sum(added.values())} shapes not in {arguments.reference}")
        return 1
    print(f"compare_pins: PASS, {len(shapes)} shapes of {len(pins)} pins match {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
