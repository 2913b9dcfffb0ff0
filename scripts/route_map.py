#!/usr/bin/env python3
import struct
import sys
import zlib


def colour(layers):
    # Usage over Metal2 to Metal5 runs from white through yellow to red at 100%, and overflow on
    # any layer is magenta.
    if any(used > capacity for used, capacity in layers):
        return (200, 0, 200)
    ratio = sum(used for used, _ in layers) / sum(capacity for _, capacity in layers)
    if ratio > 1.0:
        return (200, 0, 200)
    if ratio < 0.5:
        level = ratio / 0.5
        return (255, 255, int(255 - 155 * level))
    level = (ratio - 0.5) / 0.5
    return (255, int(255 - 255 * level), int(100 - 100 * level))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_map.py MAP_FILE PNG_FILE")
    cells = {}
    centres = {}
    boxes = []
    with open(sys.argv[1]) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "box" and len(fields) == 5:
                boxes.append([float(field) for field in fields[1:]])
                continue
            if len(fields) != 12:
                sys.exit(f"unreadable map line: {line.strip()}")
            values = [float(field) for field in fields[4:]]
            cells[(int(fields[0]), int(fields[1]))] = list(zip(values[0::2], values[1::2]))
            centres[(int(fields[0]), int(fields[1]))] = (float(fields[2]), float(fields[3]))
    if not cells:
        sys.exit("the map file holds no gcell")
    width = max(i for i, _ in cells) + 1
    height = max(j for _, j in cells) + 1
    # Two pixels a gcell each way.
    rows = []
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            # Macros and the keep-out are grey.
            x, y = centres.get((i, j), (-1.0, -1.0))
            if any(left <= x < right and bottom <= y < top for left, bottom, right, top in boxes):
                pixel = (170, 170, 170)
            else:
                pixel = colour(cells.get((i, j), [(0.0, 1.0)] * 4))
            row += [pixel, pixel]
        rows += [row, row]
    write_png(sys.argv[2], 2 * width, 2 * height, rows)
    print(f"{sys.argv[2]}: {width} x {height} gcells")


if __name__ == "__main__":
    main()
