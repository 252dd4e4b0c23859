# Hassaleh register alias table

A CAM-style register rename table for a wide out-of-order server core, taken
to layout in the ASAP7 kit at 900 MHz. Each cycle it renames a group of six
micro-ops (18 sources, six destinations) onto 512 physical registers, keeps
eight checkpoints for branch recovery, and offers an APB port for readback.
The table is built from eight copies of one hardened bank tile of 64 entries
(`rat_bank`) in two columns of four, beside a central spine that holds the
top's own logic (`rat_top`).

<img src="runs/rat_top_final.png" width="160" alt="Routed top level: eight bank tiles beside the central spine">

**Release 1.0: signed off.** Release 1.0 comes from run R24, one `make
signoff` of commit 7e7aca7 from an empty build folder with the locked limits
compared. Both levels gave SIGNOFF PASS in both modes, `signoff run
--release` passed at both levels, and every one of the
project's own checks passed, flat timing of the whole hierarchy included.
The tile is at 51.9% utilization with setup +6.4 ps, hold +6.5 ps at FF,
21.0 ps at its port registers and IR drops of 0.50% and 0.55%. The top has
setup +55.1 ps, hold +16.2 ps at FF, 20.6 ps at its port registers, IR drops
of 1.14% on VDD and 1.28% on VSS against its 1.8% share, and DRC and LVS
clean. At 1.25 times the power-virus power the whole drop is at most 2.29%
against 3%. Nothing is open in `signoff/pending`. Scan capture is not
simulated (only shift), and the other known limits are listed in the
integration notes (`doc/integration.rst`, section What is open).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 1.111 ns (900 MHz) at SS, 5% OCV, 33 ps uncertainty | tile +6.4 ps, top +55.1 ps (sign-off, extracted); flat +6.4 ps (inside a tile, sign-off's extraction) | R24 |
| hold | 8 ps uncertainty, at FF too | tile +6.5 ps at FF; top +16.2 ps at FF, +28.0 ps at TT, +40.6 ps at SS; flat +6.5 ps at FF and +28.5 ps at SS (R24), +17.1 ps at TT and +16.5 ps in shift mode (R20) | R24, R20 |
| throughput | 1 group per cycle under the power virus | 1.000 (1,200 groups, 299 restores) | R24, `test=power_virus` |
| latency | at most 5 cycles | 4 cycles in every run | R24 |
| tile size | about 26,000 cells | 24,665 synthesized, 26,548 routed | R01, R24 |
| top's own logic | about 10,000 cells | 4,712 synthesized, 9,624 routed | R24 |
| tile utilization | 52% | 51.9% routed (51.4% in logic cells alone, taps and fill left out) | R24 |
| channels | at most 10 um | 5.18 um tile to spine, 5.16 um between rows | R24 |
| SLVT share | at most 35% per level | 1.2% tile, 1.0% top (routed) | R24 |
| port registers | within 30 ps of the mean clock arrival | tile 21.0 ps; top 20.6 ps on `clk` and 22.8 ps on `pclk` | R24 |
| M6 for top-level buses | one third of the tile's tracks | 438 of 1,299 tracks (34%) in six 4.67 um bands | R24 |
| die area | tile at most 6,898 um2, top at most 70,855 um2 | 6,897.6 um2 and 70,854.6 um2 | R24 |
| power under the power virus | none | tile 15.88 mW, whole block 136.6 mW at TT | R24 |
| static IR drop | 3% per rail at 1.25 times the virus power | tile 0.50% VDD and 0.55% VSS (share 0.6%), top 1.14% VDD and 1.28% VSS (share 1.8%), at the virus power; whole drop 1.47% VDD and 1.83% VSS, 1.83% and 2.29% at 1.25 times it | R24 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 in control; tile 30 of 30, 19 of 20 in control, one survivor that no port sequence shows (R21) | R20 (tile), R21 (top), passed again in R24 |
| coverage | 90% lines and branches | 100% lines, 96.7% branches at the top | R15, passed again in R24 |

Per-rail IR maps at 1.25 times the virus power are in `runs/`
(`rat_bank_VDD_ir.png`, `rat_bank_VSS_ir.png`, `rat_top_VDD_ir.png`,
`rat_top_VSS_ir.png`, from R24); the top's maps show its own cells, and
each tile instance with its combined drop. The RTL is frozen
with the die outline of 202.176 x 350.460 um (R20). From release 1.0 on, a
change goes through the ECO route of the specification (Specification of
the register alias table, section Verification plan).

Run records are in `runs/` (`runs/README.rst` has the table of runs).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the testbench, mutants and coverage
through `signoff` at both levels, the tile's flow through global placement,
the floorplan and scan target check, and `signoff run --early` on both
levels. The die-area goals need the layout, so `make signoff` judges the
goals. On a clean clone of the release on 15 cores CI took 233 s (R24).

`make signoff` rebuilds both levels from this checkout to GDS and hand-off
views (`build/rat_bank/views`, `build/rat_top/views`), runs the sign-off of
the tile and then of the top, and runs the project's own checks and the IR
maps. It records the checkout's commit in `build/commit`, which the
hand-off's manifest names. A part that fails does not stop the others; the
target fails at the end and names them. The tile's sign-off runs beside the top's flow, and
the own checks run all at once. From an empty build the run took 1 h
55 min with `NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3` on 15
cores (R24): 61 min to the tile's views, 30 min for the top's flow, 14 min
for the top's sign-off and 9 min for the own checks. The same run took 6 h
5 min on the machine that ran R20. Stages of each level can be run alone (`make
bank-route`, `make top-final`, and so on); a stage reruns only when the
content of its inputs changes. `NUM_THREADS` (default 4) pins the thread
count of the tile's stages and `TOP_THREADS` (default `NUM_THREADS`) that of
the top's; each run record gives the counts it used. `make top-grid-trial`
rebuilds the top's power grid on its routed placement and estimates each
rail's drop in about a minute, for judging a grid before a full run.

`make handoff` gathers what chip integration receives from the build after
`make signoff` into `build/handoff` (`HANDOFF_OUT`): both levels' GDS,
abstract LEF, Liberty, SPEF and mean clock arrival at SS, TT and FF, netlists, constraints by
mode, IR maps and per-instance drop data, and sign-off's verdicts, with a
`manifest.tsv` of each file's SHA-256, stage and commit. It rebuilds nothing.
It hands off only a build that signed off, so it fails with HANDOFF FAIL,
names each cause and writes nothing if the sign-off verdict in `report.json`
is not PASS at both levels, if an own check failed or did not run, if an
expected file is missing, if a file is not the one sign-off read, or if the
tile's LEF covers a reserved M6 band.

`make pictures` copies the pictures that `runs/` keeps from the build and
cuts each to 32 colours with pngquant. They are the placed and finished
layouts that the flow's place and finish stages draw
(`build/rat_top/reports/4_place.png` and `final.png` become
`runs/rat_top_place.png` and `runs/rat_top_final.png`, and likewise for the
tile) and the IR maps from each level's views. The target rebuilds nothing,
is not part of `make signoff` or `make ci`, and copies nothing if a picture
is missing. The IR maps need no compressor in `make signoff`, because
`scripts/ir_maps.py` writes them with a fixed palette of 68 colours.
`scripts/setup.sh` installs the Debian packages (make, rsync, xvfb,
python3-pip and pngquant) and the Python packages (pytest and NumPy) that
the checks and `make pictures` use, and CI runs it first. Without pngquant,
`make pictures` fails and says to run `scripts/setup.sh` or install the
Debian package pngquant.

Tools that the project needs, all used where they are installed: `signoff`
(the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys
with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog,
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy
and pytest, and pngquant for `make pictures`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `rat_pkg` |
| `tb/` | the self-checking testbench `rat_tb` |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model tests, vector cases (`tests/cases/`), the reset check's bench |
| `constraints/` | SDC of each level, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |

The project's own checks cover what `signoff` does not: the floorplan and
scan targets (`scripts/check_floorplan.py`), a scan shift simulation through
every chain (`scripts/scan_shift.py`), a four-state reset simulation in
Icarus (`scripts/reset_x.py`), flat timing across the hierarchy, and the
targets above that `signoff` does not measure.
