#!/usr/bin/env python3
import csv
import struct
import sys
import zlib


def column(header, *words):
    for name in header:
        if all(word in name.lower() for word in words):
            return name
    raise SystemExit(f"FAIL no column with {words} in {header}")


def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 80)), (0.7, (240, 220, 30)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: ir_map.py VOLTAGE_CSV NOMINAL_V OUT_PNG [TITLE [SUPPLY_V]]")
    path, nominal, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    # VSS is drawn against 0 V, and its share is given of the supply in SUPPLY_V.
    supply = float(sys.argv[5]) if len(sys.argv) > 5 else nominal
    title = sys.argv[4] if len(sys.argv) > 4 else path
    with open(path) as stream:
        reader = csv.DictReader(stream)
        x_name = column(reader.fieldnames, "x location")
        y_name = column(reader.fieldnames, "y location")
        v_name = column(reader.fieldnames, "voltage")
        points = [(float(row[x_name]), float(row[y_name]), abs(float(row[v_name]) - nominal)) for row in reader]
    if not points:
        raise SystemExit(f"FAIL no voltages in {path}")

    scale = 1.0 if max(p[0] for p in points) < 5000 else 1e-3
    width = int(max(p[0] for p in points) * scale) + 1
    height = int(max(p[1] for p in points) * scale) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column_index, row_index = int(x * scale), int(y * scale)
        if worst[row_index][column_index] is None or drop > worst[row_index][column_index]:
            worst[row_index][column_index] = drop
    peak = max(p[2] for p in points)

    # Each cell's supply pin falls in a 1 um bin, and a bin shows its worst drop.
    zoom = 4
    pixels = []
    for row_index in reversed(range(height)):
        line = []
        for column_index in range(width):
            drop = worst[row_index][column_index]
            rgb = (0, 0, 0) if drop is None else colour(drop / peak if peak > 0 else 0.0)
            line.extend(rgb * zoom)
        for _ in range(zoom):
            pixels.extend(line)
    write_png(out, width * zoom, height * zoom, pixels)
    peak_point = max(points, key=lambda p: p[2])
    print(f"{title}: {len(points)} pins, worst drop {1000 * peak:.2f} mV ({100 * peak / supply:.2f}% of {supply} V) "
          f"at ({peak_point[0] * scale:.1f}, {peak_point[1] * scale:.1f}) um; map {out}, blue 0 to red {1000 * peak:.2f} mV")


if __name__ == "__main__":
    main()
