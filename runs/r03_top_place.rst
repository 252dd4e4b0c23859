R03: first placement of the top, and scan enable in the flow's mode
===================================================================

``make top`` placed the top's own logic in the spine around eight tiles
read from early views of the placed tile (abstract LEF and an SS timing
model written from ``build/rat_bank/4_place.odb``, placement parasitics).

.. image:: rat_top_place.png
   :width: 200

The die is 206.5 x 359.1 um: two columns of 85.1 x 85.3 um tiles, 5.2 um
channels beside a 24.2 um spine and 5.1 um channels between tile rows. The
top's 4,478 synthesized cells (1,134 flops, 9 clock gates) take 8.3% of the
spine's rows before repair.

First run. Setup missed by 171.6 ps (TNS -1,230 ps), every violation from
the ``scan_en`` port to a tile's ``scan_en`` pin. The tile's model asked
1,020.5 ps of setup there, its own scan-enable buffer tree, which left 57.5
ps for 217 to 234 ps of wire and buffers in the top. The functional paths
had at least +159 ps. Neither sign-off mode times this path at 1.111 ns:
functional mode holds scan enable low and shift mode runs at 10 ns.

Fix. In the flow's own mode only, both SDCs give scan enable (and, at the
top, test mode) a setup multicycle of 9 with hold at the same edge, the
period that shift mode really has. The sign-off modes read none of it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - WNS after global route (ps)
     - cells
     - overflow
   * - first
     - -171.6
     - -1,230.1
     - -174.7
     - 6,322
     - 0
   * - scan enable over the shift period
     - +158.7
     - 0
     - +145.8
     - 6,432
     - 0

Lines from ``build/rat_top/reports/place.txt`` after the fix::

   setup_wns_ps 158.7
   setup_tns_ps 0.0
   setup_wns_ps_global_route 145.8
   slvt_pct 0.0

The worst remaining path runs from ``test_mode`` into the APB read data
flops through the reset bypass, bounded by the 1 ns crossing limit, with
171 ps to spare. The three clk chains hold 369, 369 and 370 flops and the
pclk chain 26. On the first placement, ``scripts/scan_shift.py rat_top``
shifted all 20 chains.

Not run here: the top with the routed tile's views, clock tree, hold,
routing. The early views needed their bus pins renamed by hand to link
(``ckpt_id\[0\]`` in the LEF against a bus in the Liberty); the views stage
must write matching names.
