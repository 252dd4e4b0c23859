Interface of the register alias table
=====================================

The register alias table renames a group of six micro-ops in every core
cycle onto 512 physical registers. It returns, for each valid source, the
physical register that holds the newest mapping of its architectural register,
and for each valid destination the previous mapping, which the reorder buffer
frees at commit. It then records the new mappings. The table keeps eight
checkpoints of its mapping for branch recovery and has an APB port for reading
it back.

This document gives everything that can be seen at the ports of ``rat_top``.
A testbench written from it alone must be able to predict every output in
every cycle, except where an order is stated to be free.

Conventions
-----------

An edge is a rising edge of ``clk``. An input is sampled at an edge, and an
output "after edge t" is the value that a flip-flop loaded at edge t, seen at
edge t+1. A group is accepted at edge t when ``grp_valid`` and ``grp_ready``
are both high at t. Every functional output comes straight from a flip-flop.

Sizes are set once in the package ``rat_pkg``.

=============  =======  =====================================================
name           value    meaning
=============  =======  =====================================================
``ENTRIES``    64       entries per bank (64 is built, 48 to 80 are allowed)
``IDX_W``      6        ``$clog2(ENTRIES)``, bits of an index within a bank
``PREG_W``     9        bits of a physical register number, ``{bank, index}``
``OPS``        6        micro-ops per group
``TAG_W``      6        bits of an architectural register tag
``CKPTS``      8        checkpoints
=============  =======  =====================================================

Physical register p lies in bank ``p[PREG_W-1:IDX_W]`` at index
``p[IDX_W-1:0]``. Indices of ``ENTRIES`` and above do not exist, and the free
list never hands them out.

Clocks and resets
-----------------

===========  ==========  ================================================
port         period      use
===========  ==========  ================================================
``clk``      1.111 ns    core clock, every functional port but APB
``rst_n``    async, low  core reset
``pclk``     10 ns       APB clock, asynchronous to ``clk``
``presetn``  async, low  APB reset
===========  ==========  ================================================

Either clock can run slower than its period above, at any ratio between the
two. The rules for an APB reset hold with ``clk`` at its period and ``pclk``
at its period or slower. In scan shift every clock runs at 10 ns.

Ports
-----

Op i, source j uses lookup number ``3*i+j``. Its valid bit is
``grp_src_valid[3*i+j]`` and its tag ``grp_src_tag[6*(3*i+j) +: 6]``.
Op i's destination tag is ``grp_dst_tag[6*i +: 6]`` and its allocated register
``alloc_preg[PREG_W*i +: PREG_W]``.

Groups from decode (north edge, 450 ps budget):

===================  =====  ====  ==================================================
port                 dir    bits  meaning
===================  =====  ====  ==================================================
``grp_valid``        in     1     a group is offered
``grp_ready``        out    1     the table accepts a group at the next edge
``grp_op_valid``     in     6     op i is present
``grp_src_valid``    in     18    op i has source j
``grp_src_tag``      in     108   source tags
``grp_dst_valid``    in     6     op i has a destination
``grp_dst_tag``      in     36    destination tags
``grp_ckpt``         in     1     take a checkpoint after this group
===================  =====  ====  ==================================================

Allocated registers from the free list (north edge, 500 ps budget):

=================  ===  ==========  ===============================================
port               dir  bits        meaning
=================  ===  ==========  ===============================================
``alloc_preg``     in   6*PREG_W    new register of op i, read with the group
=================  ===  ==========  ===============================================

Branch unit (west edge, 610 ps budget):

==================  ===  ====  ===================================================
port                dir  bits  meaning
==================  ===  ====  ===================================================
``restore_valid``   in   1     restore a checkpoint
``restore_id``      in   3     the checkpoint to restore
``commit_valid``    in   1     release the oldest live checkpoint
``commit_id``       in   3     must name the oldest live checkpoint
==================  ===  ====  ===================================================

Sources to dispatch (south edge, 450 ps budget):

==================  ===  ==========  ============================================
port                dir  bits        meaning
==================  ===  ==========  ============================================
``dsp_valid``       out  1           a group's results are on the outputs
``dsp_op_valid``    out  6           the group's ``grp_op_valid``
``dsp_src_preg``    out  18*PREG_W   source j of op i at ``PREG_W*(3*i+j)``
==================  ===  ==========  ============================================

Previous mappings to the reorder buffer (south edge, 560 ps budget):

==================  ===  ==========  ============================================
port                dir  bits        meaning
==================  ===  ==========  ============================================
``rob_valid``       out  1           equal to ``dsp_valid``
``rob_prev_preg``   out  6*PREG_W    previous mapping of op i's destination
``rob_ckpt_valid``  out  1           the group took a checkpoint
``rob_ckpt_id``     out  3           its identifier
==================  ===  ==========  ============================================

APB (west edge, ``pclk``, 5 ns budget each way): ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]`` and ``apb_pwdata[31:0]``
in, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` out.

Scan (east edge): ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]``. Chains 0 to 15 run through the bank tiles (chains 2b and
2b+1 through bank b), 16 to 18 through the top's ``clk`` flip-flops and 19
through its ``pclk`` flip-flops. ``scan_en`` and ``test_mode`` are low in
functional operation.

Renaming
--------

A source or destination counts only when its op is valid as well
(``grp_op_valid[i] & grp_src_valid[3*i+j]``, ``grp_op_valid[i] &
grp_dst_valid[i]``). A group may have no valid op. It is accepted like any
other and leaves with ``dsp_op_valid`` 0, and with ``grp_ckpt`` it takes a
checkpoint of the unchanged mapping.

For a group accepted at edge t, the results are loaded at edge t+4, so the
latency is four cycles. They are:

* ``dsp_src_preg`` of a counted source: the new register of the latest earlier
  op of the same group (lower op number) whose counted destination has the
  same tag, or, when there is none, the table's current mapping of the tag.
  An op's own destination never overrides its own sources. A source that does
  not count gives 0.
* ``rob_prev_preg`` of a counted destination: the same rule applied to the
  destination tag. The earlier op of the group with the same destination wins
  over the table. A destination that does not count gives 0.
* ``dsp_op_valid`` is the group's ``grp_op_valid``.
* ``rob_ckpt_valid`` is ``grp_ckpt``. ``rob_ckpt_id`` is the identifier that
  the ring hands to the group, after the commit and restore of its own edge.
  It is the checkpoint's identifier when ``rob_ckpt_valid`` is set, and the
  identifier that the next checkpoint would get otherwise.

The table's current mapping of tag r is the physical register whose entry
holds tag r with its current bit set. Exactly one exists for every tag once
the table is initialized, because every write of tag r also clears the
previous one.

After the lookups, the group's mappings are recorded. For each counted
destination, the entry of its allocated register gets the tag, and it becomes
the current mapping of the tag unless a later op of the same group writes the
same tag. The previous current entry of that tag loses its current bit. The
next group accepted (at t+1) already sees these mappings, with no stall.

While ``dsp_valid`` is low, ``dsp_op_valid``, ``dsp_src_preg``,
``rob_prev_preg`` and ``rob_ckpt_id`` keep the values of the last group that
left. ``rob_ckpt_valid`` is low whenever ``rob_valid`` is low. Before the first
group after power-up the data outputs are undefined. A core reset does not
change them.

Example. Op 0 writes r5 with register 70, and op 2 reads r5 and writes r5 with
register 71. Op 2's source gives 70 and its previous mapping 70. Op 0's
previous mapping is the table's mapping of r5 before the group. After the
group, 71 is current for r5, and 70 is valid but not current.

Accepting groups
----------------

``grp_ready`` is low during a core reset and until the initial mapping is
written. After that it follows the checkpoints alone. Let L(t) be the number
of live checkpoints after all events sampled at edges up to t (see the next
section). Then ``grp_ready`` at edge t+2 is high exactly when L(t) is 6 or
less. This leaves room for one group at t+1 and one at t+2, whether or not
they take a checkpoint. A group without ``grp_ckpt`` is held back by the same
rule. The table never stalls for any other reason, so it accepts one group in
every cycle while fewer than seven checkpoints are live.

Checkpoints
-----------

Events sampled at one edge take effect in this order: the commit, then the
restore, then the accepted group.

A group with ``grp_ckpt`` takes a checkpoint of the whole mapping after its
own writes. Identifiers are handed out in ring order 0, 1, ..., 7, 0, and so
on. After a core reset the first one is 0. Decode ends a group at its
checkpointing op, so no valid op follows that op in the group. The table does
not check this, and the testbench never breaks it.

A checkpoint is live from its group's acceptance until it is released. The
oldest live checkpoint is the one that was handed out first among those live.

``commit_valid`` at edge t releases the oldest live checkpoint when
``commit_id`` names it. Otherwise (no checkpoint live, or another identifier)
it has no effect and sets the sticky bad-commit flag, which is loaded at edge
t+1.

``restore_valid`` at edge t with ``restore_id`` k is valid when checkpoint k
is live after the commit of edge t and its group was accepted at edge t-4 or
earlier. At the table's latency of four, that is the edge after which the
group's results are on the outputs with ``rob_ckpt_valid``. A valid restore

* makes checkpoint k the current mapping, before the lookups of the group
  accepted at t, which therefore sees the restored mapping;
* releases k and every younger live checkpoint, so the ring hands out k next,
  to the group accepted at t if that group takes a checkpoint;
* cancels the groups accepted at edges t-3, t-2 and t-1. Their results never
  appear on the outputs and none of their registers is current afterwards.
  Their entries do keep the tag and valid bit that they wrote, which a
  readback shows.

Results loaded at edge t or earlier are not withdrawn. The group accepted at
t-4 leaves at the restore's own edge. When it is younger than checkpoint k,
dispatch and the reorder buffer discard its results, as they do for every
group younger than k that left earlier. Any other restore has no effect and
sets the sticky bad-restore flag, which is loaded at edge t+1. Both flags stay
set until a core reset or an APB write that clears them (see Clearing the
error flags).

Example. Group A, accepted at edge 10, takes checkpoint 2. It leaves after
edge 14. A restore of 2 at edge 13 is refused (A is only three edges old).
A restore of 2 at edge 14 is valid: groups accepted at edges 11, 12 and 13
are cancelled, the group accepted at edge 14 sees the mapping as it was after
A, and if it takes a checkpoint it gets identifier 2.

Requests that meet
------------------

===============================================  ===========================================================
case                                             outcome
===============================================  ===========================================================
restore and a group at one edge                  the group sees the restored mapping
restore and a checkpointing group at one edge    the group gets the restored identifier; its checkpoint
                                                 holds the restored mapping plus its own writes
restore and a commit at one edge                 the commit acts first; a restore of the checkpoint it
                                                 released is refused
restore of a checkpoint under four edges old     refused, bad-restore flag, nothing cancelled
two restores on consecutive edges, same id       the second is refused (the id was released, or was just
                                                 handed to a group that is too young)
restore or commit with no checkpoint live        refused, the matching flag
commit of a checkpoint that is not the oldest    refused, bad-commit flag
commit of a checkpoint whose group is in flight  allowed; the group still delivers its results
eight checkpoints live, or seven with one        ``grp_ready`` low as given above
accepted in the cycle before
a restore while no group is offered              applied at its own edge; the next group sees it
two ops of a group with the same destination     the later one is current; the earlier one's register is
                                                 written but not current, and is the later op's previous
                                                 mapping
readback of an entry that a group writes         order free: the value before or after the write
APB read during a core reset or initialization   completes with ``apb_pslverr`` and data 0
APB write to ``ERROR`` and a refused restore or  see Clearing the error flags
commit
===============================================  ===========================================================

The free list must keep two rules, which the table does not check. Two ops
of one group never receive the same allocated register. An allocated register
is never current, neither in the table after the commit and restore of the
group's own edge nor in a checkpoint that is still live after them. A group
accepted with a valid restore can therefore be given a register that was
current only in the groups that this restore cancels. ``alloc_preg`` of an op
without a counted destination is ignored.

Reset and initialization
------------------------

``rst_n`` and ``presetn`` are asynchronous. Each is synchronized into every
clock domain that uses it, and then acts synchronously. The figures below
count edges of the domain's own clock. Let e be the first edge that samples
``rst_n`` low.

* ``grp_ready`` is loaded low at edge e+2, so e+2 is the last edge at which
  a group can be accepted.
* The core logic is in reset at edges e+3 and later, while ``rst_n`` stays
  low. A restore or commit sampled at those edges is ignored. One refused at
  e+2 leaves no flag, because the reset clears both flags at e+3. A group
  accepted at e+2 or earlier whose results were not loaded by e+2 is
  cancelled. ``dsp_valid``, ``rob_valid`` and ``rob_ckpt_valid`` are
  low after edge e+3.
* Every checkpoint is released, both error flags are cleared, and every entry
  loses its valid and current bits.

Let f be the first edge that samples ``rst_n`` high after the reset. Edge
f+3 is the first edge out of reset, and the core logic then writes the
initial mapping, in which architectural register r maps to the r-th register
that the free list can hand out (register r at 64 entries). The writes take
11 cycles, from edge f+4 to f+14, and the initialization ends at edge f+14.
``grp_ready`` is first loaded high at edge f+15. A restore or commit sampled
from f+3 on is handled as usual, so it is refused and sets its flag while no
checkpoint is live, which holds through the whole initialization.

A core reset alone leaves the APB port running. A read, or a write to
``ERROR``, during the reset or the initialization completes with
``apb_pslverr`` and has no effect. The rule is decided at the core edge c of
the transfer (see Clearing the error flags) from the state loaded at edge
c-1: the transfer is refused when c lies from e+4 to f+14, and served
otherwise. A transfer whose c is e+3, the first edge of the reset, is
therefore still served, and the reset clears both flags at that same edge.
A core reset that begins after c does not change a transfer already served,
and it clears both flags anyway.

An APB reset alone leaves the table and the pipeline running. The figures
are those of the core reset, in ``pclk`` edges: with e the first edge that
samples ``presetn`` low, ``apb_pready`` is loaded low at edge e+2 and the APB
logic is in reset at edges e+3 and later while ``presetn`` stays low. With
f the first edge that samples ``presetn`` high, f+3 is its first edge out of
reset. A transfer whose ``apb_pready`` is loaded high at edge e+1 or earlier
completes normally. One that has not completed by then is abandoned without
completing. The first transfer after ``presetn`` rises completes normally,
and its request is raised at edge f+3 at the earliest.

The core side of the crossing is reset by ``presetn`` too, through its own
synchronizer in ``clk``. With e' the first core edge that samples
``presetn`` low, it is in reset at core edges e'+3 and later, long before
the APB side is. A write to ``ERROR`` that meets an APB reset has cleared the
flags at its edge c when e'+3 is c or later, since the clear and the reset
then act at the same edge or the clear comes first. When e'+3 is from s+1 to
c-1, the reset stops the core side's sequence before c, and the write has no
effect.

Two short pulses are exceptions, since the core side leaves reset while the
request is still raised and serves it again from the start. When fewer than
four ``pclk`` edges sample ``presetn`` low, the APB side resets only after
that, so the transfer is still abandoned, but its clear can act once more at
a later core edge. When no ``pclk`` edge samples ``presetn`` low at all, the
APB side never resets, and the transfer completes normally with its clear
at the later edge. In both cases an error flagged between the first clear
and the later one is cleared as well. A ``presetn`` pulse that four or more
``pclk`` edges sample low avoids this.

APB port
--------

The port follows the AMBA APB protocol with wait states. A transfer starts
with a setup cycle (``apb_psel`` high, ``apb_penable`` low) followed by access
cycles (both high), and completes in the access cycle where ``apb_pready`` is
high. ``apb_pready`` is high for exactly that one cycle. ``apb_prdata`` and
``apb_pslverr`` are valid in that cycle and keep their values until the next
transfer completes, and a core reset changes neither. An APB reset changes
them at two edges (see Reset and initialization). Its edge e+2 can load both
with the response of the transfer that this reset abandons, although it
loads ``apb_pready`` low. Its edge e+3 loads ``apb_pslverr`` low, and it
stays low until the next transfer completes. At power-up ``apb_pready`` is
undefined until the first APB reset loads it low at its edge e+2,
``apb_pslverr`` until that reset's edge e+3, and ``apb_prdata`` until the
first transfer completes. Address bits 1 and 0 are ignored.

Reads cross to the core clock and back, which takes a few cycles of each
clock. A read completes with ``apb_pslverr`` high and data 0 when the core is
in reset, is initializing, or the address maps to nothing. A write to
``ERROR`` crosses in the same way and clears flags (see Clearing the error
flags). Writes to every other address have no effect. The edge that samples
their first access cycle loads ``apb_pready``, so they complete after one
wait state with ``apb_pslverr`` high and ``apb_prdata`` 0. When that edge
lies from e+2 to f+2 of an APB reset, ``apb_pready`` is loaded at f+3
instead.

===============  =====================  ===================================================
address          register               contents
===============  =====================  ===================================================
0x000 + 4*p      ``ENTRY[p]``           bits 7 valid, 6 current, 5:0 tag of physical register
                                        p, for p from 0 to 8*2^IDX_W-1 with index below
                                        ``ENTRIES``; an invalid entry reads tag 0
0xFF0            ``CKPT``               bits 3:0 live checkpoints, 6:4 oldest live identifier
                                        (the next to be handed out when none is live)
0xFF4            ``ERROR``              bit 0 bad restore, bit 1 bad commit; sticky, and
                                        cleared by writing 1 to the bit
0xFF8            ``CONFIG``             bits 7:0 ``ENTRIES``
other                                   ``apb_pslverr``
===============  =====================  ===================================================

Unused bits read 0. A read returns the register as it stood after one core
edge from s+1 to c-1, with s and c found as under Clearing the error flags.
Its order against groups and against the initialization's writes in that
time is free. A read served at c = f+15 or f+16 can therefore still show the
entries that the initialization writes last as invalid (``ENTRY[54]`` to
``ENTRY[63]`` at f+15 and ``ENTRY[60]`` to ``ENTRY[63]`` at f+16 at 64
entries). For ``ERROR`` the edge is given exactly below.

Clearing the error flags
~~~~~~~~~~~~~~~~~~~~~~~~

``ERROR`` is write-one-to-clear. A write to 0xFF4 clears bit 0 (bad restore)
where ``apb_pwdata[0]`` is 1 and bit 1 (bad commit) where ``apb_pwdata[1]``
is 1, and leaves a bit whose data bit is 0 as it is. Bits 31 to 2 of
``apb_pwdata`` are ignored. The write completes with ``apb_prdata`` 0, and
with ``apb_pslverr`` low when it was served or high when it was refused
(its edge c in a core reset or the initialization, see Reset and
initialization). A refused write has no effect. A write of 0,
or one that clears a flag that is already clear, is served and changes
nothing.

The write takes effect at one core edge c. Let a be the ``pclk`` edge at
which the APB side raises the request. That is the edge that samples the
first access cycle of the transfer (``apb_psel`` and ``apb_penable`` high),
unless the APB logic is in reset there (the first transfer after an APB
reset) or the previous transfer's acknowledge is still seen there. Then it
is the first later edge free of both, f+3 at the earliest. The acknowledge
is still seen after an abandoned transfer, and after a completed one when
``clk`` runs much slower than 900 MHz. At 900 MHz it has fallen by the next
transfer's first access cycle. Let s be the first
``clk`` edge after a. Then c is edge s+5, and the acknowledge is loaded at
c+1. With p the first ``pclk`` edge after c+1, ``apb_pready`` is loaded high
at edge p+2, so the write completes in the cycle after that edge, only after
c.

The request and the acknowledge each cross between the clocks through two
flip-flops. In simulation of the RTL and of the netlists, a ``clk`` edge
within 200 ps of edge a, on either side, may count as s or not, and a
``pclk`` edge within 200 ps of edge c+1 may count as p or not. The choice is
free. In the built block the constraints bound each crossing path to
1,000 ps from its launching clock pin, and the two clock trees' latencies
differ, so the free window is wider there: its size at each corner is given
in the integration notes.

A read of ``ERROR`` samples the flags at its own edge c, found the same way,
and returns them as they were loaded at edge c-1 or earlier. A read issued
after a write has completed therefore sees that write's clear.

At edge c a flag is loaded with its old value, cleared where the write asks,
and then set again by a refused restore or commit sampled at edge c-1. The
new error wins, so it is never lost. The table below gives each case for one
flag and a write whose data bit for that flag is 1, with t the edge that
samples the restore or commit.

==============================================  ==================================================
case                                            flag after edge c
==============================================  ==================================================
refused restore or commit at t = c-1            set (the meeting case: the new error is kept)
refused restore or commit at t <= c-2 only      clear
refused restore or commit at t >= c             clear after c, set again from edge t+1
write with the flag's data bit 0                unchanged
write refused (c from e+4 to f+14)              unchanged; a core reset clears the flag anyway
core reset whose first edge e+3 is c            clear (the reset wins); the write is served
core reset beginning after edge c               the write is served; the reset clears the flag
core side first in APB reset at e'+3 <= c-1     no clear; the transfer is abandoned
core side first in APB reset at e'+3 >= c       cleared; the transfer completes or is abandoned as
                                                given under Reset and initialization
==============================================  ==================================================

Both flags follow the same rules independently, and one write can clear
both. A restore and a commit that are both refused at t = c-1 keep both
flags set. Only one APB transfer is in flight at a time, so two clears never
meet. The exceptions for APB resets shorter than four ``pclk`` edges are
given under Reset and initialization.

Release 1.0.1 refused every write, ``ERROR`` included, and cleared the flags
only by a core reset.

Test modes
----------

``test_mode`` bypasses the reset synchronizers, so that every reset comes
straight from its pin. ``scan_en`` shifts the chains and opens every clock
gate. Every flip-flop is on a chain, and no chain mixes ``clk`` and ``pclk``
flip-flops. The kit's scan flip-flop has only an inverting output, so the data
is inverted from one flip-flop of a chain to the next.
