#!/usr/bin/env python3
"""Rewrite a PNG with a palette of at most 256 colours, so that a layout picture can be committed."""

import argparse
import struct
import sys
import zlib

import numpy

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def read_chunks(data):
    if not data.startswith(SIGNATURE):
        raise ValueError("not a PNG file")
    position = len(SIGNATURE)
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, up_left):
    estimate = left.astype(int) + up - up_left
    to_left = numpy.abs(estimate - left)
    to_up = numpy.abs(estimate - up)
    to_up_left = numpy.abs(estimate - up_left)
    return numpy.where((to_left <= to_up) & (to_left <= to_up_left), left,
                       numpy.where(to_up <= to_up_left, up, up_left))


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.uint8)
    for y in range(height):
        kind, line = rows[y, 0], rows[y, 1:].astype(numpy.uint16)
        if kind == 0:
            current = line.astype(numpy.uint8)
        elif kind == 2:
            current = ((line + previous) & 0xFF).astype(numpy.uint8)
        elif kind in (1, 3, 4):
            # Sub, Average and Paeth depend on the pixel to the left, so they run pixel by pixel
            current = numpy.zeros(stride, dtype=numpy.uint8)
            for x in range(0, stride, channels):
                left = current[x - channels:x] if x else numpy.zeros(channels, dtype=numpy.uint8)
                up = previous[x:x + channels]
                up_left = previous[x - channels:x] if x else numpy.zeros(channels, dtype=numpy.uint8)
                if kind == 1:
                    guess = left.astype(int)
                elif kind == 3:
                    guess = (left.astype(int) + up) // 2
                else:
                    guess = paeth(left, up, up_left)
                current[x:x + channels] = (line[x:x + channels] + guess) & 0xFF
        else:
            raise ValueError(f"unknown filter {kind} in row {y}")
        pixels[y] = current
        previous = current
    return pixels.reshape(height, width, channels)


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    header, compressed = None, b""
    for kind, body in read_chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None:
        raise ValueError("no IHDR chunk")
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise ValueError(f"only 8-bit RGB or RGBA without interlace is read (depth {depth}, colour {colour})")
    return unfilter(zlib.decompress(compressed), width, height, channels)[:, :, :3]


def to_palette(pixels, size):
    flat = pixels.reshape(-1, 3)
    codes = (flat[:, 0].astype(numpy.uint32) << 16) | (flat[:, 1].astype(numpy.uint32) << 8) | flat[:, 2]
    colours, inverse, counts = numpy.unique(codes, return_inverse=True, return_counts=True)
    kept = numpy.argsort(counts)[::-1][:size]
    rgb = numpy.stack([(colours >> 16) & 0xFF, (colours >> 8) & 0xFF, colours & 0xFF], axis=1).astype(int)
    palette = rgb[kept]

    # The rarer colours take the nearest kept colour
    distance = ((rgb[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    nearest = distance.argmin(axis=1)
    return palette.astype(numpy.uint8), nearest[inverse].reshape(pixels.shape[:2]).astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, palette, indices, comment=None):
    height, width = indices.shape
    raw = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    raw[:, 1:] = indices
    with open(path, "wb") as stream:
        stream.write(SIGNATURE)
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette.tobytes()))
        if comment:
            stream.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colours", type=int, default=256)
    parser.add_argument("--limit", type=int, help="fail if the result is larger than this many bytes")
    parser.add_argument("--comment", help="text chunk naming what made the picture")
    arguments = parser.parse_args()

    palette, indices = to_palette(read_png(arguments.source), arguments.colours)
    write_png(arguments.target, palette, indices, arguments.comment)
    size = len(open(arguments.target, "rb").read())
    print(f"{arguments.target}: {indices.shape[1]} x {indices.shape[0]}, {len(palette)} colours, {size} bytes")
    if arguments.limit and size > arguments.limit:
        print(f"{arguments.target}: larger than {arguments.limit} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
