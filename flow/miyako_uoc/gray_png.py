#!/usr/bin/env python3
# ==========================================================================
# gray_png.py : RGB layout picture to a grey PNG
# ==========================================================================

import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunks(data):
    position = len(SIGNATURE)
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, up_left):
    estimate = left + up - up_left
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - up_left))
    if distances[0] <= distances[1] and distances[0] <= distances[2]:
        return left
    return up if distances[1] <= distances[2] else up_left


def unfilter(kind, row, prior, step):
    for i in range(len(row)):
        left = row[i - step] if i >= step else 0
        up_left = prior[i - step] if i >= step else 0
        if kind == 1:
            row[i] = (row[i] + left) & 255
        elif kind == 2:
            row[i] = (row[i] + prior[i]) & 255
        elif kind == 3:
            row[i] = (row[i] + ((left + prior[i]) >> 1)) & 255
        elif kind == 4:
            row[i] = (row[i] + paeth(left, prior[i], up_left)) & 255
    return row


def read_rgb(path):
    data = open(path, "rb").read()
    if not data.startswith(SIGNATURE):
        sys.exit(f"{path}: not a PNG")
    image = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            image += body
    if depth != 8 or interlace or colour not in (2, 6):
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(image)
    stride = width * step
    rows = []
    prior = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        row = unfilter(raw[start], bytearray(raw[start + 1:start + 1 + stride]), prior, step)
        rows.append(row)
        prior = row
    return width, height, step, rows


def write_grey(path, width, height, step, rows):
    # Luma by the ITU-R BT.601 weights
    pixels = bytearray()
    for row in rows:
        pixels.append(0)
        pixels += bytes((row[i] * 77 + row[i + 1] * 150 + row[i + 2] * 29) >> 8 for i in range(0, len(row), step))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as output:
        output.write(SIGNATURE)
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
        output.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gray_png.py RGB.png GREY.png")
    write_grey(sys.argv[2], *read_rgb(sys.argv[1]))
