# Hassaleh register alias table

A CAM-style register rename table for a wide out-of-order server core, taken
to layout in the ASAP7 kit at 900 MHz. Each cycle it renames a group of six
micro-ops (18 sources, six destinations) onto 512 physical registers, keeps
eight checkpoints for branch recovery, and offers an APB port for readback.
The table is built from eight copies of one hardened bank tile of 64 entries
(`rat_bank`) in two columns of four, beside a central spine that holds the
top's own logic (`rat_top`).

<img src="runs/rat_top_final.png" width="160" alt="Routed top level: eight bank tiles beside the central spine">

**Status: both levels pass sign-off; the project's own targets are not all
met.** The bank tile gives SIGNOFF PASS on a layout rebuilt by `make
signoff` from an empty build folder (R14, identical to R08's and to R16's).
The top gives SIGNOFF PASS (R15: R14's route with the ECO run again after
its fixes): setup +65.1 ps, hold +17.3 ps at SS and +3.6 ps at FF, port
skew 52.4 ps against sign-off's 55.6 ps, static IR drop 1.21% on VDD and
1.15% on VSS against its 1.8% share, DRC and LVS clean. No single
uninterrupted `make signoff` from an empty build has ended yet: R14 took
two invocations of make, R15 re-ran the top from its ECO, and R16, on a
machine about 1.6 times slower, was stopped after the tile because it
could not end in the time it had. The flow has changed since R15 in the
top's ECO (R18): it repairs hold to 14 ps and takes the port registers
from the timer. On R16's tile that top passed sign-off's timing group
(hold +10.4 ps at FF, port registers 35.9 ps) and flat timing on the
flow's extraction, but has not been through the rest of sign-off. The
project's own checks miss the tile's 52% utilization and 30 ps at the
port registers of both levels. A trial tile at 51.9% (R17, R19) met both
with an ECO round that now also sizes up a slew driver, kept its IR share
and passed every sign-off check but the record of figures; its settings
are not in the flow yet, since the top's die and bump list must be made
again with it.
Every open item is in `signoff/pending`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 1.111 ns (900 MHz) at SS, 5% OCV, 33 ps uncertainty | tile +11.0 ps, top +65.1 ps (sign-off, extracted); flat +11.0 ps | R14, R15 |
| hold | 8 ps uncertainty, at FF too | tile +3.2 ps at FF; top +3.6 ps at FF, +17.3 ps at SS; flat +3.0 ps at SS, -3.2 ps at FF (grp_src_tag[43]) and -0.7 ps at TT; with the ECO's 14 ps margin, top +10.4 ps at FF and flat +4.2 ps at FF (timing only, flow's extraction) | R14, R15, R18 |
| throughput | 1 group per cycle under the power virus | 1.000 (1,200 groups, 299 restores) | `signoff --only bench`, `test=power_virus` |
| latency | at most 5 cycles | 4 cycles in every run | `signoff --only bench` |
| tile size | about 26,000 cells | 24,665 synthesized, 26,174 routed | R01, R08 |
| top's own logic | about 10,000 cells | 4,712 synthesized, 8,867 placed | R05, R15 |
| tile utilization | 52% | 48.3% routed (logic cells over core); 51.9% in a trial that passes the tile's sign-off | R14 (as R08), R19 |
| channels | at most 10 um | 5.2 um tile to spine, 5.1 um between rows | R14 |
| SLVT share | at most 35% per level | 2.4% tile, 1.1% top (routed) | R14, R15 |
| port registers | within 30 ps of the mean clock arrival | tile 38.3 ps, top 52.4 ps; trial tile at 52% 21.0 ps (R19); top 35.9 ps with the registers taken from the timer | R14, R15, R18, R19 |
| M6 for top-level buses | one third of the tile's tracks | 450 of 1,333 tracks (34%) in six 4.8 um bands | R02 |
| power under the power virus | none | tile 15.28 mW, whole block 131.3 mW at TT | R14, R15 |
| static IR drop | 3% per rail at 1.25 times the virus power | tile 0.58% (share 0.6%), top 1.21% VDD and 1.15% VSS (share 1.8%), at the virus power; whole drop 1.79% VDD, 2.23% at 1.25 times it | R14, R15 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (top's draw) | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 96.7% branches | `signoff --only coverage` |

Per-rail IR maps at 1.25 times the virus power are in `runs/`
(`rat_bank_VDD_ir.png`, `rat_bank_VSS_ir.png`, `rat_top_VDD_ir.png`,
`rat_top_VSS_ir.png`, from R14 and R15); the top's maps show its own cells, and
each tile as the node at which the check reports it. The RTL is frozen
with the die outline of 202.176 x 350.460 um (R20): from the signed-off release on, a
change goes through the ECO route of the specification (Specification of
the register alias table, section Verification plan).

Run records are in `runs/` (`runs/README.rst` has the table of runs).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the testbench, mutants and coverage
through `signoff` at both levels, the tile's flow through global placement,
the floorplan and scan target check, and `signoff run --early` on both
levels. It takes about 20 minutes on 8 threads.

`make signoff` rebuilds both levels from this checkout to GDS and hand-off
views (`build/rat_bank/views`, `build/rat_top/views`), runs the sign-off of
the tile and then of the top, and runs the project's own checks and the IR
maps. A part that fails does not stop the others; the target fails at the
end and names them. The tile's sign-off runs beside the top's flow, and
the own checks run all at once. From an empty build the run took about
four and a half hours on ten and five threads (R14); on a machine about
1.6 times slower the tile's routing alone took 91 minutes (R16), so the
run is meant for `NUM_THREADS=14 TOP_THREADS=10 BANK_SIGNOFF_THREADS=5`
there. Stages of each level can be run alone (`make
bank-route`, `make top-final`, and so on); a stage reruns only when the
content of its inputs changes. `NUM_THREADS` (default 4) pins the thread
count of the tile's stages and `TOP_THREADS` (default `NUM_THREADS`) that of
the top's; each run record gives the counts it used. `make top-grid-trial`
rebuilds the top's power grid on its routed placement and estimates each
rail's drop in about a minute, for judging a grid before a full run.

Tools that the project needs, all used where they are installed: `signoff`
(the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys
with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog,
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest
(CI installs it), and pngquant for the committed pictures.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, pictures |

The project's own checks cover what `signoff` does not: the floorplan and
scan targets (`scripts/check_floorplan.py`), a scan shift simulation through
every chain (`scripts/scan_shift.py`), a four-state reset simulation in
Icarus (`scripts/reset_x.py`), flat timing across the hierarchy, and the
targets above that `signoff` does not measure.
