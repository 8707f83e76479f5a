#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy as np


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    position = 0
    for y in range(height):
        kind = raw[position]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=position + 1).astype(np.int32)
        position += stride + 1
        if kind == 2:
            line = (line + previous) & 0xFF
        elif kind in (1, 3, 4):
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    p = left + up - corner
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                    guess = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                out[x] = (line[x] + guess) & 0xFF
            line = out
        rows[y] = line
        previous = line
    return rows.reshape(height, width, channels)


def main(source, target):
    data = open(source, "rb").read()
    header = b""
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = body
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, color = struct.unpack(">IIBB", header[:10])
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None:
        sys.exit(f"png_palette: {source} is not 8-bit RGB or RGBA")
    pixels = unfilter(zlib.decompress(compressed), width, height, channels)[:, :, :3]

    # The 256 most frequent colours are kept, and the rest take the nearest.
    flat = pixels.reshape(-1, 3).astype(np.int32)
    keys = (flat[:, 0] << 16) | (flat[:, 1] << 8) | flat[:, 2]
    values, inverse, counts = np.unique(keys, return_inverse=True, return_counts=True)
    kept = values[np.argsort(-counts)[:256]]
    palette = np.stack([(kept >> 16) & 0xFF, (kept >> 8) & 0xFF, kept & 0xFF], axis=1)
    colours = np.stack([(values >> 16) & 0xFF, (values >> 8) & 0xFF, values & 0xFF], axis=1)
    nearest = np.argmin(((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2), axis=1)
    indices = nearest[inverse].astype(np.uint8).reshape(height, width)

    raw = b"".join(b"\x00" + indices[y].tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    out = b"\x89PNG\r\n\x1a\n"
    out += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    out += chunk(b"PLTE", palette.astype(np.uint8).tobytes())
    out += chunk(b"IDAT", zlib.compress(raw, 9))
    out += chunk(b"IEND", b"")
    open(target, "wb").write(out)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
