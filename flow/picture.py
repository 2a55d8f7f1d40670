"""Draws the rectangles that flow/picture.tcl lists into a PNG: python3 flow/picture.py RECTS PNG [WIDTH]."""
import struct
import sys
import zlib

import numpy as np

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
           (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207)]
MACRO = (200, 200, 200)
MACRO_EDGE = (90, 90, 90)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    rects_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    entries = [line.split() for line in open(rects_file)]
    x0, y0, x1, y1 = map(int, entries[0][1:5])
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(values):
        left, bottom, right, top = (int(v) for v in values)
        c0 = int((left - x0) * scale)
        c1 = max(c0 + 1, int((right - x0) * scale))
        r0 = height - max(1, int((top - y0) * scale))
        r1 = height - int((bottom - y0) * scale)
        return max(r0, 0), min(r1, height), max(c0, 0), min(c1, width)

    units = sorted({entry[5] for entry in entries[1:] if entry[0] == "cell"})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    for entry in entries[1:]:
        if entry[0] == "macro":
            r0, r1, c0, c1 = box(entry[1:5])
            image[r0:r1, c0:c1] = MACRO
            image[r0:r1, [c0, c1 - 1]] = MACRO_EDGE
            image[[r0, r1 - 1], c0:c1] = MACRO_EDGE
    for entry in entries[1:]:
        if entry[0] == "cell":
            r0, r1, c0, c1 = box(entry[1:5])
            image[r0:r1, c0:c1] = colours[entry[5]]
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(png_file, image)
    print("picture", png_file, "units", " ".join(f"{unit}={colours[unit]}" for unit in units))


if __name__ == "__main__":
    main()
