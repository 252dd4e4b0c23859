R20: release run with the tile at 52%
=====================================

R17 and R19 brought the tile to 51.9% utilization on a trial, and their
three settings went into the flow: a 9% growth allowance when the core is
sized, M5 straps every 2.16 um and two ECO rounds with the port-register
step. The smaller tile shrinks the top's die to 202.176 x 350.460 um, so the
top's bump list was made again from a top floorplan and grid built on R19's
tile views, and the specification's floorplan arithmetic with it.

What was run
------------

``make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3
SIGNOFF_ARGS=--record`` in a fresh clone of 42cf933 with an empty build
folder, started at 16:53. At 17:10, while the tile was in global placement,
the clone was moved to 90ff375, which changes only the bump list that the
top's sign-off reads and the documents; no stage's inputs changed.

Tile
----

The tile's stages ran as R17's and R19's did and gave the same layout:
the same router markers in every pass (21,302, 7,594, 6,863, 352, 5, 0),
and the same two ECO rounds, which swapped ``place5034`` to BUFx16f and
then BUFx24 for slew::

   [INFO FLW-0131] ECO round 1 for setup -8.2 ps, hold 5.8 ps, 16 slew, 2 port registers to move.
   [INFO FLW-0131] ECO round 2 for 6 slew.
   [INFO FLW-0175] Port registers after the ECO: 0 further than 27.0 ps, the worst lk_tag_q[65]$_DFF_P_ at +21.0 ps.

Stage times on fourteen threads: synthesis 40 s, floorplan 14 s, grid
40 s, global placement 342 s, placement 140 s, tree 230 s, routing 5,558 s,
ECO 4,783 s, finishing 119 s, views 248 s. The tile reached GDS 3 h 8 min
after the start. Its sign-off, on three threads beside the top's flow, took
2,666 s::

   pass setup/func/SS: 0.006378 ns (at least 0), lk_tag_q[108]$_DFF_P_/QN to hit[18]$_DFF_P_/D
   pass hold/func/FF: 0.006459 ns (at least 0), g_entry[14].u_entry.g_slot[2].copy$_DFF_P_/QN to g_entry[14].u_entry.g_slot[7].copy$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.020968 ns (at most 0.05555), lk_tag_q[65]$_DFF_P_/CLK at 0.3407, mean 0.3198; 0 of 410 port registers over
   pass slew/func/FF: 0 pins over; worst _24204_/A 0.3012 ns (at most 0.32)
   pass drop/VDD: 0.50343 % (at most 0.6), 3.52 mV at place5354 (82.08, 6.75)
   pass drop/VSS: 0.55429 % (at most 0.6), 3.88 mV at place5354 (82.08, 6.48)
   SIGNOFF PASS rat_bank: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top
---

The top's flow started on the tile's views 3 h 12 min after the start, on
twelve threads. Its die is 202.176 x 350.460 um, and the grid stage's bump
list matched the committed one (``PASS signoff/rat_top.bumps.toml matches
build/rat_top/bumps.txt``). Routing ended with setup +69.1 ps and hold
-0.3 ps at FF, and the ECO took two rounds with 14 ps of hold margin::

   [INFO FLW-0131] ECO round 1 for hold -26.8 ps, 46 port registers to move.
   [INFO RSZ-0032] Inserted 361 hold buffers.
   [INFO FLW-0131] ECO round 2 for hold -3.2 ps.
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO FLW-0175] Port registers after the ECO: 23 further than 27.0 ps, the worst u_output_stage.leave_valid$_DFF_P_ at +43.9 ps.

Stage times: synthesis 9 s, floorplan 14 s, grid 107 s, global placement
292 s, placement 298 s, tree 157 s, tiles' clock balance 177 s, routing
2,236 s, ECO 3,774 s, last flavour swap 37 s, finishing 186 s. Sign-off
took 2,145 s on twelve threads::

   pass setup/func/SS: 0.068028 ns (at least 0), u_input_stage.dst_tag[10]$_DFF_P_/QN to u_bank_7/wr_last[1]
   pass hold/func/FF: 0.012952 ns (at least 0), u_result_pipe.s3_carry[150]$_DFF_P_/QN to u_result_pipe.s1_carry[193]$_DFF_P_/SI
   pass hold/func/SS: 0.035872 ns (at least 0), u_result_pipe.merged_lookup[156]$_DFF_P_/QN to u_output_stage.leave_preg[159]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.043888 ns (at most 0.05555), u_output_stage.leave_valid$_DFF_P_/CLK at 0.5512, mean 0.5073; 0 of 468 port registers over
   pass slew/func/SS: 0 pins over; worst _6664_/Y 0.2906 ns (at most 0.32)
   pass drop/VDD: 0.96257 % (at most 1.8), 6.74 mV at u_bank_4 (159.84, 307.856)
   pass drop/VSS: 1.2767 % (at most 1.8), 8.94 mV at u_bank_3 (42.336, 42.512)
   SIGNOFF PASS rat_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top has 8,847 cells (0.7% SLVT) and draws 135.9 mW with its tiles at TT
under the power virus. DRC and LVS are clean.

Own checks
----------

The own checks ran all at once after the top's views:

* ``scripts/reset_x.py``: RESET-X PASS.
* ``scripts/scan_shift.py rat_bank``: both chains (716 and 717 flip-flops)
  shift with an inversion at every flip-flop, SCAN PASS.
  ``rat_top`` with the tile's netlist: all 20 chains (16 through the
  tiles, four of the top's own) shift, and no flip-flop is off a chain,
  SCAN PASS.
* ``scripts/check_targets.py``: the tile passes every target (utilization
  51.4% in logic cells against 52%, SLVT 1.2%, 26,548 cells, port registers
  21.0 ps). The top passes channels (5.184 um beside the spine, 5.160 um
  between rows), pin sides, SLVT (0.7%) and its cell count, and fails the
  port registers: 43.9 ps against 30 ps.
* ``scripts/flat_timing.py`` on sign-off's netlists and extraction, six
  sessions in 690 s: FLAT PASS. Setup +6.4 ps (inside a tile), hold +6.5 ps
  at FF, +17.1 ps at TT and +28.5 ps at SS in func, at least +16.5 ps in
  shift mode. At SS the tiles' registers are clocked 3.3 ps before the
  top's own on average (504.1 against 507.4 ps), where R18 had 13 ps.
* ``scripts/ir_maps.py``: maps of both rails at both levels, written
  beside the views and copied to ``runs/``. At 1.25 times the virus power the tile's worst drop is
  4.85 mV and the top's 11.17 mV (VSS).

.. list-table::
   :header-rows: 1

   * - figure
     - R14 and R15
     - R20
   * - tile utilization (routed)
     - 48.3%
     - 51.9%
   * - tile setup, hold at FF (ps)
     - +11.0, +3.2
     - +6.4, +6.5
   * - tile port registers (ps)
     - 38.3
     - 21.0
   * - tile IR drop, worst rail
     - 0.58%
     - 0.55%
   * - top die (um)
     - 206.5 x 359.1
     - 202.176 x 350.460
   * - top setup, hold at FF (ps)
     - +65.1, +3.6
     - +68.0, +13.0
   * - top port registers (ps)
     - 52.4
     - 43.9
   * - top IR drop VDD, VSS
     - 1.21%, 1.15%
     - 0.96%, 1.28%
   * - flat hold at FF (ps)
     - -3.2
     - +6.5
   * - power at TT (mW)
     - 131.3
     - 135.9

The run ended 6 h 5 min after the start with ``signoff: failed:
own-checks``, for the top's port registers alone.

What is open
------------

The top's port registers still miss the specification's 30 ps. The ECO's
step moves registers only to other leaf nets of their own branch, and
``leave_valid`` was not among its 46 moves. It is the fourth run in which
the target was missed (R13, R15, R18, R20), and it stays in
``signoff/pending``. The top's VSS drop rose from 1.15% to 1.28% with the
smaller die, inside its share of 1.8%.

The figures of both levels were recorded with ``--record`` in
``runs/signoff.csv``. The run did not compare the locked limits, since the
clone has no lock beside it.
