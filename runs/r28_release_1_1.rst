R28: release run of 1.1
=======================

R28 closes the one miss that R27 left on the ECO's top and builds release
1.1 from a fresh clone: the tile and the top of release 1.0.1, ECO 1 on
that top, sign-off of all three, the release bars and the hand-off.

The fix
-------

In R27 the three new ``pclk`` flip-flops hung straight on the output of
the request word's clock gate ``u_apb_slave.u_address_gate``. Sign-off's
sink arrivals at SS (``timing/func/SS/sta.tsv`` of R27's sign-off) showed
why the port registers missed 30 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``pclk`` sinks at SS
     - R26 (frozen; R27's rebuild)
     - R27 (ECO)
   * - the three new flip-flops
     - none
     - 179.0 ps
   * - ``request``, ``apb_pready`` and five others
     - 192.9 ps
     - 192.8 ps
   * - ``prdata[7:0]``, ``apb_pslverr``
     - 224.6 ps
     - 224.6 ps
   * - ``request_word[9:0]``
     - 223.7 ps
     - 257.2 ps
   * - mean of all sinks
     - 215.7 ps (26)
     - 223.4 ps (29)

The gate (``ICGx1``) drove one ``BUFx12`` in 1.0.1, whose two leaf nets
clock the request word. With the three flip-flops on its output its slew
rose to 67 ps, the request word came 33.5 ps later, and the new flip-flops
took their clock ahead of everything else. A clock buffer of their own, the
fix that R27 proposed, would have left the extra load on the gate. The
stage (``flow/eco_clear.tcl``) now joins their clock pins after placement
to the leaf net of the gate's tree whose flip-flops lie nearest to them,
so the gate keeps its frozen load and the new flip-flops arrive with the
request word. No cell is added for it.

The development build (the build folder of R27, with the frozen tile and
top unchanged) gave::

   [INFO FLW-0207] New flip-flops' clock: leaf net clknet_1_1__leaf_u_apb_slave.address_clk of 2 under the address gate, its nearest flip-flop 5.80 um away.
   [INFO FLW-0205] 17 cells added, none moved or removed; listed in build/rat_top_eco/reports/eco_cells.txt.
   [INFO FLW-0206] 38 nets to route, listed in build/rat_top_eco/reports/eco_nets.txt.
   [INFO FLW-0208] After routing: worst hold on the ECO's paths 8.1 ps over both corners (margin 14 ps), 2 slew or capacitance misses.
   [INFO FLW-0209] Slew and hold repair: 6 nets routed again.
   [INFO FLW-0211] ECO cells: 20 added, 0 moved, 0 removed; listed in build/rat_top_eco/reports/eco_cells.txt.
   [INFO FLW-0207] ECO timing at the worst corner: setup 55.1 ps, hold 17.1 ps.
   [INFO FLW-0210] Worst hold on the ECO's paths: 21.0 ps (margin 14 ps).

and ``signoff run --only timing,frozen,goals`` on it (no sign-off) read::

   port_skew/func/SS/pclk: 0.024303 ns (at most 0.5), u_apb_slave.request$_SDFF_PP0_/CLK at 0.1929, mean 0.2172; 0 of 24 port registers over

with 20 cells added, none moved, removed or resized and 76 nets rerouted.
Those became the goals of ``signoff/rat_top_eco.toml``, and the pending
row was removed. The 20 cells are the same 17 of the edit, the slew buffer
``wire9632`` and the hold buffers ``hold9633`` and ``hold9634``.

A slip on the development build: a first start of the stage was given
``NUM_THREADS=12`` where the build had used 14. Since the thread counts are
part of every stage's settings, it began to rebuild the tile's floorplan,
grid, placement and tree, and was stopped in the tile's routing. Those
stage files and stamps were put back from the fresh clone of 9d31a14 that
R27 had started (its tile's ``6_route.odb``, ``7_eco.odb``, ``final.odb``
and ``final.def`` have the same SHA-256 as the development build's), and
the tile's and top's targets then ran nothing. The release run below does
not depend on that folder.

What was run
------------

In a fresh clone of aac94fb under /var/cache, with an empty HOME, an
empty build folder and the locked limits beside the clone, on 15 cores
shared only with CI for ten minutes at the start::

   bash scripts/setup.sh
   make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3 SIGNOFF_ARGS=--record

``scripts/setup.sh`` ended with status 0. ``make signoff`` started at
17:30:57 UTC and ended after 10,593 s with::

   SIGNOFF PASS rat_bank: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rat_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks: every check passed
   signoff: the checkout moved from aac94fb400a44e82121cc1f848c22097324f41c9 to aac94fb400a44e82121cc1f848c22097324f41c9-dirty during the run
   signoff: every part passed

The "moved" line is ``--record`` itself: it rewrote ``runs/signoff.csv``
in the clone, so the checkout was dirty at the end. Its only changes are
three figures of the ECO's top (hold 0.016564 to 0.017075 ns, setup
0.055195 to 0.055109 ns, wire length 350,594 to 350,585 um), which this
commit takes over.

The tile and the frozen top came out byte for byte as release 1.0.1's
(SHA-256 of the tile's ``final.def`` db3f6516 and ``final.v`` 9a56c41b,
the top's ``final.def`` 05d33e87 and ``7_eco.odb`` cdfcd282), and the
ECO's top as the development build's (``final.def`` 29f65cc2, ``final.v``
b075ec1c). Wall times: the tile's routing 2,518 s and its ECO 1,889 s; the
top's routing 935 s and its ECO 735 s; the ECO's edit 977 s and its repair
771 s; sign-off's DRC 1,404 s at the top and 916 s at the ECO's top.

The ECO's stage printed the lines of the development build above, word for
word. The ECO's sign-off read::

   pass setup/func/SS: 0.055109 ns
   pass hold/func/FF: 0.017075 ns; func TT 0.02834 ns, func SS 0.040265 ns
   pass port_skew/func/SS/pclk: 0.024303 ns, u_apb_slave.request$_SDFF_PP0_/CLK at 0.1929, mean 0.2172; 0 of 24 port registers over
   pass drop/VDD: 1.1264 % (at most 1.8), 7.88 mV at clkbuf_leaf_8_u_input_stage.group_clk (105.3, 343.71)
   pass drop/VSS: 1.2773 % (at most 1.8), 8.94 mV at u_bank_3 (42.336, 42.512)
   mutants all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   coverage: lines 212 of 212, branches 60 of 60
   frozen: cells added 20, moved 0, removed 0, resized 0, nets rerouted 76

(the slack lines shortened to their figures). The own checks on the ECO's
top::

   RESET-X PASS
   chain 19: length 29, 29 inversions (inverted): PASS
   flops off every chain: 0 in rat_top, 0 in the rat_bank netlist: PASS
   SCAN PASS
   pass  port_skew            24.3 ps from the mean arrival, at most 30 ps (build/so/eco-full/report.json)
   TARGETS PASS rat_top: 0 failed
   FLAT PASS
   IR MAPS WRITTEN

Flat timing of the tiles with the ECO's top: setup +6.4 ps at SS (inside a
tile), hold +6.5 ps at FF, +17.1 ps at TT, +28.5 ps at SS and +16.5 ps in
shift mode at FF. The whole drop, tile and top together, was at most
12.835 mV (1.83%, VDD) and 16.026 mV (2.29%, VSS) at 1.25 times the
power-virus power, against 3%.

Release bars and hand-off
-------------------------

In the same clone, from 20:27:30, the three release bars side by side
(``-j 5`` each), which ended after 2,112 s::

   SIGNOFF PASS rat_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

(``signoff run signoff/rat_bank.toml --release --out build/so/bank-release``,
and likewise ``rat_top.toml`` to ``top-release`` and ``rat_top_eco.toml``
to ``eco-release``). Then ``make handoff``::

   HANDOFF WRITTEN: 44 files, 519.2 MB, in build/handoff; manifest build/handoff/manifest.tsv

Its manifest reads ``Release 1.1: the tile of release 1.0.1 and the top
after ECO 1 (ERROR cleared by writing ones)``, ``Levels: rat_bank from
build/rat_bank, rat_top from build/rat_top_eco`` and commit aac94fb for
both levels. ``make pictures`` wrote the copies in ``runs/``; the ECO's
layout pictures (``rat_top_eco_final.png``, ``rat_top_eco_cells.png``, new
cells marked) and IR maps in this commit are that run's. The whole run took
12,708 s. CI (``.ci/run``) on a fresh clone of aac94fb with an empty HOME
passed in 552 s beside it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (top)
     - R26, release 1.0.1
     - R27, ECO 1 first version
     - R28, release 1.1
   * - cells added, moved, removed
     - (frozen top: 9,624 placed cells)
     - 20, 0, 0
     - 20, 0, 0 (9,644 placed cells)
   * - nets rerouted
     - none
     - 85
     - 76
   * - setup at SS
     - +55.1 ps
     - +55.2 ps
     - +55.1 ps
   * - hold at FF, TT, SS
     - +16.2, +28.0, +40.6 ps
     - +16.6, +19.0, +24.6 ps
     - +17.1, +28.3, +40.3 ps
   * - port registers, the larger of ``clk`` and ``pclk`` (SS)
     - 22.8 ps (``pclk``)
     - 44.4 ps (``pclk``, miss)
     - 24.3 ps (``pclk``)
   * - IR drop VDD / VSS at the virus power
     - 1.14% / 1.28%
     - 1.13% / 1.28%
     - 1.13% / 1.28%
   * - power of the whole block at TT
     - 136.6 mW
     - 136.5 mW
     - 136.5 mW
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass
   * - mutants, coverage
     - 30 of 30, 20 of 20; 100% lines, 96.7% branches
     - 30 of 30, 20 of 20; 100% lines and branches
     - 30 of 30, 20 of 20; 100% lines and branches

R28's ECO brings hold at TT and SS back to the frozen top's figures. In
R27's sign-off the worst hold path at every corner was ``apb_paddr[7]`` to
``u_apb_slave.request_word[5]`` (+16.6, +19.0 and +24.6 ps at FF, TT and
SS), because the load of the new flip-flops on the address gate clocked
the request word 33.5 ps later; in R28 the gate keeps its frozen load. The
hold buffers are the same two as in R27.

What failed or was not checked
------------------------------

* Nothing failed in R28, and ``signoff/pending`` has no row.
* Scan capture is not simulated, and no test patterns are made; the shift
  simulation passed every chain, as in R27.
* The reset simulation sends no restore or commit, so the checkpoint
  control's restore and commit valids are not seen reset by it.
* The tile's control mutant 90 is caught only by the tile's own bench,
  which a release does not count (19 of 20 at a release, as in R26).
* ``make eco-mutants`` (the four hand-made mutants of the new logic) was
  not run again on aac94fb; it ran in R27 on the same RTL patch, which R28
  did not change.
* The ECO's sign-off counts one control mutant set aside by the tool's rule
  for scan mode, as the frozen top's did.
