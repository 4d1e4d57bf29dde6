#!/usr/bin/env python3
"""Draws a layout dump from scripts/dump_layout.tcl as a PNG picture.

Registers are coloured by the top-level unit they came from, other logic by
threshold voltage (LVT blue-grey, SLVT red), macros grey with a light edge,
pins bright red. Usage: layout_picture.py DUMP OUT.png [width_px]
Needs only NumPy; the PNG is written with zlib.
"""
import struct
import sys
import zlib

import numpy as np

PALETTE = {
    "u_alloc": (230, 120, 40),
    "u_rename_in": (60, 150, 230),
    "u_pack": (70, 180, 90),
    "u_checkpoint": (170, 90, 200),
    "u_ring": (230, 200, 40),
    "u_passthru": (40, 200, 200),
    "logic_lvt": (110, 130, 160),
    "logic_slvt": (240, 60, 60),
    "tap": (90, 90, 90),
    "path": (255, 255, 255),
    "strand_table": (230, 60, 200),
    "depend": (250, 160, 40),
    "checkpoint_word": (60, 220, 90),
    "dim": (70, 70, 85),
}
OTHER = (200, 80, 130)
MACRO = (120, 120, 130)
PIN = (255, 40, 40)
BACKGROUND = (20, 20, 28)
CORE_FILL = (38, 38, 48)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DUMP OUT.png [width_px]")
    dump, out = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    die = core = None
    cells, macros, pins = [], [], []
    with open(dump) as handle:
        for line in handle:
            field = line.split()
            if not field:
                continue
            if field[0] == "die":
                die = [float(v) for v in field[1:5]]
            elif field[0] == "core":
                core = [float(v) for v in field[1:5]]
            elif field[0] == "inst":
                box = [float(v) for v in field[2:6]]
                (macros if field[1] == "macro" else cells).append((field[1], box))
            elif field[0] == "pin":
                pins.append([float(v) for v in field[2:6]])
            else:
                sys.exit(f"layout_picture: unknown line: {line.strip()}")
    if die is None or core is None or not cells:
        sys.exit("layout_picture: the dump has no die, core or cells")
    scale = width_px / (die[2] - die[0])
    height_px = int(round((die[3] - die[1]) * scale))
    # Accumulate colour weighted by the cell area that falls in each pixel
    colour = np.zeros((height_px, width_px, 3))
    weight = np.zeros((height_px, width_px))

    def pixels(box):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int(np.ceil((box[2] - die[0]) * scale)))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int(np.ceil((die[3] - box[1]) * scale)))
        return max(0, y0), min(height_px, y1), max(0, x0), min(width_px, x1)

    image = np.zeros((height_px, width_px, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    y0, y1, x0, x1 = pixels(core)
    image[y0:y1, x0:x1] = CORE_FILL
    for kind, box in cells:
        rgb = PALETTE.get(kind, OTHER)
        y0, y1, x0, x1 = pixels(box)
        area = (box[2] - box[0]) * (box[3] - box[1])
        colour[y0:y1, x0:x1] += np.array(rgb) * area
        weight[y0:y1, x0:x1] += area
    # Pixel area in um^2: brightness follows local cell density
    pixel_area = (1.0 / scale) ** 2
    filled = weight > 0
    mean = np.zeros_like(colour)
    mean[filled] = colour[filled] / weight[filled][:, None]
    density = np.clip(weight / pixel_area, 0.0, 1.0)[:, :, None]
    base = image.astype(float)
    blended = base * (1.0 - density) + mean * density
    image = np.where(filled[:, :, None], blended, base).astype(np.uint8)
    # Cells on the worst paths are a few pixels wide at most: mark them
    for kind, box in cells:
        if kind == "path":
            y0, y1, x0, x1 = pixels(box)
            image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = PALETTE["path"]
    for _, box in macros:
        y0, y1, x0, x1 = pixels(box)
        image[y0:y1, x0:x1] = MACRO
        image[y0:y0 + 1, x0:x1] = (220, 220, 220)
        image[y1 - 1:y1, x0:x1] = (220, 220, 220)
        image[y0:y1, x0:x0 + 1] = (220, 220, 220)
        image[y0:y1, x1 - 1:x1] = (220, 220, 220)
    for box in pins:
        y0, y1, x0, x1 = pixels(box)
        image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = PIN
    write_png(out, image)
    kinds = sorted({kind for kind, _ in cells})
    print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, "
          f"{width_px}x{height_px} px; colours: " +
          ", ".join(f"{k}={PALETTE.get(k, OTHER)}" for k in kinds))


if __name__ == "__main__":
    main()
