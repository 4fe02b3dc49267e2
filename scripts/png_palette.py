#!/usr/bin/env python3
# Palette PNG of a picture

import argparse
import struct
import sys
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def fail(message):
    print(f"FAIL png palette: {message}")
    sys.exit(1)


def read_chunks(data):
    if not data.startswith(SIGNATURE):
        fail("not a PNG file")
    chunks = []
    position = len(SIGNATURE)
    while position < len(data):
        if position + 8 > len(data):
            fail("truncated chunk header")
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if len(body) != length:
            fail(f"truncated {kind.decode(errors='replace')} chunk")
        chunks.append((kind, body))
        position += 12 + length
    return chunks


def paeth(left, up, up_left):
    estimate = left + up - up_left
    distance_left = abs(estimate - left)
    distance_up = abs(estimate - up)
    distance_up_left = abs(estimate - up_left)
    if distance_left <= distance_up and distance_left <= distance_up_left:
        return left
    if distance_up <= distance_up_left:
        return up
    return up_left


def unfilter(raw, width, height, channels):
    stride = width * channels
    if len(raw) != height * (stride + 1):
        fail(f"image data holds {len(raw)} bytes, {height * (stride + 1)} expected")
    pixels = bytearray(height * stride)
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        if kind == 1:
            for i in range(channels, stride):
                line[i] = (line[i] + line[i - channels]) & 0xFF
        elif kind == 2:
            line = bytearray((np.frombuffer(line, np.uint8) + np.frombuffer(previous, np.uint8)).tobytes())
        elif kind == 3:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                line[i] = (line[i] + ((left + previous[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                if i >= channels:
                    line[i] = (line[i] + paeth(line[i - channels], previous[i], previous[i - channels])) & 0xFF
                else:
                    line[i] = (line[i] + previous[i]) & 0xFF
        elif kind != 0:
            fail(f"row {row} has filter type {kind}")
        pixels[row * stride:(row + 1) * stride] = line
        previous = line
    return np.frombuffer(bytes(pixels), np.uint8).reshape(height, width, channels)


def read_png(path):
    with open(path, "rb") as file:
        chunks = read_chunks(file.read())
    if not chunks or chunks[0][0] != b"IHDR":
        fail("no IHDR chunk first")
    width, height, depth, color_type, _, _, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    channels = {2: 3, 6: 4}.get(color_type)
    if depth != 8 or channels is None or interlace:
        fail(f"only 8-bit RGB or RGBA without interlace is read, not depth {depth} type {color_type}")
    if not any(kind == b"IEND" for kind, _ in chunks):
        fail("no IEND chunk")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    pixels = unfilter(raw, width, height, channels)
    if channels == 3:
        pixels = np.concatenate([pixels, np.full((height, width, 1), 255, np.uint8)], axis=2)
    return pixels


# Split the fullest box of colors at the median of its widest channel until there are enough boxes
def median_cut(colors, counts, size):
    boxes = [np.arange(len(colors))]
    while len(boxes) < size:
        spans = [np.ptp(colors[box], axis=0).max() if len(box) > 1 else -1 for box in boxes]
        weights = [counts[box].sum() * span if span > 0 else -1 for box, span in zip(boxes, spans)]
        widest = int(np.argmax(weights))
        if weights[widest] < 0:
            break
        box = boxes.pop(widest)
        channel = int(np.argmax(np.ptp(colors[box], axis=0)))
        box = box[np.argsort(colors[box, channel], kind="stable")]
        cumulative = np.cumsum(counts[box])
        split = int(np.searchsorted(cumulative, cumulative[-1] / 2)) + 1
        split = min(max(split, 1), len(box) - 1)
        boxes += [box[:split], box[split:]]
    return np.array([np.average(colors[box], axis=0, weights=counts[box]) for box in boxes]).round().astype(np.uint8)


def nearest(colors, palette):
    indices = np.empty(len(colors), np.uint8)
    for start in range(0, len(colors), 4096):
        block = colors[start:start + 4096].astype(np.int32)
        distance = ((block[:, None, :] - palette[None, :, :].astype(np.int32)) ** 2).sum(axis=2)
        indices[start:start + 4096] = distance.argmin(axis=1)
    return indices


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, indices, palette):
    height, width = indices.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), indices], axis=1)
    data = SIGNATURE + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", palette[:, :3].tobytes())
    if (palette[:, 3] < 255).any():
        data += chunk(b"tRNS", palette[:, 3].tobytes())
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as file:
        file.write(data)


def main():
    parser = argparse.ArgumentParser(description="Rewrite an RGB or RGBA PNG with a palette of at most 256 colors")
    parser.add_argument("png", help="picture, rewritten in place unless --out is given")
    parser.add_argument("--out", help="palette picture to write")
    parser.add_argument("--colors", type=int, default=256, help="largest palette, 2 to 256")
    args = parser.parse_args()
    if not 2 <= args.colors <= 256:
        fail(f"--colors {args.colors} is outside 2 to 256")

    # Read the picture and count its colors
    try:
        pixels = read_png(args.png)
    except (OSError, zlib.error) as error:
        fail(f"cannot read {args.png}: {error}")
    height, width, _ = pixels.shape
    packed = pixels.reshape(-1, 4).copy().view(np.uint32).ravel()
    unique, inverse, counts = np.unique(packed, return_inverse=True, return_counts=True)
    colors = unique.view(np.uint8).reshape(-1, 4)
    print(f"png palette: {args.png} is {width} x {height} with {len(colors)} colors")

    # Keep every color if they fit, or else choose the palette by median cut
    if len(colors) <= args.colors:
        palette = colors
        lookup = np.arange(len(colors), dtype=np.uint8)
    else:
        palette = median_cut(colors, counts, args.colors)
        lookup = nearest(colors, palette)
    indices = lookup[inverse].reshape(height, width)
    error = np.abs(palette[lookup].astype(np.int32) - colors.astype(np.int32)).max(axis=1)
    print(f"png palette: {len(palette)} palette colors, largest channel error {error.max()},"
          f" mean {np.average(error, weights=counts):.2f}")

    # Write the palette picture
    out = args.out or args.png
    write_png(out, indices, palette)
    with open(out, "rb") as file:
        size = len(file.read())
    print(f"png palette: wrote {out}, {size} bytes")


if __name__ == "__main__":
    main()
