#!/usr/bin/env python3
"""Picture of the global route's overflow over the top's floorplan."""

import argparse
import re
import struct
import zlib

import numpy


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True, help="die, tile and part boxes in microns")
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("output")
    args = parser.parse_args()

    boxes = {"die": [], "tile": [], "part": []}
    for line in open(args.outline):
        kind, *values = line.split()
        boxes[kind].append([float(value) for value in values])
    x1, y1, x2, y2 = boxes["die"][0]
    scale = args.width / (x2 - x1)
    height = int(round((y2 - y1) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

    def span(box):
        left = int((box[0] - x1) * scale)
        right = max(left + 1, int((box[2] - x1) * scale))
        top = height - max(1, int((box[3] - y1) * scale))
        bottom = height - int((box[1] - y1) * scale)
        return max(0, top), min(height, bottom), max(0, left), min(args.width, right)

    # Draw the tiles grey and frame the hubs and spine stretches in blue
    for box in boxes["tile"]:
        top, bottom, left, right = span(box)
        image[top:bottom, left:right] = (70, 70, 70)
    for box in boxes["part"]:
        top, bottom, left, right = span(box)
        for rows, columns in ((slice(top, top + 2), slice(left, right)), (slice(bottom - 2, bottom), slice(left, right)),
                              (slice(top, bottom), slice(left, left + 2)), (slice(top, bottom), slice(right - 2, right))):
            image[rows, columns] = (60, 110, 230)

    # Colour each congested cell from yellow at one track over to red at four and more
    text = open(args.congestion).read()
    pattern = r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)"
    found = 0
    for amount, bx1, by1, bx2, by2 in re.findall(pattern, text):
        share = min(1.0, (int(amount) - 1) / 3.0)
        top, bottom, left, right = span([float(bx1), float(by1), float(bx2), float(by2)])
        image[top:bottom, left:right] = (255, int(230 * (1 - share)), 0)
        found += 1
    write_png(args.output, image)
    print(f"Wrote {args.output} with {found} congested cells")


if __name__ == "__main__":
    main()
