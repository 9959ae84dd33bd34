#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

METAL = re.compile(r"^M\d+$")


def fail(message):
    print(f"FAIL keep-out: {message}")
    sys.exit(1)


# DEF
def read_blockages(path):
    units = None
    routing = {}
    placement = []
    inside = False
    with open(path, errors="replace") as file:
        for line in file:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found[1])
            if re.match(r"\s*BLOCKAGES\s+\d+", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*END\s+BLOCKAGES", line):
                break
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not box:
                continue
            rect = tuple(int(value) / units for value in box.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", line)
            if layer:
                routing.setdefault(layer[1], []).append(rect)
            elif re.search(r"-\s+PLACEMENT", line):
                placement.append(rect)
    return placement, routing


def around(outer, hole):
    x0, y0, x1, y1 = outer
    hx0, hy0, hx1, hy1 = hole
    return [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]


def main():
    parser = argparse.ArgumentParser(description="Opens the keep-out in a block's LEF obstructions.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout whose blockages mark the keep-out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placement, routing = read_blockages(args.def_file)
    if len(placement) != 1:
        fail(f"expected one placement blockage in {args.def_file}, found {len(placement)}")
    hole = placement[0]
    blocked = sorted(layer for layer, rects in routing.items() if hole in rects)
    if not blocked:
        fail(f"no routing blockage over the keep-out {hole}")

    # The abstract blocks each layer over the whole die. The layers that the
    # layout keeps clear in the keep-out (its blocked metals, and the device
    # layers, since no cell is placed there) get the keep-out cut out.
    text = Path(args.lef).read_text()
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        fail(f"no OBS section in {args.lef}")
    lines = []
    opened = []
    layer = None
    for line in obs[2].splitlines(keepends=True):
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found[1]
            lines.append(line)
            continue
        box = re.match(r"(\s*)RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s*;", line)
        if box and layer and (layer in blocked or not METAL.match(layer)):
            outer = tuple(float(value) for value in box.groups()[1:])
            if not (outer[0] <= hole[0] and outer[1] <= hole[1] and outer[2] >= hole[2] and outer[3] >= hole[3]):
                fail(f"the {layer} obstruction {outer} does not cover the keep-out {hole}")
            for rect in around(outer, hole):
                lines.append(f"{box[1]}RECT  {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;\n")
            opened.append(layer)
            continue
        lines.append(line)
    missing = [name for name in blocked if name not in opened]
    if missing:
        fail(f"no obstruction on {', '.join(missing)} to open")

    Path(args.out).write_text(text[:obs.start(2)] + "".join(lines) + text[obs.end(2):])
    print(f"keep-out {hole[0]:g} {hole[1]:g} {hole[2]:g} {hole[3]:g} opened on {' '.join(opened)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
