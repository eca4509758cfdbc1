#!/usr/bin/env python3
# ---------------------------------------------------------------
# shrink_picture.py : layout picture rewritten as an indexed PNG
# ---------------------------------------------------------------
"""Rewrite a true-colour PNG with a palette, which keeps a layout picture small.

python3 flow/shrink_picture.py IN.png OUT.png
"""

import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_picture: {path} is no PNG")
    position, chunks = 8, {}
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.setdefault(kind, []).append(data[position + 8:position + 8 + length])
        position += 12 + length
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunks[b"IHDR"][0])
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"shrink_picture: {path} is not 8-bit RGB or RGBA without interlace")
    raw = zlib.decompress(b"".join(chunks[b"IDAT"]))
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                line[x] = (line[x] + (left, up, corner)[distances.index(min(distances))]) & 255
        rows.append(bytes(line))
        previous = line
    return width, height, channels, rows


def write_indexed(path, width, height, channels, rows):
    palette, indexed = {}, bytearray()
    for line in rows:
        indexed.append(0)
        for x in range(width):
            # Four levels a channel are plenty for a placement picture.
            colour = tuple(value & 0xC0 for value in line[x * channels:x * channels + 3])
            if colour not in palette:
                if len(palette) == 256:
                    sys.exit("shrink_picture: over 256 colours")
                palette[colour] = len(palette)
            indexed.append(palette[colour])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour, _ in sorted(palette.items(), key=lambda item: item[1]))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                     + chunk(b"IDAT", zlib.compress(bytes(indexed), 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    write_indexed(sys.argv[2], *read_png(sys.argv[1]))
