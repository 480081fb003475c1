#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py: picture of the spare clusters on the placed layout
# ----------------------------------------------------------------------------
"""usage: spare_map.py DEF SRAM_LEF PNG

Draws the banks in grey, the placed cells in green, the spare clusters in red and the spare
flops in blue, on a white die of 1 pixel for every 2.5 um.
"""

import re
import struct
import sys
import zlib

SCALE_UM = 2.5
BANK = (170, 170, 170)
CELL = (170, 220, 150)
SPARE = (220, 30, 30)
FLOP = (30, 60, 220)


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit("spare_map.py: no COMPONENTS in " + path)
    components = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", body.group(1)):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def bank_size(path):
    match = re.search(r"MACRO sky130_sram_2kbyte_1rw1r_32x512_8.*?SIZE (\S+) BY (\S+)", open(path).read(), re.S)
    return float(match.group(1)), float(match.group(2))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    die, components = read_components(sys.argv[1])
    bank_width, bank_height = bank_size(sys.argv[2])
    width = int(die[2] / SCALE_UM) + 1
    height = int(die[3] / SCALE_UM) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / SCALE_UM)), min(height, int(y1 / SCALE_UM) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 / SCALE_UM)), min(width, int(x1 / SCALE_UM) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # banks, cells, then the spares on top
    spares = []
    for name, master, x, y, orient in components:
        if "sram" in master:
            turned = orient in ("W", "E", "FW", "FE")
            size = (bank_height, bank_width) if turned else (bank_width, bank_height)
            paint(x, y, x + size[0], y + size[1], BANK)
        elif name.startswith("spare_"):
            spares.append((master, x, y))
        elif not re.search(r"__(fill|tapvpwrvgnd|decap)_", master):
            paint(x, y, x + 1, y + 1, CELL)
    for master, x, y in spares:
        flop = "__sdf" in master
        paint(x - 4, y - 4, x + 4, y + 4, FLOP if flop else SPARE)
    write_png(sys.argv[3], pixels, width, height)
    print(f"spare_map.py: {len(spares)} spares drawn on {width} x {height} pixels")


if __name__ == "__main__":
    main()
