#!/usr/bin/env python3
"""Flat setup and hold of rat_top with its eight bank tiles, every mode and corner, in sta."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
KIT_LIBERTY = PLATFORM / "lib/NLDM"
UNZIPPED_LIBERTY = ROOT / "build/lib"
TOP = "rat_top"
TILE = "rat_bank"
TILE_COUNT = 8
FLAVOURS = ("RVT", "LVT", "SLVT")
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE")
MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
SESSION_LIMIT_S = 1800
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-signoff", default=str(ROOT / "build/signoff" / TILE),
                        help="sign-off folder of the tile, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top-signoff", default=str(ROOT / "build/signoff" / TOP))
    parser.add_argument("--flow", action="store_true",
                        help="read the flow's final.v and views/LEVEL_CORNER.spef instead")
    parser.add_argument("--stage", help="development only: netlists and estimated parasitics of build/LEVEL/STAGE.odb")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / f"{TOP}.sdc"))
    parser.add_argument("--work", default=str(ROOT / "build/targets/flat"))
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 5), help="sta sessions at once")
    return parser.parse_args()


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


# Liberty
# The SIMPLE RVT FF file of 211120 is a link to the one of 250407, which is
# left out so that its cells are read once.
def liberty_files(corner):
    files = []
    for flavour in FLAVOURS:
        found = sorted(path for path in UNZIPPED_LIBERTY.glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib")
                       if not path.name.endswith("_250407.lib"))
        families = {path.name.split("_")[1] for path in found}
        if families != set(FAMILIES):
            raise Failure(f"{UNZIPPED_LIBERTY} lacks {sorted(set(FAMILIES) - families)} {flavour} {corner}: "
                          f"make unzips them")
        files += found
        files += sorted(KIT_LIBERTY.glob(f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib"))
    return files


# Routed inputs
def routed_inputs(options):
    inputs = {}
    for level, folder in ((TILE, options.tile_signoff), (TOP, options.top_signoff)):
        if options.flow:
            netlist = ROOT / "build" / level / "final.v"
            spefs = {corner: ROOT / "build" / level / "views" / f"{level}_{corner}.spef" for corner in CORNERS}
        else:
            netlist = Path(folder) / "layout/final.v"
            spefs = {corner: Path(folder) / "parasitics" / f"{corner}.spef" for corner in CORNERS}
        inputs[level] = (existing(netlist, f"{level} netlist"),
                         {corner: existing(spef, f"{level} {corner} parasitics") for corner, spef in spefs.items()})
    return inputs


# Placed inputs
# A placed database has no SPEF, so OpenROAD writes the placement estimate
# as one and the netlist beside it. The tile's Liberty view lets the top link.
PREPARE = """
suppress_message STA 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_db $::env(FLAT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
"""


def placed_inputs(options, work):
    inputs = {}
    for level in (TILE, TOP):
        database = existing(ROOT / "build" / level / f"{options.stage}.odb", f"{level} database")
        netlist = work / f"{level}_{options.stage}.v"
        spef = work / f"{level}_{options.stage}.spef"
        libraries = liberty_files("SS")
        if level == TOP:
            libraries.append(existing(ROOT / "build" / TILE / "views" / f"{TILE}_SS.lib", "tile Liberty view"))
        environment = dict(os.environ, FLAT_LIBS=" ".join(map(str, libraries)), FLAT_ODB=str(database),
                           FLAT_SPEF=str(spef), FLAT_NETLIST=str(netlist), PLATFORM_DIR=str(PLATFORM))
        log = work / f"{level}_{options.stage}.log"
        start = time.time()
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1"], input=PREPARE, text=True,
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        print(f"estimate  {level} {options.stage}: {time.time() - start:.0f} s, log {log}")
        if result.returncode != 0 or not netlist.is_file() or not spef.is_file():
            raise Failure(f"no estimate for {level}: see {log}")
        inputs[level] = (netlist, {corner: spef for corner in CORNERS})
    return inputs


# Tile ports as buses
# The flow writes a bus port bit by bit (input \hit[3] ;) while the top
# connects it as a bus. OpenSTA then leaves those pins open inside the
# tile, and every path across the boundary goes untimed, so the tile's
# netlist is rewritten with real buses first.
def bus_netlist(source, target):
    text = source.read_text()
    match = re.search(rf"^module\s+{TILE}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise Failure(f"no module {TILE} in {source}")
    header, body = match.group(1), match.group(2)
    bits = {}
    for base, index in re.findall(r"\\(\w+)\[(\d+)\]\s", header):
        bits.setdefault(base, set()).add(int(index))
    for base, indices in bits.items():
        if indices != set(range(len(indices))):
            raise Failure(f"{TILE} port {base} has bits {sorted(indices)}")

    ports = []
    for name in (part.strip() for part in header.split(",")):
        bit = re.fullmatch(r"\\(\w+)\[\d+\]", name)
        name = bit.group(1) if bit else name
        if name not in ports:
            ports.append(name)

    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+\\(\w+)\[\d+\]\s*;\s*\n", re.M)
    for kind, base in declaration.findall(body):
        if base in bits and kind != "wire":
            directions.setdefault(base, set()).add(kind)
    if any(len(kinds) != 1 for kinds in directions.values()) or set(directions) != set(bits):
        raise Failure(f"cannot tell the directions of the {TILE} buses in {source}")
    body = declaration.sub(lambda found: "" if found.group(2) in bits else found.group(0), body)
    declarations = "".join(f" {directions[base].pop()} [{len(bits[base]) - 1}:0] {base};\n" for base in bits)
    if bits:
        names = "|".join(map(re.escape, bits))
        body = re.sub(rf"\\({names})\[(\d+)\](?=\s)", r"\1[\2]", body)

    module = f"module {TILE} ({', '.join(ports)});\n{declarations}{body}endmodule"
    target.write_text(text[:match.start()] + module + text[match.end():])
    return sorted(bits)


# The tile's SPEF names those ports with escaped brackets, as plain names,
# so they are renamed to bus bits to match.
def bus_spef(source, target, buses):
    text = source.read_text()
    if buses:
        names = "|".join(map(re.escape, buses))
        text = re.sub(rf"(?<!\S)({names})\\\[(\d+)\\\]", r"\1[\2]", text)
    target.write_text(text)
    return target


def placed_only(stage):
    return stage is not None and stage[:1].isdigit() and int(stage[0]) < 5


# Sessions
def session(mode, corner, inputs, options, work):
    top_netlist, top_spefs = inputs[TOP]
    tile_netlist, tile_spefs = inputs[TILE]
    propagated = not placed_only(options.stage)
    environment = dict(os.environ, SIGNOFF_MODE=mode,
                       FLAT_LIBS=" ".join(map(str, liberty_files(corner))),
                       FLAT_NETLISTS=f"{tile_netlist} {top_netlist}", FLAT_TOP=TOP, FLAT_TILE=TILE,
                       FLAT_TOP_SPEF=str(top_spefs[corner]), FLAT_TILE_SPEF=str(tile_spefs[corner]),
                       FLAT_SDC=str(options.sdc), FLAT_PROPAGATED=str(int(propagated)))
    log = work / f"{mode}_{corner}.log"
    command = ["sta", "-no_splash", "-no_init", "-exit", "-threads", "1", str(ROOT / "scripts/flat_timing.tcl")]
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=SESSION_LIMIT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return mode, corner, code, time.time() - start, log


def results(log):
    found = {"unparsed": [], "spef_warnings": [], "black_boxes": set()}
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if re.match(r"Warning \d+: .*\.spef line \d+", line):
            found["spef_warnings"].append(line)
        # A cell without Liberty becomes a black box with only a warning.
        black_box = re.search(r"module (\S+) not found\. Creating black box", line)
        if black_box and not black_box.group(1).startswith(PHYSICAL_CELLS):
            found["black_boxes"].add(black_box.group(1))
        if fields[:1] != ["flat"]:
            continue
        try:
            if fields[1] in ("setup", "hold") and fields[2:] == ["none"]:
                found[fields[1]] = None
            elif fields[1] in ("setup", "hold") and len(fields) == 5:
                found[fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif fields[1] == "clock" and len(fields) == 5:
                found["clock"] = tuple(float(field) for field in fields[2:])
            elif fields[1] in ("tiles", "open_pins", "unannotated") and len(fields) == 3:
                found[fields[1]] = int(fields[2])
            else:
                found["unparsed"].append(line)
        except (IndexError, ValueError):
            found["unparsed"].append(line)
    return found


def judge(mode, corner, code, seconds, log):
    header = f"{mode:5} {corner}"
    found = results(log)
    problems = []
    if code != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
        problems.append(f"sta exit {code}: {errors[-1] if errors else 'see the log'}")
    else:
        if "clock" not in found:
            problems.append("no mean clock arrival reported")
        if found.get("tiles") != TILE_COUNT:
            problems.append(f"{found.get('tiles')} tiles linked, expected {TILE_COUNT}")
        if found["black_boxes"]:
            problems.append(f"cells without Liberty: {sorted(found['black_boxes'])[:3]}")
        if found.get("open_pins") != 0:
            problems.append(f"{found.get('open_pins')} tile pins open inside")
        if found.get("unannotated") != 0:
            problems.append(f"{found.get('unannotated')} loaded nets without parasitics")
        if found["spef_warnings"]:
            problems.append(f"{len(found['spef_warnings'])} SPEF names not matched in the netlist, first: "
                            f"{found['spef_warnings'][0]}")
        problems += [f"unparsed line {line!r}" for line in found["unparsed"]]
    for problem in problems:
        print(f"FAIL  {header} {problem}")

    failures = len(problems)
    for check in ("setup", "hold"):
        worst = found.get(check)
        if worst is None:
            print(f"FAIL  {header} {check:5} no path reported")
            failures += 1
            continue
        slack, start, end = worst
        passed = slack >= 0 and not problems
        print(f"{'pass' if passed else 'FAIL'}  {header} {check:5} {slack:8.1f} ps, bar 0  {start} -> {end}")
        failures += not passed
    if "clock" in found:
        print(f"      {header} mean clock arrival {found['clock'][0]:.1f} ps over every register, "
              f"{found['clock'][1]:.1f} ps over the top's own, {found['clock'][2]:.1f} ps over the tiles'")
    print(f"      {header} {seconds:.0f} s, log {log}")
    return failures


def main():
    options = arguments()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        existing(options.sdc, "constraints")
        if options.stage:
            clocks = "ideal clocks" if placed_only(options.stage) else "propagated clocks"
            print(f"ESTIMATE: parasitics estimated from build/*/{options.stage}.odb, {clocks}, not sign-off figures")
            inputs = placed_inputs(options, work)
        else:
            inputs = routed_inputs(options)
        tile_netlist = work / f"{TILE}_buses.v"
        buses = bus_netlist(inputs[TILE][0], tile_netlist)
        print(f"netlists  {inputs[TILE][0]} ({len(buses)} buses declared in {tile_netlist}), {inputs[TOP][0]}")
        tile_spefs = {}
        for corner in CORNERS:
            source = inputs[TILE][1][corner]
            print(f"spef {corner}   {inputs[TOP][1][corner]}, {source} at each tile")
            same = [tile_spefs[other] for other in tile_spefs if inputs[TILE][1][other] == source]
            tile_spefs[corner] = same[0] if same else bus_spef(source, work / f"{TILE}_buses_{corner}.spef", buses)
            liberty_files(corner)
        inputs[TILE] = (tile_netlist, tile_spefs)
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("FLAT FAIL")
        return 1

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = list(pool.map(lambda job: session(*job, inputs, options, work), jobs))
    failures = sum(judge(*run) for run in runs)

    print(f"      {len(runs)} sessions in {time.time() - start:.0f} s")
    verdict = "FLAT FAIL" if failures else "FLAT PASS"
    if options.stage:
        verdict += f" (estimate from {options.stage}, not sign-off)"
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
