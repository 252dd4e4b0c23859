R10: the top's tree with short clock wires
==========================================

R09's top had 8 flops over the 60 ps clock slew limit at TT, behind a leaf
buffer of the register tree 80 um away from them. The top's tree stage now
runs ``repair_clock_nets -max_wire_length 60`` after the tree
(``TOP_CLOCK_MAX_WIRE_UM``), and the top was built again from its tree on
the same placement and the same views of the R08 tile. The tile's tree
stage does not set the limit and is unchanged.

.. list-table::
   :header-rows: 1

   * - top
     - after the tree (ps)
     - global route, after repair (ps)
     - routed and extracted (ps)
     - after the ECO (ps)
     - hold at FF after the ECO (ps)
     - cells
   * - R09
     - +41.6
     - +73.0
     - +74.8
     - +56.6
     - +6.1
     - 8,488
   * - R10
     - +46.5
     - +74.5
     - +50.5
     - +51.5
     - +6.1
     - 8,516

Detailed routing took 27 minutes on five threads (2,643, 502, 11, 0 markers
after the first passes), and the ECO stage two rounds, the first for 2.0 ps
of hold at SS and 7 slew pins, the second for 5.8 ps of hold at FF and one
slew pin.

Sign-off
--------

``signoff run signoff/rat_top.toml --record`` on this layout
(``build/so/top-full``) passed 25 checks, among them slack at every corner
(+51.5 ps setup, +6.1 ps hold), clocks, electrical, equivalence, LVS, DRC
(no marker outside the rules that stock blocks break, 1,258 s), gatesim,
power and the check of the levels. The new ``[[allow]]`` and
``[[crossing]]`` entries cleared structure and crossings::

   FAIL  clocks       16 of 17 items passed, 154 s
           fail pending/*: nothing fails under the pending row rat_top:clocks: remove the row
   OPEN  ir           0 of 2 items passed, 402 s
           fail drop/VDD: 4.835 % (at most 1.8), 33.8 mV at u_bank_7 (163.074, 43.984)
   SIGNOFF FAIL rat_top (not signed off): 25 passed; failed: structure, crossings, clocks, record; open: ir

Structure, crossings, clocks and record failed only on their pending rows,
which were then removed, so the IR drop is the one open check of the top.
The worst clock slew is now 48.5 ps at TT (R09: 109.8 ps). The registers on
the top's port paths lie up to 49.0 ps from the mean arrival (R09: 41.1
ps), which sign-off's bound on this kit passes and the specification's 30
ps does not; the buffers on the clock wires moved them. The power under the
power virus is 130.95 mW at TT. The static drop is unchanged from R09, as
the grid is.

Not run on this layout: flat timing and the scan shift simulation, whose
figures are from R09's layout of the same placement.
