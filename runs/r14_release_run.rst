R14: both levels from an empty build, with the tiles' clock balance and the port register moves
=================================================================================================

What was run
------------

``make signoff NUM_THREADS=10 TOP_THREADS=5 SIGNOFF_ARGS=--record`` in a
fresh clone of the repository with an empty build folder, started at
23:26 on commit c7934c1. Three commits were pulled into that clone while
the tile's detailed routing ran, before any later stage of either level
had started (688814b at 23:58, e11ae5d at 00:17, bc6e001 at 00:28): the
port register moves in the top's ECO, the tiles' clock balance and the
ECO's handling of a pin without an access point. At 01:56 the run was
stopped during the top's ECO routing, commit 6545471 (the ECO keeps a round
whose router markers stay, below) was pulled, and the same command was run
again at 01:57 on the same build folder. That second run re-ran the tile's
ECO stage, whose script had changed, found its database unchanged byte for
byte, and so skipped the tile's finishing and views; it ran the tile's
sign-off again and went on with the top from its ECO. Every stage of both
levels therefore ran once from an empty build on the scripts of 6545471,
but from two invocations of make rather than one.

The tile
--------

The rebuilt tile equals R08 byte for byte: the databases after the tree
(5_cts.odb), after routing (6_route.odb) and after the ECO stage, the final
netlist, the abstract and the three Liberty views are identical; the SPEF
and GDS differ only in the date they carry. Stage times on ten threads:
synthesis 27 s, floorplan 9 s, grid 28 s, global placement 232 s,
placement 73 s, tree 138 s, routing 3,441 s, ECO 62 s, finishing 86 s,
sign-off 815 s. Sign-off::

   SIGNOFF PASS rat_bank: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's own targets are unchanged from R08: 48.3% utilization against
52%, and port registers up to 38.3 ps from the mean clock arrival against
30 ps.

The top
-------

Tiles' clock balance. Flat timing of R13 (``scripts/flat_timing.py``, which
now also prints the mean clock arrival over the top's own registers and over
the tiles') read the tiles' registers 64.1 ps before the top's own at SS
(549.8 against 613.9 ps) and 36.4 ps at FF. The tree builder balances a
block's latest register, which the clock tree path of its timing model
gives. The tile's views now give its mean clock arrival (273.7 ps at SS from
its clock pin), and a step after the top's tree (``flow/block_clock.tcl``)
put 12 buffers in front of the eight tiles' clock pins, which moved them
from 18 to 54 ps early to between 14 ps early and 13 ps late on placement
parasitics; 25 hold buffers followed, and setup stayed at +86.2 ps.

Port registers. The ECO stage measured the port registers on the routed
extraction at SS, as sign-off's constraints helper does: 131 of 466 lay
more than 27 ps from the mean (612.5 ps), the worst the scan output
register u_result_pipe.merged_lookup[113] at -60.2 ps and 55 of the
output stage's leave_preg registers up to -45.0 ps. It moved 60 of them
onto other leaf nets of their own clock gate's branch, at most four a net,
and put in 10 buffers for slew and 56 for hold (3.4 ps at SS before, 6 ps
kept), so that 157 nets were routed again.

ECO routing. A trial of the same stage on R11's routed top (before the
tiles' clock balance) showed two traps. First, the router stopped at its
third pass with DRT-1231 (no access point) on u_result_pipe.merged_lookup[1]/D,
and the stage then routed every signal net again from the global routes,
about an hour on five threads; it now first routes again only the nets at
that pin's cell, up to three times, and in the trial one such retry passed.
Second, 106 router markers stayed through ten passes and through a pass
without non-default rules, which stopped the stage. R11's routed database
read back with no change at all and given to the router shows 104 markers
after its first pass and again after its second, 101 of them at exactly the
places of the trial's markers (metal spacing to VDD and VSS at the cells on
the spine's west edge, x = 91.3 um); sign-off's DRC passed that layout in
R13. The stage now keeps a round whose markers stay, lists them in
``eco_drc_round1.rpt`` and leaves the layout to sign-off's DRC.

The ECO's two rounds. Round 1 routed its 157 nets to no router marker
after four passes (723, 122, 117, 1, 0). Its extraction read hold at
-8.6 ps, from the moved registers, so round 2 put in 61 more hold buffers
and 3 slew buffers and routed 124 nets to no marker (17, 1, 1, 0). The
stage took 3,349 s on five threads and ended with setup +65.3 ps, hold
+6.8 ps at FF and +9.6 ps at SS, one slew pin over (output5530/A) and
the port registers within -32.4 to +36.0 ps of the mean (30 of 466 beyond
30 ps; before: -60.2 to +55.9 ps, 131 beyond 27 ps). Finishing took 136 s:
8,861 cells, 1.1% SLVT.

Sign-off
--------

``build/so/top-full``, about 32 minutes on five threads (mutants 1,899 s,
DRC 678 s)::

   fail hold/func/SS: -0.013699 ns (at least 0), restore_id[0] to u_checkpoint_control.restore_slot[0]$_DFF_P_/D; 3 of 4134 endpoints miss, by 0.02606 ns in all
   fail hold/func/TT: -0.005291 ns (at least 0), restore_id[0] to u_checkpoint_control.restore_slot[0]$_DFF_P_/D; 2 of 4134 endpoints miss, by 0.00885 ns in all
   fail hold/func/FF: -0.001391 ns (at least 0), restore_id[0] to u_checkpoint_control.restore_slot[0]$_DFF_P_/D; 2 of 4134 endpoints miss, by 0.001398 ns in all
   fail slew/func/SS: 1 pins over; worst output5530/A 0.3327 ns (at most 0.32)
   pass port_skew/func/SS/clk: 0.053083 ns (at most 0.05555), u_checkpoint_control.restore_valid_q$_SDFF_PP0_/CLK at 0.6679, mean 0.6148; 0 of 469 port registers over
   SIGNOFF FAIL rat_top (not signed off): 25 passed; failed: slack, clocks, electrical

The shift mode reads the same hold and slew. The clocks check failed only
on the pending row for port skew, under which nothing fails any more.
Everything else passed: setup +65.3 ps at SS (u_input_stage.group_op_valid[5]
to u_bank_3/wr_valid[5]), clock slew 49.6 ps, DRC (258 rules), LVS, power
131.3 mW at TT under the power virus, static drop 1.206% on VDD (8.44 mV at
u_bank_4) and 1.150% on VSS against 1.8%, equivalence, gate-level
simulation, mutants 30 of 30 and 19 of 20 in control, coverage 100% of
lines and 96.7% of branches.

Hold. The constraints take as reference the register nearest the mean
clock arrival, chosen when they are read. The ECO read them before the
parasitics and so chose u_output_stage.leave_op_valid[0], about 25 ps after
the mean, and saw +9.6 ps at SS on restore_id[0] where sign-off, with
u_output_stage.leave_preg[55] at the mean, saw -13.7 ps. A session that
reads the same final database and extraction and then the constraints
chose leave_preg[100] and read -17.5 ps. The ECO now reads the constraints
again once the parasitics are in and after each change to the clock nets;
on R14's routed top it then starts from -26.4 ps of hold instead of
+3.4 ps. The R13 gap (+1.6 ps in the flow, -4.9 ps at sign-off) had the
same cause. The tree stage reads the constraints before its placement
estimate in the same way; that was left as it is, since the ECO is the
last repair and a change there reruns both levels from the tree.

Slew. output5530/A reached 332.7 ps at SS after round 2's routes, and the
stage had no round left. A second session of the stage now reads its
result and extraction and swaps such drivers to a faster flavour, which
needs no routing; on R14's result it swapped one driver and left no pin
over.

Port registers. Sign-off counts 469 port registers, the flow's step 466:
the step follows a port through repeaters only, and misses registers
behind logic such as u_checkpoint_control.restore_valid_q, which sign-off
reads 53.1 ps after the mean. The specification's 30 ps is still missed.

The project's own checks
------------------------

The first make stopped at the top's sign-off failure, so the own checks
did not run from it; the Makefile now runs every part and every own check
and fails at the end. The commands of the own-checks target were then run
one by one in the same clone, each whatever the last gave:

* ``scripts/reset_x.py``: RESET-X PASS (18 s).
* ``scripts/scan_shift.py rat_bank``: both chains shift (716 and 717
  flip-flops), SCAN PASS. ``rat_top`` with the tile's netlist: all 20
  chains shift (16 through the tiles, then 369, 369, 370 and 26 of the
  top's own), no flip-flop off a chain, SCAN PASS (765 s). Capture cycles
  and timing are not part of that simulation.
* ``scripts/check_targets.py --level rat_bank``: fails utilization (48.3%
  against 52%) and port registers (38.3 ps against 30 ps); SLVT 2.4%,
  26,174 cells. ``--level rat_top``: fails port registers (53.1 ps against
  30 ps); channels 5.184 and 5.112 um, every pin on its side, SLVT 1.1%,
  8,853 cells against the estimate of 10,000.
* ``scripts/flat_timing.py`` (six sessions, 484 s): setup passes in every
  mode and corner (worst +11.0 ps inside a tile); hold fails on
  restore_id[0] to u_checkpoint_control.restore_slot[0], the path that the
  top alone misses::

     FAIL  func  SS hold     -27.5 ps, bar 0  restore_id[0] -> u_checkpoint_control.restore_slot[0]$_DFF_P_/D
           func  SS mean clock arrival 602.5 ps over every register, 614.8 ps over the top's own, 601.3 ps over the tiles'
     FAIL  func  FF hold      -7.2 ps, bar 0  restore_id[0] -> u_checkpoint_control.restore_slot[0]$_DFF_P_/D
           func  FF mean clock arrival 331.0 ps over every register, 335.7 ps over the top's own, 330.5 ps over the tiles'
     FAIL  func  TT hold     -14.1 ps
     FAIL  shift SS hold     -16.2 ps
     pass  shift FF hold       2.7 ps
     FAIL  shift TT hold      -3.6 ps

  The tiles' registers now arrive 13.5 ps before the top's own at SS and
  5.2 ps at FF, against 64.1 and 36.4 ps in R13, and hold at SS went from
  -79.7 to -27.5 ps. The rest is the top's own hold miss (-13.7 ps at SS in
  sign-off) and the 12.3 ps by which the mean over every register still
  lies before the top's own.
* ``scripts/ir_maps.py``: the per-rail maps in ``runs/``; the top's worst
  node 8.44 mV on VDD and 8.05 mV on VSS at the power-virus power, 10.55
  and 10.06 mV at 1.25 times it; the tile's as in R08.
