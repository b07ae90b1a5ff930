#!/usr/bin/env python3
"""Map of a placed dpd: logic cells, decap cells, fillers and macros.

Reads the DEF's components and the LEF sizes of their masters, and writes a
PPM image (one pixel per square of --scale um), for conversion to PNG.
"""
import argparse
import re
import sys

import numpy as np

COLOURS = {
    "logic": (150, 150, 150),
    "decap": (40, 170, 70),
    "filler": (245, 245, 245),
    "macro": (40, 60, 140),
    "empty": (255, 255, 255),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kind_of(master, sizes):
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "filler"
    if master.startswith("sg13g2_"):
        return "logic"
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("decap-map: no COMPONENTS section")
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["empty"]
    counts = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+(?!PLACED|FIXED)\S+\s+\S+)*\s+\+\s+(?:PLACED|FIXED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    order = {"filler": 0, "macro": 1, "logic": 2, "decap": 3}
    cells = []
    for match in pattern.finditer(section.group(1)):
        _, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"decap-map: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        kind = kind_of(master, sizes)
        counts[kind] = counts.get(kind, 0) + 1
        cells.append((order[kind], kind, float(x) / units, float(y) / units, w, h))
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if len(cells) != declared:
        sys.exit(f"decap-map: read {len(cells)} of {declared} components")
    for _, kind, x, y, w, h in sorted(cells):
        x0, x1 = int(x / args.scale), max(int((x + w) / args.scale), int(x / args.scale) + 1)
        y0, y1 = int(y / args.scale), max(int((y + h) / args.scale), int(y / args.scale) + 1)
        image[height - y1:height - y0, x0:x1] = COLOURS[kind]
    with open(args.out, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (width, height))
        out.write(image.tobytes())
    print("decap-map: " + ", ".join(f"{counts.get(k, 0)} {k}" for k in ("logic", "decap", "filler", "macro"))
          + f", {width} x {height} pixels at {args.scale} um")


if __name__ == "__main__":
    main()
