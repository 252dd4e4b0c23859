R22: a fan-out bound in the tile's placement
============================================

In R20 the tile's ECO spent its second round of routing on one net. The
restore select ``restore_id_q[0]`` reaches the checkpoint multiplexer of all
64 entries, and after placement's repair one BUFx10 (``place5034``) drove 88
of those loads over the whole height of the tile. Its slew met the limit on
the global routes and missed it by 2.2 ps once extracted (16 pins), and the
ECO swapped the buffer to BUFx16f in its first round and to BUFx24 in a
second round that routed nothing else. The restore valid bit (71 loads) and
``restore_id_q[2]`` (54) sit on nets of the same kind.

R22 is a trial of the tile alone with one change: placement's repair now
splits nets of more than 48 loads (``BANK_MAX_FANOUT``, a ``set_max_fanout``
ahead of ``repair_design`` in ``flow/place.tcl``).

What was run
------------

``make bank-views NUM_THREADS=10`` and ``make bank-signoff`` in a clone of
8800f0b with the change, on R20's synthesis.

Results
-------

Placement split the three nets::

   [INFO RSZ-0035] Found 3 fanout violations.

The repair put the second half of ``restore_id_q[0]``'s loads behind a
BUFx3 on the first half's net, so those loads gained a buffer level on the
current-bit loop, and placement ended with setup -2.4 ps against +14.1 ps
in R20. The tree stage's repair recovered it (+31.5 ps in both runs).

.. list-table::
   :header-rows: 1

   * - stage
     - R20
     - R22
   * - setup after placement
     - +14.1 ps
     - -2.4 ps
   * - setup after the tree
     - +31.5 ps
     - +31.5 ps
   * - setup on the global routes, after repair
     - +8.8 ps
     - +16.3 ps
   * - setup and hold at FF, routed and extracted
     - -11.5 ps, +5.8 ps
     - -3.9 ps, +6.4 ps
   * - pins over the slew limit, routed
     - 16 on ``net5034`` (``restore_id_q[0]``), worst 322.2 ps
     - 14 on ``net5631`` (``lk_tag_q[109]``), worst 364.1 ps
   * - routing time
     - 5,558 s on 14 threads
     - 6,353 s on 10 threads

The restore select no longer breaks the limit, but a lookup tag's buffer net
does: ``place5631`` (BUFx5) drives 36 compare inputs over 37 x 27 um, and
its slew came out 44 ps over the limit once extracted, although the repair
on the global routes keeps a 30% margin. R20's tile passed that net, so the
class of net is the cause (long nets of 30 to 90 compare inputs, whose
extracted slew runs more than 30% over the global-route estimate), and one
net of it fails in a given placement.

The ECO's first round, which the two port registers needed anyway, mended
it (a faster flavour for ``place5631``, then seven buffers in seven nets)::

   [INFO FLW-0131] ECO round 1 for 13 slew, 2 port registers to move.
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
   [INFO FLW-0131] ECO round 2 for setup -2.4 ps.
   [INFO FLW-0177] ECO round 2 changed no net; the rounds end with setup -2.4 ps.

The second round changed no net, and the ECO wrote its database with the 16
nets of the first round without wires: the incremental global route of the
second round had taken them up. The finishing stage stopped on it::

   Error: finish.tcl, 36 16 nets have no wires, for example _00325_ _00601_ _00621_ _00639_ _01406_

A round that changes no net now ends the rounds only when every net has its
wires, and otherwise routes the ones without (``flow/eco.tcl``). A one-off
detailed route of the 16 nets on the written database, outside the flow,
went wrong (1.8 million markers in its first pass) and was stopped, and the
ECO was run again with the fix.

With the fix the ECO ran its second round again and routed the 16 nets::

   [INFO FLW-0131] ECO round 2 for setup -2.4 ps.
   [INFO FLW-0178] ECO round 2: 16 nets have no wires and are routed again.
   [INFO FLW-0175] Port registers after the ECO: 0 further than 27.0 ps, the worst lk_tag_q[94]$_DFF_P_ at +22.2 ps.

It ended with setup +8.4 ps at SS and hold +6.8 ps at FF on the flow's
extraction (R20: +5.1 and +6.5 ps) and no pin over the slew limit, after
4,944 s on ten threads (R20: 4,783 s on fourteen). The fan-out bound took
the slew out of the second round, but the second round stayed, for 2.4 ps
of setup that it could not change and for the wires that the first round's
nets lost, so the ECO took no less time.

Sign-off
--------

The trial's views were written and its sign-off had started when the
machine that held its build folder was replaced, and the folder went with
it: R22 has no sign-off figure, and the figures above come from the flow's
own logs of that trial.

Decision
--------

The fan-out bound is left out of the flow (``BANK_MAX_FANOUT`` unset, as in
R20). It did not take the ECO's second round away, it put the port
registers 1.2 ps further from the mean (22.2 ps against 21.0 ps), and the
tile's sign-off with it was not seen. The next full run builds the tile
with R20's settings. The fix to the quiet ECO round stays.

What is open
------------

The class of net stays: long nets of 30 to 90 compare inputs whose
extracted slew runs more than 30% over the global-route estimate, of which
one in a given placement fails the slew limit once extracted and takes an
ECO round. A slew margin for that class in the repair on the global routes
was not tried.
