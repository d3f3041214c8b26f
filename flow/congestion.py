# ============================================================================
# congestion.py : congestion map picture and usage at the SRAM columns
# ============================================================================

import csv
import struct
import sys
import zlib

WIDTH = 900


def colour(value):
    """White at 0%, through yellow at 50% to red at 100%, magenta over."""
    if value > 100.0:
        return (200, 0, 200)
    if value < 50.0:
        share = value / 50.0
        return (255, 255, int(255 * (1 - share)))
    share = (value - 50.0) / 50.0
    return (255, int(255 * (1 - share)), 0)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    grid_file, macro_file, sram_master, picture = sys.argv[1:5]

    cells = []
    with open(grid_file) as source:
        for row in csv.DictReader(source):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
    if not cells:
        sys.exit(f"congestion: {grid_file} holds no grid cells")

    macros = []
    die = None
    with open(macro_file) as source:
        for line in source:
            name, master, *box = line.split()
            box = [float(value) for value in box]
            if name == "die":
                die = box
            else:
                macros.append((name, master, box))
    if die is None:
        sys.exit(f"congestion: {macro_file} has no die line")

    # ---------------------------------------------------------------- picture
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def paint(box, rgb, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(WIDTH - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    pixels[y][x] = rgb

    for x0, y0, x1, y1, value in cells:
        paint((x0, y0, x1, y1), colour(value))
    for _, _, box in macros:
        paint(box, (40, 60, 140), outline=True)
    write_png(picture, WIDTH, height, pixels)

    # ---------------------------------------------------------------- figures
    worst = max(cells, key=lambda cell: cell[4])
    print(f"congestion: worst grid cell {worst[4]:.1f}% at {worst[0]:.1f} {worst[1]:.1f} um")
    over = sum(1 for cell in cells if cell[4] > 100.0)
    print(f"congestion: {over} of {len(cells)} grid cells over 100%")

    # Columns beside each SRAM: its height, and its width again on either
    # side. The macro's own grid cells are blocked and left out.
    for name, master, box in macros:
        if master != sram_master:
            continue
        width = box[2] - box[0]
        column = [cell for cell in cells
                  if cell[2] > box[0] - width and cell[0] < box[2] + width and cell[3] > box[1] and cell[1] < box[3]
                  and not (cell[0] >= box[0] and cell[2] <= box[2])]
        peak = max(cell[4] for cell in column)
        print(f"congestion: column of {name}: {len(column)} grid cells, worst {peak:.1f}%,"
              f" {sum(1 for cell in column if cell[4] > 100.0)} over 100%")


if __name__ == "__main__":
    main()
