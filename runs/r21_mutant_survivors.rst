R21: the survivors of R20's mutant draws
========================================

R20's sign-off left one survivor in the control draw of each level, 19 of 20
at both. This run answers them with the testbench and the specification
alone. The RTL is frozen and was not changed; the faults below were applied
by hand to scratch copies of ``rtl/`` outside the repository.

Top: survivor 93
----------------

::

   survivor 93 (control): rtl/rat_apb_slave.sv:94: u_apb_reset.rst stuck at 0 as the condition of 'apb_pslverr <= 1'b0;', in the logic of u_apb_slave.prdata

The line names the reset branch by its first statement, but the mutant is in
the logic of ``prdata``: in R20's mutated netlist the stuck reset feeds only
the select that holds ``prdata`` through the reset, and the reset of
``apb_pslverr`` is intact. With the mutant, ``apb_prdata`` reloads from the
core side's held read data at every ``pclk`` edge at which the APB logic is
in reset. The ports show it only while ``apb_pready`` is low, and only when
the last completion left other data: after a write, or after a read that an
APB reset abandoned once the core side had taken its data. The
specification's interface defined ``apb_prdata`` only in the completing
cycle, so the bench never looked at it elsewhere (the survivor was already
named so at 4e09794).

The other reading, ``apb_pslverr`` not cleared by the APB reset, was already
caught: a scratch copy whose flag loads its next value in reset fails
``test=apb_reset`` with the bench of R20 and with this one::

   BENCH ERROR edge 126: apb_pslverr 1 with no transfer completed since the APB reset

Changes:

* ``doc/interface.rst``, Reset and initialization: the APB reset's figures,
  as the core reset's in ``pclk`` edges (``apb_pready`` loaded low at e+2,
  the APB logic in reset at e+3 and later, out of reset at f+3). APB port:
  ``apb_prdata`` keeps the value of the last completed transfer until the
  next one completes and neither reset changes it, except that a transfer
  abandoned by an APB reset may leave its data before e+3; it is undefined
  until the first completion after power-up. Writes complete with
  ``apb_prdata`` 0.
* ``tb/rat_tb.sv``: at every ``pclk`` edge, ``apb_prdata`` must equal what
  the last completion left, except at edges up to e+3 of an APB reset; a
  write must complete with ``apb_prdata`` 0; ``apb_pready`` must be low from
  edge e+3 (before, from e+4). ``test=apb_reset`` adds 36 APB resets: pulses
  of 1 to 5 edges first sampled at each of twelve ``pclk`` edges from the
  first access edge of a write, an unmapped read, and a read of ``CONFIG``
  after a write, each followed by a read of ``CKPT`` in the first cycle after
  ``presetn`` rises, whose ``apb_pslverr`` must be low.
* ``doc/spec.rst``: the verification plan's row for ``test=apb_reset``.

The bench still has ten runs. ``test=apb_reset`` simulates 15 us where it
simulated 7 us (2.8 to 2.9 s against 1.8 s), and sign-off's ``rtl_simulation_s``
for all ten runs is 11.5 s and 14.1 s in the two sign-off runs below (12.7 s
in R20), against 40 s.

On scratch copies, the bench of R20 and this one, all ten runs each:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - RTL
     - bench of R20
     - this bench
   * - unmodified
     - pass
     - pass
   * - ``prdata`` loaded in reset (survivor 93)
     - pass
     - ``test=apb_reset`` fails, the others pass
   * - ``apb_pslverr`` not cleared in reset
     - ``test=apb_reset`` fails
     - ``test=apb_reset`` fails
   * - ``grp_valid_q`` not cleared (survivor 90)
     - pass
     - pass

The new check catches survivor 93 in the first part of ``test=apb_reset``
(a read abandoned after the core side took its data), and the sweep alone,
with that part taken out of a scratch copy of the bench, catches it 135
core edges into the run::

   BENCH ERROR edge 2673: apb_prdata 00000071 where the last completion left 00000040, with no transfer completed since
   BENCH ERROR edge 135: apb_prdata 00000072 where the last completion left 00000040, with no transfer completed since

On the unmodified RTL ``test=apb_reset`` prints ``BENCH INFO APB reads 131,
with pslverr 31, abandoned 17, longest 8 access cycles``.

Tile: survivor 90
-----------------

::

   survivor 90 (control): rtl/rat_bank.sv:101: rst_q stuck at 0 as the condition of 'if (rst_q) begin', in the logic of grp_valid_q

The tile is tested where it stands, and no sequence at the top's ports
shows this mutant. The tile takes the core reset one edge after the top
(the specification's Reset and initialization), so its registered reset is
high at an edge t exactly when the top's logic sampled the reset at t-1. The
tile's group-valid input comes from two flip-flops of the top, the accepted
group's valid and the initialization's write valid, and both load 0 at every
edge at which they sample the reset. So at every edge at which the tile
samples its reset high, its group-valid input is low, and the flop loads the
0 that its reset would give: it holds the same value with and without the
mutant in every cycle after the first edge, for any ``rst_n``, ``presetn``
and traffic, in ``test_mode`` as well (the synchronizer is bypassed, but
both sides still sample one reset at one edge). Only the first edge from the
unknown power-up state could differ, and the core reset that must come
before use clears every entry's valid and current bit and reloads its tag,
and leaves no checkpoint live; the hit registers are loaded again for every
group before the pipeline uses them. The tile-level proof cannot see this, since it leaves the tile's
group-valid input free. It stays a listed survivor, as in R06.

As a witness, a scratch copy of the tile counting edges gave, with R20's
bench, over all ten runs and eight tiles, 10,704 edges with the registered reset high and none
with the group-valid input high (7,568 of them in ``test=apb_reset``, whose
second part pulses ``rst_n`` 60 times).

What was run
------------

In ``/work/wt-bench`` (branch ``bench-survivors``), on two threads::

   signoff run signoff/rat_top.toml --only bench,mutants --out /var/cache/bench-so/top -j 2

   PASS  bench        14 of 14 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 871 s
   SIGNOFF PARTIAL rat_top (not signed off): 2 passed; not run: lock, design, coverage, gatesim, ...

It drew the same mutants as R20 (number, draw and change agree in
``mutants.csv``): as there, one of each draw was proved equivalent and
replaced, and number 108 of the control draw was set aside and redrawn::

   pass all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   pass control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Survivor 93 is caught by ``test=apb_reset`` with the first error line above.
Then::

   python3 -m pytest -q tests
   23 passed in 0.42s

   signoff run signoff/rat_top.toml --only lock,design,bench --out /var/cache/bench-so/top-bench -j 2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        14 of 14 items passed, 120 s
   SIGNOFF PARTIAL rat_top (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Not run
-------

The tile's own mutants check (``signoff/rat_bank.toml``, 2,659 s in R20):
its RTL and so its draw are R20's, and survivor 90 cannot be caught at the
top's ports. Coverage and gatesim were not run on the extended bench, nor
the rest of either level's sign-off; nothing physical changed.
