#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy


FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011", " ": "00000 00000 00000 00000 00000 00000 00000",
    ">": "01000 00100 00010 00001 00010 00100 01000", "-": "00000 00000 00000 11111 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001", "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100", "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001", "Y": "10001 10001 01010 00100 00100 00100 00100",
    "F": "11111 10000 10000 11110 10000 10000 10000", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "J": "00111 00010 00010 00010 00010 10010 01100", "Q": "01110 10001 10001 10001 10101 10010 01101",
    "/": "00001 00010 00010 00100 01000 01000 10000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000", "=": "00000 00000 11111 00000 11111 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
}

# lower case on the same baseline, with two rows below it for descenders
FONT.update({
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 10001 10001 11110 10000 10000",
    "q": "00000 00000 01111 10001 10001 10001 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
})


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
