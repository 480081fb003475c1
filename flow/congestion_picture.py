# ----------------------------------------------------------------------------
# congestion_picture.py: global-route overflow drawn over the floorplan
# ----------------------------------------------------------------------------

import re
import struct
import sys
import zlib

WIDTH_PX = 1200

BACKGROUND = (255, 255, 255)
CORE       = (236, 236, 236)
BANK       = (120, 130, 150)
OUTLINE    = (0, 0, 0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    banks = []
    pattern = r"- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 .*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)"
    for x, y, orient in re.findall(pattern, text, re.S):
        turned = orient in ("E", "W", "FE", "FW")
        width, height = (416.54, 683.1) if turned else (683.1, 416.54)
        banks.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if len(banks) != 12:
        sys.exit("congestion_picture.py: %d banks found in %s, 12 expected" % (len(banks), path))
    return die, banks


def read_overflow(path):
    cells = []
    if path == "-":
        return cells
    congestion = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            congestion = int(found.group(1))
        found = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        if found and congestion is not None:
            cells.append(([float(value) for value in found.groups()], congestion))
            congestion = None
    return cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_picture.py LAYOUT.def OVERFLOW.rpt|- PICTURE.png")
    die, banks = read_def(sys.argv[1])
    cells = read_overflow(sys.argv[2])
    scale = WIDTH_PX / (die[2] - die[0])
    width = WIDTH_PX
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    fill(die, CORE)
    for bank in banks:
        fill(bank, BANK)

    # Overflowed cells in red, darker for more tracks over capacity
    for box, congestion in sorted(cells, key=lambda cell: cell[1]):
        shade = max(0, 220 - 40 * congestion)
        grown = [box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3]
        fill(grown, (255 if congestion < 6 else 200, shade, shade))

    fill([die[0], die[1], die[2], die[1] + 2 / scale], OUTLINE)
    fill([die[0], die[3] - 2 / scale, die[2], die[3]], OUTLINE)
    fill([die[0], die[1], die[0] + 2 / scale, die[3]], OUTLINE)
    fill([die[2] - 2 / scale, die[1], die[2], die[3]], OUTLINE)
    write_png(sys.argv[3], pixels, width, height)
    print("congestion_picture.py: %d overflowed gcells drawn" % len(cells))


if __name__ == "__main__":
    main()
