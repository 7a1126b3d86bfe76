#!/usr/bin/env python3
"""Rings every spare cluster on a layout picture that spans exactly the die."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SPARE = re.compile(r"^\s*- (spare_(\w+?)_[a-z_0-9]+_\d+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def read_layout(path):
    die = None
    clusters = defaultdict(list)
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = SPARE.match(line)
                if match:
                    clusters[match.group(2)].append((int(match.group(3)), int(match.group(4))))
    return die, clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, as flow/lib/picture.tcl draws it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, clusters = read_layout(args.def_file)
    if die is None or not clusters:
        sys.exit(f"mark_spares: {args.def_file} has no die area or no spare cells")
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if abs(width / height - die_width / die_height) > 0.01:
        sys.exit(f"mark_spares: the picture is {width} x {height} px, which does not span the die")

    draws = []
    radius = max(6, width // 120)
    for name, places in sorted(clusters.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = (x - die[0]) / die_width * width
        row = (die[3] - y) / die_height * height
        colour = "cyan" if name == "regs" else "yellow"
        draws += ["-stroke", colour, "-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}"]
    subprocess.run(["convert", args.image, "-fill", "none", "-strokewidth", str(max(2, radius // 4))] + draws
                   + [args.out], check=True)
    print(f"mark_spares: {len(clusters)} clusters marked on {args.out}")


if __name__ == "__main__":
    main()
