R08: level trees in the tile, and a first routing of the top
=============================================================

The tile was built again from synthesis on ten threads, with two changes to
its clock tree stage, and routed. While it routed, the top went through its
tree and detailed routing on views of the tile taken after the tile's tree.

Tile tree
---------

The tree builder makes one tree for the tile's 76 clock gates and another
for the 69 free-running flops, and delays the second to match its estimate
of the gated branches. In R07 that put six delay buffers (192 ps) in front
of the free-running flops, which were then clocked about 100 ps after the
hit flops behind the output gate. ``-balance_levels`` is obsolete in this
OpenROAD (``CTS-0132``) and ``-delay_buffer_derate`` 0.5 and 0.35 left the
tree unchanged, so the stage now removes delay buffers itself::

   [INFO FLW-0160] Delay buffer delaybuf_16_clk removed, 10.6 ps beyond balance.
   [INFO FLW-0161] 6 delay buffers removed from the tree.

Mean late arrivals at SS on placement parasitics after the change: 366 ps
for the free-running flops, 358 ps for the hit flops, 382 ps for the input
stage and 353 ps for the entries. The stage also repairs setup to a margin
of 40 ps now, where the repair is cheaper than on the global routes.

.. list-table::
   :header-rows: 1

   * - tile
     - after the tree (ps)
     - global route, after repair (ps)
     - routed and extracted (ps)
     - hold at FF (ps)
     - DRC
   * - R07
     - +3.1
     - +40.4
     - -16.6
     - not read
     - 0
   * - R08
     - +44.4
     - +52.5
     - +11.0
     - +0.9
     - 0

Detailed routing went 16,173, 5,078, 4,609, 135, 1, 0 in about 45 minutes
on ten threads. No pin misses its slew, capacitance or fanout limit after
routing (``build/rat_bank/reports/route_drv.txt``), against 7 slew pins in
R06. The worst path runs from ``lk_tag_q[110]`` through the compare to
``hit_index[110]``. Hold at FF is short of the 6 ps kept for flat timing,
which the ECO stage repairs.

The ECO stage then found hold 0.9 ps at FF, short of the 6 ps margin, and
its round put in 20 hold buffers on 20 nets. Its detailed route did not
converge::

   [INFO DRT-0199]   Number of violations = 438.
   [INFO DRT-0199]   Number of violations = 419.
   [INFO DRT-0199]   Number of violations = 418.
   Metal Spacing      140    278        (M1, M2)

M1 carries no router wires here, so these markers lie between via
enclosures and cell shapes, far more of them than the 20 changed nets
explain. The run was stopped after three passes, and the tile now goes
through the ECO stage with no round (``BANK_ECO_ROUNDS = 0``), so finishing
takes the routed database unchanged. The cause is not found yet.

Sign-off of the tile
--------------------

``make bank-signoff`` on that layout (``build/so/bank-full``) passed every
check of the tile, and failed only on six rows of ``signoff/pending`` under
which nothing failed any more, which were then removed::

   PASS  slack        30 of 31 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row rat_bank:ir: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - R06 (split ports)
     - R08
   * - setup at SS (ps)
     - -37.7
     - +11.0
   * - hold at FF (ps)
     - +3.7
     - +3.2
   * - slew misses
     - 7
     - 0
   * - skew at the port registers (ps)
     - not read
     - 38.3
   * - power under the power virus (mW, TT)
     - not run
     - 15.28
   * - static IR drop, worst rail
     - not run
     - 4.07 mV (0.58%, limit 0.6%)
   * - placed cells
     - 25,919
     - 26,174

The power is half again the plan's 10 mW, and the drop uses 97% of the
tile's share. Both rest on activity from a run without cell delays, which
leaves glitch power out (sign-off's own note).

Top on the tile's tree views
----------------------------

The top's tree builder takes each tile's clock insertion from the
``max_clock_tree_path`` of its timing model. The first attempt read the
views of the placed tile, whose clock is still ideal; that model gave 1,030
ps, and the tree builder put 267 delay buffers in front of the top's own
flops::

   [INFO CTS-0036]  inserted 267 delay buffers
   [ERROR RSZ-0060] Max buffer count reached.

The top's flops were clocked up to 2,364 ps late, setup missed by 2,050 ps
and hold repair ran out of buffers. ``make`` now has views of the tile after
its tree (``build/rat_bank/views_tree``, placement parasitics), which give
242 to 303 ps at SS and 133 to 169 ps at FF, and the top's tree then added 36
delay buffers.

That tree left one miss, -387.6 ps, from ``test_mode`` to the APB read data
flops. In the flow's own mode test mode is free, and the bound of one core
period on paths from ``clk`` to ``pclk`` timed it from the mean clock
arrival (749 ps after the tree). Test mode and scan enable switch only at
the 10 ns shift period, so the flow's mode now gives their paths to the
``pclk`` flops that period. The sign-off modes hold both pins constant and
read none of it.

.. list-table::
   :header-rows: 1

   * - top
     - after the tree (ps)
     - global route, after repair (ps)
     - routed and extracted (ps)
     - hold at FF (ps)
     - DRC
   * - placed-tile views
     - -2,050.5
     - not run
     - not run
     - -1,153.0
     - not run
   * - tree views
     - +40.7
     - +71.6
     - +54.5
     - -16.9
     - 0

The top routed to zero markers in about 35 minutes on four threads
(violations 2,957, 742 at 30%, then 357, 7, 0), with one pin over the slew
limit (329 ps against 320). Its worst hold path runs from
``u_output_stage.leave_preg[153]`` to ``u_result_pipe.merged_lookup[175]``.
This layout of the top rests on estimated views of the tile and is replaced
by one on the routed tile's views.
