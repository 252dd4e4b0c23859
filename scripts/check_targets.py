"""Holds a level's final database to the floorplan, flavour and size targets that sign-off does not judge."""
import argparse
import json
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TARGET_UTILIZATION = 52.0
UTILIZATION_RANGE = (49.0, 55.0)
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT = 35.0
TILE_COUNT = 8
CELL_ESTIMATES = {"rat_bank": 26000, "rat_top": 10000}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
EDGES = {
    "north": ("grp_*", "alloc_*"),
    "south": ("dsp_*", "rob_*"),
    "west": ("restore_*", "commit_*", "apb_*", "pclk", "presetn", "clk", "rst_n"),
    "east": ("scan_*", "test_mode"),
}

# Registers on port paths must lie within 30 ps of the mean clock arrival.
# Sign-off's clock check holds them to a wider bound on this kit, so its
# figure for the level's run is held to the specification's here.
PORT_SKEW_LIMIT_NS = 0.030


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        status = "pass" if passed else "FAIL"
        print(f"{status:4}  {name:20} {detail}")
        if not passed:
            self.failures += 1


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CELL_ESTIMATES))
    parser.add_argument("--odb", help="default: build/LEVEL/final.odb; any other is a development run")
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml, whose cells setting is the ceiling")
    parser.add_argument("--signoff", help="the level's sign-off folder, whose report.json gives the port skew")
    return parser.parse_args()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(name):
    return name.replace("\\", "")


def examples(names):
    return f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})" if names else ""


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_TYPES)]


def flavour(inst):
    name = inst.getMaster().getName()
    return next((vt for suffix, vt in FLAVOURS.items() if name.endswith(suffix)), "other")


# Every level
def check_slvt(report, cells):
    counts = {vt: 0 for vt in (*FLAVOURS.values(), "other")}
    for inst in cells:
        counts[flavour(inst)] += 1
    share = 100 * counts["SLVT"] / len(cells) if cells else 100.0
    spread = ", ".join(f"{vt} {count}" for vt, count in counts.items())
    report.item("slvt_share", bool(cells) and share <= SLVT_LIMIT,
                f"{share:.1f}% of {len(cells)} cells ({spread}), limit {SLVT_LIMIT:.0f}%")


def check_cell_count(report, cells, level, ceiling):
    estimate = CELL_ESTIMATES[level]
    count = len(cells)
    report.item("cell_count", count <= ceiling,
                f"{count:,} cells, estimate {estimate:,} ({100 * (count / estimate - 1):+.0f}%), "
                f"ceiling {ceiling:,}")


# Tile
def check_utilization(report, block, cells):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in cells)
    utilization = 100 * cell_area / core_area
    low, high = UTILIZATION_RANGE
    report.item("utilization", low <= utilization <= high,
                f"{utilization:.1f}% ({cell_area:.0f} um2 of logic cells in {core_area:.0f} um2 of core; "
                f"taps, fill and decap left out), target {TARGET_UTILIZATION:.0f}%, allowed {low:.0f} to {high:.0f}%")


# Top: channels
def spine_gap(block, tile, west):
    box = tile.getBBox()
    beside = []
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.yMax() <= box.yMin() or row_box.yMin() >= box.yMax():
            continue
        if west and row_box.xMin() >= box.xMax():
            beside.append(row_box.xMin() - box.xMax())
        if not west and row_box.xMax() <= box.xMin():
            beside.append(box.xMin() - row_box.xMax())
    return min(beside) if beside else None


def check_channels(report, block, tiles):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    columns = {True: [], False: []}
    for tile in tiles:
        box = tile.getBBox()
        columns[(box.xMin() + box.xMax()) / 2 < middle].append(tile)

    spine_gaps = {}
    channels = []
    for west, column in columns.items():
        for tile in column:
            spine_gaps[tile.getName()] = spine_gap(block, tile, west)
        if not column or None in (spine_gaps[tile.getName()] for tile in column):
            continue
        boxes = [tile.getBBox() for tile in column]
        inner = max(box.xMax() for box in boxes) if west else min(box.xMin() for box in boxes)
        widest = max(spine_gaps[tile.getName()] for tile in column)
        spine_edge = inner + widest if west else inner - widest
        bottom = min(box.yMin() for box in boxes)
        top = max(box.yMax() for box in boxes)
        channels.append(odb.Rect(min(inner, spine_edge), bottom, max(inner, spine_edge), top))

    missing = [name for name, gap in spine_gaps.items() if gap is None]
    widths = [microns(block, gap) for gap in spine_gaps.values() if gap is not None]
    report.item("channel_tile_spine", not missing and max(widths, default=0) <= CHANNEL_LIMIT_UM,
                f"{min(widths, default=0):.3f} to {max(widths, default=0):.3f} um between tiles and the spine's rows, "
                f"limit {CHANNEL_LIMIT_UM:.0f} um" + (f"; no spine rows beside{examples(missing)}" if missing else ""))

    gaps = []
    for column in columns.values():
        ordered = sorted(column, key=lambda tile: tile.getBBox().yMin())
        for lower, upper in zip(ordered, ordered[1:]):
            low_box, high_box = lower.getBBox(), upper.getBBox()
            gaps.append(high_box.yMin() - low_box.yMax())
            channels.append(odb.Rect(min(low_box.xMin(), high_box.xMin()), low_box.yMax(),
                                     max(low_box.xMax(), high_box.xMax()), high_box.yMin()))
    widths = [microns(block, gap) for gap in gaps]
    report.item("channel_tile_tile", len(gaps) == TILE_COUNT - 2 and max(widths) <= CHANNEL_LIMIT_UM,
                f"{min(widths, default=0):.3f} to {max(widths, default=0):.3f} um between {len(gaps)} tile pairs, "
                f"limit {CHANNEL_LIMIT_UM:.0f} um")

    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for channel in channels:
            if box.xMin() < channel.xMax() and box.xMax() > channel.xMin() \
                    and box.yMin() < channel.yMax() and box.yMax() > channel.yMin():
                inside.append(inst.getName())
                break
    report.item("channel_cells", not inside, f"{len(inside)} cells inside a channel{examples(inside)}")


# Top: pins
def check_tile_pins(report, block, tiles):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    pins = 0
    wrong = []
    for tile in tiles:
        box = tile.getBBox()
        west = (box.xMin() + box.xMax()) / 2 < middle
        for iterm in tile.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            pin = iterm.getBBox()
            if (west and pin.xMax() != box.xMax()) or (not west and pin.xMin() != box.xMin()):
                wrong.append(f"{tile.getName()}/{iterm.getMTerm().getName()}")
    report.item("tile_pin_side", pins > 0 and not wrong,
                f"{len(wrong)} of {pins} tile pins off the edge facing the spine{examples(wrong)}")


def on_edge(box, die, edge):
    return {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
            "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]


def check_top_pins(report, block):
    die = block.getDieArea()
    placed = {edge: 0 for edge in EDGES}
    wrong = {edge: [] for edge in EDGES}
    unassigned = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain_name(bterm.getName())
        base = name.split("[")[0]
        edge = next((edge for edge, patterns in EDGES.items()
                     if any(fnmatch(base, pattern) for pattern in patterns)), None)
        if edge is None:
            unassigned.append(name)
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if boxes and all(on_edge(box, die, edge) for box in boxes):
            placed[edge] += 1
        else:
            wrong[edge].append(name)
    for edge, patterns in EDGES.items():
        count = placed[edge] + len(wrong[edge])
        report.item(f"pin_side_{edge}", count > 0 and not wrong[edge],
                    f"{len(wrong[edge])} of {count} pins of {' '.join(patterns)} off the {edge} edge"
                    f"{examples(wrong[edge])}")
    report.item("pin_interface", not unassigned, f"{len(unassigned)} pins of no interface{examples(unassigned)}")


def check_port_skew(report, folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
        skew = float(figures["port_skew_ns"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        report.item("port_skew", False, f"no port_skew_ns in {path}: {error!r}")
        return
    report.item("port_skew", skew <= PORT_SKEW_LIMIT_NS,
                f"{skew * 1000:.1f} ps from the mean arrival, at most {PORT_SKEW_LIMIT_NS * 1000:.0f} ps ({path})")


def ceiling(options):
    path = Path(options.limits or ROOT / "signoff" / f"{options.level}.limits.toml")
    with open(path, "rb") as limits:
        return int(tomllib.load(limits)["cells"])


def main():
    options = arguments()
    path = Path(options.odb or ROOT / "build" / options.level / "final.odb")
    report = Report()
    if not path.is_file():
        report.item("database", False, f"{path} is missing")
        print(f"TARGETS FAIL {options.level}: no database")
        return 1
    try:
        cells_limit = ceiling(options)
    except (OSError, KeyError, ValueError) as error:
        report.item("cell_ceiling", False, f"cannot read the cells setting: {error!r}")
        print(f"TARGETS FAIL {options.level}: no ceiling")
        return 1
    database = odb.read_db(odb.dbDatabase.create(), str(path))
    if database is None or database.getChip() is None:
        report.item("database", False, f"cannot read {path}")
        print(f"TARGETS FAIL {options.level}: unreadable database")
        return 1

    block = database.getChip().getBlock()
    final = path.name == "final.odb"
    print(f"level {options.level}, database {path}"
          + ("" if final else " (not final: development figures, not sign-off)"))
    cells = logic_cells(block)
    if options.level == "rat_bank":
        check_utilization(report, block, cells)
    else:
        tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        if len(tiles) != TILE_COUNT:
            report.item("tile_count", False, f"{len(tiles)} tiles, expected {TILE_COUNT}")
        if tiles:
            check_channels(report, block, tiles)
            check_tile_pins(report, block, tiles)
        check_top_pins(report, block)
    check_slvt(report, cells)
    check_cell_count(report, cells, options.level, cells_limit)
    if options.signoff:
        check_port_skew(report, Path(options.signoff))
    elif final:
        report.item("port_skew", False, "no sign-off run named (--signoff), so the skew is not read")

    verdict = "TARGETS FAIL" if report.failures else "TARGETS PASS"
    print(f"{verdict} {options.level}: {report.failures} failed" + ("" if final else f", on {path.name}"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
