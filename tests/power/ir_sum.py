#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SUPPLY = 0.7
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25

# each rail's levels: the partition from its pins to its cells, the top from the bumps to the partition's pins
RAILS = {
    "VDD_DEC": ["pdec_core", "dory_pdec"],
    "VSS": ["pdec_core", "dory_pdec"],
    "VDD_AON": ["dory_pdec"],
}

# 5x7 glyphs, one string of five columns a row
FONT = {
    " ": "00000" * 7,
    "0": "01110100011001110101110011000101110",
    "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111",
    "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010",
    "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110",
    "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110",
    "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100",
    "-": "00000000000000011111000000000000000",
    "_": "00000000000000000000000000000011111",
    ":": "00000011000110000000011000110000000",
    "%": "11000110010001000100010001001100011",
    "X": "10001100010101000100010101000110001",
    "A": "01110100011000111111100011000110001",
    "C": "01110100011000010000100001000101110",
    "D": "11100100101000110001100011001011100",
    "E": "11111100001000011110100001000011111",
    "G": "01110100011000010111100011000101111",
    "I": "01110001000010000100001000010001110",
    "K": "10001100101010011000101001001010001",
    "L": "10000100001000010000100001000011111",
    "M": "10001110111010110101100011000110001",
    "N": "10001100011100110101100111000110001",
    "O": "01110100011000110001100011000101110",
    "P": "11110100011000111110100001000010000",
    "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110",
    "T": "11111001000010000100001000010000100",
    "V": "10001100011000110001100010101000100",
    "W": "10001100011000110101101011010101010",
    "c": "00000000000111010000100001000101110",
    "d": "00001000010110110011100011000101111",
    "e": "00000000000111010001111111000001110",
    "m": "00000000001101010101101011000110001",
    "o": "00000000000111010001100011000101110",
    "p": "00000000001111010001111101000010000",
    "r": "00000000001011011001100001000010000",
    "s": "00000000000111010000011100000111110",
    "t": "01000010001110001000010000100100110",
    "w": "00000000001000110001101011010101010",
    "y": "00000000001000110001011110000101110",
}


def read_voltages(path):
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [name.strip().lower() for name in next(rows, [])]
        try:
            x_column = header.index("x location")
            y_column = header.index("y location")
            v_column = header.index("voltage")
        except ValueError:
            raise ValueError(f"{path}: header has no X location, Y location and Voltage columns")
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                nodes.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
            except (IndexError, ValueError):
                raise ValueError(f"{path}: line {number} can't be read: {','.join(row)}")
    if not nodes:
        raise ValueError(f"{path}: no nodes")
    return nodes


def drops(rail, nodes):
    """Each node's drop in volts, from the supply for a power rail and from 0 V for ground."""
    if rail == "VSS":
        if min(v for _, _, v in nodes) < -1e-3:
            raise ValueError(f"{rail} has a node below 0 V, so the file is not of a ground net")
        return [(x, y, v) for x, y, v in nodes]
    if max(v for _, _, v in nodes) > SUPPLY + 1e-3:
        raise ValueError(f"{rail} has a node above {SUPPLY} V, so the analysis used another supply")
    return [(x, y, SUPPLY - v) for x, y, v in nodes]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 128), (0, 0, 255), (0, 255, 255), (255, 255, 0), (255, 0, 0)]
    position = fraction * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    step = position - low
    return tuple(round(a + (b - a) * step) for a, b in zip(stops[low], stops[low + 1]))


def draw_text(pixels, left, top, text, scale=2):
    for index, character in enumerate(text):
        glyph = FONT.get(character, FONT[" "])
        for bit, value in enumerate(glyph):
            if value != "1":
                continue
            row, column = divmod(bit, 5)
            for dy in range(scale):
                for dx in range(scale):
                    y = top + row * scale + dy
                    x = left + (index * 6 + column) * scale + dx
                    if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                        pixels[y][x] = (255, 255, 255)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, title, nodes, full_scale):
    """Each node as a square coloured by its drop, from 0 to full_scale volts, under a title and a colour bar."""
    plot_width = 600
    xs = [x for x, _, _ in nodes]
    ys = [y for _, y, _ in nodes]
    x_low, y_high = min(xs), max(ys)
    span_x = max(max(xs) - x_low, 1.0)
    span_y = max(y_high - min(ys), 1.0)
    plot_height = max(round(plot_width * span_y / span_x), 40)
    margin = 10
    header = 50
    width = plot_width + 2 * margin
    height = header + plot_height + 2 * margin
    pixels = [[(32, 32, 32)] * width for _ in range(height)]

    worst = [[-1.0] * width for _ in range(height)]
    size = 2
    for x, y, drop in nodes:
        column = margin + round((x - x_low) / span_x * (plot_width - 1))
        row = header + margin + round((y_high - y) / span_y * (plot_height - 1))
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                r, c = row + dy, column + dx
                if header <= r < height and 0 <= c < width and drop > worst[r][c]:
                    worst[r][c] = drop
    for r in range(height):
        for c in range(width):
            if worst[r][c] >= 0:
                pixels[r][c] = colour(worst[r][c] / full_scale)

    draw_text(pixels, margin, 6, title)
    bar_left = margin + 160
    bar_right = width - margin - 100
    for c in range(bar_left, bar_right):
        for r in range(30, 42):
            pixels[r][c] = colour((c - bar_left) / (bar_right - bar_left - 1))
    draw_text(pixels, margin, 30, "0 mV")
    draw_text(pixels, bar_right + 6, 30, f"{full_scale * 1e3:.1f} mV")
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", default=PROJECT / "build/signoff/pdec_core", type=Path,
                        help="the partition's sign-off output")
    parser.add_argument("--top", default=PROJECT / "build/signoff/dory_pdec", type=Path,
                        help="the top's sign-off output")
    parser.add_argument("--out", default=PROJECT / "build/irsum", type=Path, help="folder for the maps")
    parser.add_argument("--limit-pct", default=LIMIT_PCT, type=float)
    args = parser.parse_args()

    folders = {"pdec_core": args.core, "dory_pdec": args.top}
    limit = args.limit_pct / 100 * SUPPLY
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    print(f"{'rail':8} {'level':10} {'nodes':>7} {'worst drop':>11}  at (um)")
    for rail, levels in RAILS.items():
        total = 0.0
        complete = True
        for level in levels:
            path = folders[level] / "ir" / f"{rail}.voltage.csv"
            try:
                nodes = drops(rail, read_voltages(path))
            except FileNotFoundError:
                print(f"{rail:8} {level:10} missing {path}")
                complete = False
                continue
            except (ValueError, StopIteration) as error:
                print(f"{rail:8} {level:10} {error}")
                complete = False
                continue
            x, y, worst = max(nodes, key=lambda node: node[2])
            total += worst
            print(f"{rail:8} {level:10} {len(nodes):7d} {worst * 1e3:8.2f} mV  ({x:.1f}, {y:.1f})")
            # the colour scale ends at the drop that alone would reach the limit at 1.25 times the workload
            draw_map(args.out / f"{level}_{rail}.png", f"{level} {rail} worst {worst * 1e3:.2f} mV",
                     nodes, limit / PEAK_SCALE)
        if not complete:
            failures.append(rail)
            print(f"{rail:8} {'sum':10} {'':7} incomplete  miss")
            continue
        peak = total * PEAK_SCALE
        result = "pass" if peak <= limit else "miss"
        if result == "miss":
            failures.append(rail)
        print(f"{rail:8} {'sum':10} {'':7} {total * 1e3:8.2f} mV  x{PEAK_SCALE} = {peak * 1e3:.2f} mV "
              f"({peak / SUPPLY * 100:.2f}%) against {limit * 1e3:.1f} mV ({args.limit_pct}%)  {result}")

    print(f"maps in {args.out}")
    if failures:
        print("ir sum: FAIL")
        return 1
    print("ir sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
