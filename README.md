# Hassaleh register alias table

A CAM-style register rename table for a wide out-of-order server core, taken
to layout in the ASAP7 kit at 900 MHz. Each cycle it renames a group of six
micro-ops (18 sources, six destinations) onto 512 physical registers, keeps
eight checkpoints for branch recovery, and offers an APB port for readback.
The table is built from eight copies of one hardened bank tile of 64 entries
(`rat_bank`) in two columns of four, beside a central spine that holds the
top's own logic (`rat_top`).

<img src="runs/rat_top_eco_final.png" width="160" alt="Routed top level after ECO 1: eight bank tiles beside the central spine, the new cells marked"> <img src="runs/rat_top_eco_cells.png" width="160" alt="ECO 1's new cells, marked, beside the APB logic on the spine">

**Release 1.1: signed off (run R28, commit aac94fb).** Release 1.1
is release 1.0.1 with ECO 1, which makes the APB register `ERROR` (0xFF4)
write-one-to-clear, so that software can clear the sticky bad-restore and
bad-commit flags without a core reset. The tile is 1.0.1's. The top is
1.0.1's routed top with 20 cells added by a scripted ECO stage (no cell
moved, removed or resized, 76 nets rerouted). In R28 a fresh clone of commit
aac94fb, with an empty build folder and an empty HOME, rebuilt the tile and
the frozen top byte for byte (SHA-256 of their final DEF as in R26), built
the ECO on that top and gave SIGNOFF PASS for all three, with every own
check passing on each; `signoff run --release` passed at all three levels
and `make handoff` handed over the tile and the ECO's top. The ECO's top:
setup +55.1 ps at SS, hold +17.1 ps at FF, `pclk` port registers 24.3 ps
from their mean (target 30 ps), IR drops of 1.13% (VDD) and 1.28% (VSS)
against the top's 1.8% share, DRC and LVS clean. `signoff/pending` has no
row.

What changed from 1.0.1 (run records R27 and R28):

* `ERROR` is write-one-to-clear. A write to 0xFF4 uses the read's handshake
  and completes after its clear has taken effect. A refused restore or
  commit at the clear's own edge keeps its flag. The interface gives every
  edge and every reset case (`doc/interface.rst`, section Clearing the error
  flags).
* The change is an ECO: the RTL, testbench and model changes are patches in
  `eco/`, which `make eco-tree` applies to a copy under `build/eco`; the
  frozen files are untouched, and `make` rebuilds 1.0.1's databases byte
  for byte (R28). `flow/eco_clear.tcl` edits
  the frozen routed top, and `flow/eco_timing.tcl` repairs slew and hold;
  `signoff/rat_top_eco.toml` signs the result off with the same locked
  limits, a `[frozen]` table and goals on the cells and nets it changes.
* Scan chain 19 holds 29 flip-flops, not 26, and returns its pattern
  inverted.
* The reset simulation reads `CKPT` and `ERROR` and sends one checkpointing
  group, and `tests/test_reset_x.py` shows it failing with each of the
  resets of `next_id`, `oldest` and both flags deleted.
* CI also runs the ECO's lock, design, bench, mutants and coverage checks
  and its model's tests.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 1.111 ns (900 MHz) at SS, 5% OCV, 33 ps uncertainty | tile +6.4 ps, top +55.1 ps, ECO's top +55.1 ps (sign-off, extracted); flat with the ECO's top +6.4 ps (inside a tile) | R28 |
| hold | 8 ps uncertainty, at FF too | tile +6.5 ps at FF; top +16.2 ps at FF; ECO's top +17.1 ps at FF, +28.3 ps at TT, +40.3 ps at SS; flat with the ECO's top +6.5 ps at FF, +17.1 ps at TT, +28.5 ps at SS, +16.5 ps in shift mode | R28 |
| throughput | 1 group per cycle under the power virus | 1.000 (1,200 groups, 299 restores) | R26, `test=power_virus` |
| latency | at most 5 cycles | 4 cycles in every run | R26 |
| tile size | about 26,000 cells | 24,665 synthesized, 26,548 routed | R01, R26 |
| top's own logic | about 10,000 cells | 4,712 synthesized, 9,624 routed | R26 |
| tile utilization | 52% | 51.9% routed (51.4% in logic cells alone, taps and fill left out) | R24 |
| channels | at most 10 um | 5.18 um tile to spine, 5.16 um between rows | R24 |
| SLVT share | at most 35% per level | 1.2% tile, 1.0% top (routed) | R24 |
| port registers | within 30 ps of the mean clock arrival | tile 21.0 ps; top 20.6 ps on `clk` and 22.8 ps on `pclk`; ECO's top 24.3 ps (`pclk`, the larger of its two clocks; 44.4 ps in R27) | R28 |
| M6 for top-level buses | one third of the tile's tracks | 438 of 1,299 tracks (34%) in six 4.67 um bands | R26 |
| die area | tile at most 6,898 um2, top at most 70,855 um2 | 6,897.6 um2 and 70,854.6 um2 | R26 (as R24) |
| power under the power virus | none | tile 15.88 mW, whole block 136.6 mW at TT, 136.5 mW with the ECO's top | R26 (as R24), R28 |
| ECO 1 | no frozen cell moved or removed | 20 cells added, 0 moved, removed or resized, 76 nets rerouted | R28 |
| static IR drop | 3% per rail at 1.25 times the virus power | tile 0.50% VDD and 0.55% VSS (share 0.6%), top 1.14% VDD and 1.28% VSS (share 1.8%), ECO's top 1.13% VDD and 1.28% VSS, at the virus power; whole drop with the ECO's top 1.47% VDD and 1.83% VSS, 1.83% and 2.29% at 1.25 times it | R26 (as R24), R28 |
| mutants | 26 of 30, 14 of 20 in control | ECO's top 30 of 30, 20 of 20 in control (R28), and its four hand-made mutants of the new logic caught (R27); top 30 of 30, 20 of 20 in control; tile 30 of 30, 20 of 20 in control with its own reset bench, 19 of 20 with the top's bench alone, which is what a release counts | R26 |
| coverage | 90% lines and branches | tile 100% lines and branches, top 100% lines and 96.7% branches, ECO's top 100% lines and branches | R26, R28 |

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
through `signoff` at both levels and on the ECO's patched tree (with the
ECO's model tests), the tile's flow through global placement,
the floorplan and scan target check, and `signoff run --early` on both
levels. The die-area goals need the layout, so `make signoff` judges the
goals. CI first runs `scripts/setup.sh`, which installs the Debian and
Python packages that the checks use. On a fresh clone of 6eb19cd with an empty
HOME on 15 cores, CI took 359 s (R26), with mutants and coverage at both
levels. On a fresh clone of 97322fd with an empty HOME, CI passed in 299 s
(R27), with the ECO's checks, and on one of aac94fb in 552 s (R28), beside
the release run.

`make signoff` rebuilds both levels from this checkout to GDS and hand-off
views (`build/rat_bank/views`, `build/rat_top/views`), builds ECO 1 on the
routed top beside the top's sign-off (`build/rat_top_eco`), runs the
sign-off of the tile, the frozen top and the ECO's top, and runs the project's own checks and the IR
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
3. `signoff run signoff/rat_bank.toml --release --out build/so/bank-release`,
   `signoff run signoff/rat_top.toml --release --out build/so/top-release`
   and `signoff run signoff/rat_top_eco.toml --release --out
   build/so/eco-release` must each give SIGNOFF PASS.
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
| `eco/` | ECO 1's patches of the RTL, testbench and model, applied to a copy by `make eco-tree` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |

The project's own checks cover what `signoff` does not: the floorplan and
scan targets (`scripts/check_floorplan.py`), a scan shift simulation through
every chain (`scripts/scan_shift.py`), a four-state reset simulation in
Icarus (`scripts/reset_x.py`), flat timing across the hierarchy, and the
targets above that `signoff` does not measure.
