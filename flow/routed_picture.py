#!/usr/bin/env python3
import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

TRUNK_COLOUR = (255, 214, 0)
COLOURS = 256
SPREAD = 12


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not header:
        sys.exit(f"routed_picture: {path} is not an 8-bit PPM")
    width, height = int(header.group(1)), int(header.group(2))
    pixels = data[header.end():header.end() + width * height * 3]
    return numpy.frombuffer(pixels, numpy.uint8).reshape(height, width, 3).copy()


# TRUNK OVERLAY
# The trunk picture is black but for the highlighted trunk (yellow, half
# transparent where a wire is narrower than a pixel) and the die outline
# (grey), so yellow pixels alone are taken and grown by one pixel.
def widen_trunk(picture, trunk):
    red, green, blue = (trunk[..., channel].astype(int) for channel in range(3))
    mask = (red > 60) & (green > 60) & (2 * blue < red)
    grown = mask.copy()
    grown[1:, :] |= mask[:-1, :]
    grown[:-1, :] |= mask[1:, :]
    grown[:, 1:] |= mask[:, :-1]
    grown[:, :-1] |= mask[:, 1:]
    picture[grown] = TRUNK_COLOUR
    return int(mask.sum())


# PALETTE
# Colours are taken in order of frequency, each only if it differs enough from
# those already taken, so that the few red pixels of the gate marks keep their
# own entry. Every colour is then drawn in its nearest entry.
def palette_image(picture):
    height, width, _ = picture.shape
    keys = (picture[..., 0].astype(numpy.int64) << 16) | (picture[..., 1].astype(numpy.int64) << 8) | picture[..., 2]
    colours, inverse, counts = numpy.unique(keys.ravel(), return_inverse=True, return_counts=True)
    rgb = numpy.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1)
    kept = []
    for index in numpy.argsort(-counts, kind="stable"):
        if kept:
            distance = ((rgb[kept] - rgb[index]) ** 2).sum(axis=1).min()
            if distance < SPREAD ** 2:
                continue
        kept.append(index)
        if len(kept) == COLOURS:
            break
    palette = rgb[kept]
    nearest = numpy.empty(len(colours), numpy.uint8)
    for start in range(0, len(colours), 4096):
        block = rgb[start:start + 4096, None, :] - palette[None, :, :]
        nearest[start:start + 4096] = numpy.argmin((block * block).sum(axis=2), axis=1)
    return nearest[inverse].reshape(height, width), palette.astype(numpy.uint8), len(colours)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, indices, palette, comment):
    height, width = indices.shape
    rows = numpy.zeros((height, width + 1), numpy.uint8)
    rows[:, 1:] = indices
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", palette.tobytes()) + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--caption", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        picture_path = os.path.join(work, "picture.ppm")
        trunk_path = os.path.join(work, "trunk.ppm")
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", ROUTED_DEF=args.routed_def,
                           PICTURE=picture_path, TRUNK_PICTURE=trunk_path, PICTURE_WIDTH=str(args.width),
                           PICTURE_CAPTION=args.caption)
        # The viewer only warns when it cannot write a picture, so both are checked
        result = subprocess.run([args.openroad, "-gui", "-no_splash", "-exit", "flow/routed_picture.tcl"],
                                env=environment)
        if result.returncode != 0:
            sys.exit(f"routed_picture: the viewer stopped with exit code {result.returncode}")
        for path in (picture_path, trunk_path):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"routed_picture: the viewer wrote no {os.path.basename(path)}")
        picture = read_ppm(picture_path)
        trunk = read_ppm(trunk_path)

    if picture.shape != trunk.shape:
        sys.exit(f"routed_picture: pictures of {picture.shape} and {trunk.shape} pixels")
    trunk_pixels = widen_trunk(picture, trunk)
    if trunk_pixels == 0:
        sys.exit("routed_picture: no trunk pixels in the trunk picture")
    indices, palette, colours = palette_image(picture)
    size = write_png(args.output, indices, palette, args.caption)
    height, width = indices.shape
    print(f"routed_picture: {args.output} {width} x {height} px, {trunk_pixels} trunk pixels, "
          f"{colours} colours to {len(palette)}, {size} bytes")


if __name__ == "__main__":
    main()
