#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import zlib
from pathlib import Path

import numpy as np

SUPPLY = re.compile(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V")
STOPS = np.array([[0, 0, 160], [0, 180, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
BACKGROUND = 235


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    position = np.clip(share, 0.0, 1.0) * (len(STOPS) - 1)
    index = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - index)[..., None]
    return (STOPS[index] * (1 - weight) + STOPS[index + 1] * weight).astype(np.uint8)


def read_drops(folder, net, supply, skip):
    pattern = re.compile("^" + re.escape(skip).replace("\\*", ".*") + "$")
    xs, ys, drops = [], [], []
    with (Path(folder) / f"{net}.voltage.csv").open() as file:
        for row in csv.DictReader(file):
            if pattern.match(row["Instance"]):
                continue
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if net == "VSS" else supply - volts)
    return np.array(xs), np.array(ys), 100.0 * np.array(drops) / supply


# PANELS
# Each terminal is drawn as a small block, and the worst one wins where
# blocks overlap.
def panel(xs, ys, drops, width_um, low_um, high_um, scale_x, scale_y, block, full_scale):
    width = int(width_um * scale_x) + 1
    height = int((high_um - low_um) * scale_y) + 1
    image = np.full((height, width), np.nan)
    inside = (ys >= low_um) & (ys <= high_um)
    columns = (xs[inside] * scale_x).astype(int)
    rows = (height - 1 - (ys[inside] - low_um) * scale_y).astype(int)
    values = drops[inside]
    order = np.argsort(values)
    for dx in range(block[0]):
        for dy in range(block[1]):
            image[np.clip(rows[order] - dy, 0, height - 1), np.clip(columns[order] + dx, 0, width - 1)] = values[order]
    rgb = np.full((height, width, 3), BACKGROUND, np.uint8)
    drawn = ~np.isnan(image)
    rgb[drawn] = colour(image[drawn] / full_scale)
    return rgb


def main():
    parser = argparse.ArgumentParser(description="Picture of the static drop at a level's own cells")
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--strip", type=float, default=12.0, help="height in um of the enlarged south strip")
    parser.add_argument("--full-scale", type=float, default=2.0, help="percent of the supply drawn in red")
    parser.add_argument("--skip-instances", default="u_chan*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log = (Path(args.ir) / "VDD.log").read_text(errors="replace")
    supply = float(SUPPLY.search(log)[1])
    xs, ys, drops = read_drops(args.ir, args.net, supply, args.skip_instances)

    die = panel(xs, ys, drops, args.die[0], 0.0, args.die[1], 2.0, 2.0, (1, 1), args.full_scale)
    strip = panel(xs, ys, drops, args.die[0], 0.0, args.strip, 2.0, 20.0, (2, 5), args.full_scale)
    gap = np.full((8, die.shape[1], 3), 255, np.uint8)
    write_png(args.out, np.concatenate([die, gap, strip]))
    print(f"{args.out}: worst {drops.max():.3f}% of {len(drops)} terminals on {args.net}")


if __name__ == "__main__":
    main()
