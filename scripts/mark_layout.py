#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_layout.py  Small layout picture with boxes drawn round areas
# ----------------------------------------------------------------------------
# mark_layout.py INPUT.png OUTPUT.png WIDTH UM_PER_PIXEL X0,Y0,X1,Y1 ...
# INPUT is a save_image of the die from its origin (-area 0 0 W H), so a
# point in um maps to a pixel by the resolution alone. Boxes are in um.
import sys

from thumbnail import read_png, write_png

MARK = (255, 255, 255)


def main():
    if len(sys.argv) < 6:
        raise SystemExit("usage: mark_layout.py INPUT.png OUTPUT.png WIDTH UM_PER_PIXEL X0,Y0,X1,Y1 ...")
    width, height, channels, rows = read_png(sys.argv[1])
    target_width = int(sys.argv[3])
    resolution = float(sys.argv[4])
    step = width / target_width
    target_height = int(height / step)

    pixels = []
    for y in range(target_height):
        source = rows[int(y * step)]
        row = []
        for x in range(target_width):
            base = int(x * step) * channels
            row.append(tuple((source[base + c] * 5 + 127) // 255 * 51 for c in range(3)))
        pixels.append(row)

    # Box outlines, three pixels wide, with y counted from the bottom
    scale = 1.0 / (resolution * step)
    for text in sys.argv[5:]:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
        left = max(0, int(x0 * scale) - 2)
        right = min(target_width - 1, int(x1 * scale) + 2)
        top = max(0, target_height - 1 - int(y1 * scale) - 2)
        bottom = min(target_height - 1, target_height - 1 - int(y0 * scale) + 2)
        for x in range(left, right + 1):
            for y in (top, top + 1, top + 2, bottom - 2, bottom - 1, bottom):
                pixels[y][x] = MARK
        for y in range(top, bottom + 1):
            for x in (left, left + 1, left + 2, right - 2, right - 1, right):
                pixels[y][x] = MARK
    write_png(sys.argv[2], target_width, target_height, pixels)


if __name__ == "__main__":
    main()
