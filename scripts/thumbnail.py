#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# thumbnail.py  Small palette PNG of a layout picture
# ----------------------------------------------------------------------------
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 0xFF
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, pixels):
    # Colours are cut to six levels a channel, 216 in all, which fits one palette.
    palette = {}
    lines = []
    for row in pixels:
        line = bytearray([0])
        for colour in row:
            if colour not in palette:
                if len(palette) == 256:
                    raise SystemExit("more than 256 colours after quantization")
                palette[colour] = len(palette)
            line.append(palette[colour])
        lines.append(bytes(line))
    table = b"".join(bytes(colour) for colour in sorted(palette, key=palette.get))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", table))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: thumbnail.py INPUT.png OUTPUT.png WIDTH")
    width, height, channels, rows = read_png(sys.argv[1])
    target_width = int(sys.argv[3])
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
    write_png(sys.argv[2], target_width, target_height, pixels)


if __name__ == "__main__":
    main()
