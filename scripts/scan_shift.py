#!/usr/bin/env python3
"""Gate-level scan shift simulation of a placed or final level."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
TILE = "rat_bank"
TILE_INSTANCE = "u_bank_{}"
LEVELS = ("rat_bank", "rat_top")
DATABASES = ("final.odb", "4_place.odb")
HALF_PERIOD_NS = 5
SEED = 1
ZERO = "1'b0"

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_R$")
BUFFER = re.compile(r"^(BUFx|HB\d)\w*_ASAP7_75t_R$")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_R$")
FLAVOUR = re.compile(r"(_ASAP7_75t_)(SL|L)\b")
TOKEN = re.compile(r"\\\S+|//[^\n]*|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
FLOP_OUTPUT = re.compile(r"\.QN\(\s*([^()]*?)\s*\)")


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.declared = {}
        self.instances = {}
        self.aliases = {}

    def drivers(self, outputs):
        drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] = ("port", port)
        for target, source in self.aliases.items():
            drivers[target] = ("alias", source)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) and net is not None:
                    drivers[net] = ("cell", name, pin)
        return drivers

    def chain_count(self):
        numbers = [int(SCAN_PORT.match(port).group(2)) for port in self.ports
                   if SCAN_PORT.match(port) and port.startswith("scan_out")]
        return max(numbers) + 1 if numbers else 0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--odb", help="database of the level (default: final, else placed)")
    parser.add_argument("--chains", help="chain list of the level (default: build/LEVEL/scan_chains.txt)")
    parser.add_argument("--tile-odb", help="database of the tile, for the top")
    parser.add_argument("--tile-chains", help="chain list of the tile, for the top")
    parser.add_argument("--work", help="folder for netlists, bench and logs")
    parser.add_argument("--seed", type=int, default=SEED)
    return parser.parse_args()


def default_database(level):
    for name in DATABASES:
        path = ROOT / "build" / level / name
        if path.exists():
            return path
    raise Failure(f"no database of {level} ({' or '.join(DATABASES)} in build/{level})")


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def run(command, log, environment=None, folder=None):
    print("run:", " ".join(str(part) for part in command))
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})}, cwd=folder)
    print(f"     {time.time() - start:.0f} s, exit {result.returncode}, log {log}")
    return result.returncode


def write_netlist(database, netlist, log):
    environment = {"ODB": str(database), "NETLIST": str(netlist)}
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                  ROOT / "scripts/write_netlist.tcl"], log, environment)
    if status != 0 or not netlist.is_file():
        raise Failure(f"openroad wrote no netlist from {database}")


# Netlist reader

def name_at(words, index):
    word = words[index]
    name = word[1:] if word.startswith("\\") else word
    if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
        return f"{name}[{words[index + 2]}]", index + 4
    return name, index + 1


def read_netlist(path):
    words = [word for word in TOKEN.findall(path.read_text()) if not word.startswith("//")]
    modules = {}
    module = None
    statement = []
    for word in words:
        if word == "endmodule":
            module = None
            statement = []
        elif word == ";":
            if statement and statement[0] == "module":
                module = Netlist(name_at(statement, 1)[0])
                modules[module.name] = module
            elif module is not None and statement:
                read_statement(module, statement)
            statement = []
        else:
            statement.append(word)
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def read_statement(module, words):
    head = words[0]
    if head in ("input", "output", "inout"):
        for name, bits in declared_ports(words[1:]):
            module.declared[name] = (head, bits)
            module.ports.update({f"{name}[{bit}]": head for bit in bits} if bits else {name: head})
    elif head in ("wire", "reg", "supply0", "supply1"):
        return
    elif head == "assign":
        target, index = name_at(words, 1)
        if words[index] != "=":
            raise Failure(f"unparsed assign: {' '.join(words)}")
        module.aliases[target] = name_at(words, index + 1)[0]
    else:
        name, index = name_at(words, 1)
        module.instances[name] = (head, connections(words, index, name))


# Bits of a bus are kept in declared order, left index first.
def declared_ports(words):
    bits = None
    if words and words[0] == "[":
        left, right = int(words[1]), int(words[3])
        step = 1 if right >= left else -1
        bits = list(range(left, right + step, step))
        words = words[5:]
    return [(word[1:] if word.startswith("\\") else word, bits) for word in words if word != ","]


def connections(words, index, instance):
    pins = {}
    if words[index] != "(":
        raise Failure(f"unparsed instance {instance}")
    index += 1
    while words[index] != ")":
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise Failure(f"unparsed connection of {instance}: {' '.join(words[index:index + 6])}")
        pin = words[index + 1].lstrip("\\")
        if words[index + 3] == ")":
            pins[pin] = None
            index += 4
            continue
        if words[index + 3] == "{":
            index = bus_connection(pins, pin, words, index + 4, instance)
            continue
        net, index = name_at(words, index + 3)
        if words[index] != ")":
            raise Failure(f"unparsed connection {pin} of {instance}")
        pins[pin] = net
        index += 1
    return pins


def bus_connection(pins, pin, words, index, instance):
    nets = []
    while words[index] != "}":
        if words[index] == ",":
            index += 1
            continue
        net, index = name_at(words, index)
        nets.append(net)
    if words[index + 1] != ")":
        raise Failure(f"unparsed connection {pin} of {instance}")
    pins[pin] = nets
    return index + 2


# A bus pin of the tile is joined in a concatenation whose first net goes to
# the left index of the tile's port. Any other concatenation is an error.
def bound(netlist, tile):
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in list(pins.items()):
            bits = tile.declared.get(pin, (None, None))[1] if tile is not None and master == TILE else None
            if bits is None:
                if isinstance(nets, list):
                    raise Failure(f"{name} joins a bus to pin {pin} of {master}, which has no such bus")
                continue
            if nets is None:
                nets = [None] * len(bits)
            elif not isinstance(nets, list):
                nets = [nets]
            if len(nets) != len(bits):
                raise Failure(f"{name} joins {len(nets)} nets to {pin}, "
                              f"which has {len(bits)} bits in the {TILE} netlist")
            del pins[pin]
            pins.update({f"{pin}[{bit}]": net for bit, net in zip(bits, nets)})
    return netlist


# Cell models

def model_files():
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise Failure(f"no cell models in {CELL_MODELS}")
    return files + [existing(CELL_MODELS / "empty.v", "cell model")]


def cell_outputs(files):
    outputs = {}
    module = None
    for path in files:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*(module|primitive)\s+(\w+)", line)
            if match:
                module = match.group(2)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+)?([^;]+);", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


# The kit has models of its RVT cells only. LVT and SLVT cells have the same
# function, so the simulation copy names the RVT twin.
# With zero-delay clock buffers, a flop deeper in the clock tree samples its
# neighbour's new value in the same edge. The copy gives every flop output
# 10 ps, which is longer than any clock path of zero-delay cells.
def simulation_copy(source, target):
    text = FLAVOUR.sub(r"\1R", source.read_text())
    modules = [delayed_outputs(module) for module in text.split("endmodule")[:-1]]
    target.write_text("`timescale 1ns/1ps\n" + "endmodule".join(modules) + "endmodule\n")


def delayed_outputs(module):
    header_end = module.index(");") + 2
    nets = []

    def replace(match):
        if not match.group(1):
            return match.group(0)
        nets.append(match.group(1))
        return f".QN(\\qn_delay_{len(nets) - 1} )"

    body = FLOP_OUTPUT.sub(replace, module[header_end:])
    wires = "".join(f" wire \\qn_delay_{number} ;\n" for number in range(len(nets)))
    delays = "".join(f" assign #0.01 {net} = \\qn_delay_{number} ;\n" for number, net in enumerate(nets))
    return module[:header_end] + "\n" + wires + body + delays


def level_module(path, name, tile=None):
    module = read_netlist(path).get(name)
    if module is None:
        raise Failure(f"no module {name} in {path}")
    return mapped(bound(module, tile))


def check_masters(netlists, outputs):
    missing = set()
    for netlist in netlists:
        for master, _ in netlist.instances.values():
            if master not in outputs and master != TILE:
                missing.add(master)
    if missing:
        raise Failure(f"no model for {', '.join(sorted(missing))}")


def check_tile_pins(netlist, tile):
    for name, (master, pins) in netlist.instances.items():
        unknown = sorted(set(pins) - set(tile.ports)) if master == TILE else []
        if unknown:
            raise Failure(f"{name} connects {unknown[0]}, which the {TILE} netlist lacks")


def mapped(netlist):
    for name, (master, pins) in netlist.instances.items():
        netlist.instances[name] = (FLAVOUR.sub(r"\1R", master), pins)
    return netlist


# Chain tracing

class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.tiles = []
        self.length = 0
        self.inversions = 0
        self.error = None


def trace_chain(netlist, drivers, number, tile_chains):
    chain = Chain(number)
    net = f"scan_out[{number}]"
    seen = set()
    while True:
        if net in seen:
            chain.error = f"loop at net {net}"
            return chain
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            chain.error = f"net {net} has no driver"
            return chain
        if driver[0] == "port":
            if driver[1] != f"scan_in[{number}]":
                chain.error = f"reaches input port {driver[1]}"
            break
        if driver[0] == "alias":
            net = driver[1]
            continue
        _, instance, pin = driver
        master, pins = netlist.instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            chain.flops.append(instance)
            chain.length += 1
            chain.inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            chain.inversions += 1
            net = pins.get("A")
        elif master == TILE and SCAN_PORT.match(pin):
            inner = tile_chains[int(SCAN_PORT.match(pin).group(2))]
            chain.tiles.append(f"{instance}/{inner.number}")
            chain.length += inner.length
            chain.inversions += inner.inversions
            if inner.error:
                chain.error = f"through {instance}: {inner.error}"
                return chain
            net = pins.get(f"scan_in[{inner.number}]")
        else:
            chain.error = f"net {net} is driven by {master} {instance}, pin {pin}"
            return chain
        if net is None:
            chain.error = f"{instance} has an open scan input"
            return chain
    chain.flops.reverse()
    chain.tiles.reverse()
    return chain


def trace_level(netlist, outputs, tile_chains=None):
    drivers = netlist.drivers(outputs)
    count = netlist.chain_count()
    if count == 0:
        raise Failure(f"{netlist.name} has no scan_out port")
    return [trace_chain(netlist, drivers, number, tile_chains) for number in range(count)]


def flops_of(netlist):
    return {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}


def read_chain_list(path):
    chains = {}
    lines = existing(path, "chain list").read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance"]:
        raise Failure(f"{path} lacks its header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"unparsed line in {path}: {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    return {number: [name for _, name in sorted(rows)] for number, rows in chains.items()}


def compare_with_list(chain, listed):
    if chain.flops == listed:
        return None
    for position, (traced, expected) in enumerate(zip(chain.flops, listed)):
        if traced != expected:
            return f"netlist has {traced} at position {position}, the list {expected}"
    return f"netlist has {len(chain.flops)} flops of its own, the list {len(listed)}"


# Simulation

def bench_text(netlist, chains, cycles):
    width = len(chains)
    lines = [
        "// Scan shift bench written by scripts/scan_shift.py",
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {netlist.name} dut (",
    ]
    ties = {"clk": "clock", "pclk": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
            "rst_n": "1'b1", "presetn": "1'b1"}
    connections = []
    for port, (direction, bits) in sorted(netlist.declared.items()):
        scan = SCAN_PORT.match(port)
        if bits and port in ("scan_in", "scan_out"):
            if sorted(bits) != list(range(width)):
                raise Failure(f"{port} of {netlist.name} has bits {bits[0]} to {bits[-1]}, "
                              f"the level has {width} chains")
            joined = ", ".join(f"{port}[{bit}]" for bit in bits)
            connections.append(f"    .\\{port} ({{{joined}}})")
        elif scan:
            connections.append(f"    .\\{port} (scan_{scan.group(1)}[{scan.group(2)}])")
        elif direction == "input":
            value = ties.get(port, ZERO)
            connections.append(f"    .\\{port} ({f'{{{len(bits)}{{{value}}}}}' if bits else value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    trace = $fopen("shift.txt", "w");',
        "    scan_in = pattern[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{HALF_PERIOD_NS - 1} $fwrite(trace, \"%b\\n\", scan_out);",
        "      #1 clock = 1'b1;",
        f"      #2 scan_in = pattern[(cycle + 1) % {cycles}];",
        f"      #{HALF_PERIOD_NS - 2} clock = 1'b0;",
        "    end",
        "    $fclose(trace);",
        f'    $display("shifted %0d cycles", {cycles});',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def write_patterns(path, chains, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    path.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
    return rows


def read_trace(path, width, cycles):
    if not path.is_file():
        raise Failure("the simulation wrote no trace")
    lines = path.read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise Failure(f"trace has {len(lines)} of {cycles} cycles")
    return [line[::-1] for line in lines]


def shifted_out(samples, patterns, number, latency, polarity):
    for cycle in range(latency, len(samples)):
        observed = samples[cycle][number]
        if observed not in "01" or int(observed) != patterns[cycle - latency][number] ^ polarity:
            return False
    return True


def observed_latency(samples, patterns, number, limit):
    for latency in range(1, limit):
        for polarity in (0, 1):
            if shifted_out(samples, patterns, number, latency, polarity):
                return latency, polarity
    return None


# Report

def chain_line(chain, expected, samples, patterns, notes):
    polarity = chain.inversions % 2
    sense = "inverted" if polarity else "true"
    head = f"chain {chain.number:2}: length {expected}, {chain.inversions} inversions ({sense})"
    if chain.error:
        head = f"chain {chain.number:2}: length {expected}, inversions unknown"
    if chain.tiles:
        head += f", through {' '.join(chain.tiles)}"
    problems = []
    if chain.error:
        problems.append(f"netlist trace: {chain.error}")
    problems += notes
    if chain.length != expected:
        problems.append(f"netlist chain holds {chain.length}")
    passed = not chain.error and shifted_out(samples, patterns, chain.number, expected, polarity)
    if not passed:
        found = observed_latency(samples, patterns, chain.number, len(samples) // 2)
        if found:
            problems.append(f"scan_out returns the pattern after {found[0]} cycles, "
                            f"{'inverted' if found[1] else 'true'}")
        else:
            problems.append("scan_out does not return the pattern")
    result = "PASS" if passed and not problems else "FAIL"
    detail = f" ({'; '.join(problems)})" if problems else ""
    return f"{head}: {result}{detail}", result == "PASS"


def main():
    options = arguments()
    level = options.level
    work = Path(options.work).absolute() if options.work else ROOT / "build/ownchecks/scan_shift" / level
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("shift.txt", "shift.vvp"):
        (work / stale).unlink(missing_ok=True)

    # Inputs
    database = existing(options.odb, "database") if options.odb else default_database(level)
    listed = read_chain_list(options.chains or ROOT / "build" / level / "scan_chains.txt")
    print(f"level {level}, database {database}")
    models = model_files()
    outputs = cell_outputs(models)

    # Netlists
    write_netlist(database, work / f"{level}.v", work / f"netlist_{level}.log")
    simulation_copy(work / f"{level}.v", work / f"{level}_sim.v")
    sources = [work / f"{level}_sim.v"]
    tile = None
    tile_chains = None
    tile_listed = {}
    tile_flops = set()
    if level != TILE:
        tile_database = existing(options.tile_odb, "tile database") if options.tile_odb else default_database(TILE)
        tile_listed = read_chain_list(options.tile_chains or ROOT / "build" / TILE / "scan_chains.txt")
        print(f"tile {TILE}, database {tile_database}")
        write_netlist(tile_database, work / f"{TILE}.v", work / f"netlist_{TILE}.log")
        simulation_copy(work / f"{TILE}.v", work / f"{TILE}_sim.v")
        tile = level_module(work / f"{TILE}.v", TILE)
        tile_chains = trace_level(tile, outputs)
        tile_outputs = {port for port, direction in tile.ports.items() if direction == "output"}
        outputs = {**outputs, TILE: tile_outputs}
        sources.append(work / f"{TILE}_sim.v")
        tile_flops = flops_of(tile)
    netlist = level_module(work / f"{level}.v", level, tile)
    if tile is not None:
        check_tile_pins(netlist, tile)
    check_masters([netlist] + ([tile] if tile is not None else []), outputs)

    # Chains from the netlist
    chains = trace_level(netlist, outputs, tile_chains)
    tiles = {name for name, (master, _) in netlist.instances.items() if master == TILE}
    expected = {}
    notes = {}
    for chain in chains:
        own = [name for name in listed.get(chain.number, []) if name not in tiles]
        tile_length = 0
        passes = []
        if chain.number < 2 * len(tiles):
            tile_length = len(tile_listed.get(chain.number % 2, []))
            passes = [f"{TILE_INSTANCE.format(chain.number // 2)}/{chain.number % 2}"]
        expected[chain.number] = len(own) + tile_length
        notes[chain.number] = []
        if not chain.error:
            difference = compare_with_list(chain, own)
            notes[chain.number] += [difference] if difference else []
            if chain.tiles != passes:
                notes[chain.number].append(f"passes {' '.join(chain.tiles) or 'no tile'}, "
                                           f"the interface {' '.join(passes) or 'none'}")
    extra = sorted(set(listed) - set(expected))
    if extra:
        raise Failure(f"the list names chains {extra}, the netlist has {len(chains)}")

    # Flops left off every chain
    on_chains = {flop for chain in chains for flop in chain.flops}
    off_chains = sorted(flops_of(netlist) - on_chains)
    tile_off = 0
    if tile_chains is not None:
        tile_off = len(tile_flops - {flop for chain in tile_chains for flop in chain.flops})

    # Simulation
    cycles = 2 * max(expected.values()) + 32
    patterns = write_patterns(work / "pattern.mem", chains, cycles, options.seed)
    (work / "shift_tb.v").write_text(bench_text(netlist, chains, cycles))
    compile_log = work / "compile.log"
    status = run(["iverilog", "-g2012", "-o", work / "shift.vvp", "-s", "scan_shift_tb",
                  work / "shift_tb.v", *sources, *models], compile_log)
    if status != 0:
        raise Failure(f"iverilog failed, see {compile_log}")
    status = run(["vvp", "-n", "shift.vvp"], work / "shift.log", folder=work)
    if status != 0 or "shifted" not in (work / "shift.log").read_text():
        raise Failure(f"the simulation did not finish, see {work / 'shift.log'}")
    samples = read_trace(work / "shift.txt", len(chains), cycles)
    print(f"shifted {cycles} cycles at {2 * HALF_PERIOD_NS} ns, scan_en 1, test_mode 1, seed {options.seed}")

    # Results
    failures = 0
    for chain in chains:
        line, passed = chain_line(chain, expected[chain.number], samples, patterns, notes[chain.number])
        print(line)
        failures += not passed
    off_failed = bool(off_chains) or bool(tile_off)
    print(f"flops off every chain: {len(off_chains)} in {level}"
          + (f", {tile_off} in the {TILE} netlist" if tile_chains is not None else "")
          + f": {'FAIL' if off_failed else 'PASS'}"
          + (f" (for example {off_chains[0]})" if off_chains else ""))
    failures += off_failed
    print("not run: capture cycles, and any timing (the cells have no delays)")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except Failure as failure:
        print(f"error: {failure}")
        failures = 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    sys.exit(1 if failures else 0)
