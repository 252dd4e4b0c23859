R23: the top's port registers in the tree
=========================================

Four runs (R13, R15, R18, R20) moved the top's port registers between leaf
nets after routing and still missed the specification's 30 ps, at best by
13.9 ps (R20, ``u_output_stage.leave_valid`` at +43.9 ps). R23 is a trial of
the top alone on R20's tile views that attacks the cause in the tree stage,
and with it the hold that R20's routing left to the ECO.

What was run
------------

``make top-views NUM_THREADS=5 BANK_VIEWS=<R20's tile views>`` and then
``make top-signoff`` with R20's tile sign-off, in a clone of 8800f0b with the
flow changes of 516d841, from synthesis. A first variant with
``-balance_levels -sink_clustering_max_diameter 40 -distance_between_buffers
50`` as tree arguments was run beside it to the tree and dropped there (two
scan-output registers at -29.9 and -31.7 ps). The trial on two threads and
the one on five gave the same tree to the tenth of a picosecond.

Cause
-----

R20's tree, read stage by stage at SS on its own placement:

* The output flip-flops sat 80 to 160 um from their pins at the south end,
  where the placer had pulled them toward the merge logic. The output gate's
  branch spanned y = 98 to 246 um of the spine, and the buffers that the
  tree stage puts on clock wires over 60 um made its leaves 80 ps apart:
  ``leave_preg[116]`` at -39.6 ps on a leaf without a cut wire,
  ``leave_op_valid[1]`` at +41.6 ps behind two cut wires
  (``max_length5553``, ``wire5552``).
* The free-running flip-flops (valid bits, checkpoint control) hang on a
  tree of their own behind eleven BUFx12 delay buffers (340 ps) that the
  tree builder put in to meet its estimate of the gated branches. That
  estimate ran long, and the free-running port registers came out 33 to
  45 ps after the mean (``leave_valid`` +45.5 ps, ``group_valid`` +38.7 ps,
  ``grp_ready`` +38.0 ps). The ECO's moves never reach them, since their
  branch has no leaf near the mean.

Fix
---

* The floorplan fixes each north or south pin's own flip-flop next to its
  pin before global placement (230 at the north end in 20 rows, 227 at the
  south end in 19 rows)::

     [INFO FLW-0180] 227 south port registers fixed in 19 rows beside their pins.
     [INFO FLW-0180] 230 north port registers fixed in 20 rows beside their pins.

* The tile's rule for taking out delay buffers runs at the top too. On the
  new placement the tree builder put 36 delay buffers ahead of the
  free-running tree, and the rule took out 20 of them.
* A port register later than 27 ps behind a cut clock wire gets the cut
  hoisted one level up its tree::

     [INFO FLW-0184] Cut clock wire wire7110 hoisted above clkbuf_3_2_0_clk_regs: u_output_stage.leave_ckpt_valid$_DFF_P_ from +51.7 to +8.6 ps.

* After routing, the ECO takes out the delay buffer nearest above the
  latest port register when every port register behind it stays within
  27 ps. Routing had moved the free-running tree 17 ps later against the
  gated branches than the tree's estimate, and the ECO's first round took
  one out::

     [INFO FLW-0174] Port registers before the ECO: 3 further than 27.0 ps, the worst u_checkpoint_control.grp_ready$_SDFF_PP0_ at +38.5 ps; 0 moves planned.
     [INFO FLW-0188] Delay buffer delaybuf_35_clk (30.7 ps) taken out above 12 port registers.
     [INFO FLW-0175] Port registers after the ECO: 0 further than 27.0 ps, the worst u_input_stage.group_valid$_SDFF_PP0_ at -20.6 ps.

* The top's hold margin of 14 ps, which the ECO had been the first to ask
  for, is now kept in the tree stage, and 24 ps on the global routes.

Results
-------

Port registers at SS, as sign-off's constraints helper measures them (the
tree on placement parasitics, global route on its estimate, the rest on the
flow's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - R20: beyond 27 ps, worst
     - R23: beyond 27 ps, worst
   * - tree
     - 108 of 468, +60.4 ps
     - 0 of 470, +21.3 ps
   * - global route
     - not measured
     - 0 of 470, +22.5 ps
   * - routed
     - 76 of 468, +64.1 ps
     - 3 of 470, +38.5 ps
   * - after the ECO
     - 23 of 468, +43.9 ps
     - 0 of 470, -20.6 ps

Hold and the ECO:

.. list-table::
   :header-rows: 1

   * - item
     - R20
     - R23
   * - hold margin in the tree and on the global routes
     - 6 and 10 ps
     - 14 and 24 ps
   * - hold after routing, FF and SS
     - -0.3 and -18.9 ps
     - -4.3 and -10.0 ps
   * - endpoints under 14 ps at FF after routing
     - 182
     - 15
   * - ECO rounds and hold buffers
     - 2 rounds, 469 buffers
     - 1 round, 14 buffers
   * - ECO time
     - 3,774 s on 12 threads
     - 3,511 s on 5 threads
   * - setup after the ECO
     - +68.0 ps (sign-off)
     - +55.1 ps (flow)
   * - cells
     - 8,847
     - 9,632 (flow, after the ECO)

The hold that routing still takes (-4.3 ps at FF) falls on the scan ports
in the flow's own mode, where ``scan_en`` and ``scan_in`` are timed on
``clk``; sign-off's modes hold ``scan_en`` constant.

Sign-off
--------

The top's sign-off on R20's tile (``make top-signoff``, five threads, about
an hour, of which DRC took 3,742 s) passed every check but ``record``, which
compares the figures with R20's recorded ones and found the cell area
(1,162.7 against 1,115.6 um2) and the wire length 4% up. The trial was not
recorded, so that item stays for the release run::

   pass port_skew/func/SS/clk: 0.020558 ns (at most 0.05555), u_input_stage.group_valid$_SDFF_PP0_/CLK at 0.4302, mean 0.4508; 0 of 470 port registers over
   PASS  slack        30 of 30 items passed, 430 s
   PASS  drc          3 of 3 items passed, 3742 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL rat_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R20
     - R23
   * - port registers at SS (``clk``)
     - 43.9 ps
     - 20.6 ps
   * - setup at SS
     - +68.0 ps
     - +55.1 ps
   * - hold at FF, TT, SS
     - +13.0, +23.8, +35.9 ps
     - +16.2, +28.0, +40.6 ps
   * - IR drop, worst rail
     - 1.28%
     - 1.28%
   * - power of the block at TT
     - 135.9 mW
     - 136.6 mW
   * - placed cells
     - 8,847
     - 9,624

The project's target check on it passed (``port_skew 22.8 ps from the mean
arrival, at most 30 ps``, which takes the worse of ``clk`` and ``pclk``),
and flat timing on R20's tile and R23's top passed in every mode and
corner (FLAT PASS, setup +6.4 ps and hold +6.5 ps at FF, both inside a
tile).

What it costs, and what is open
-------------------------------

* The output flip-flops now sit at the south end, so the merge and override
  logic reaches them over up to 150 um, and the top has 785 more cells than
  R20 (repeaters on those wires). Setup is still +55 ps.
* The tiles are now clocked late against the top's own registers: the step
  that balances them can only add buffers in front of a tile, and after
  R23's tree the tiles' registers arrived 20.2 to 75.8 ps after the top's
  own at SS (R20: 0.6 ps late to 24.6 ps early, before its buffers). In flat
  timing the tiles' registers arrived 41.9 ps after the top's own at SS
  (480.3 against 438.4 ps) and 22.0 ps at FF. Flat timing passed, but that
  balance is now the top's weakest point in the hierarchy.
* Only the top was run. The tile is R20's, and the release run builds both.
