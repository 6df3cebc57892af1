#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py
# Global-route overflow drawn over the macros
# ------------------------------------------------------------------

"""Writes a picture of a die: macros in grey, and each gcell edge that
the global route overflowed in red (horizontal) or yellow (vertical),
brighter for larger overflow. With --groups and without --congestion
it draws the placed cells instead, each group of instance names in a
colour of its own and the rest in dark blue. The picture is PNG where
the output name ends in .png, else PPM."""

import argparse
import re
import struct
import zlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--groups", nargs="*", default=[], help="REGEX, one per colour")
    parser.add_argument("--sizes", nargs="*", default=[], help="MASTER=WIDTHxHEIGHT")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(0, 0, 0)] * arguments.width for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 * scale)), min(height, int(y2 * scale) + 1)):
            for column in range(max(0, int(x1 * scale)), min(arguments.width, int(x2 * scale) + 1)):
                pixels[height - 1 - row][column] = colour

    sizes = {}
    for item in arguments.sizes:
        master, size = item.split("=")
        width, tall = size.split("x")
        sizes[master] = (float(width), float(tall))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", components):
        if match.group(1) in sizes:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            width, tall = sizes[match.group(1)]
            fill(x, y, x + width, y + tall, (90, 90, 90))

    if arguments.groups:
        patterns = [re.compile(group) for group in arguments.groups]
        colours = [(230, 60, 60), (60, 200, 60), (240, 200, 40), (80, 160, 255), (230, 80, 230), (80, 230, 230)]
        for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
            if match.group(2) in sizes or not match.group(2).startswith("sg13g2_") \
                    or match.group(2).startswith("sg13g2_fill"):
                continue
            name = match.group(1).replace("\\", "")
            colour = (40, 50, 110)
            for index, pattern in enumerate(patterns):
                if pattern.search(name):
                    colour = colours[index % len(colours)]
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            fill(x, y, x + 2.0, y + 3.78, colour)
    if not arguments.congestion:
        return write(arguments, pixels, height)

    report = open(arguments.congestion).read()
    for match in re.finditer(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = "
                             r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S):
        level = min(255, 120 + 30 * int(match.group(2)))
        colour = (level, 0, 0) if match.group(1) == "Horizontal" else (level, level, 0)
        fill(*(float(value) for value in match.groups()[2:]), colour)
    return write(arguments, pixels, height)


def write(arguments, pixels, height):
    with open(arguments.out, "wb") as handle:
        if arguments.out.endswith(".png"):
            handle.write(png(pixels, arguments.width, height))
        else:
            handle.write(b"P6 %d %d 255\n" % (arguments.width, height))
            for row in pixels:
                handle.write(bytes(value for pixel in row for value in pixel))


def png(pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) \
        + chunk(b"IEND", b"")


if __name__ == "__main__":
    main()
