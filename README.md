# Hassaleh register alias table

A CAM-style register rename table for a wide out-of-order server core, taken
to layout in the ASAP7 kit at 900 MHz. Each cycle it renames a group of six
micro-ops (18 sources, six destinations) onto 512 physical registers, keeps
eight checkpoints for branch recovery, and offers an APB port for readback.
The table is built from eight copies of one hardened bank tile of 64 entries
(`rat_bank`) in two columns of four, beside a central spine that holds the
top's own logic (`rat_top`).

<img src="runs/rat_top_final.png" width="160" alt="Routed top level: eight bank tiles beside the central spine">

**Release 1.0.1: signed off.** Release 1.0.1 comes from run R26, one `make
signoff` of commit f030627 in a fresh clone with an empty build folder, an
empty HOME and the locked limits compared. Both levels gave SIGNOFF PASS in
both modes, `signoff run --release` passed at both levels, and every one of
the project's own checks passed, flat timing of the whole hierarchy
included. The design and the scripts that build its databases are those of
release 1.0 (R24), and R26 gave the same sign-off figures. The tile is at
51.9% utilization with setup +6.4 ps, hold +6.5 ps at FF, 21.0 ps at its
port registers and IR drops of 0.50% and 0.55%. The top has setup +55.1 ps,
hold +16.2 ps at FF, 20.6 ps at its port registers, IR drops of 1.14% on VDD
and 1.28% on VSS against its 1.8% share, and DRC and LVS clean. At 1.25
times the power-virus power the whole drop is at most 2.29% against 3%.
Nothing is open in `signoff/pending`. Scan capture is not simulated (only
shift), and the other known limits are listed in the integration notes
(`doc/integration.rst`, section What is open).

What changed from 1.0 (run records R25 and R26):

* The top's timing models carry the timer's clock tree paths. In 1.0 the
  `max_clock_tree_path` of `clk` left out the tiles' own tree and lay below
  the minimum (225.0 against 351.0 ps at SS); it is now 514.5 ps.
* The IR map check writes its maps without a picture compressor, so
  `make signoff` passes on the installed tools. Release 1.0 failed there
  without pngquant (R25). `scripts/setup.sh` installs the packages, and
  `make pictures` makes the small copies in `runs/`.
* `make handoff` fails and writes nothing unless both levels signed off and
  every own check ran and passed.
* CI runs mutants and coverage at the tile too, and a bench of the tile
  alone catches the mutant that the top's bench could not reach.
* `make top-grid-trial` matches the power report's instance names to the
  database's again. It stopped on R26's top before this fix, which came
  after the release commit and is not part of `make signoff`.
* The documents describe the design as built.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 1.111 ns (900 MHz) at SS, 5% OCV, 33 ps uncertainty | tile +6.4 ps, top +55.1 ps (sign-off, extracted); flat +6.4 ps (inside a tile, sign-off's extraction) | R26 (as R24) |
| hold | 8 ps uncertainty, at FF too | tile +6.5 ps at FF; top +16.2 ps at FF, +28.0 ps at TT, +40.6 ps at SS; flat +6.5 ps at FF, +17.1 ps at TT, +28.5 ps at SS, +16.5 ps in shift mode | R26 (as R24) |
| throughput | 1 group per cycle under the power virus | 1.000 (1,200 groups, 299 restores) | R26, `test=power_virus` |
| latency | at most 5 cycles | 4 cycles in every run | R26 |
| tile size | about 26,000 cells | 24,665 synthesized, 26,548 routed | R01, R26 |
| top's own logic | about 10,000 cells | 4,712 synthesized, 9,624 routed | R26 |
| tile utilization | 52% | 51.9% routed (51.4% in logic cells alone, taps and fill left out) | R24 |
| channels | at most 10 um | 5.18 um tile to spine, 5.16 um between rows | R24 |
| SLVT share | at most 35% per level | 1.2% tile, 1.0% top (routed) | R24 |
| port registers | within 30 ps of the mean clock arrival | tile 21.0 ps; top 20.6 ps on `clk` and 22.8 ps on `pclk` | R26 (as R24) |
| M6 for top-level buses | one third of the tile's tracks | 438 of 1,299 tracks (34%) in six 4.67 um bands | R26 |
| die area | tile at most 6,898 um2, top at most 70,855 um2 | 6,897.6 um2 and 70,854.6 um2 | R26 (as R24) |
| power under the power virus | none | tile 15.88 mW, whole block 136.6 mW at TT | R26 (as R24) |
| static IR drop | 3% per rail at 1.25 times the virus power | tile 0.50% VDD and 0.55% VSS (share 0.6%), top 1.14% VDD and 1.28% VSS (share 1.8%), at the virus power; whole drop 1.47% VDD and 1.83% VSS, 1.83% and 2.29% at 1.25 times it | R26 (as R24) |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 in control; tile 30 of 30, 20 of 20 in control with its own reset bench, 19 of 20 with the top's bench alone, which is what a release counts | R26 |
| coverage | 90% lines and branches | tile 100% lines and branches, top 100% lines and 96.7% branches | R26 |

Per-rail IR maps at 1.25 times the virus power are in `runs/`
(`rat_bank_VDD_ir.png`, `rat_bank_VSS_ir.png`, `rat_top_VDD_ir.png`,
`rat_top_VSS_ir.png`, from R26); the top's maps show its own cells, and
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
goals. CI first runs `scripts/setup.sh`, which installs the Debian and
Python packages that the checks use. On a fresh clone of 6eb19cd with an empty
HOME on 15 cores, CI took 359 s (R26), with mutants and coverage at both
levels.

`make signoff` rebuilds both levels from this checkout to GDS and hand-off
views (`build/rat_bank/views`, `build/rat_top/views`), runs the sign-off of
the tile and then of the top, and runs the project's own checks and the IR
maps. It records the checkout's commit in `build/commit`, which the
hand-off's manifest names. A part that fails does not stop the others; the
target fails at the end and names them. The tile's sign-off runs beside the top's flow, and
the own checks run all at once. From an empty build the run took 1 h
55 min with `NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3` on 15
cores (R24): 61 min to the tile's views, 30 min for the top's flow, 14 min
for the top's sign-off and 9 min for the own checks. R26 took 3 h 1 min with
other runs on the machine. Stages of each level can be run alone (`make
bank-route`, `make top-final`, and so on); a stage reruns only when the
content of its inputs changes. `NUM_THREADS` (default 4) pins the thread
count of the tile's stages and `TOP_THREADS` (default `NUM_THREADS`) that of
the top's; each run record gives the counts it used. `make top-grid-trial`
rebuilds the top's power grid on its routed placement and estimates each
rail's drop, for judging a grid before a full run. On R26's top it gave
sign-off's 1.14% and 1.28% in 76 s. Give it the thread counts of the build,
since they are part of every stage's settings.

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
cuts each to 32 colours with pngquant: the placed and finished layouts that
the place and finish stages draw (`build/rat_top/reports/4_place.png` and
`final.png` become `runs/rat_top_place.png` and `runs/rat_top_final.png`,
and likewise for the tile) and the IR maps from each level's views. It
rebuilds nothing and is not part of `make signoff` or `make ci`. The IR map
check in `make signoff` needs no compressor, since `scripts/ir_maps.py`
writes palette PNGs itself.

A release is built on the installed tools, as root, in a fresh clone with
an empty build folder:

1. `scripts/setup.sh` installs the Debian packages (make, rsync, xvfb,
   python3-pip, pngquant) and the Python packages (pytest, NumPy). A
   missing package makes the step that needs it fail with a message naming
   `scripts/setup.sh` and the package.
2. `make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3
   SIGNOFF_ARGS=--record` must end with `signoff: every part passed`. It
   writes the recorded figures to `runs/signoff.csv`.
3. `signoff run signoff/rat_bank.toml --release --out build/so/bank-release`
   and `signoff run signoff/rat_top.toml --release --out
   build/so/top-release` must both give SIGNOFF PASS.
4. `make handoff` gathers the hand-off, and `make pictures` the copies in
   `runs/`.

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
| `tests/` | model tests, vector cases and IR map cases (`tests/cases/`), the reset check's bench, the tile's reset bench `rat_bank_reset_tb` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks, the hand-off and the setup of packages |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |

The project's own checks cover what `signoff` does not: the floorplan and
scan targets (`scripts/check_floorplan.py`), a scan shift simulation through
every chain (`scripts/scan_shift.py`), a four-state reset simulation in
Icarus (`scripts/reset_x.py`), flat timing across the hierarchy, and the
targets above that `signoff` does not measure.
