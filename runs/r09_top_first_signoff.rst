R09: the top on the routed tile's views, and its first sign-off run
====================================================================

The top went from floorplan to GDS on the views of the R08 tile
(``build/rat_bank/views``), on five threads. The tile's timing model gives a
clock insertion of 244 to 319 ps at SS, 16 ps more at the top of the range
than the views of the tile's tree that R08 used.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - tree
     - +41.6
     - +1.4
     - 36 delay buffers in front of the top's own flops
   * - global route, after repair
     - +73.0
     - +9.7
     - no overflow
   * - detailed route, extracted
     - +74.8
     - -12.2
     - 0 markers after 27 minutes
   * - ECO, two rounds
     - +56.6
     - +6.1
     - 0 markers; the second round for 4.8 ps of hold
   * - final
     - 
     - 
     - 8,488 cells, 0.9% SLVT, GDS with the eight tiles

The ECO stage converged at the top (markers 408, 126, 108, 0 in the first
round), while the tile's did not in R08.

Sign-off
--------

``signoff run signoff/rat_top.toml`` on this layout
(``build/so/top-full``) failed only on stale rows of ``signoff/pending``
in most checks: equivalence, RTL comparison, LVS, routing, slack at every
corner, electrical, power and the constraint checks had nothing left to
fail. Four checks failed on the layout itself:

- ``structure``: 24 constant outputs (``apb_prdata[31:8]``) and 34 unread
  inputs (``apb_pwdata``, ``apb_paddr[1:0]``), which the register map
  implies. They are now listed under ``[[allow]]`` with that reason.
- ``crossings``: the APB handshake and the two resets had no
  ``[[crossing]]`` entries. The request and acknowledge are now listed as
  synchronizers, the word address, read data and error flag as qualified
  by them, and ``rst_n`` and ``presetn`` as resets into their
  synchronizers.
- ``clocks``: 8 of 1,134 clock pins over the 60 ps slew limit at TT, worst
  109.8 ps at ``u_checkpoint_control.next_id[0]``. The leaf buffer
  ``clkbuf_3_4_0_clk_regs`` of the register tree sits at y = 243 um and its
  eight flops at y = 154 to 173 um, 80 um of wire. On a scratch copy of the
  tree, ``repair_clock_nets -max_wire_length 60`` put 20 buffers on 13 nets
  and brought the worst clock slew at SS from 99.3 to 48.3 ps (placement
  parasitics), so the top's tree stage now does that (R10).
- ``ir``::

     fail drop/VDD: 4.8347 % (at most 1.8), 33.8 mV at u_bank_7 (163.074, 43.984)
     fail drop/VSS: 4.9686 % (at most 1.8), 34.8 mV at u_bank_3 (43.416, 43.6)

The worst points are the tiles themselves. The check puts each tile's
15.28 mW (its own sign-off run) on one node at the centre of the tile, on a
tile M6 strap, and all eight tile nodes read 31.0 to 33.8 mV on VDD. The
top's own cells read at most 15.1 mV (2.16%), at the north end of the
spine, which also misses the 1.8% share. The drop is not fixed in this run.
Both figures point at the path from the M7 straps into the tiles' M6
straps and at the M7 straps over the spine; wider and denser M7 with more
cuts onto the tiles' M6 straps is the next step, judged at the grid stage.

The DRC deck found no marker outside the 19 rules that stock blocks also
break (152 of the die's 756 windows, 1,111 s), and the check of the levels
passed on the tile's own sign-off run. The power under the power virus is
130.86 mW at TT, 122.27 mW of it in the eight tiles.
