#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import zlib

PIXELS_PER_UM = 4
TEXT_SCALE = 2
LINE_HEIGHT = 22
MARGIN = 12
BAR_WIDTH = 24

# PALETTE
WHITE, BLACK, EMPTY, DARK = 0, 1, 2, 3
FIXED = [(255, 255, 255), (0, 0, 0), (222, 222, 222), (90, 90, 90)]
RAMP_FIRST = len(FIXED)
RAMP_SIZE = 240
RAMP_STOPS = [(0.0, (20, 40, 160)), (0.35, (20, 170, 80)), (0.7, (240, 220, 30)), (1.0, (220, 30, 30))]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def ramp_colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP_STOPS, RAMP_STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP_STOPS[-1][1]


PALETTE = FIXED + [ramp_colour(index / (RAMP_SIZE - 1)) for index in range(RAMP_SIZE)]


# FONT
# 5x7 glyphs with two rows of descent, one row per hex byte, bit 4 at the left.
GLYPHS = {}
GLYPH_ROWS = 9
FONT_TABLE = r"""
  000000000000000000
! 040404040400040000
" 0A0A0A000000000000
# 0A0A1F0A1F0A0A0000
$ 040F140E051E040000
% 181902040813030000
& 0C12140815120D0000
' 040408000000000000
( 020408080804020000
) 080402020204080000
* 0004150E1504000000
+ 0004041F0404000000
, 000000000C04080000
- 0000001F0000000000
. 00000000000C0C0000
/ 000102040810000000
0 0E11131519110E0000
1 040C040404040E0000
2 0E11010204081F0000
3 1F02040201110E0000
4 02060A121F02020000
5 1F101E0101110E0000
6 0608101E11110E0000
7 1F0102040808080000
8 0E11110E11110E0000
9 0E11110F01020C0000
: 000C0C000C0C000000
; 000C0C000C04080000
< 020408100804020000
= 00001F001F00000000
> 080402010204080000
? 0E1101020400040000
@ 0E11010D15150E0000
A 0E1111111F11110000
B 1E11111E11111E0000
C 0E11101010110E0000
D 1C12111111121C0000
E 1F10101E10101F0000
F 1F10101E1010100000
G 0E11101711110F0000
H 1111111F1111110000
I 0E04040404040E0000
J 0702020202120C0000
K 111214181412110000
L 1010101010101F0000
M 111B15151111110000
N 111119151311110000
O 0E11111111110E0000
P 1E11111E1010100000
Q 0E11111115120D0000
R 1E11111E1412110000
S 0F10100E01011E0000
T 1F0404040404040000
U 1111111111110E0000
V 11111111110A040000
W 1111111515150A0000
X 11110A040A11110000
Y 1111110A0404040000
Z 1F01020408101F0000
[ 0E08080808080E0000
\ 001008040201000000
] 0E02020202020E0000
^ 040A11000000000000
_ 0000000000001F0000
` 080402000000000000
a 00000E010F110F0000
b 1010161911111E0000
c 00000E1010110E0000
d 01010D1311110F0000
e 00000E111F100E0000
f 0609081C0808080000
g 00000F1111110F010E
h 101016191111110000
i 04000C0404040E0000
j 02000602020202120C
k 101012141814120000
l 0C04040404040E0000
m 00001A151511110000
n 000016191111110000
o 00000E1111110E0000
p 00001E1111111E1010
q 00000F1111110F0101
r 000016191010100000
s 00000E100E011E0000
t 08081C080809060000
u 0000111111130D0000
v 00001111110A040000
w 0000111115150A0000
x 0000110A040A110000
y 0000111111110F010E
z 00001F0204081F0000
{ 020404080404020000
| 040404040404040000
} 080404020404080000
~ 000008150200000000
"""


def load_font():
    for line in FONT_TABLE.splitlines():
        if not line:
            continue
        code = line[2:]
        GLYPHS[line[0]] = [int(code[2 * row:2 * row + 2], 16) for row in range(GLYPH_ROWS)]


def text_width(text, scale=TEXT_SCALE):
    return max(0, len(text) * 6 * scale - scale)


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        for y in range(max(0, y0), min(self.height, y1)):
            start = y * self.width
            self.pixels[start + x0:start + x1] = bytes([colour]) * (x1 - x0)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def ring(self, cx, cy, radius, colour, thickness):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                distance = math.hypot(dx, dy)
                if radius - thickness < distance <= radius:
                    self.dot(cx + dx, cy + dy, colour)

    def text(self, x, y, text, colour=BLACK, scale=TEXT_SCALE):
        for character in text:
            glyph = GLYPHS.get(character)
            if glyph is None:
                fail(f"no glyph for {character!r} in {text!r}")
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def label(self, x, y, text):
        width, height = text_width(text), GLYPH_ROWS * TEXT_SCALE
        self.fill(x - 3, y - 3, x + width + 3, y + height + 3, WHITE)
        self.frame(x - 3, y - 3, x + width + 3, y + height + 3, BLACK)
        self.text(x, y, text)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width]) for y in range(self.height))
        palette = b"".join(bytes(rgb) for rgb in PALETTE)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            stream.write(chunk(b"PLTE", palette))
            stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            stream.write(chunk(b"IEND", b""))


# INPUTS
def read_outlines(path):
    die, macros = None, []
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read the outline file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
                continue
            if fields[0] == "macro" and len(fields) == 8:
                macros.append((fields[1], fields[2], tuple(float(value) for value in fields[4:])))
                continue
        except ValueError:
            pass
        fail(f"{path}:{number}: cannot read {line!r}")
    if die is None:
        fail(f"{path}: no die line")
    if not macros:
        fail(f"{path}: no macro line")
    return die, macros


def read_voltages(path, nominal, die):
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    points = []
    with stream:
        reader = csv.reader(stream)
        try:
            header = next(reader)
        except (StopIteration, csv.Error, UnicodeDecodeError):
            fail(f"{path}: no header line")
        wanted = ["Instance", "X location", "Y location", "Voltage"]
        if any(name not in header for name in wanted):
            fail(f"{path}: header {header} lacks one of {wanted}")
        columns = [header.index(name) for name in wanted]
        tolerance = 1.0
        try:
            for row in reader:
                if len(row) != len(header):
                    fail(f"{path}:{reader.line_num}: {len(row)} fields, the header has {len(header)}")
                try:
                    x, y, volts = (float(row[index]) for index in columns[1:])
                except ValueError:
                    fail(f"{path}:{reader.line_num}: cannot read a number in {row}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    fail(f"{path}:{reader.line_num}: value not finite in {row}")
                if not (die[0] - tolerance <= x <= die[2] + tolerance and die[1] - tolerance <= y <= die[3] + tolerance):
                    fail(f"{path}:{reader.line_num}: pin at ({x}, {y}) um lies outside the die")
                points.append((x, y, abs(volts - nominal), row[columns[0]]))
        except (csv.Error, UnicodeDecodeError) as error:
            fail(f"{path}:{reader.line_num}: {error}")
    if not points:
        fail(f"{path}: no voltages")
    return points


# SCALE
def ticks(low, high):
    span = high - low
    if span <= 0:
        return [low], 2
    raw = span / 5
    magnitude = 10 ** math.floor(math.log10(raw))
    step = next(m * magnitude for m in (1, 2, 2.5, 5, 10) if m * magnitude >= raw)
    decimals = max(0, -math.floor(math.log10(step)) + (1 if step / magnitude == 2.5 else 0))
    first = math.ceil(low / step) * step
    values = []
    value = first
    while value <= high + 1e-9:
        values.append(value)
        value += step
    return values, decimals


# LAYOUT
# Macro labels go in rows above the map (north half) or below it, each clear of the labels in its row.
def place_labels(macros, die, map_x, north):
    rows = []
    placed = []
    middle = (die[1] + die[3]) / 2
    chosen = [m for m in macros if ((m[2][1] + m[2][3]) / 2 > middle) == north]
    for label, instance, box in sorted(chosen, key=lambda m: m[2][0]):
        centre = map_x + round((box[0] + box[2]) / 2 * PIXELS_PER_UM - die[0] * PIXELS_PER_UM)
        width = text_width(label)
        left = centre - width // 2
        for index, row in enumerate(rows + [[]]):
            if all(left + width + 10 <= other_left or left >= other_right + 10 for other_left, other_right in row):
                if index == len(rows):
                    rows.append(row)
                row.append((left, left + width))
                placed.append((label, left, centre, index))
                break
    return placed, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Static IR-drop maps on one colour scale in mV.")
    parser.add_argument("--outlines", action="append", required=True,
                        help="die and macro outline file (scripts/ir_maps.sh writes it): once for all panels, or once per panel")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="", help="title line above the panels")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V; drops are also given as a share of it")
    parser.add_argument("--range", nargs=2, type=float, metavar=("MIN_MV", "MAX_MV"),
                        help="colour scale; default: the lowest and highest drop over all panels")
    parser.add_argument("--panel", nargs=4, action="append", required=True,
                        metavar=("VOLTAGE_CSV", "NOMINAL_V", "TITLE", "DATABASE"),
                        help="one map: voltage file, the net's nominal voltage (0 for ground), title, database it came from")
    args = parser.parse_args()
    load_font()

    # HEADINGS
    # The maps are committed, so their headings name files relative to the repository, never by a path of the machine.
    for text in [args.title or ""] + [field for panel in args.panel for field in (panel[0], panel[2], panel[3])]:
        if re.search(r"(^|[\s(])/", text):
            fail(f"heading {text!r} holds an absolute path; name the file relative to the repository")

    if len(args.outlines) not in (1, len(args.panel)):
        fail(f"{len(args.outlines)} outline files for {len(args.panel)} panels")
    outlines = [read_outlines(path) for path in args.outlines]
    die = outlines[0][0]
    if any(other[0] != die for other in outlines):
        fail("the outline files give different dies")
    panels = []
    for index, (csv_path, nominal, title, database) in enumerate(args.panel):
        macros = outlines[min(index, len(outlines) - 1)][1]
        try:
            nominal_volts = float(nominal)
        except ValueError:
            fail(f"nominal voltage {nominal!r} is not a number")
        points = read_voltages(csv_path, nominal_volts, die)
        panels.append((csv_path, title, database, points, macros))

    # SHARED SCALE
    if args.range:
        low, high = args.range
    else:
        low = min(p[2] for panel in panels for p in panel[3]) * 1000
        high = max(p[2] for panel in panels for p in panel[3]) * 1000
    if not high > low:
        fail(f"colour scale {low} to {high} mV is empty")

    # GEOMETRY
    # Each 1 um bin shows the worst drop of the supply pins that fall in it.
    bins_x = math.ceil(die[2] - die[0])
    bins_y = math.ceil(die[3] - die[1])
    map_width, map_height = bins_x * PIXELS_PER_UM, bins_y * PIXELS_PER_UM
    map_x = MARGIN
    labels = [(place_labels(panel[4], die, map_x, True), place_labels(panel[4], die, map_x, False)) for panel in panels]
    north_rows = max(north[1] for north, _ in labels)
    south_rows = max(south[1] for _, south in labels)
    header_lines = 4
    panel_height = header_lines * LINE_HEIGHT + (north_rows + south_rows) * LINE_HEIGHT + 2 * 8 + map_height + 16
    title_height = LINE_HEIGHT + 8 if args.title else 0
    bar_x = map_x + map_width + 28
    width = bar_x + BAR_WIDTH + 10 + text_width("00000") + MARGIN
    texts = [args.title] + [line for panel in panels for line in (panel[1], "database " + panel[2], "voltages " + panel[0])]
    width = max(width, max(text_width(text) for text in texts) + 2 * MARGIN)
    height = MARGIN + title_height + len(panels) * panel_height + LINE_HEIGHT + MARGIN
    canvas = Canvas(width, height)

    def colour_of(drop_mv):
        fraction = min(1.0, max(0.0, (drop_mv - low) / (high - low)))
        return RAMP_FIRST + round(fraction * (RAMP_SIZE - 1))

    y = MARGIN
    if args.title:
        canvas.text(MARGIN, y, args.title)
        y += title_height
    map_tops = []
    for (csv_path, title, database, points, macros), ((north_labels, _), (south_labels, _)) in zip(panels, labels):
        worst = max(points, key=lambda p: p[2])
        worst_mv = worst[2] * 1000
        share = 100 * worst[2] / args.supply
        canvas.text(MARGIN, y, title)
        canvas.text(MARGIN, y + LINE_HEIGHT, "database " + database, DARK)
        canvas.text(MARGIN, y + 2 * LINE_HEIGHT, "voltages " + csv_path, DARK)
        canvas.text(MARGIN, y + 3 * LINE_HEIGHT,
                    f"worst {worst_mv:.2f} mV, {share:.2f}% of {args.supply:g} V, at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}) um")
        y += header_lines * LINE_HEIGHT
        map_y = y + north_rows * LINE_HEIGHT + 8
        map_tops.append(map_y)

        # HEAT MAP
        worst_in_bin = {}
        for x, y_um, drop, _ in points:
            key = (min(bins_x - 1, max(0, int(x - die[0]))), min(bins_y - 1, max(0, int(y_um - die[1]))))
            if drop > worst_in_bin.get(key, -1.0):
                worst_in_bin[key] = drop
        canvas.fill(map_x, map_y, map_x + map_width, map_y + map_height, EMPTY)
        for (column, row), drop in worst_in_bin.items():
            left = map_x + column * PIXELS_PER_UM
            top = map_y + (bins_y - 1 - row) * PIXELS_PER_UM
            canvas.fill(left, top, left + PIXELS_PER_UM, top + PIXELS_PER_UM, colour_of(drop * 1000))
        canvas.frame(map_x - 1, map_y - 1, map_x + map_width + 1, map_y + map_height + 1, BLACK)

        # MACROS
        def to_pixel(x, y_um):
            return (map_x + round((x - die[0]) * PIXELS_PER_UM), map_y + round((die[3] - y_um) * PIXELS_PER_UM))

        for label, instance, box in macros:
            left, top = to_pixel(box[0], box[3])
            right, bottom = to_pixel(box[2], box[1])
            canvas.frame(left, top, right, bottom, BLACK, 2)
        for band, north in ((north_labels, True), (south_labels, False)):
            for label, left, centre, row in band:
                if north:
                    text_y = map_y - 8 - (row + 1) * LINE_HEIGHT + 4
                    canvas.fill(centre, text_y + GLYPH_ROWS * TEXT_SCALE + 3, centre + 1, map_y - 1, BLACK)
                else:
                    text_y = map_y + map_height + 8 + row * LINE_HEIGHT + 2
                    canvas.fill(centre, map_y + map_height + 1, centre + 1, text_y - 3, BLACK)
                canvas.label(left, text_y, label)

        # WORST POINT
        px, py = to_pixel(worst[0], worst[1])
        canvas.ring(px, py, 9, BLACK, 3)
        canvas.ring(px, py, 6, WHITE, 2)
        text = f"{worst_mv:.2f} mV"
        text_x = px + 16 if px + 16 + text_width(text) + 4 < map_x + map_width else px - 16 - text_width(text)
        text_y = min(max(py - 7, map_y + 4), map_y + map_height - 4 - GLYPH_ROWS * TEXT_SCALE)
        canvas.fill(min(px, text_x), py, max(px, text_x), py + 1, BLACK)
        canvas.label(text_x, text_y, text)

        y = map_y + map_height + 8 + south_rows * LINE_HEIGHT + 16
        print(f"{title}: {len(points)} pins in {csv_path}, worst {worst_mv:.2f} mV ({share:.2f}% of {args.supply:g} V) "
              f"at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}) um")

    # COLOUR BARS
    # Every panel gets its own bar, all on the one scale.
    values, decimals = ticks(low, high)
    for bar_top in map_tops:
        bar_bottom = bar_top + map_height
        span_pixels = bar_bottom - 1 - bar_top
        for y_pixel in range(bar_top, bar_bottom):
            fraction = (bar_bottom - 1 - y_pixel) / span_pixels
            canvas.fill(bar_x, y_pixel, bar_x + BAR_WIDTH, y_pixel + 1, RAMP_FIRST + round(fraction * (RAMP_SIZE - 1)))
        canvas.frame(bar_x - 1, bar_top - 1, bar_x + BAR_WIDTH + 1, bar_bottom + 1, BLACK)
        canvas.text(bar_x, bar_top - 8 - GLYPH_ROWS * TEXT_SCALE, "mV")
        marks = [(low, 2), (high, 2)]
        for value in values:
            offset = (value - low) / (high - low) * span_pixels
            if offset > 18 and span_pixels - offset > 18:
                marks.append((value, decimals))
        for value, places in marks:
            y_pixel = bar_bottom - 1 - round((value - low) / (high - low) * span_pixels)
            canvas.fill(bar_x + BAR_WIDTH, y_pixel, bar_x + BAR_WIDTH + 6, y_pixel + 1, BLACK)
            canvas.text(bar_x + BAR_WIDTH + 10, y_pixel - 7, f"{value:.{places}f}")
    canvas.fill(MARGIN, height - MARGIN - 14, MARGIN + 14, height - MARGIN, EMPTY)
    canvas.frame(MARGIN, height - MARGIN - 14, MARGIN + 14, height - MARGIN, BLACK)
    canvas.text(MARGIN + 22, height - MARGIN - 14,
                f"no supply pin in the 1 um bin; each bin shows its worst pin; scale {low:.2f} to {high:.2f} mV")

    canvas.write_png(args.out)
    print(f"map {args.out}: {len(panels)} panels, colour scale {low:.2f} to {high:.2f} mV")


if __name__ == "__main__":
    main()
