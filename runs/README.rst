Runs
====

One line per run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and 33 ps uncertainty; before the clock
tree they rest on ideal clocks and estimated parasitics. Hold is at the fast
corner. Area is the standard-cell area of the level's own cells.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - R01 (r01_first_synthesis.rst)
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,075 tile, 632 top
   * - R02 (r02_bank_place.rst)
     - ``rat_bank``
     - placement
     - +10.0
     - 0
     - not run
     - 0
     - not run
     - 3,242
   * - R03 first (r03_top_place.rst)
     - ``rat_top``
     - placement
     - -171.6
     - -1,230.1
     - not run
     - 0
     - not run
     - 888
   * - R03 (r03_top_place.rst)
     - ``rat_top``
     - placement
     - +158.7
     - 0
     - not run
     - 0
     - not run
     - 897
   * - R04 (r04_bank_route.rst)
     - ``rat_bank``
     - detailed routing, split-port netlist
     - -37.7
     - not read
     - +3.7
     - 0
     - 0 after 7 iterations (112 min)
     - not read
   * - R05 (r05_bus_ports.rst)
     - ``rat_bank``
     - placement, bus ports
     - +21.4
     - 0
     - not run
     - 0
     - not run
     - 3,236
   * - R05 (r05_bus_ports.rst)
     - ``rat_top``
     - placement, views of R05's tile
     - +65.9
     - 0
     - not run
     - 0
     - not run
     - 1,033
   * - R06 (r06_bank_first_signoff.rst)
     - ``rat_bank``
     - GDS and full sign-off, layout of R04
     - -37.7
     - -502.8
     - +3.7
     - 0
     - 0 (router); stock-block rules only in the deck
     - 3,407
   * - R07 (r07_bank_reroute.rst)
     - ``rat_bank``
     - detailed routing, bus ports
     - +3.1 after the tree
     - 0
     - +5.8
     - 0
     - 0 after 6 iterations (router)
     - not read
   * - R08 (r08_trees_and_top_trial.rst)
     - ``rat_bank``
     - GDS, views and SIGNOFF PASS
     - +11.0
     - 0
     - +3.2
     - 0
     - 0 (router); stock-block rules only in the deck
     - 3,429
   * - R08 (r08_trees_and_top_trial.rst)
     - ``rat_top``
     - detailed routing and ECO, views of the tile's tree
     - +54.9
     - 0
     - +6.8
     - 0
     - 0 (router)
     - not read
   * - R09 (r09_top_first_signoff.rst)
     - ``rat_top``
     - GDS, views and first sign-off, views of the R08 tile
     - +56.6
     - 0
     - +6.1
     - 0
     - 0 (router)
     - 1,084
   * - R10 (r10_top_clock_wires.rst)
     - ``rat_top``
     - GDS, views and sign-off; IR drop open
     - +51.5
     - 0
     - +6.1
     - 0
     - 0 (router); stock-block rules only in the deck
     - 1,088
   * - R11 (r11_top_grid.rst)
     - ``rat_top``
     - routing; ECO failed (104 markers), finished without it; power and IR sign-off only
     - +83.1
     - 0
     - +6.0
     - 0
     - 0 (router)
     - not read
   * - R12 trial tile (r12_tile_52_and_port_registers.rst)
     - ``rat_bank``
     - sign-off before the ECO (electrical open); ECO stopped in round 2
     - +15.4
     - 0
     - +6.4
     - 0
     - 0 (router)
     - 3,444
   * - R12 trial top (r12_tile_52_and_port_registers.rst)
     - ``rat_top``
     - clock tree; hold repair stopped (RSZ-0060)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - R13 (r13_top_eco_signoff.rst)
     - ``rat_top``
     - ECO (flavour swaps only), GDS, views and sign-off; hold at SS and port skew open
     - +83.1
     - 0
     - +0.3 (FF), -4.9 (SS)
     - 0
     - 0 (router); DRC passes
     - not read
   * - R14 (r14_release_run.rst)
     - ``rat_bank``
     - every stage from an empty build, sign-off passes (same layout as R08)
     - +11.0
     - 0
     - +3.2
     - 0
     - 0 (router); DRC passes
     - 3,428.5
   * - R14 (r14_release_run.rst)
     - ``rat_top``
     - every stage from an empty build with the tiles' clock balance and the port register moves; sign-off fails hold and one slew pin
     - +65.3
     - 0
     - -1.4 (FF), -13.7 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,118.8
   * - R15 (r15_eco_budgets.rst)
     - ``rat_top``
     - ECO again on R14's route with the budgets read after the parasitics and a last flavour swap; SIGNOFF PASS
     - +65.1
     - 0
     - +3.6 (FF), +17.3 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,119.8
   * - R16 (r16_slower_machine.rst)
     - ``rat_bank``
     - every stage from an empty build to finishing on a slower machine (same layout as R14); stopped in the tile's sign-off
     - +11.0
     - 0
     - +3.1
     - 0
     - 0 (router)
     - not read
   * - R17 trial tile (r17_tile_52_again.rst)
     - ``rat_bank``
     - every stage and sign-off at 51.9%; fails 16 slew pins (322.1 ps against 320 ps at FF)
     - +6.0
     - 0
     - +6.4
     - 0
     - 0 (router); DRC passes
     - not read
   * - R18 (r18_top_hold_margin.rst)
     - ``rat_top``
     - every stage on R16's tile with the ECO's hold margin at 14 ps; sign-off's timing group and flat timing pass, the rest of sign-off not run
     - +44.3
     - 0
     - +10.4 (FF), +19.7 (SS)
     - 0
     - 0 (router)
     - not read
   * - R19 (r19_stronger_slew_drivers.rst)
     - ``rat_bank``
     - R17's tile ECO again with a stronger slew driver, finishing and sign-off; every check passes but the record
     - +6.4
     - 0
     - +6.5
     - 0
     - 0 (router); DRC passes
     - not read
   * - R20 (r20_release_run.rst)
     - ``rat_bank``
     - one ``make signoff`` from an empty build with the tile at 52%; SIGNOFF PASS
     - +6.4
     - 0
     - +6.5
     - 0
     - 0 (router); DRC passes
     - 3,463
   * - R20 (r20_release_run.rst)
     - ``rat_top``
     - the same run on R20's tile; SIGNOFF PASS, port registers 43.9 ps against the specification's 30 ps
     - +68.0
     - 0
     - +13.0 (FF), +35.9 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,115.6
   * - R21 (r21_mutant_survivors.rst)
     - both
     - bench and mutants on the RTL, no layout; R20's survivor 93 at the top caught by ``test=apb_reset`` (20 of 20 in control), survivor 90 in the tile shown invisible at the top's ports and kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R22 (r22_tile_fanout.rst)
     - ``rat_bank``
     - trial: fan-out bound of 48 in placement; restore select split, a tag net then over the slew limit (364.1 ps) and mended in the ECO's first round; a quiet second round left 16 nets without wires (fixed in the flow); sign-off not seen, the bound left out
     - +8.4 (flow, after the ECO)
     - 0
     - +6.8 (flow, after the ECO)
     - 0
     - 0 (router)
     - n/a (no sign-off)
   * - R23 (r23_top_tree.rst)
     - ``rat_top``
     - trial on R20's tile: port flip-flops beside their pins, tree trimmed and cut leaves hoisted, hold margin kept before routing; port registers 20.6 ps, one ECO round with 14 hold buffers; all checks pass but ``record``
     - +55.1
     - 0
     - +16.2 (FF), +40.6 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,162.7
   * - R24 (r24_release_run.rst)
     - ``rat_bank``
     - release run, one ``make signoff`` from an empty build with the locked limits beside it; R20's tile again, SIGNOFF PASS, release bars pass
     - +6.4
     - 0
     - +6.5
     - 0
     - 0 (router); DRC passes
     - 3,463
   * - R24 (r24_release_run.rst)
     - ``rat_top``
     - the same run with R23's tree; SIGNOFF PASS, port registers 20.6 ps, every own check passes
     - +55.1
     - 0
     - +16.2 (FF), +40.6 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,162.7
   * - R25 (r25_rebuild_1_0.rst)
     - both
     - release 1.0 rebuilt from an empty build on the installed tools; SIGNOFF PASS at both levels with R24's figures, but the IR map check failed without pngquant and the hand-off of 1.0 still wrote its files
     - +6.4 tile, +55.1 top
     - 0
     - +6.5 tile, +16.2 top (FF)
     - 0
     - 0 (router); DRC passes
     - 3,463 tile, 1,162.7 top
   * - R26 (r26_release_1_0_1.rst)
     - ``rat_bank``
     - release run of 1.0.1 from an empty build; R24's tile again, SIGNOFF PASS, release bars pass; the models kept as written
     - +6.4
     - 0
     - +6.5
     - 0
     - 0 (router); DRC passes
     - 3,463
   * - R26 (r26_release_1_0_1.rst)
     - ``rat_top``
     - the same run; SIGNOFF PASS, every own check passes, the top's clock tree paths set from the timer
     - +55.1
     - 0
     - +16.2 (FF), +40.6 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,162.7
   * - R27 (r27_eco_development.rst)
     - ``rat_top`` (ECO 1)
     - rebuild of 1.0.1 (SIGNOFF PASS at both levels, figures of R26), then ECO 1 on its routed top: SIGNOFF PASS rat_top_eco (30, and 31 with --release); own target check fails on the pclk port registers, 44.4 ps against 30 ps
     - +55.2
     - 0
     - +16.6 (FF), +24.6 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,165.3
   * - R28 (r28_release_1_1.rst)
     - all three (release 1.1)
     - release run of 1.1 from a fresh clone of aac94fb: tile and frozen top byte for byte as 1.0.1, ECO 1 with its flip-flops on a leaf of the address gate's tree; SIGNOFF PASS rat_bank, rat_top, rat_top_eco, every own check passes (pclk port registers 24.3 ps); release bars and hand-off (see the record)
     - +55.1
     - 0
     - +17.1 (FF), +40.3 (SS)
     - 0
     - 0 (router); DRC passes
     - 1,165.3
