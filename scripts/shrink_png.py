#!/usr/bin/env python3
"""Rewrite an RGB or RGBA PNG as an 8-bit palette PNG of at most 256 colours."""
import argparse
import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c


def decode(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is no PNG")
    packed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            packed += body
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"shrink_png: {path} is not 8-bit RGB or RGBA without interlace")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(packed)
    stride = width * step
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                line[i] = (line[i] + paeth(left, up, corner)) & 255
        rows.append(bytes(line))
        previous = line
    return width, height, step, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    width, height, step, rows = decode(args.source)
    # colours cut to 3, 3 and 2 bits, so that the palette never exceeds 256 entries
    palette = {}
    indexed = bytearray()
    for line in rows:
        indexed.append(0)
        for x in range(width):
            red, green, blue = line[x * step:x * step + 3]
            key = (red >> 5, green >> 5, blue >> 6)
            if key not in palette:
                palette[key] = len(palette)
            indexed.append(palette[key])
    colours = bytearray()
    for red, green, blue in sorted(palette, key=palette.get):
        colours += bytes((red * 255 // 7, green * 255 // 7, blue * 255 // 3))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(args.target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(colours)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(indexed), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"shrink_png: {width} x {height}, {len(palette)} colours")


if __name__ == "__main__":
    main()
