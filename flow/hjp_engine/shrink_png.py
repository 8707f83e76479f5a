#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def read_png(path):
    data = open(path, "rb").read()
    if not data.startswith(SIGNATURE):
        raise SystemExit(f"{path}: not a PNG file")
    position = len(SIGNATURE)
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(compressed)
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=start + 1).astype(np.int32)
        if kind == 1:
            for x in range(channels, stride):
                line[x] = (line[x] + line[x - channels]) & 0xFF
        elif kind == 2:
            line = (line + previous) & 0xFF
        elif kind == 3:
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                line[x] = (line[x] + ((left + previous[x]) >> 1)) & 0xFF
        elif kind == 4:
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                up_left = previous[x - channels] if x >= channels else 0
                estimate = left + previous[x] - up_left
                distances = (abs(estimate - left), abs(estimate - previous[x]), abs(estimate - up_left))
                choice = (left, previous[x], up_left)[distances.index(min(distances))]
                line[x] = (line[x] + choice) & 0xFF
        image[row] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3]


# Each channel keeps its top bits, so the picture fits a palette of at most
# 2 ** (3 * bits) colours and compresses well.
def write_indexed_png(path, image, bits):
    shift = 8 - bits
    codes = ((image[:, :, 0] >> shift).astype(np.int32) << (2 * bits)) | \
            ((image[:, :, 1] >> shift).astype(np.int32) << bits) | (image[:, :, 2] >> shift).astype(np.int32)
    used, index = np.unique(codes, return_inverse=True)
    if len(used) > 256:
        raise SystemExit(f"{len(used)} colours do not fit a palette")
    index = index.reshape(codes.shape).astype(np.uint8)
    half = 1 << (shift - 1) if shift else 0
    palette = bytearray()
    mask = (1 << bits) - 1
    for code in used:
        for part in (2 * bits, bits, 0):
            palette.append((((int(code) >> part) & mask) << shift) + half)
    rows = b"".join(b"\x00" + index[row].tobytes() for row in range(index.shape[0]))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", index.shape[1], index.shape[0], 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(SIGNATURE + chunk(b"IHDR", header) + chunk(b"PLTE", bytes(palette)) +
                  chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2, help="pixels of the source per pixel of the target, each way")
    parser.add_argument("--bits", type=int, default=2, help="bits kept of each colour channel")
    args = parser.parse_args()
    image = read_png(args.source).astype(np.float32)
    height = image.shape[0] // args.factor * args.factor
    width = image.shape[1] // args.factor * args.factor
    blocks = image[:height, :width].reshape(height // args.factor, args.factor, width // args.factor, args.factor, 3)
    write_indexed_png(args.target, blocks.mean(axis=(1, 3)).round().astype(np.uint8), args.bits)


if __name__ == "__main__":
    main()
