# ==============================================================================
# ir_map.py   Static IR drop map of each supply net, from the sign-off voltages
# ==============================================================================

# Reads the pin voltages that the sign-off check 'ir' writes for each supply
# net (NET.voltage.csv: instance, terminal, layer, x, y, voltage) and draws one
# map a net, side by side, in a PNG. Each pixel is a square of the die and
# shows the worst drop of the pins in it, on one colour scale from no drop
# (blue) to the top of the scale (red); pixels with no pin stay dark. The
# scale runs to the drop limit unless --scale-mv sets it, in millivolts or
# as 'worst'. A strip under the maps shows the scale in mV. The worst pin of
# each net is printed.
#
#   python3 flow/ir_map.py --die 2304 2760 --supply 1.2 --limit-pct 1.6 \
#     --out build/ir_map.png VDD=build/signoff/roscoff/ir/VDD.voltage.csv \
#     VSS=build/signoff/roscoff/ir/VSS.voltage.csv
#
# Each --hotspot NAME=REGEX outlines the box that holds the middle 90% of
# the pins of the instances matching REGEX in both directions, and --table
# writes the worst drop of each net over the die and in those boxes.
#
# A net whose name starts with VSS is a ground: its drop is the voltage
# itself. Any other net drops from the supply voltage.

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy


def fail(message):
    print(f"ir_map FAIL: {message}")
    sys.exit(1)


def read_net(path, ground, supply):
    """Pin places and drops (volts) of one net."""
    xs, ys, drops, names = [], [], [], []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for line, row in enumerate(reader, start=2):
                if len(row) != 6:
                    fail(f"{path}:{line}: {len(row)} fields, 6 expected")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path}:{line}: unreadable number in {row}")
                xs.append(x)
                ys.append(y)
                drops.append(volts if ground else supply - volts)
                names.append(f"{row[0]}/{row[1]} ({row[2]})")
    except OSError as error:
        fail(str(error))
    if not drops:
        fail(f"{path}: no pins")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), names


def colour(fraction):
    """Blue, cyan, green, yellow, red from 0 to 1."""
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 190, 220)), (0.5, (40, 200, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(round(a + t * (b - a))) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# 3 x 5 glyphs, one string a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "110", "111", "101"], "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"], "S": ["111", "100", "111", "001", "111"],
}


def draw_text(image, text, left, top, size=3, value=0):
    """Text in grey level value, top left corner at (left, top)."""
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (4 * index + column) * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = value


def middle_box(xs, ys):
    """Box of the middle 90% of the points in each direction."""
    x1, x2 = numpy.percentile(xs, [5, 95])
    y1, y2 = numpy.percentile(ys, [5, 95])
    return x1, x2, y1, y2


def write_png(path, pixels):
    """pixels: height x width x 3, uint8."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--pixel", type=float, default=5.0, help="pixel size in um")
    parser.add_argument("--scale-mv", help="top of the colour scale in mV, or 'worst'")
    parser.add_argument("--hotspot", action="append", default=[], metavar="NAME=REGEX")
    parser.add_argument("--table", help="text file for the worst drops")
    parser.add_argument("--out", required=True)
    parser.add_argument("nets", nargs="+", metavar="NET=CSV")
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    hotspots = []
    for item in args.hotspot:
        if "=" not in item:
            fail(f"'{item}' is not NAME=REGEX")
        name, pattern = item.split("=", 1)
        hotspots.append((name, re.compile(pattern)))

    nets = []
    for item in args.nets:
        if "=" not in item:
            fail(f"'{item}' is not NET=CSV")
        net, path = item.split("=", 1)
        xs, ys, drops, names = read_net(path, net.upper().startswith("VSS"), args.supply)
        inside = (xs >= 0) & (ys >= 0) & (xs <= args.die[0]) & (ys <= args.die[1])
        if not inside.all():
            fail(f"{net}: {int((~inside).sum())} pins outside the die")
        nets.append((net, path, xs, ys, drops, names))

    # Hot-spot boxes from the first net's pins
    boxes = []
    net, path, xs, ys, drops, names = nets[0]
    for name, pattern in hotspots:
        chosen = numpy.array([bool(pattern.search(n.replace("\\", ""))) for n in names])
        if chosen.sum() < 100:
            fail(f"hot spot {name}: {int(chosen.sum())} pins match {pattern.pattern} in {path}")
        boxes.append((name, middle_box(xs[chosen], ys[chosen])))

    top_of_scale = limit
    if args.scale_mv == "worst":
        top_of_scale = max(drops.max() for _, _, _, _, drops, _ in nets)
    elif args.scale_mv is not None:
        top_of_scale = float(args.scale_mv) / 1000.0

    columns = int(numpy.ceil(args.die[0] / args.pixel))
    rows = int(numpy.ceil(args.die[1] / args.pixel))
    gap = 20
    scale_height = 24
    width = len(args.nets) * columns + (len(args.nets) + 1) * gap
    height = rows + 3 * gap + scale_height + 20
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    table = [f"{'net':<5} {'region':<12} {'worst mV':>9} {'% of supply':>12}  {'x um':>8} {'y um':>8}  pin"]
    for index, (net, path, xs, ys, drops, names) in enumerate(nets):
        worst = numpy.full((rows, columns), -1.0)
        column = numpy.minimum((xs / args.pixel).astype(int), columns - 1)
        row = numpy.minimum((ys / args.pixel).astype(int), rows - 1)
        numpy.maximum.at(worst, (row, column), drops)

        panel = numpy.full((rows, columns, 3), 48, dtype=numpy.uint8)
        filled = worst >= 0
        lookup = numpy.array([colour(i / 255.0) for i in range(256)], dtype=numpy.uint8)
        levels = numpy.clip(numpy.round(worst / top_of_scale * 255.0), 0, 255).astype(int)
        panel[filled] = lookup[levels[filled]]

        # Hot-spot outlines in white
        for name, (x1, x2, y1, y2) in boxes:
            c1, c2 = int(x1 / args.pixel), min(int(x2 / args.pixel), columns - 1)
            r1, r2 = int(y1 / args.pixel), min(int(y2 / args.pixel), rows - 1)
            panel[r1:r2 + 1, [c1, c2]] = 255
            panel[[r1, r2], c1:c2 + 1] = 255
        left = gap + index * (columns + gap)
        image[gap:gap + rows, left:left + columns] = panel[::-1]
        draw_text(image, net, left + 6, gap + 6, value=255)

        regions = [("die", numpy.ones(len(drops), dtype=bool))]
        for name, (x1, x2, y1, y2) in boxes:
            regions.append((name, (xs >= x1) & (xs <= x2) & (ys >= y1) & (ys <= y2)))
        for name, chosen in regions:
            pick = numpy.flatnonzero(chosen)[int(numpy.argmax(drops[chosen]))]
            table.append(f"{net:<5} {name:<12} {drops[pick] * 1000:9.2f} {100.0 * drops[pick] / args.supply:11.2f}%"
                         f"  {xs[pick]:8.1f} {ys[pick]:8.1f}  {names[pick]}")

        top = int(numpy.argmax(drops))
        print(f"{net}: {len(drops)} pins, worst drop {drops[top] * 1000:.2f} mV "
              f"({100.0 * drops[top] / args.supply:.2f}% of {args.supply} V, limit {args.limit_pct}%) "
              f"at ({xs[top]:.1f}, {ys[top]:.1f}) um on {names[top]}, "
              f"mean {drops.mean() * 1000:.2f} mV, {100.0 * (drops > 0.5 * limit).mean():.2f}% of pins over half the limit")

    # Scale: no drop at the left to the top of the scale at the right
    left, right = gap, width - gap
    for x in range(left, right):
        image[rows + 2 * gap:rows + 2 * gap + scale_height, x] = colour((x - left) / float(right - left - 1))
    for step in range(5):
        label = f"{top_of_scale * 1000 * step / 4:.1f} mV"
        x = left + int((right - left - 1) * step / 4)
        text_width = len(label) * 12
        x = min(max(x - text_width // 2, left), right - text_width)
        draw_text(image, label, x, rows + 2 * gap + scale_height + 4)

    write_png(args.out, image)
    print(f"map written to {args.out}: {width} x {height} pixels of {args.pixel} um, "
          f"scale 0 to {top_of_scale * 1000:.1f} mV")
    for line in table:
        print(line)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"Worst static drop at {args.supply} V, limit {args.limit_pct}% ({limit * 1000:.1f} mV)\n")
            for name, (x1, x2, y1, y2) in boxes:
                handle.write(f"{name}: box ({x1:.1f} {y1:.1f}) ({x2:.1f} {y2:.1f}) um\n")
            handle.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
