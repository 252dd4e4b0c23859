Integration of the register alias table
=======================================

The register alias table (``rat_top``) is a hard block of 202.176 x 350.460
um (70,855 um2) in the ASAP7 kit. It renames a group of six micro-ops in
every cycle of the 900 MHz core clock ``clk`` and has an APB port on its own
clock ``pclk``. Inside it, eight copies of the bank tile ``rat_bank`` stand in
two columns of four beside a central spine that holds the top's own logic.
The block has one supply (VDD and VSS, 0.7 V at TT), routes its signals up to
M7 and carries only power on M8 and M9. Its abstract obstructs every layer
from M1 to M9 over the whole outline, so nothing of the chip is routed across
it. Views are given at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
0 C). This note is for release 1.1, built and signed off by run R28. What
is still open is listed at the end.

Release 1.1 is release 1.0.1 with ECO 1, which makes the APB register
``ERROR`` write-one-to-clear (section APB registers). The tile is release
1.0.1's, unchanged. The top is release 1.0.1's routed top with 20 cells
added and 76 nets rerouted, and no cell moved or removed. Its outline, pins,
pin order and supply are unchanged, so the chip sees only the top's views
change: its netlist, Liberty, SPEF, GDS and mode constraints, and the scan
chain 19. Release 1.0.1 rebuilt the databases of release 1.0 (run R24) with
the same scripts and gave the same sign-off figures, and R27 and R28 rebuilt
them once more byte for byte with the same figures, so figures below that name R24 or R26 hold
for the frozen parts of 1.1. The design itself is described in the
Specification of the register alias table and its ports in the Interface of
the register alias table.

Outline and pins
----------------

Pins are placed by ``flow/floorplan_top.tcl`` and were read from the routed
top of R24 (``build/rat_top/final.def`` and the abstract
``build/rat_top/views/rat_top.lef``, which agree). The block has 594 signal
pins and the two supply pins. Every pin is 0.24 um deep on the die edge. The
tiles' own pins are internal and do not appear in the abstract. Group and
result buses sit over the spine, and the side pins sit level with the
channels between tile rows, which are counted from the north (row 0). The
placement is explained in the Specification of the register alias table,
section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 26 24 28 12 10

   * - interface
     - ports
     - edge and position (um)
     - layers
     - pins
   * - groups from decode, allocated registers
     - ``grp_*``, ``alloc_preg``
     - north, x 89.3 to 112.9
     - M5 134, M7 97
     - 231
   * - dispatch and reorder buffer
     - ``dsp_*``, ``rob_*``
     - south, x 89.3 to 112.9
     - M5 132, M7 96
     - 228
   * - branch unit
     - ``restore_*``, ``commit_*``
     - west, y 261.3 to 265.8 (rows 0 and 1)
     - M4 4, M6 4
     - 8
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west, y 172.9 and 177.5 (rows 1 and 2)
     - M6 2
     - 2
   * - APB with its clock and reset
     - ``apb_*``, ``pclk``, ``presetn``
     - west, y 83.2 to 90.6 (rows 2 and 3)
     - M4 58, M6 25
     - 83
   * - scan of banks 0, 1, 4 and 5
     - ``scan_in`` and ``scan_out`` 0 to 3 and 8 to 11
     - east, y 261.3 to 265.8
     - M4 9, M6 7
     - 16
   * - the top's own scan, scan enable, test mode
     - ``scan_in`` and ``scan_out`` 16 to 19, ``scan_en``, ``test_mode``
     - east, y 172.9 to 177.5
     - M4 7, M6 3
     - 10
   * - scan of banks 2, 3, 6 and 7
     - ``scan_in`` and ``scan_out`` 4 to 7 and 12 to 15
     - east, y 84.6 to 89.2
     - M4 9, M6 7
     - 16
   * - supply
     - ``VDD``, ``VSS``
     - vertical straps over the whole die
     - M9
     - 2

Positions are pin centres from the die's south-west corner. ``pclk`` is at y
90.5 and ``presetn`` at y 90.6, both on M4, at the north end of the APB group.

Supply
------

The block contains its whole grid up to M9. M8 and M9 are meshes of 1.6 um
straps in VDD and VSS pairs, ten pairs to 50 um, and the M9 straps are the
block's supply pins (40 VDD and 39 VSS straps in the abstract). The chip
provides the bumps. There are 28 bump sites at 50 um pitch, four columns at x
= 26.088, 76.088, 126.088 and 176.088 um and seven rows at y = 25.230 to
325.230 um. VDD and VSS alternate in both directions, with VDD at the
south-west site, so each net has 14 bumps. Each bump lands on the M9 strap of
its own net beside the site's centre (VDD 1 um west of it, VSS 1 um east).
The list is written by the grid stage to ``build/rat_top/bumps.txt``, and
``make top-signoff`` checks it against ``signoff/rat_top.bumps.toml``.

Sign-off holds each rail at its nominal voltage at 11 points, 2 um apart,
along each bump's strap, which stands for a pad 20 um across. The drop in
the bump, its pad and the package is therefore outside the figures below
and must fit in what is left of the budget.

Power was taken under the power-virus workload (Specification of the
register alias table, section Verification plan) at TT:

===================  ==========  =====
part                 power       run
===================  ==========  =====
one tile             15.88 mW    R24
eight tiles          127.1 mW    R24
the top's own cells  9.6 mW      R24
whole block          136.6 mW    R24
===================  ==========  =====

At 0.7 V the whole block draws 195 mA, about 14 mA for each VDD bump.

The limit is a static drop of 3% per rail at 1.25 times the power-virus
power, of which the block takes the share below. The tile's share runs from
its M6 supply pins to its cells and the top's share from the bumps' feed
points to the tile pins and its own cells (Specification of the register
alias table, section Power grid and IR drop). The whole drop adds, for each
tile instance, the top's drop at that instance's supply pins and the tile's
own worst point, which need not lie over each other, so it errs on the high
side. The top's own cells count with the top's drop alone.

=================================================  =====  ==============  ==============
part (R24)                                         share  VDD             VSS
=================================================  =====  ==============  ==============
tile, at the virus power                           0.6%   0.50%           0.55%
top, at the virus power                            1.8%   1.14%           1.28%
whole block, at the virus power                    2.4%   1.47%           1.83%
whole block, at 1.25 times the virus power         3.0%   1.83%           2.29%
left for bumps, package and chip, at 1.25 times           1.17% (8.2 mV)  0.71% (5.0 mV)
=================================================  =====  ==============  ==============

VSS is the tighter rail. The top's worst VDD point (7.98 mV) is one of its
own clock buffers, where no tile adds to it. At 1.25 times the virus power
the whole drop is worst in ``u_bank_4`` on VDD, 12.837 mV (the top's 6.746 mV
at the tile's pins and the tile's own 3.524 mV, at the virus power, times
1.25), and in ``u_bank_3`` on VSS, 16.026 mV (8.941 and 3.880 mV). Maps of
both rails at both levels, at 1.25 times the virus power, are in
``build/rat_top/views/`` and ``build/rat_bank/views/``
(``rat_top_VDD_ir.png`` and the like), in the hand-off and, as small
copies, in ``runs/``. The
voltage at every cell's supply pin is in ``build/so/top-full/ir/`` and
``build/so/bank-full/ir/`` (``VDD.voltage.csv``, ``VSS.voltage.csv``).

Clocks
------

``clk`` enters on M6 at the middle of the west edge and runs along the
channel between tile rows 1 and 2 to the centre of the spine. ``pclk`` enters
on M4 with the APB pins and reaches only the APB flip-flops. Both are
positive-edge clocks, asynchronous to each other. There is no generated or
divided clock inside. The block gates its own clocks with the kit's
integrated clock gate, and ``scan_en`` opens every gate.

The insertion delay from each clock pin is given by the views. The Liberty
models carry the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each
clock pin, the earliest and latest arrival over every register of the block,
the tiles' registers included. The mean arrival at the top's own registers
is in ``build/rat_top/views/rat_top_SS.clock`` (and ``_TT``, ``_FF``, also
in the hand-off). All are taken without a driving cell, and the tree paths
without derate. Rising edges, in ps:

===========  ======  ============  ==============  ==============  ===============
clock (R26)  corner  mean arrival  min tree path   max tree path   pin capacitance
===========  ======  ============  ==============  ==============  ===============
``clk``      SS      403.7         351.0           514.5           11.6 fF
``clk``      TT      290.3         254.7           383.4           11.8 fF
``clk``      FF      225.2         194.7           308.7           12.1 fF
``pclk``     SS      170.7         145.8           183.6           12.3 fF
``pclk``     TT      124.6         107.8           133.3           12.3 fF
``pclk``     FF      97.8          85.4            104.1           12.4 fF
===========  ======  ============  ==============  ==============  ===============

The earliest ``clk`` register is one of the top's own and the latest is
inside a tile, whose own tree adds 289.5 ps at SS behind its clock pin.
``write_timing_model`` leaves that part out of the max path and wrote 225.0
ps at SS in release 1.0, below the minimum. The views step therefore sets
both paths of a clock from the timer wherever the tool is more than 0.5 ps
off (``flow/clock_tree_path.tcl``), which it did for ``clk`` in the three
top models, and the Liberty comment says so. The tile's models and the
top's ``pclk`` agree with the timer as written.

The chip's tree should clock the block's ``clk`` pin early by the mean
arrival, so that the block's registers and the chip's registers at the
interface are clocked together. This is how the top balances its own tiles,
and the port budgets below count from that mean. The max tree path runs to
the block's latest register and would clock it too early (Specification of
the register alias table, section Clocks, resets and scan).

The tiles, though, are clocked later than the top's own registers. Flat
timing of the whole hierarchy in R24 gives a mean ``clk`` arrival of 438.4 ps
over the top's own registers and 480.3 ps over the tiles' at SS, 41.9 ps
later, and 239.3 against 261.3 ps at FF. Flat timing passed at every corner
in both modes (worst setup +6.4 ps at SS, worst hold +6.5 ps at FF, both
inside a tile).

Sign-off times the ports with a BUFx2 driving every input, clocks included,
and then reads the mean ``clk`` arrival as 450.8 ps at SS, 318.8 ps at TT and
244.0 ps at FF (R24). Timing assumes 33 ps of setup and 8 ps of hold
uncertainty on both clocks, with a derate of 0.95 early and 1.05 late.

Port budgets and constraints
----------------------------

Each port's budget is the part of the cycle used outside the block. It is
counted from the mean clock arrival at the top's own registers, not from the
clock pin. The block keeps the rest of the period less the 33 ps uncertainty.
Every minimum delay is 0, so inputs may change right at the mean arrival and
the outputs may change from it. Every input is assumed to be driven by a
BUFx2_ASAP7_75t_R and every output to drive 5 fF.

=================================  =====  ========  =========  ======  ===========
ports                              edge   clock     input      output  left inside
=================================  =====  ========  =========  ======  ===========
``grp_*`` inputs, ``grp_ready``    north  ``clk``   450        450     628
``alloc_preg``                     north  ``clk``   500                578
``restore_*``, ``commit_*``        west   ``clk``   610                468
``dsp_*``                          south  ``clk``              450     628
``rob_*``                          south  ``clk``              560     518
``apb_*``                          west   ``pclk``  5,000      5,000   4,967
``scan_in``, ``scan_out`` 0 to 18  east   ``clk``   30%        30%     70% less 33
``scan_en``, ``test_mode``         east   ``clk``   30%                70% less 33
``scan_in``, ``scan_out`` 19       east   ``pclk``  3,000      3,000   6,967
``rst_n``, ``presetn``             west   none      1,000 max
=================================  =====  ========  =========  ======  ===========

Times are in ps. The scan budgets are 30% of the period of the mode, 333 ps
in functional mode and 3 ns in shift. The two resets have no budget, only
the bound into their synchronizers, so they can come from any clock domain.
Paths between ``clk`` and ``pclk`` lie wholly inside the block and are
bounded to 1,000 ps by its own constraints.

The constraints come in three forms:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - use
   * - ``constraints/rat_top.sdc`` with ``SIGNOFF_MODE=func`` or ``shift``
     - the source, which sign-off reads. It sources the sign-off command's
       ``sdc.tcl`` and finds the register nearest the mean arrival on the
       routed database, so it needs the block's database with its clock
       tree. Without ``SIGNOFF_MODE`` it gives the flow's own mode, in which
       ``scan_en`` and ``test_mode`` are left free.
   * - ``build/rat_top/views/rat_top_func.sdc`` and ``rat_top_shift.sdc``
     - the same two modes written out flat, for timing the block's netlist
       with its SPEF in the chip's sign-off. Input and output delays name a
       register clock pin of the block as reference, so they apply to the
       block's netlist only.
   * - the Liberty models ``rat_top_SS.lib``, ``_TT.lib`` and ``_FF.lib``
     - the block as a cell in the chip's own timing, under the chip's
       constraints

The written SDC of each mode also carries the flow's multicycle paths from
``scan_en`` and ``test_mode``. They have no effect there, since each mode
holds both ports constant by case analysis. ``model.sdc`` in the same folder
only serves to write the Liberty models.

Resets and initialization
-------------------------

``rst_n`` resets the core and ``presetn`` the APB logic. Both are active low
and asynchronous at the pins, and each can be asserted alone. Every flip-flop
is a scan flip-flop without an asynchronous reset, so a reset acts
synchronously and the clocks must run while it is low. Three reset
synchronizers of three flip-flops each take ``rst_n`` into ``clk``,
``presetn`` into ``pclk`` and ``presetn`` into ``clk`` for the core side of
the APB read. Ready outputs drop one edge before the logic behind them takes
the reset. The edge counts below are given exactly in the Interface of the
register alias table, section Reset and initialization, and the
implementation in the Specification of the register alias table, section
Reset and initialization.

A core reset pulls ``grp_ready`` low two edges after ``rst_n`` is first
sampled low, cancels the groups in flight, releases every checkpoint and
clears the error flags. It is applied while ``rst_n`` stays low. When
``rst_n`` rises, the core leaves reset three edges later and writes the
initial mapping (architectural register r to physical register r) in at most
16 cycles, 11 at 64 entries. ``grp_ready`` is high at the latest 20 edges
after ``rst_n`` is first sampled high. The first group is accepted at the
first edge with ``grp_ready`` high. A restore or commit is ignored during
the reset and refused during the initialization, where it sets its error
flag. An APB read during the reset or the initialization completes with
``apb_pslverr`` and data 0. No minimum pulse width is specified, and the
testbench's core resets include pulses of 2 to 30 edges.

After initialization ``grp_ready`` depends on the checkpoints alone. It is
low two edges after more than six checkpoints are live, so the power-virus
workload never stalls (Interface of the register alias table, section
Accepting groups). Decode must hold a group while ``grp_ready`` is low.

An APB reset holds ``apb_pready`` low while the APB logic is in reset and
abandons a transfer that had not completed by the second ``pclk`` edge after
``presetn`` is first sampled low. The table keeps renaming. The first
transfer after ``presetn`` rises completes normally. A write to ``ERROR``
caught by an APB reset may or may not have cleared the flags, and a
``presetn`` pulse that fewer than four ``pclk`` edges sample can make the
clear act twice (Interface of the register alias table, section Reset and
initialization). Hold ``presetn`` low for four ``pclk`` cycles or more.

In ``test_mode`` the synchronizers are bypassed and every reset comes
straight from its pin.

APB registers
-------------

From release 1.1 ``ERROR`` is write-one-to-clear: a write to 0xFF4 clears the
bad-restore flag where ``apb_pwdata[0]`` is 1 and the bad-commit flag where
``apb_pwdata[1]`` is 1. Every other write completes after one wait state with
``apb_pslverr`` and has no effect, and address bits 1 and 0 are ignored. A
read, and a write to ``ERROR``, cross to ``clk`` and back, which takes three
to four ``pclk`` cycles (Specification of the register alias table, section
The APB crossing). A write to ``ERROR`` completes only after its clear has
taken effect, so a read issued after it sees the clear. A refused restore or
commit at the clear's own edge keeps its flag set. The full map, the exact
edges and the outcome of every case are in the Interface of the register alias
table, section APB port. Release 1.0.1 refused every write.

The interface gives the crossing's edges for simulation, where a clock edge
within 200 ps of the other clock's edge may count either way. In the built
block the two clock trees differ, so the edges move. Read on the flow's
extraction of R27's ECO database, the request leaves its ``pclk`` flip-flop
204.6 ps (SS) or 96.0 ps (FF) after the ``pclk`` pin's edge and takes
134.7 or 62.6 ps to the synchronizer, whose ``clk`` arrives 456.8 or
222.1 ps after the ``clk`` pin's edge. A ``clk`` edge at the pins from about
80 ps (SS) or 50 ps (FF) before the access edge a onward therefore catches
the request. The acknowledge, launched 456.6 or 222.0 ps after ``clk``
edge c+1, reaches the ``pclk`` synchronizer, clocked 204.4 or 95.8 ps after
the ``pclk`` edge, so the first ``pclk`` edge that catches it lies 432 ps
(SS) or 211 ps (FF) or more after edge c+1 at the pins. Both figures rest on
the flow's extraction, not on sign-off's, and leave out the synchronizers'
own settling window.

============  ============  ================================================
address       register      contents
============  ============  ================================================
0x000 + 4*p   ``ENTRY[p]``  valid, current and tag of physical register p
0xFF0         ``CKPT``      live checkpoints and the oldest live identifier
0xFF4         ``ERROR``     sticky bad-restore and bad-commit flags,
                            cleared by writing ones
0xFF8         ``CONFIG``    ``ENTRIES`` (64)
============  ============  ================================================

Any other address completes with ``apb_pslverr``.

Scan
----

The block has full scan with 20 chains, all passing through its own ports.
``scan_en`` shifts the chains and opens every clock gate, and ``test_mode``
bypasses the reset synchronizers. Both are low in functional operation and
high in shift, when every clock runs at 10 ns (100 MHz). No chain mixes the
two clocks. The numbering is given in the Interface of the register alias
table, section Ports.

The kit's scan flip-flop has only an inverting output, so the data is
inverted at every flip-flop. A chain with an odd number of flip-flops returns
its pattern inverted (Interface of the register alias table, section Test
modes). Lengths were counted from ``build/rat_top_eco/scan_chains.txt`` and
``build/rat_bank/scan_chains.txt``, which also give the order of every chain.

=========================  ====================  ========  ======  ========
chains (R28)               through               clock     length  out
=========================  ====================  ========  ======  ========
0, 2, 4, ..., 14 (2b)      bank b, first chain   ``clk``   716     true
1, 3, 5, ..., 15 (2b+1)    bank b, second chain  ``clk``   717     inverted
16 and 17                  the top               ``clk``   369     inverted
18                         the top               ``clk``   370     true
19                         the top               ``pclk``  29      inverted
=========================  ====================  ========  ======  ========

The block holds 12,601 scan flip-flops, 1,433 in each tile and 1,137 in the
top. ECO 1 added three of them to chain 19, between ``u_apb_slave.prdata[3]``
and ``prdata[4]``, so that chain grew from 26 flip-flops in release 1.0.1
to 29 and now returns its pattern inverted. A full load takes 717 shift cycles, 7.2 us at 100 MHz. The project's shift simulation
(``scripts/scan_shift.py``) shifted every chain of R28's netlist of the
ECO's top with the inversion at every flip-flop and found no flip-flop off a
chain. It ran no
capture cycle and no timing, and no test patterns are part of the hand-off.

Hand-off files
--------------

``make handoff`` gathers the hand-off from one build folder after ``make
signoff`` into ``build/handoff/``:

* the GDS of both levels, the top being the ECO's (``build/rat_top_eco``);
* the tile's abstract LEF and its Liberty at SS, TT and FF, which are needed
  wherever the top's netlist is read, since it instantiates ``rat_bank``
  eight times;
* the top's abstract LEF and Liberty at the same corners;
* the mean clock arrival at each level's registers at each corner
  (``.clock``);
* the netlists of both levels;
* SPEF for every corner;
* the constraints of each mode;
* the IR maps and the drop at every instance;
* the sign-off ``report.json`` of each level;
* a manifest with a checksum of every file, the stage that made it and the
  commit.

From release 1.1 the hand-off holds the tile and the ECO's top
(``build/rat_top_eco`` and its sign-off ``build/so/eco-full``), and the
manifest names the release and each level's folder. From a clean checkout,
``make signoff`` and then ``make handoff`` rebuild all of it. ``make handoff`` refuses a build in which a level's sign-off verdict
is not PASS or an own check failed or did not run, and then writes nothing.
In R26, ``make signoff NUM_THREADS=14 TOP_THREADS=12
BANK_SIGNOFF_THREADS=3 SIGNOFF_ARGS=--record``, run in a fresh clone of
commit f030627 with an empty build folder, an empty HOME and the locked
limits beside it, ended with ``signoff: every part passed`` 3 h 1 min
after the start on 15 cores, which other runs shared (R24 took 1 h 54 min
alone). For release 1.1 (R28) the same command in a fresh clone of aac94fb,
which also builds the ECO and signs its top off, ended with ``signoff:
every part passed`` after 2 h 57 min (10,593 s).

What is open
------------

Release 1.1 is signed off. In R28, a fresh clone of the release commit
with an empty build folder and an empty HOME gave SIGNOFF PASS for the tile,
the frozen top and the ECO's top, every own check passed on all three, the
release bars passed at all three, and ``make handoff`` handed over the tile
and the ECO's top. The ECO's new ``pclk`` flip-flops take their clock from a
leaf of the request word's gated tree, which put the ``pclk`` port registers
24.3 ps from their mean at SS, against 44.4 ps in R27 and the 30 ps target,
and ``signoff/pending`` has no row. These items stay open:

.. list-table::
   :header-rows: 1
   :widths: 34 30 10 26

   * - item
     - figure
     - run
     - recorded in
   * - scan capture
     - not simulated; the shift simulation passed every chain
     - R28
     - the shift simulation's log
   * - missing resets that the reset simulation cannot see
     - the checkpoint control's restore and commit valids stay unknown
       until a restore or commit arrives, which the simulation does not
       send; ``next_id``, ``oldest`` and both error flags are now seen
     - R27
     - ``tests/test_reset_x.py``
   * - the tile's control mutant 90 (lost reset of ``grp_valid_q``)
     - caught only by the tile's own bench, which a release does not count;
       19 of 20 at a release against 14
     - R26
     - run record R26

The registers on the frozen top's port paths, the one miss of R20, lie
within the specification's 30 ps of the mean clock arrival. Sign-off's clock check
of R24 reads 20.6 ps on ``clk`` at SS (``u_input_stage.group_valid``, early,
at 430.2 ps against a mean of 450.8 ps) and 22.8 ps on ``pclk``, and the
project's target check reads the larger, 22.8 ps, against 30 ps. After the
ECO of R24 (one round, 14 hold buffers) no port register lay more than 27 ps
from the mean, and the port budgets above were met at every corner of its
sign-off. The miss stayed open through four runs (R13, R15, R18 and R20,
which read 43.9 ps). It was met by fixing the port flip-flops beside their
pins and balancing the tree in the tree stage, first tried on the trial R23.
The item ``top_port_skew`` is closed by R24, which leaves ``signoff/pending``
with no row.
