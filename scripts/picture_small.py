#!/usr/bin/env python3
"""Smaller copy of a layout picture, each square of FACTOR x FACTOR pixels averaged into one."""

import argparse
import struct
import sys
import zlib

from checklib import CANNOT_RUN, CannotRun, need_file

SIGNATURE = b"\x89PNG\r\n\x1a\n"
CHANNELS = {0: 1, 2: 3, 4: 2, 6: 4}


def chunks(path, data):
    offset = len(SIGNATURE)
    while offset < len(data):
        if offset + 12 > len(data):
            raise CannotRun("%s ends inside a chunk header at byte %d" % (path, offset))
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        if offset + 12 + length > len(data):
            raise CannotRun("%s has a %s chunk past its end" % (path, kind.decode("latin-1")))
        yield kind, data[offset + 8:offset + 8 + length]
        offset += 12 + length


def paeth(left, above, corner):
    estimate = left + above - corner
    to_left, to_above, to_corner = abs(estimate - left), abs(estimate - above), abs(estimate - corner)
    if to_left <= to_above and to_left <= to_corner:
        return left
    return above if to_above <= to_corner else corner


def unfilter(path, raw, stride, height, step):
    if len(raw) != height * (stride + 1):
        raise CannotRun("%s holds %d bytes of pixels, not %d" % (path, len(raw), height * (stride + 1)))
    rows = []
    previous = bytearray(stride)
    for number in range(height):
        start = number * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for index in range(step, stride):
                row[index] = (row[index] + row[index - step]) & 255
        elif kind == 2:
            row = bytearray((value + above) & 255 for value, above in zip(row, previous))
        elif kind == 3:
            for index in range(stride):
                left = row[index - step] if index >= step else 0
                row[index] = (row[index] + ((left + previous[index]) >> 1)) & 255
        elif kind == 4:
            for index in range(step):
                row[index] = (row[index] + previous[index]) & 255
            for index in range(step, stride):
                row[index] = (row[index] + paeth(row[index - step], previous[index], previous[index - step])) & 255
        elif kind != 0:
            raise CannotRun("%s row %d has the unknown filter %d" % (path, number, kind))
        rows.append(row)
        previous = row
    return rows


def read_png(path):
    with open(need_file(path), "rb") as handle:
        data = handle.read()
    if not data.startswith(SIGNATURE):
        raise CannotRun("%s is not a PNG file" % path)
    header = None
    compressed = []
    for kind, body in chunks(path, data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed.append(body)
    if header is None or not compressed:
        raise CannotRun("%s has no header or no pixels" % path)
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in CHANNELS or interlace:
        raise CannotRun("%s is %d-bit, colour type %d, interlace %d; only 8-bit grey or RGB, with or without "
                        "alpha and not interlaced, is read" % (path, depth, colour, interlace))
    step = CHANNELS[colour]
    rows = unfilter(path, zlib.decompress(b"".join(compressed)), width * step, height, step)
    return width, height, colour, rows


# Colours are weighted by their alpha, so that a transparent pixel does not darken its square.
def shrink(width, height, colour, rows, factor):
    step = CHANNELS[colour]
    alpha = colour in (4, 6)
    colours = step - 1 if alpha else step
    small_width = (width + factor - 1) // factor
    small_height = (height + factor - 1) // factor
    small = []
    for small_row in range(small_height):
        block = rows[small_row * factor:(small_row + 1) * factor]
        line = bytearray()
        for small_column in range(small_width):
            pixels = [row[start:start + step]
                      for row in block
                      for start in range(small_column * factor * step, min((small_column + 1) * factor, width) * step, step)]
            count = len(pixels)
            if alpha:
                weight = sum(pixel[colours] for pixel in pixels)
                for channel in range(colours):
                    total = sum(pixel[channel] * pixel[colours] for pixel in pixels)
                    line.append((total + weight // 2) // weight if weight else 0)
                line.append((weight + count // 2) // count)
            else:
                for channel in range(colours):
                    line.append((sum(pixel[channel] for pixel in pixels) + count // 2) // count)
        small.append(line)
    return small_width, small_height, small


def write_png(path, width, height, colour, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(SIGNATURE + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="runs/layout.png", help="the layout picture of the routing stage")
    parser.add_argument("--png", default="runs/layout_small.png", help="the smaller copy")
    parser.add_argument("--factor", type=int, default=2, help="pixels of the source per pixel of the copy, each way")
    arguments = parser.parse_args()
    if arguments.factor < 1:
        print("cannot run: the factor must be 1 or more, not %d" % arguments.factor)
        return CANNOT_RUN
    try:
        width, height, colour, rows = read_png(arguments.source)
        width, height, rows = shrink(width, height, colour, rows, arguments.factor)
    except (CannotRun, zlib.error) as error:
        print("cannot run: %s" % error)
        return CANNOT_RUN
    write_png(arguments.png, width, height, colour, rows)
    print("%s: %d x %d pixels from %s" % (arguments.png, width, height, arguments.source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
