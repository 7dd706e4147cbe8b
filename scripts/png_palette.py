"""Rewrites a layout picture as a small palette PNG."""

import argparse
import struct
import zlib

import numpy
from klayout import lay


def read_pixels(path):
    buffer = lay.PixelBuffer.read_png(path)
    width, height = buffer.width(), buffer.height()
    values = numpy.array([buffer.pixel(x, y) for y in range(height) for x in range(width)], dtype=numpy.uint32)
    channels = numpy.stack([(values >> shift) & 0xFF for shift in (16, 8, 0)], axis=1).astype(numpy.float64)
    return width, height, channels


def palette_of(colors, counts, size, rounds=20):
    """Weighted k-means over the distinct colours, started from the most frequent ones."""
    centres = colors[numpy.argsort(-counts)[:size]].copy()
    for _ in range(rounds):
        nearest = numpy.argmin(((colors[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
        for index in range(len(centres)):
            members = nearest == index
            if members.any():
                centres[index] = numpy.average(colors[members], axis=0, weights=counts[members])
    nearest = numpy.argmin(((colors[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
    return numpy.round(centres).astype(numpy.uint8), nearest


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def write_png(path, width, height, palette, indices):
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indices.reshape(height, width)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", palette.tobytes()))
        stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colors", type=int, default=32)
    arguments = parser.parse_args()
    width, height, pixels = read_pixels(arguments.source)
    colors, inverse, counts = numpy.unique(pixels, axis=0, return_inverse=True, return_counts=True)
    palette, nearest = palette_of(colors, counts.astype(numpy.float64), min(arguments.colors, len(colors)))
    write_png(arguments.target, width, height, palette, nearest[inverse.ravel()].astype(numpy.uint8))
    print(f"{arguments.target}: {width} x {height} pixels, {len(palette)} colours")


if __name__ == "__main__":
    main()
