R15: the top's ECO again on R14's route, with the port budgets read after the parasitics and a last flavour swap
==================================================================================================================

R14's top missed hold on the restore inputs (-13.7 ps at SS) and one slew
pin (output5530/A, 332.7 ps against 320 ps). Both came from the ECO stage
(run record R14): it chose the constraints' reference register before it
read the parasitics, and its second round's routes left the slew pin with
no round to fix it. R15 is ``make top-signoff top-views NUM_THREADS=10
TOP_THREADS=5 SIGNOFF_ARGS=--record`` on a copy of R14's build folder, started
with the flow scripts of commit d479a7f (the Makefile's signoff and
own-checks targets changed a minute later, which this command does not
use). Only the ECO's script had changed, so make
re-ran the tile's ECO stage (its database came out identical, so nothing
after it ran), and the top's ECO, its second session, finishing, views and
sign-off. The tile, the top's placement, tree and route are R14's.

The ECO
-------

With the constraints read after the parasitics, the reference register
was u_output_stage.leave_preg[61] and hold at SS read -26.4 ps before any
round, where R14's stage had read +3.4 ps. The stage then ran::

   [INFO FLW-0174] Port registers before the ECO: 131 further than 27.0 ps, the worst u_result_pipe.merged_lookup[113]$_DFF_P_ at -60.2 ps; 60 moves planned.
   [INFO FLW-0131] ECO round 1 for hold -26.4 ps, 60 port registers to move.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   [INFO FLW-0132] ECO round 1: 179 nets to route again.
   [INFO FLW-0131] ECO round 2 for hold -10.2 ps.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO FLW-0132] ECO round 2: 124 nets to route again.
   [INFO FLW-0175] Port registers after the ECO: 71 further than 27.0 ps, the worst u_output_stage.leave_valid$_DFF_P_ at +35.8 ps.

Round 1's routing went 849, 125, 118, 1, 0 markers over five passes and
round 2's 301, 25, 18, 0; no pin lost its access point. The stage took
3,135 s on five threads and ended with setup +66.5 ps, hold +6.2 ps at FF
and +13.8 ps at SS, and one slew pin over, which its second session (26 s)
cleared with one flavour swap. The port registers lay within -32.0 to
+35.8 ps of the mean (22 of 466 beyond 30 ps). Finishing: 8,875 cells,
1.1% SLVT.

Sign-off
--------

The first sign-off run on this layout (``SIGNOFF_ARGS=--record``) passed
slack and electrical and failed only on the two pending rows for them,
under which nothing failed any more. It was stopped after eight minutes,
the two rows were removed, and the run was started again
(``build/so/top-full``, 45 minutes on five threads, of which DRC 2,708 s
and mutants 1,813 s)::

   pass setup/func/SS: 0.065087 ns (at least 0), commit_id[2] to u_checkpoint_control.commit_id_q[2]$_DFF_P_/D
   pass hold/func/SS: 0.017253 ns (at least 0), scan_in[17] to u_output_stage.leave_preg[136]$_DFF_P_/SI
   pass hold/func/TT: 0.00906 ns (at least 0), alloc_preg[34] to u_input_stage.group_preg[34]$_DFF_P_/D
   pass hold/func/FF: 0.003598 ns (at least 0), grp_src_tag[43] to u_input_stage.src_tag[43]$_DFF_P_/D
   pass port_skew/func/SS/clk: 0.052446 ns (at most 0.05555), u_checkpoint_control.restore_valid_q$_SDFF_PP0_/CLK at 0.6676, mean 0.6151; 0 of 469 port registers over
   pass slew/func/TT: 48.013 ps (at most 60), u_result_pipe.s2_valid$_SDFF_PP0_/CLK; 0 of 1134 pins over
   pass slew/func/SS: 0 pins over; worst output5530/A 0.3053 ns (at most 0.32)
   pass drop/VDD: 1.2056 % (at most 1.8), 8.44 mV at u_bank_4 (163.074, 315.28)
   pass drop/VSS: 1.1501 % (at most 1.8), 8.05 mV at u_bank_3 (43.416, 43.6)
   SIGNOFF PASS rat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check compared the project with the locked limits and passed.
Power is 131.3 mW at TT under the power virus, 8,867 placed cells,
mutants 30 of 30 and 19 of 20 in control, coverage 100% of lines and
96.7% of branches. The specification's 30 ps at the port registers is
still missed (52.4 ps, restore_valid_q, which the ECO's step does not
count as a port register).

The project's own checks
------------------------

``make own-checks`` (the target now runs every check and fails at the
end): three of eight failed.

* ``scripts/reset_x.py``: RESET-X PASS. ``scripts/scan_shift.py``: both
  tile chains and all 20 top chains shift, no flip-flop off a chain (SCAN
  PASS at both levels).
* ``scripts/check_targets.py``: the tile fails utilization (48.3%) and port
  registers (38.3 ps), the top fails port registers (52.4 ps against
  30 ps); channels, pin sides, SLVT (1.1%) and cell counts (8,867) pass.
* ``scripts/flat_timing.py`` (465 s): setup passes everywhere (worst
  +11.0 ps inside a tile); hold passes at SS (+3.0 ps, scan_in[17] to
  leave_preg[136]) and in shift mode, and fails in func at FF and TT::

     FAIL  func  FF hold      -3.2 ps, bar 0  grp_src_tag[43] -> u_input_stage.src_tag[43]$_DFF_P_/D
           func  FF mean clock arrival 331.3 ps over every register, 335.9 ps over the top's own, 330.9 ps over the tiles'
     FAIL  func  TT hold      -0.7 ps, bar 0  alloc_preg[34] -> u_input_stage.group_preg[34]$_DFF_P_/D

  The top alone meets the first by 3.6 ps; the mean over every register
  lies 4.6 ps before the top's own at FF, and the tiles' clock balance,
  which works on placement estimates, leaves them 13.4 ps early at SS.
* ``scripts/ir_maps.py``: the per-rail maps in ``runs/``, 8.44 mV on VDD
  and 8.05 mV on VSS at the top's worst node at the power-virus power.
