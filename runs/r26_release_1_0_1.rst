R26: release run of 1.0.1
=========================

R26 builds release 1.0.1, the frozen design of release 1.0 with four
changes outside the database-building scripts: the top's timing models get
their clock tree paths from the timer, the IR map check needs no picture
compressor, the hand-off refuses a build that did not sign off, and CI runs
mutants and coverage at the tile, with a bench of the tile alone that
catches the one mutant that the top's bench left.

What was run
------------

In a fresh clone of f030627 under /work, with an empty HOME, an empty build
folder under /var/cache and the locked limits beside the clone::

   make signoff NUM_THREADS=14 TOP_THREADS=12 BANK_SIGNOFF_THREADS=3 SIGNOFF_ARGS=--record

It started at 22:01:26 and ended at 01:02:25 (10,859 s) with::

   SIGNOFF PASS rat_bank: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: every check passed
   signoff: every part passed

Both levels came out as R24: the same ECO rounds, slacks and drops, and
``--record`` left ``runs/signoff.csv`` unchanged, so all 31 recorded
figures are R24's. The final DEF and netlist of both levels are byte for
byte R25's, and the SHA-256 of both abstracts equals R24's manifest::

   pass setup/func/SS: 0.006378 ns (at least 0), lk_tag_q[108]$_DFF_P_/QN to hit[18]$_DFF_P_/D
   pass hold/func/FF: 0.006459 ns (at least 0), g_entry[14].u_entry.g_slot[2].copy$_DFF_P_/QN to g_entry[14].u_entry.g_slot[7].copy$_DFF_P_/SI
   pass setup/func/SS: 0.055128 ns (at least 0), u_apb_reader.word[8]$_DFF_P_/QN to u_apb_reader.read_data[0]$_SDFF_PP0_/D
   pass hold/func/FF: 0.01617 ns (at least 0), u_apb_reader.u_request_sync.q$_DFF_P_/QN to u_apb_reader.word[8]$_DFF_P_/SI
   pass drop/VDD: 1.1397 % (at most 1.8), 7.98 mV at clkbuf_leaf_8_u_input_stage.group_clk (105.3, 343.71)
   pass drop/VSS: 1.2773 % (at most 1.8), 8.94 mV at u_bank_3 (42.336, 42.512)

The tile's sign-off counted its own reset bench, so its mutants read 30 of
30 and 20 of 20 in control; the top's read 30 of 30 and 20 of 20, with one
control mutant set aside by the tool's rule for scan mode and redrawn.
Coverage was 100% of lines and branches at the tile, and 100% of lines and
96.7% of branches at the top.

The tile's views were done at 23:57 and the top's flow at 00:33. Routing
took 3,644 s at the tile and 927 s at the top, against 1,789 s and 710 s in
R24, because R25, sign-off runs of the tile's bench and CI shared the
machine.

Then, in the same clone, ``signoff run --release`` at both levels, ``make
handoff``, ``make top-grid-trial`` and one stage alone, and ``.ci/run`` in a
fresh clone of its own. R25 shared the machine until 23:36, and CI ran beside
the run from 23:43 to 23:55.

Clock tree paths of the top's models
------------------------------------

In 1.0 the top's models gave ``clk`` a ``max_clock_tree_path`` below its
``min_clock_tree_path`` at every corner (225.0 against 351.0 ps at SS). We
read the models against ``report_clock_latency -include_internal_latency``
on R25's final databases, with the views' own constraints and propagated
clocks:

* ``write_timing_model`` sets the constraints' derate aside. The model's
  figures are the timer's with ``set_timing_derate -early 1.0 -late 1.0``
  (the top's min of 350.98 ps at SS is the derated 333.43 ps / 0.95).
* At the tile, both paths are the timer's to the hundredth of a ps.
* At the top, the min is the timer's earliest arrival, a top register
  (``u_apb_reader.step[3]`` at SS, rising). The latest register is inside
  a tile: the timer gives 225.04 ps of network latency to ``u_bank_0/clk`` and
  289.47 ps of the tile's own tree from its model, 514.51 ps in all. The
  model wrote only the 225.04 ps.

A top of two flip-flops and a block of two, written and read the
same way in a scratch folder, shows the same: the block's model gave 67.66
ps as its max path, the timer 44.85 + 67.66 = 112.51 ps at the top, and the
top's model 44.85 ps. So the tool finds the right endpoint from correct
inputs and writes only its network part. The views step now reads the
timer's earliest and latest arrival of each clock and edge, internal latency
included and derate set aside as in the model, and where the model is more
than 0.5 ps off it sets both paths of that clock from the timer and says so
in the library's comment (``flow/clock_tree_path.tcl``). Each figure is
logged::

   [INFO FLW-0142] Clock tree path SS clk rise: model min 350.98 max 225.04, timer min 350.98 max 514.51 (derated 333.43 525.76); set from the timer.
   [INFO FLW-0142] Clock tree path SS clk rise: model min 231.99 max 289.47, timer min 231.99 max 289.47 (derated 220.39 303.94); kept.

The tile's models are kept as the tool wrote them and are byte for byte
R25's, so the top was built on the same views as in R24. In the table,
from R26's views logs and ``.clock`` files, "tool" is what
``write_timing_model`` wrote, "timer" the timer's arrival without derate,
"derated" with sign-off's 0.95 and 1.05 (a tile's own tree path is not
derated at the top), "mean" the ``.clock`` file's mean arrival at the
level's own registers on rising edges, and ".lib" says whose figures the
handed-over model carries. Figures in ps:

============  ======  ========  ====  ========  ========  =========  =========  ===========  ===========  ======  =====
level         corner  clock     edge  tool min  tool max  timer min  timer max  derated min  derated max  mean    .lib 
============  ======  ========  ====  ========  ========  =========  =========  ===========  ===========  ======  =====
``rat_bank``  SS      ``clk``   rise  231.99    289.47    231.99     289.47     220.39       303.94       261.23  tool
``rat_bank``  SS      ``clk``   fall  255.82    317.24    255.82     317.24     243.03       333.10       261.23  tool
``rat_bank``  TT      ``clk``   rise  168.02    208.32    168.02     208.32     159.62       218.73       187.86  tool
``rat_bank``  TT      ``clk``   fall  178.31    220.40    178.31     220.40     169.39       231.42       187.86  tool
``rat_bank``  FF      ``clk``   rise  130.98    161.60    130.98     161.60     124.43       169.68       145.49  tool
``rat_bank``  FF      ``clk``   fall  135.71    167.01    135.71     167.01     128.92       175.37       145.49  tool
``rat_top``   SS      ``clk``   rise  350.98    225.04    350.98     514.51     333.43       525.76       403.72  timer
``rat_top``   SS      ``clk``   fall  394.23    247.29    394.23     564.53     374.52       576.89       403.72  timer
``rat_top``   SS      ``pclk``  rise  145.80    183.61    145.80     183.61     138.51       192.79       170.65  tool
``rat_top``   SS      ``pclk``  fall  173.63    207.32    173.63     207.32     164.94       217.68       170.65  tool
``rat_top``   TT      ``clk``   rise  254.67    175.10    254.68     383.42     241.94       392.18       290.30  timer
``rat_top``   TT      ``clk``   fall  269.91    187.68    269.91     408.08     256.42       417.46       290.30  timer
``rat_top``   TT      ``pclk``  rise  107.79    133.29    107.79     133.28     102.40       139.95       124.64  tool
``rat_top``   TT      ``pclk``  fall  120.39    144.04    120.39     144.04     114.37       151.25       124.64  tool
``rat_top``   FF      ``clk``   rise  194.74    147.07    194.74     308.67     185.00       316.02       225.21  timer
``rat_top``   FF      ``clk``   fall  201.30    155.16    201.30     322.18     191.23       329.94       225.21  timer
``rat_top``   FF      ``pclk``  rise  85.35     104.05    85.35      104.05     81.08        109.26       97.78   tool
``rat_top``   FF      ``pclk``  fall  91.26     109.11    91.26      109.11     86.70        114.56       97.78   tool
============  ======  ========  ====  ========  ========  =========  =========  ===========  ===========  ======  =====

The timer's figures are read to 0.001 ps, so the top's min paths moved by
less than 0.001 ps when they were set. On rising edges, to which the mean
refers, min <= mean <= max at every corner of both levels. Apart from the
comment and the ``clk`` paths, the top's models are R25's (the FF model
with its lines in another order, as R24 noted of its rebuild).

IR maps and hand-off
--------------------

``scripts/ir_maps.py`` now writes each map as a palette PNG with zlib, and
cutting the copies in ``runs/`` to 32 colours is ``make pictures``, outside
``make signoff``. ``scripts/setup.sh`` installs pngquant with the other
packages, and ``.ci/run`` calls it. The check is seen failing in the tests
that ``make ci`` runs, on ``tests/cases/ir_maps`` (an unparsed line, a tile instance over 3%)
and passing on the good cases, and R25 shows it passing on real sign-off
data without pngquant. In R26 it gave:

::

   map   VDD worst 3.524 mV at the power-virus power, 4.405 mV at 1.25 times it, at (82.08, 6.75) um; 143692 pins; /work/r26/build/rat_bank/views/rat_bank_VDD_ir.png (7890 bytes)
   map   VDD worst 12.837 mV at 1.25 times the power-virus power, in u_bank_4; 260403 pins of the top's own cells and 8 tile instances; /work/r26/build/rat_top/views/rat_top_VDD_ir.png (3798 bytes)
   map   VSS worst 16.026 mV at 1.25 times the power-virus power, in u_bank_3; 260403 pins of the top's own cells and 8 tile instances; /work/r26/build/rat_top/views/rat_top_VSS_ir.png (3855 bytes)
   IR MAPS WRITTEN

These are R24's figures. pngquant was not installed on the machine during
the run.

``scripts/handoff.py`` collects every cause before it copies anything and
fails if a level's verdict is not PASS, or an own check failed, did not
finish or is missing from the list of checks that ``make own-checks`` now
writes. R25's build shows it refusing.

Tile mutants and coverage in CI
-------------------------------

``ci-rtl`` now runs ``lock,design,bench,mutants,coverage`` at the tile too.
With the top's bench alone, the tile's draw leaves one control mutant, as
in R20 and R24::

   survivor 90 (control): rtl/rat_bank.sv:101: rst_q stuck at 0 as the condition of 'if (rst_q) begin', in the logic of grp_valid_q

``grp_valid_q`` loads its input at every edge, so the lost reset matters
only at an edge where the tile's registered reset and its ``grp_valid`` are
both high. Inside the top they never are: the top's ``grp_valid`` comes from
flip-flops that load 0 at the same edges at which the tile samples the
reset. A bench of the tile alone, ``tests/rat_bank_reset_tb.sv``, offers a
group at every edge of the reset, its last included, then checks that the
first group after the reset misses the tags written during it, and that
its own write is the only entry read back valid. It is an extra bench in
``signoff/rat_bank.toml``, which counts for mutants and coverage but not at
a release, and the specification now says that the tile drops a group
sampled while its logic is in reset. With it the tile's draw catches 20 of
20 control mutants (``90,control,caught,rat_bank_reset_tb.reset_edges=6``).
At a release the top's bench alone counts, 19 of 20, against 14.

``.ci/run`` in a fresh clone of f030627 with an empty HOME, beside R26 and
at lower priority, ended ``CI PASS`` in 696 s (R24: 233 s on an idle
machine). The top's mutants took 547 s of it and the tile's 82 s::

   PASS  mutants      2 of 2 items passed, 82 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

On the commit with this record, 6eb19cd, ``.ci/run`` in a fresh clone with
an empty HOME ended ``CI PASS`` in 359 s on an otherwise idle machine.

Release bars
------------

``signoff run signoff/rat_bank.toml --release --out build/so/bank-release
-j 3`` ran beside the top's flow and sign-off (1,333 s), and the top's with
``-j 8`` once the top's sign-off had ended (1,444 s)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rat_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No item was refused, so ``signoff/pending`` stays empty.

Hand-off
--------

``make handoff`` in the same clone took 2.5 s::

   # Checkout at hand-off: f030627 (git describe --always --dirty in /work/r26).
   # Committed sources that sign-off records reading (report.json inputs outside build/): all 21 match this checkout.
   # Sign-off verdict of rat_bank: PASS (build/so/bank-full/report.json, signoff 1.6d)
   # Sign-off verdict of rat_top: PASS (build/so/top-full/report.json, signoff 1.6d)
   # Own checks (build/own-checks): all 8 pass
   HANDOFF WRITTEN: 44 files, 519.0 MB, in build/handoff; manifest build/handoff/manifest.tsv

Its refusal of a build that did not sign off is shown on R25's build, in
that run's record.

As a new user
-------------

The run itself was the new user's ``make signoff``: a fresh clone, an empty
HOME and an empty build folder on a machine without pngquant. Then, in the
same clone:

* ``make handoff``, as above.
* ``make top-grid-trial NUM_THREADS=14 TOP_THREADS=12`` stopped with
  ``only 8513 of the 9624 instances with power in the report are in the
  database``. The database escapes the brackets in instance names
  (``read_data\[0\]``) and sign-off's power report does not, so 1,111
  register names did not match. ``flow/ir_estimate.tcl`` now matches the
  names without the escapes, and with it the trial gave 1.14% on VDD and
  1.28% on VSS, sign-off's figures, in 76 s. This step changed after
  f030627 and is not part of ``make signoff``.
* One stage alone: ``make bank-final`` with the run's thread counts did
  nothing, since no input had changed. With ``final.gds`` deleted it reran
  the finish stage alone in 55 s, and its DEF and netlist came out byte for
  byte as before. In another fresh clone, ``make bank-synth NUM_THREADS=2``
  ran synthesis alone in 20 s and gave R26's netlist byte for byte.
* ``scripts/setup.sh`` (4 s, pngquant and the rest were then installed) and
  ``make pictures``, which wrote the eight copies now in ``runs/``. The
  tile's layout pictures there were older than R24's tile and are now
  R26's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (release 1.0)
     - R26 (release 1.0.1)
   * - sign-off figures recorded in ``runs/signoff.csv``
     - 31
     - the same 31; ``--record`` left the file unchanged
   * - tile setup, hold at FF, port registers, IR drop
     - +6.4 ps, +6.5 ps, 21.0 ps, 0.50% and 0.55%
     - the same
   * - top setup, hold at FF, port registers, IR drop
     - +55.1 ps, +16.2 ps, 20.6 ps, 1.14% and 1.28%
     - the same
   * - tile and top DEF and netlist
     - 
     - byte for byte R25's; both abstracts' SHA-256 as in R24's manifest
   * - top model, ``clk`` max tree path at SS, TT, FF (rise)
     - 225.0, 175.1, 147.1 ps, below the min
     - 514.5, 383.4, 308.7 ps, from the timer
   * - tile mutants at ``make signoff`` (control)
     - 19 of 20
     - 20 of 20 with the tile's own bench; 19 of 20 at a release
   * - IR map check without pngquant
     - fails (R25)
     - passes
   * - hand-off of a build that did not sign off
     - written, with a note (R25)
     - refused, nothing written (R25's build)
   * - CI
     - 233 s, no tile mutants or coverage
     - 696 s beside R26, with them

What failed or went unchecked
-----------------------------

Nothing in ``make signoff``, the release bars or the hand-off failed. The
README's ``make top-grid-trial`` failed as described and was fixed after
the release commit. The new-user run used the release commit f030627; the
final commit adds only the grid trial's fix and documents, so the full
rebuild was not repeated on it, and ``.ci/run`` was (above). The tile's
mutant 90 is caught only by the tile's own bench, which a release does not
count. The new bench takes the tile's port names and their use from the
tile's RTL and the reset check's bench, since the specification has no
table of the tile's ports. ``make
pictures`` cuts the IR maps, which are already palette PNGs, to larger
files than the check writes. Scan capture is not simulated, only shift.
