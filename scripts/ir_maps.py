#!/usr/bin/env python3
"""Per-rail maps of static IR drop at 1.25 times the power-virus power, from sign-off's ir/NET.voltage.csv."""
import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_V = 0.7
SCALE = 1.25
# The specification's limit on the whole drop, tile and top together, at
# SCALE times the power-virus power
WHOLE_PCT = 3.0
# The top's power of each tile instance and the tile's own power, at the
# same workload, must agree this closely for their drops to add.
POWER_MATCH = 0.01
RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ("X location", "Y location", "Voltage")
TOLERANCE_V = 1e-6
MAP_PX = 360
WIDTH_PX = 400
MARGIN_PX = 8
GLYPH_SCALE = 2
COLOURS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
OVER = (220, 30, 30)
EMPTY = (205, 205, 205)
RAMP_STEPS = 64

# 5 x 7 glyphs, one hex byte a row, bit 4 at the left
GLYPHS = {
    '0': "0E11131519110E", '1': "040C040404040E", '2': "0E11010204081F", '3': "1F02040201110E",
    '4': "02060A121F0202", '5': "1F101E0101110E", '6': "0608101E11110E", '7': "1F010204080808",
    '8': "0E11110E11110E", '9': "0E11110F01020C", 'A': "0E11111F111111", 'B': "1E11111E11111E",
    'C': "0E11101010110E", 'D': "1C12111111121C", 'E': "1F10101E10101F", 'F': "1F10101E101010",
    'G': "0E11101711110F", 'H': "1111111F111111", 'I': "0E04040404040E", 'J': "0702020202120C",
    'K': "11121418141211", 'L': "1010101010101F", 'M': "111B1515111111", 'N': "11111915131111",
    'O': "0E11111111110E", 'P': "1E11111E101010", 'Q': "0E11111115120D", 'R': "1E11111E141211",
    'S': "0F10100E01011E", 'T': "1F040404040404", 'U': "1111111111110E", 'V': "11111111110A04",
    'W': "1111111515150A", 'X': "11110A040A1111", 'Y': "11110A04040404", 'Z': "1F01020408101F",
    'a': "00000E010F110F", 'b': "1010161911111E", 'c': "00000E1010110E", 'd': "01010D1311110F",
    'e': "00000E111F100E", 'f': "0609081C080808", 'g': "000F11110F010E", 'h': "10101619111111",
    'i': "04000C0404040E", 'j': "0200060202120C", 'k': "10101214181412", 'l': "0C04040404040E",
    'm': "00001A15151111", 'n': "00001619111111", 'o': "00000E1111110E", 'p': "00001E111E1010",
    'q': "00000D130F0101", 'r': "00001619101010", 's': "00000E100E011E", 't': "08081C08080906",
    'u': "0000111111130D", 'v': "00001111110A04", 'w': "0000111115150A", 'x': "0000110A040A11",
    'y': "000011110F010E", 'z': "00001F0204081F", '.': "00000000000C0C", ',': "000000000C0408",
    '%': "18190204081303", '(': "02040808080402", ')': "08040202020408", '_': "0000000000001F",
    '-': "0000001F000000", '+': "0004041F040400", ':': "000C0C000C0C00", '/': "00010204081000",
    '=': "00001F001F0000",
}


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of the level, or its ir folder")
    parser.add_argument("--level", required=True, choices=("rat_bank", "rat_top"))
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml, whose ir_drop_pct is the level's share")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="map extent in um; default: the pins' extent")
    parser.add_argument("--out", help="default: build/LEVEL/views")
    parser.add_argument("--tile-signoff", help="the tile's sign-off output folder; at the top, each tile instance is "
                        "drawn with the top's drop at its pins plus the tile's own worst drop")
    return parser.parse_args()


def share_pct(options):
    path = Path(options.limits or ROOT / "signoff" / f"{options.level}.limits.toml")
    try:
        with open(path, "rb") as limits:
            return float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"no ir_drop_pct in {path}: {error!r}")


# Voltages
# Columns are found by their names in the header, as OpenROAD's
# analyze_power_grid writes its voltage file.
def read_voltages(path, with_names=False):
    if not path.is_file():
        raise Failure(f"missing {path}")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [name.strip() for name in next(rows, [])]
        wanted = COLUMNS + (("Instance",) if with_names else ())
        if not set(wanted) <= set(header):
            raise Failure(f"{path}: header {header} lacks {wanted}")
        columns = [header.index(name) for name in COLUMNS]
        name_column = header.index("Instance") if with_names else None
        values, names = [], []
        for number, row in enumerate(rows, start=2):
            try:
                values.append([float(row[column]) for column in columns])
                if with_names:
                    names.append(row[name_column].replace("\\", ""))
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number}: unparsed {row}")
    if not values:
        raise Failure(f"{path}: no pins")
    return (np.array(values), np.array(names)) if with_names else np.array(values)


def drops_mv(net, voltages, path):
    if voltages.min() < -TOLERANCE_V or voltages.max() > SUPPLY_V + TOLERANCE_V:
        raise Failure(f"{path}: voltages {voltages.min():.6f} to {voltages.max():.6f} V lie outside a "
                      f"{SUPPLY_V} V supply")
    drop = SUPPLY_V - voltages if RAILS[net] == "power" else voltages
    return 1000 * drop


# Map
def binned(points, drop, extent):
    x0, y0, x1, y1 = extent
    if x1 <= x0 or y1 <= y0:
        raise Failure(f"the pins span no area: {extent}")
    long_side = max(x1 - x0, y1 - y0)
    bins = int(np.clip(np.sqrt(len(drop) / 6), 12, 120))
    size = long_side / bins
    columns = max(1, int(np.ceil((x1 - x0) / size)))
    rows = max(1, int(np.ceil((y1 - y0) / size)))
    column = np.clip(((points[:, 0] - x0) / size).astype(int), 0, columns - 1)
    row = np.clip(((y1 - points[:, 1]) / size).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), np.nan)
    order = np.argsort(drop)
    worst[row[order], column[order]] = drop[order]
    return worst, size


def paint(worst, size, extent, box, value):
    """Give the bins whose centres lie in box (um) the value; return their (first row, last row, first column,
    last column)."""
    x0, _, _, y1 = extent
    rows, columns = worst.shape
    first_column = max(0, int(np.ceil((box[0] - x0) / size - 0.5)))
    last_column = min(columns - 1, int(np.floor((box[2] - x0) / size - 0.5)))
    first_row = max(0, int(np.ceil((y1 - box[3]) / size - 0.5)))
    last_row = min(rows - 1, int(np.floor((y1 - box[1]) / size - 0.5)))
    if first_column > last_column or first_row > last_row:
        raise Failure(f"the box {box} lies outside the map {extent}")
    worst[first_row:last_row + 1, first_column:last_column + 1] = value
    return first_row, last_row, first_column, last_column


# Palette
def ramp(steps):
    position = np.linspace(0, len(COLOURS) - 1, steps)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    blend = (position - low)[:, None]
    return np.rint(COLOURS[low] * (1 - blend) + COLOURS[low + 1] * blend).astype(np.uint8)


RAMP = ramp(RAMP_STEPS)
PALETTE = np.vstack([np.array([(255, 255, 255), (0, 0, 0), EMPTY, OVER], np.uint8), RAMP])


def colour(values, bound):
    step = np.rint(np.clip(np.nan_to_num(values) / bound, 0, 1) * (RAMP_STEPS - 1)).astype(int)
    image = RAMP[step]
    image[values > bound] = OVER
    image[np.isnan(values)] = EMPTY
    return image


def text(image, left, top, line, scale=GLYPH_SCALE):
    for index, character in enumerate(line):
        code = GLYPHS.get(character)
        if code is None:
            continue
        for row in range(7):
            bits = int(code[2 * row:2 * row + 2], 16)
            for bit in range(5):
                if bits & (16 >> bit):
                    y = top + row * scale
                    x = left + (index * 6 + bit) * scale
                    image[y:y + scale, x:x + scale] = 0


def outline(image, top, left, bottom, right):
    """A black frame around the pixels from (top, left) to (bottom, right)."""
    image[top, left:right + 1] = image[bottom, left:right + 1] = 0
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = 0


def tag(image, top, left, bottom, right, lines):
    """Lines of small text in a white box at the centre of the pixels from (top, left) to (bottom, right)."""
    width = 6 * max(len(line) for line in lines) + 2
    height = 9 * len(lines) + 1
    x = (left + right - width) // 2
    y = (top + bottom - height) // 2
    image[y:y + height, x:x + width] = 255
    for number, line in enumerate(lines):
        text(image, x + 2 + 3 * (max(len(other) for other in lines) - len(line)), y + 2 + 9 * number, line, 1)


def draw(worst, bound, title, boxes=()):
    """The map with a colour bar; boxes are (first row, last row, first column, last column, label lines) in
    bins, each framed and labelled."""
    rows, columns = worst.shape
    pixel = max(1, MAP_PX // max(rows, columns))
    field = np.kron(colour(worst, bound), np.ones((pixel, pixel, 1), np.uint8))
    line_px = 9 * GLYPH_SCALE
    bar_top = MARGIN_PX + len(title) * line_px + 8 + field.shape[0] + 10
    image = np.full((bar_top + 12 + 6 + line_px + MARGIN_PX // 2, WIDTH_PX, 3), 255, np.uint8)
    for number, line in enumerate(title):
        text(image, MARGIN_PX, MARGIN_PX + number * line_px, line)
    left = (WIDTH_PX - field.shape[1]) // 2
    map_top = MARGIN_PX + len(title) * line_px + 8
    image[map_top:map_top + field.shape[0], left:left + field.shape[1]] = field
    for first_row, last_row, first_column, last_column, lines in boxes:
        top, bottom = map_top + first_row * pixel, map_top + (last_row + 1) * pixel - 1
        start, end = left + first_column * pixel, left + (last_column + 1) * pixel - 1
        outline(image, top, start, bottom, end)
        tag(image, top, start, bottom, end, lines)

    # Colour bar, 0 to the bound, then the colour above it
    over_width = 4 * 6 * GLYPH_SCALE
    bar_width = WIDTH_PX - 2 * MARGIN_PX - over_width - 12
    ramp = colour(np.linspace(0, bound, bar_width)[None, :], bound)
    image[bar_top:bar_top + 12, MARGIN_PX:MARGIN_PX + bar_width] = ramp
    image[bar_top:bar_top + 12, WIDTH_PX - MARGIN_PX - over_width:WIDTH_PX - MARGIN_PX] = OVER
    label = f"{bound:.2f}"
    text(image, MARGIN_PX, bar_top + 18, "0")
    text(image, MARGIN_PX + bar_width - len(label) * 6 * GLYPH_SCALE, bar_top + 18, label)
    text(image, WIDTH_PX - MARGIN_PX - over_width, bar_top + 18, "over")
    return image


def packed(colours):
    colours = colours.astype(np.uint32)
    return (colours[..., 0] << 16) | (colours[..., 1] << 8) | colours[..., 2]


def write_png(path, image):
    """An indexed-colour PNG (colour type 3) with PALETTE, which is small enough to commit as it is."""
    height, width, _ = image.shape
    keys, first = np.unique(packed(PALETTE), return_index=True)
    pixels = packed(image)
    found = np.minimum(np.searchsorted(keys, pixels), len(keys) - 1)
    if not (keys[found] == pixels).all():
        raise Failure(f"{path}: the picture has a colour outside the palette")
    index = first[found].astype(np.uint8)
    raw = b"".join(b"\0" + index[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", PALETTE.tobytes())
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Tile instances at the top
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: unreadable: {error}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tile_boxes(signoff, tile):
    """The die and {instance: box} of the tile's instances, in um, from sign-off's survey of the top's layout."""
    path = signoff / "placement" / "survey.tsv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    units, die, boxes = None, None, {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "block":
                    units = float(fields[1])
                    die = tuple(float(value) / units for value in fields[3:7])
                elif fields[0] == "instance" and fields[2] == tile:
                    if fields[3] != "1":
                        raise Failure(f"{path} line {number}: {fields[1]} is not placed")
                    boxes[fields[1]] = tuple(float(value) / units for value in fields[4:8])
            except (IndexError, ValueError, TypeError):
                raise Failure(f"{path} line {number}: unparsed {fields[:8]}")
    if die is None or len(die) != 4:
        raise Failure(f"{path}: no block line with the die")
    if not boxes:
        raise Failure(f"{path}: no instance of {tile}")
    return die, {name: boxes[name] for name in sorted(boxes, key=natural)}


def tile_power(top_report, tile_report, count, top_folder, tile_folder):
    """The tile's own power and the top's power of each of its count instances, in mW, which must agree."""
    try:
        own = float(tile_report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{tile_folder / 'report.json'} has no figure power_mw")
    try:
        blocks = float(top_report["figures"]["macro_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{top_folder / 'report.json'} has no figure macro_power_mw")
    each = blocks / count
    if not own > 0 or abs(each - own) > POWER_MATCH * own:
        raise Failure(f"the top's run drew {each:.3f} mW for each of its {count} tile instances and the tile's own "
                      f"run {own:.3f} mW, so their drops do not add")
    return own, each


def tiles(options, folder, out):
    """The top's map with every tile instance at its combined drop. Returns the failures."""
    signoff = folder.parent if folder.name == "ir" else folder
    tile_signoff = Path(options.tile_signoff)
    tile_signoff = tile_signoff.parent if tile_signoff.name == "ir" else tile_signoff
    whole_mv = WHOLE_PCT * SUPPLY_V * 10
    try:
        top_report, tile_report = read_report(signoff), read_report(tile_signoff)
        tile = tile_report.get("top")
        if not tile:
            raise Failure(f"{tile_signoff / 'report.json'} names no top design")
        die, boxes = tile_boxes(signoff, tile)
        own_mw, each_mw = tile_power(top_report, tile_report, len(boxes), signoff, tile_signoff)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    extent = options.die or die
    print(f"tiles {len(boxes)} instances of {tile} ({', '.join(boxes)}); the tile's run {own_mw:.3f} mW, the top's "
          f"{each_mw:.3f} mW for each instance")
    print(f"limit {WHOLE_PCT}% of {SUPPLY_V} V ({whole_mv:.2f} mV) on the whole drop, tile and top together, at "
          f"{SCALE} times the power-virus power")

    failures = 0
    for net in RAILS:
        top_path = folder / f"{net}.voltage.csv"
        tile_path = tile_signoff / "ir" / f"{net}.voltage.csv"
        try:
            table, names = read_voltages(top_path, with_names=True)
            drop = drops_mv(net, table[:, 2], top_path)
            tile_table = read_voltages(tile_path)
            tile_drop = drops_mv(net, tile_table[:, 2], tile_path)
            tile_worst = float(tile_drop.max())
            # The top's voltage file has one row for each tile instance and rail: the solver's node for the
            # instance, which it joins to every pin shape of the instance, and where sign-off reports the tile.
            at_pins = {}
            for name in boxes:
                mine = names == name
                if not mine.any():
                    raise Failure(f"{top_path}: no {net} pin of {name}")
                at_pins[name] = float(drop[mine].max())
            own = ~np.isin(names, list(boxes))
            if not own.any():
                raise Failure(f"{top_path}: no pin of the top's own cells")
            points, own_drop = table[own, :2], drop[own]
            worst_own = int(np.argmax(own_drop))
        except Failure as failure:
            print(f"FAIL  {net} {failure}")
            failures += 1
            continue

        print(f"{net}: the tile's own worst {tile_worst:.3f} mV at the power-virus power "
              f"({tile_path}, {len(tile_drop)} pins)")
        print(f"{'instance':<12} {'rail':<4} {'top at pins':>12} {'tile worst':>11} {'combined':>10} "
              f"{'at ' + str(SCALE) + 'x':>10} {'share':>7} {'limit':>5}")
        rows = [(name, at_pins[name], tile_worst) for name in boxes]
        rows.append(("top's cells", float(own_drop[worst_own]), None))
        combined = {}
        for name, top_mv, tile_mv in rows:
            whole = top_mv + (tile_mv or 0)
            scaled = whole * SCALE
            share = 100 * scaled / (SUPPLY_V * 1000)
            verdict = "pass" if share <= WHOLE_PCT else "FAIL"
            failures += verdict == "FAIL"
            combined[name] = scaled
            tile_text = f"{tile_mv:8.3f} mV" if tile_mv is not None else f"{'-':>11}"
            print(f"{name:<12} {net:<4} {top_mv:9.3f} mV {tile_text} {whole:7.3f} mV {scaled:7.3f} mV "
                  f"{share:6.3f}% {WHOLE_PCT:4.1f}% {verdict}")

        worst_name = max(combined, key=combined.get)
        try:
            grid, size = binned(points, own_drop * SCALE, extent)
            framed = []
            for name, box in boxes.items():
                value = (at_pins[name] + tile_worst) * SCALE
                framed.append((*paint(grid, size, extent, box, value), [name, f"{value:.2f}"]))
            title = [f"{options.level} {net} static drop, mV",
                     f"at {SCALE}x the power-virus power",
                     "tiles: top at pins + tile worst",
                     f"worst {combined[worst_name]:.2f}, bound {whole_mv:.2f}",
                     f"bound = {WHOLE_PCT}% of {SUPPLY_V} V"]
            out.mkdir(parents=True, exist_ok=True)
            picture = out / f"{options.level}_{net}_ir.png"
            write_png(picture, draw(grid, whole_mv, title, framed))
        except Failure as failure:
            print(f"FAIL  {net} {failure}")
            failures += 1
            continue
        print(f"map   {net} worst {combined[worst_name]:.3f} mV at {SCALE} times the power-virus power, in "
              f"{worst_name}; {len(own_drop)} pins of the top's own cells and {len(boxes)} tile instances; {picture} "
              f"({picture.stat().st_size} bytes)")
    return failures


def main():
    options = arguments()
    folder = Path(options.folder)
    folder = folder / "ir" if (folder / "ir").is_dir() else folder
    out = Path(options.out or ROOT / "build" / options.level / "views")
    failures = 0
    try:
        share = share_pct(options)
        if options.level == "rat_top" and not options.tile_signoff:
            raise Failure("the top's maps need the tile's sign-off folder (--tile-signoff)")
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("IR MAPS FAIL")
        return 1
    bound = share * SCALE * SUPPLY_V * 10
    print(f"level {options.level}: share {share}% of {SUPPLY_V} V at the power-virus power, "
          f"{share * SCALE:.2f}% ({bound:.2f} mV) at {SCALE} times it")

    if options.tile_signoff:
        failures = tiles(options, folder, out)
        print("IR MAPS FAIL" if failures else "IR MAPS WRITTEN")
        return 1 if failures else 0

    for net in RAILS:
        path = folder / f"{net}.voltage.csv"
        try:
            table = read_voltages(path)
            drop = drops_mv(net, table[:, 2], path)
            scaled = drop * SCALE
            points = table[:, :2]
            extent = options.die or (*points.min(axis=0), *points.max(axis=0))
            worst = int(np.argmax(drop))
            title = [f"{options.level} {net} static drop, mV",
                     f"at {SCALE}x the power-virus power",
                     f"worst {scaled[worst]:.2f}, bound {bound:.2f}",
                     f"bound = {share}% of {SUPPLY_V} V x {SCALE}"]
            out.mkdir(parents=True, exist_ok=True)
            picture = out / f"{options.level}_{net}_ir.png"
            write_png(picture, draw(binned(points, scaled, extent)[0], bound, title))
        except Failure as failure:
            print(f"FAIL  {net} {failure}")
            failures += 1
            continue
        x, y = points[worst]
        print(f"map   {net} worst {drop[worst]:.3f} mV at the power-virus power, {scaled[worst]:.3f} mV at "
              f"{SCALE} times it, at ({x:.2f}, {y:.2f}) um; {len(drop)} pins; {picture} "
              f"({picture.stat().st_size} bytes)")

    print("IR MAPS FAIL" if failures else "IR MAPS WRITTEN")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
