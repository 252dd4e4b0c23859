R24: release run
================

R24 is the release-grade build. It rebuilds both levels from an empty build
folder in one ``make signoff``, with the top's tree from trial R23 (port
flip-flops fixed beside their pins, delay buffers trimmed, late cut leaves
hoisted, the hold margin met in the tree and on the global routes) and the
tile with R20's settings, since the fan-out bound of trial R22 was left
out.

What was run
------------

``make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3
SIGNOFF_ARGS=--record`` in a fresh clone of 7e7aca7 with an empty build
folder under /var/cache, with the locked limits beside the clone as in CI's
checkout. It started at 12:45:47 and ended at 14:40:22 with::

   signoff: every part passed

so both levels gave SIGNOFF PASS and every own check passed. Afterwards we
ran ``signoff run --release`` on each level in the same clone, and
``make handoff`` from the same build.

Tile
----

The tile came out with exactly R20's figures: the same 26,548 cells, the
same wire length (308,290 um) and the same slacks. Its ECO took the same two
rounds as R20's, the second again only for the restore select's driver::

   [INFO FLW-0131] ECO round 1 for setup -8.2 ps, hold 5.8 ps, 16 slew, 2 port registers to move.
   [INFO FLW-0176] place5034: BUFx10_ASAP7_75t_SL swapped for BUFx16f_ASAP7_75t_SL for slew.
   [INFO FLW-0131] ECO round 2 for 6 slew.
   [INFO FLW-0176] place5034: BUFx16f_ASAP7_75t_SL swapped for BUFx24_ASAP7_75t_SL for slew.

Its sign-off ran on three threads beside the top's flow (1,019 s)::

   pass setup/func/SS: 0.006378 ns (at least 0), lk_tag_q[108]$_DFF_P_/QN to hit[18]$_DFF_P_/D
   pass hold/func/FF: 0.006459 ns (at least 0), g_entry[14].u_entry.g_slot[2].copy$_DFF_P_/QN to g_entry[14].u_entry.g_slot[7].copy$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.020968 ns (at most 0.05555), lk_tag_q[65]$_DFF_P_/CLK at 0.3407, mean 0.3198; 0 of 410 port registers over
   pass drop/VDD: 0.50343 % (at most 0.6), 3.52 mV at place5354 (82.08, 6.75)
   pass drop/VSS: 0.55429 % (at most 0.6), 3.88 mV at place5354 (82.08, 6.48)
   pass die_area_um2: 6897.6 (at most 6898)
   SIGNOFF PASS rat_bank: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The top's flow ran on R24's tile views, which equal R20's, and repeated
trial R23 step for step. The tree and the global routes kept every port
register within 27 ps, routing put three beyond it, and the ECO's one round
took out a delay buffer above them::

   [INFO FLW-0181] Port registers after the tree: worst +21.3 ps (u_input_stage.src_tag[61]$_DFF_P_), 0 beyond 27.0 ps.
   [INFO FLW-0182] Port registers on the global routes: worst +22.5 ps (u_input_stage.src_tag[61]$_DFF_P_), 0 beyond 27.0 ps.
   [INFO FLW-0183] Port registers after routing: worst +38.5 ps (u_checkpoint_control.grp_ready$_SDFF_PP0_), 3 beyond 27.0 ps.
   [INFO FLW-0131] ECO round 1 for hold 5.7 ps, 1 slew, a delay buffer to take out.
   [INFO FLW-0188] Delay buffer delaybuf_35_clk (30.7 ps) taken out above 12 port registers.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0175] Port registers after the ECO: 0 further than 27.0 ps, the worst u_input_stage.group_valid$_SDFF_PP0_ at -20.6 ps.

Sign-off, on twelve threads (827 s)::

   pass setup/func/SS: 0.055128 ns (at least 0), u_apb_reader.word[8]$_DFF_P_/QN to u_apb_reader.read_data[0]$_SDFF_PP0_/D
   pass hold/func/FF: 0.01617 ns (at least 0), u_apb_reader.u_request_sync.q$_DFF_P_/QN to u_apb_reader.word[8]$_DFF_P_/SI
   pass hold/func/SS: 0.040635 ns (at least 0), restore_id[2] to u_checkpoint_control.restore_slot[2]$_DFF_P_/D
   pass port_skew/func/SS/clk: 0.020558 ns (at most 0.05555), u_input_stage.group_valid$_SDFF_PP0_/CLK at 0.4302, mean 0.4508; 0 of 470 port registers over
   pass port_skew/func/SS/pclk: 0.022791 ns (at most 0.5), u_apb_slave.request$_SDFF_PP0_/CLK at 0.1929, mean 0.2157; 0 of 21 port registers over
   pass drop/VDD: 1.1397 % (at most 1.8), 7.98 mV at clkbuf_leaf_8_u_input_stage.group_clk (105.3, 343.71)
   pass drop/VSS: 1.2773 % (at most 1.8), 8.94 mV at u_bank_3 (42.336, 42.512)
   pass die_area_um2: 70855 (at most 70855)
   SIGNOFF PASS rat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's VDD drop rose from 0.96% to 1.14%. Its worst point is now a leaf
buffer of the input stage's gated clock at the north edge, where the port
flip-flops of the group inputs are fixed beside their pins.

Own checks
----------

All eight passed:

* ``scripts/reset_x.py``: RESET-X PASS.
* ``scripts/scan_shift.py``: both chains of the tile and all 20 chains of
  the top (16 through the tiles) shift, SCAN PASS.
* ``scripts/check_targets.py``: TARGETS PASS at both levels. The top's port
  registers read 22.8 ps against 30 ps (the larger of ``clk`` and ``pclk``),
  the tile's 21.0 ps, SLVT 1.2% (tile) and 1.0% (top), 26,548 and 9,624
  cells.
* ``scripts/flat_timing.py``: FLAT PASS in every mode and corner. Setup
  +6.4 ps and hold +28.5 ps at SS, hold +6.5 ps at FF, all inside a tile.
  The tiles' registers are clocked 41.9 ps after the top's own at SS (mean
  arrivals 480.3 and 438.4 ps).
* ``scripts/ir_maps.py``: maps of both rails at both levels. The whole drop
  at 1.25 times the virus power is at most 1.834% on VDD (u_bank_4) and
  2.289% on VSS (u_bank_3), against 3%.

Release bars
------------

``signoff run signoff/rat_bank.toml --release`` in the same clone, on three
threads while the top's flow ran, compared the figures with the ones that
R24 had just recorded::

   SIGNOFF PASS rat_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and on the top, on fourteen threads once ``make signoff`` had ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the figures just recorded, the ``record`` check passed at both levels.
No item was refused, so nothing went into ``signoff/pending``.

Hand-off
--------

``make handoff`` gathered 38 files (519.1 MB) from the build into
``build/handoff``. The head of its manifest::

   # Hand-off of rat_bank and rat_top, gathered 2026-12-22 14:40:32 UTC by scripts/handoff.py
   # from the build folder build (resolves to /var/cache/rat-r24); nothing was rebuilt.
   # Checkout at hand-off: 7e7aca7-dirty (git describe --always --dirty in /work/release-r24).
   # Commit of rat_bank: 7e7aca7ed2824d7b09849ff436097b2b7fbe39fd, as the build records it in build/commit.
   # Committed sources that sign-off records reading (report.json inputs outside build/): all 20 match this checkout.
   # Sign-off verdict of rat_bank: PASS (build/so/bank-full/report.json, signoff 1.6d)
   # Sign-off verdict of rat_top: PASS (build/so/top-full/report.json, signoff 1.6d)
   # Own checks (build/own-checks): 8 of 8 pass
   rat_bank/rat_bank.gds  2b15611f3e064191...  62388098  final (flow/finish.tcl)  7e7aca7
   rat_bank/rat_bank.lef  8f26a3e566537e05...  65411     views (flow/views.tcl)   7e7aca7
   rat_top/rat_top.gds    b4b8e345195898df...  97313348  final (flow/finish.tcl)  7e7aca7
   rat_top/rat_top.lef    0117f9e8c48b9245...  98376     views (flow/views.tcl)   7e7aca7

The checkout reads as dirty because ``--record`` had rewritten
``runs/signoff.csv`` in it. That file is committed with this record.

The integration notes point to the mean clock arrival in the views'
``.clock`` files, which that hand-off left out. ``scripts/handoff.py`` now
gathers them too, and ``make handoff`` on the same build gave 44 files.

Rebuilt from a clean clone
--------------------------

We then tried the release as a new user would, in a fresh clone of 50cf683
(the commit with this record's first version and the README for 1.0) under
/work, with an empty HOME and an empty build folder:

* ``.ci/run``, which installs what CI needs and runs ``make ci``: CI PASS in
  233 s.
* ``make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3``:
  ``signoff: every part passed`` in 7,148 s, with SIGNOFF PASS for
  ``rat_bank`` (28 passed) and ``rat_top`` (30 passed, ``record`` included),
  the views in ``build/rat_bank/views`` and ``build/rat_top/views``, and the
  commit in ``build/commit``, as the README says.
* ``make handoff``: 38 files in 2 s, nothing rebuilt, with a manifest naming
  50cf683.

Of the 38 files, 26 had the same SHA-256 as R24's. The other twelve differ
only where a date or an order is written: the GDS of both levels are equal
record for record apart from the dates in their library and structure
headers, the SPEF differ in their ``*DATE`` line, the top's TT and FF
Liberty hold the same lines in another order, and the ``report.json`` files
differ in run times and the order of their figures. The tile's DEF and
views are identical. The README's other commands (``make top-grid-trial``,
single stages) were not tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R20
     - R24
   * - top setup at SS
     - +68.0 ps
     - +55.1 ps
   * - top hold at FF, TT, SS
     - +13.0, +23.8, +35.9 ps
     - +16.2, +28.0, +40.6 ps
   * - top port registers (``clk``)
     - 43.9 ps, missed
     - 20.6 ps
   * - top IR drop, VDD and VSS
     - 0.96%, 1.28%
     - 1.14%, 1.28%
   * - top cells, cell area
     - 8,847, 1,115.6 um2
     - 9,624, 1,162.7 um2
   * - top wire length
     - 339,445 um
     - 350,032 um
   * - power of the whole block at TT
     - 135.9 mW
     - 136.6 mW
   * - top ECO
     - two rounds, 469 hold buffers, 3,774 s
     - one round, 14 hold buffers, 616 s
   * - tile
     - setup +6.4 ps, hold +6.5 ps, 21.0 ps, 0.50% and 0.55%
     - the same
   * - lock and die-area goals
     - not judged
     - pass at both levels
   * - own checks
     - port registers missed
     - all pass
   * - whole run
     - 6 h 5 min
     - 1 h 54 min 35 s

Where the time went
-------------------

The tile reached its views 1 h 0 min 47 s after the start: routing 1,789 s,
ECO 1,327 s, global placement 212 s, the rest under three minutes each. The
top's flow took 29 min 48 s (routing 710 s, ECO 616 s), its sign-off 827 s,
and the own checks 9 min. Most of the saving against R20 is the machine:
the tile's stages are unchanged, and its routing ran 3.1 times as fast
(1,789 s against 5,558 s on fourteen threads). Against that factor, the
top's ECO took half of what R20's would have.

What failed or went unchecked
-----------------------------

Nothing failed. In ``make signoff`` the ``record`` check was not
applicable, because the run wrote its figures with ``--record``. The release
runs then compared them. The tile's ECO still spends its second
round on the restore select's driver (R22 did not remove it). Scan capture
is not simulated, only shift.
