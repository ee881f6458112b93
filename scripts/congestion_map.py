#!/usr/bin/env python3
"""Draw the gcell edges over capacity from a congestion report over the die."""
import argparse
import re
import struct
import zlib

import numpy


def read_def(path):
    die = None
    macros = []
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif "sky130_sram" in line and "FIXED" in line:
                found = re.search(r"\( (\d+) (\d+) \) (\S+)", line)
                macros.append((float(found.group(1)) / units, float(found.group(2)) / units))
    return die, macros


def read_report(path):
    edges = []
    with open(path) as report:
        over = 0
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                over = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                edges.append(([float(value) for value in found.groups()], over))
    return edges


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--boxes")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("X", "Y"))
    parser.add_argument("--macro-size", nargs=2, type=float, default=(683.1, 416.54), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=3.0)
    arguments = parser.parse_args()

    die, macros = read_def(arguments.layout)
    macro_width, macro_height = arguments.macro_size
    scale = arguments.scale
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(box, colour, outline=False):
        x1, y1, x2, y2 = [int(value / scale) for value in box]
        rows = slice(max(height - 1 - y2, 0), height - y1)
        columns = slice(max(x1, 0), min(x2 + 1, width))
        if outline:
            image[max(height - 1 - y2, 0), columns] = colour
            image[min(height - 1 - y1, height - 1), columns] = colour
            image[rows, max(x1, 0)] = colour
            image[rows, min(x2, width - 1)] = colour
        else:
            image[rows, columns] = colour

    if arguments.notch:
        fill((arguments.notch[0], arguments.notch[1], die[2], die[3]), (90, 90, 90))
    for x, y in macros:
        fill((x, y, x + macro_width, y + macro_height), (190, 190, 190))
    if arguments.boxes:
        with open(arguments.boxes) as boxes:
            for line in boxes:
                found = re.search(r"x\s+([\d.]+) to\s+([\d.]+)\s+y\s+([\d.]+) to\s+([\d.]+)", line)
                if found:
                    x1, x2, y1, y2 = [float(value) for value in found.groups()]
                    fill((x1, y1, x2, y2), (40, 80, 220), outline=True)
    for box, over in read_report(arguments.report):
        shade = max(60, 230 - 40 * over)
        x1, y1, x2, y2 = box
        grow = 2.0 * scale
        fill((x1 - grow, y1 - grow, x2 + grow, y2 + grow), (230, shade - 60 if shade > 60 else 0, 0))
    fill((0, 0, die[2], die[3]), (0, 0, 0), outline=True)
    write_png(arguments.picture, image)


if __name__ == "__main__":
    main()
