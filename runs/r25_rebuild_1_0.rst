R25: release 1.0 rebuilt on the installed tools
================================================

R25 rebuilds release 1.0 (a3a444d) as a new user would, on a machine with
only the installed tools. It shows why 1.0 does not pass ``make signoff``
there, and its databases served to try the changes of release 1.0.1 before
the release run R26.

What was run
------------

``make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3`` in a
fresh clone of a3a444d with an empty build folder under /var/cache and the
locked limits beside the clone. It started at 20:34:33 and ended at
23:36:25 with::

   SIGNOFF PASS rat_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  VDD pngquant is not installed
   FAIL  VSS pngquant is not installed
   IR MAPS FAIL
   own-checks: 2 failed
   signoff: failed: own-checks

Both levels signed off with R24's figures. All 31 figures that R24 recorded
in ``runs/signoff.csv`` came out the same to the digits recorded, and the
flow repeated R24 step for step (tile ECO ``round 1 for setup -8.2 ps,
hold 5.8 ps, 16 slew, 2 port registers to move``; top ECO ``round 1 for
hold 5.7 ps, 1 slew, a delay buffer to take out``). The other six own
checks passed. The IR map check judged the drop and then failed, because it
cut its pictures to 32 colours with pngquant, which this machine does not
have.

The run took 3 h 2 min against R24's 1 h 55 min, since other work shared
the machine: the tile's routing took 2,380 s (R24: 1,789 s), the top's
1,664 s (710 s), and from 22:01 the release run R26 ran beside it.

The hand-off of 1.0 took that build::

   NOTE  own checks failed: 7.log: FAIL VDD pngquant is not installed / ...
   HANDOFF WRITTEN: 44 files, 519.1 MB, in /tmp/r25-handoff-old; manifest /tmp/r25-handoff-old/manifest.tsv

with exit status 0.

Changes tried on this build
---------------------------

``scripts/ir_maps.py`` of 1.0.1 writes palette PNGs itself. On R25's
sign-off folders, without pngquant, it gave ``IR MAPS WRITTEN`` at both
levels with the same worst drops (tile 3.524 and 3.880 mV, top 16.026 mV on
VSS in ``u_bank_3`` at 1.25 times the virus power). The maps are 3.8 to
7.9 kB and look like 1.0's.

``scripts/handoff.py`` of 1.0.1 refuses the build, exit status 1, and
writes nothing::

   own check  /var/cache/rat-pre/own-checks/checks.txt is missing, so it is unknown whether every own check ran
   own check  7 failed: 7.log: FAIL VDD pngquant is not installed / FAIL VSS pngquant is not installed / IR MAPS FAIL
   own check  8 failed: 8.log: FAIL VDD pngquant is not installed / FAIL VSS pngquant is not installed / IR MAPS FAIL
   HANDOFF FAIL: the own checks did not all run and pass; nothing was copied

(1.0's Makefile does not yet write the list of checks, ``checks.txt``.)

The views step of 1.0.1 (``flow/views.tcl`` with
``flow/clock_tree_path.tcl``) was run by hand on R25's final databases,
into a scratch folder. At the tile it kept the models as written, and every
view came out byte for byte as R25's own (the SPEF apart from its
``*DATE`` line), so the top is not rebuilt. At the top it set the ``clk``
paths of all three models from the timer and changed nothing else but the
Liberty comment::

   [INFO FLW-0142] Clock tree path SS clk rise: model min 350.98 max 225.04, timer min 350.98 max 514.51 (derated 333.43 525.76); set from the timer.
   [INFO FLW-0142] Clock tree path SS pclk rise: model min 145.80 max 183.61, timer min 145.80 max 183.61 (derated 138.51 192.79); kept.

The cause of the wrong figure is in R26's record.

Own checks on bad inputs
------------------------

The scan shift simulation and the reset simulation had not been seen to
fail on a bad input. Both were run by hand on scratch inputs:

* ``scripts/scan_shift.py rat_bank`` on R25's tile: ``SCAN PASS`` with its
  own chain list; ``SCAN FAIL`` (exit 1) with a copy in which positions 10
  and 11 of chain 0 are exchanged (``netlist has
  g_entry[24].u_entry.g_slot[0].copy$_DFF_P_ at position 10, the list
  g_entry[24].u_entry.g_slot[1].copy$_DFF_P_``), and with a copy from which
  position 10 is left out.
* ``scripts/reset_x.py`` on a copy of the RTL without ``group_valid <=
  1'b0`` in the reset branch of ``rat_input_stage``: ``grp_ready unknown at
  188 of 208 sampled edges: FAIL`` and ``RESET-X FAIL`` (exit 1);
  ``RESET-X PASS`` on the unchanged copy.

Deleting each of the 26 reset assignments in turn showed what the reset
simulation cannot see. It sends no group, APB read, restore or commit, so a
missing reset of ``next_id``, ``oldest``, the sticky ``bad_restore`` and
``bad_commit`` flags, or the checkpoint control's restore and commit valids
(which feed those flags) passes it, and those registers stay unknown until
traffic arrives. Five more registers clear themselves within a few edges and
leave nothing to see. A missing reset of the tile's ``grp_valid_q`` is
caught only by the check's run of the tile alone. The scan shift simulation at the top
takes only the length of the tile's chains from the tile's list, so an
exchange in that list is caught only by the tile's run (read in the script,
not run).

What failed or went unchecked
-----------------------------

``make signoff`` failed on the own checks, as above. Nothing else failed.
The release bars were not run on R25, and the hand-off of 1.0 was not
compared with R24's file by file.
