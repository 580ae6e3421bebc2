#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy


def write_indexed(path, indices, palette):
    """indices: 2-D uint8 array, palette: up to 256 (r, g, b) rows"""
    height, width = indices.shape
    palette = numpy.asarray(palette, numpy.uint8)
    if len(palette) > 256 or indices.max() >= len(palette):
        raise ValueError(f"{path}: palette of {len(palette)} colours for index {indices.max()}")

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = numpy.zeros((height, width + 1), numpy.uint8)
    rows[:, 1:] = indices
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def reduce_colours(rgb, count):
    """The palette holds the most frequent colours and a coarse colour cube,
    every pixel taking the nearest. The cube keeps a rare colour (a few
    highlighted nets) from turning into a frequent one."""
    packed = (rgb[..., 0].astype(numpy.uint32) << 16) | (rgb[..., 1].astype(numpy.uint32) << 8) | rgb[..., 2]
    colours, inverse, frequency = numpy.unique(packed.ravel(), return_inverse=True, return_counts=True)
    unpack = lambda values: numpy.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=1).astype(numpy.int32)
    levels = 2
    while (levels + 1) ** 3 <= count // 2:
        levels += 1
    steps = numpy.linspace(0, 255, levels).round().astype(numpy.int32)
    cube = numpy.array([(r, g, b) for r in steps for g in steps for b in steps], numpy.int32)
    frequent = unpack(colours[numpy.argsort(-frequency)[:count - len(cube)]])
    kept_rgb = numpy.unique(numpy.concatenate([frequent, cube]), axis=0)
    all_rgb = unpack(colours)
    nearest = numpy.empty(len(colours), numpy.int64)
    for start in range(0, len(colours), 4096):
        distance = ((all_rgb[start:start + 4096, None, :] - kept_rgb[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    return nearest[inverse].reshape(packed.shape).astype(numpy.uint8), kept_rgb


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="rewrite a PNG with a palette of at most 256 colours")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colours", type=int, default=256)
    args = parser.parse_args()

    import klayout.lay
    buffer = klayout.lay.PixelBuffer.read_png(args.source)
    width, height = buffer.width(), buffer.height()
    raw = buffer.to_bytes()
    if width * height == 0 or len(raw) != 8 + 4 * width * height:
        sys.exit(f"FAIL: {args.source}: {width} x {height} pixels in {len(raw)} bytes")

    # pixels follow an 8-byte size header as blue, green, red, alpha
    pixels = numpy.frombuffer(raw, numpy.uint8, offset=8).reshape(height, width, 4)
    indices, palette = reduce_colours(pixels[..., 2::-1], args.colours)
    write_indexed(args.target, indices, palette)
    print(f"{args.target}: {width} x {height}, {len(palette)} colours")
