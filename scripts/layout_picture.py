"""Draws the placement of a DEF, and any router violations, as a small PNG for the run records."""
import glob
import os
import re
import struct
import sys
import zlib

import numpy as np

COLORS = {
    "die": (255, 255, 255),
    "macro": (120, 120, 120),
    "flop": (31, 78, 140),
    "clock": (204, 0, 0),
    "cell": (159, 197, 232),
    "violation": (255, 0, 255),
}


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kind_of(master):
    if master.startswith("fakeram") or master == "bse_panel":
        return "macro"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "clock"
    return "cell"


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    definition, picture = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    extra = [path for path in sys.argv[3:] if not path.endswith(".rpt")]
    lef_files = sorted(glob.glob(os.path.join(platform, "*.lef"))) + extra
    sizes = master_sizes(lef_files)

    # DIE AND COMPONENTS
    text = open(definition).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.S)

    width = 900
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = COLORS["die"]

    # Macros first, so cells beside them stay visible
    boxes = []
    for match in placement.finditer(section):
        master = match.group(2)
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
            size_x, size_y = size_y, size_x
        x = float(match.group(3)) / units - die[0]
        y = float(match.group(4)) / units - die[1]
        kind = kind_of(master)
        boxes.append((kind != "macro", kind, x, y, size_x, size_y))

    for _, kind, x, y, size_x, size_y in sorted(boxes, key=lambda box: box[0]):
        left = int(x * scale)
        right = max(left + 1, int((x + size_x) * scale))
        bottom = height - int((y + size_y) * scale)
        top = max(bottom + 1, height - int(y * scale))
        image[max(bottom, 0):min(top, height), max(left, 0):min(right, width)] = COLORS[kind]

    # Router violations over the layout, one dot each, when a report is given
    for report in [path for path in sys.argv[3:] if path.endswith(".rpt")]:
        corner = re.compile(r"bbox = \( *(\S+), (\S+)\)")
        for match in corner.finditer(open(report).read()):
            column = int((float(match.group(1)) - die[0]) * scale)
            row = height - 1 - int((float(match.group(2)) - die[1]) * scale)
            image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = COLORS["violation"]

    image[0, :] = 0
    image[-1, :] = 0
    image[:, 0] = 0
    image[:, -1] = 0
    write_png(picture, image)


main()
