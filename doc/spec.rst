Specification of the register alias table
=========================================

The register alias table renames one group of six micro-ops in every cycle of
the 900 MHz core clock. It is a CAM with one entry per physical register. An
entry holds the architectural tag mapped to its register, a valid bit and a
current bit, and a lookup returns the one entry whose tag matches and whose
current bit is set. A group brings up to 18 source tags and six destination
tags. For each source we return the register that holds the newest mapping, and
for each destination its previous mapping, which the reorder buffer frees at
commit. We then write the group's new mappings, and the next group, one cycle
later, sees them without a stall. Eight checkpoints of the current bits let the
branch unit undo a wrong path in one cycle, and an APB port reads the table
back.

The table is built from eight copies of one hardened bank tile of 64 entries,
four on each side of a central spine that holds the top's own logic. Tags run
down the spine into the tiles, and the tiles' hits come back into the spine and
are merged on their way to the south edge. Everything that can be seen at the
ports, with the order of requests that meet, is given in the interface
specification (Interface of the register alias table), and this document does
not repeat it.

Sizes
-----

Every size follows from ``ENTRIES``, the number of entries per bank. It is set
once in the package ``rat_pkg``, which the top, the tile and the testbench
import, because a hardened tile takes no parameter override. We build 64
entries, the value nearest the cell estimate in the first synthesis (run
R01). Any value from 48 to 80 keeps the same throughput, but only 64 has
been synthesized and tested.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - quantity
     - 48 entries
     - 64 entries
     - 80 entries
   * - index bits, ``IDX_W`` = ``$clog2(ENTRIES)``
     - 6
     - 6
     - 7
   * - register number bits, ``PREG_W`` = 3 + ``IDX_W``
     - 9
     - 9
     - 10
   * - physical registers, 8 x ``ENTRIES``
     - 384
     - 512
     - 640
   * - hit bits into the merge, 8 banks x 24 lookups x (1 + ``IDX_W``)
     - 1,344
     - 1,344
     - 1,536
   * - flip-flops per tile, 16 per entry plus the input and output stages
     - 1,177
     - 1,433
     - 1,720

The flip-flop count is taken from the tile's RTL as it stands, and the first
synthesis (run R01) found the same 1,433. At 64 entries it is 64 x 16 = 1,024
in the entries (tag 6, valid, current and eight checkpoint copies), 233 in
the input stage and 176 in the hit and readback outputs.

A physical register number is ``{bank, index}``, so bank b holds registers b x
2^IDX_W up to b x 2^IDX_W + ``ENTRIES`` - 1. At 64 entries register 200 is
index 8 of bank 3. At 48 entries the numbers with index 48 to 63 do not exist
and the free list never hands them out. At 80 entries bank 1 starts at register
128.

Units and modules
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - module
     - instances
     - contents
     - cells (first estimate)
   * - ``rat_top``
     - the top level
     - the top's own units below, and the eight tiles
     - 10,000 of its own
   * - ``rat_bank``
     - ``u_bank_0`` to ``u_bank_7``
     - one bank tile: 64 entries, 24 x 64 comparators, 24 hit encoders, write
       decode, checkpoint slots, readback mux, input and output stages
     - 26,000 each
   * - ``rat_bank_entry``
     - 64 in each tile
     - one entry with its tag, valid bit, current bit, eight checkpoint copies
       and 24 comparators
     - part of the tile
   * - ``rat_clock_gate``
     - at both levels
     - the kit's integrated clock gate, test enable from ``scan_en``
     - one cell
   * - ``rat_sync``
     - in the APB crossing
     - two-flop synchronizer for one level signal
     - two flip-flops
   * - ``rat_reset_sync``
     - three, for ``rst_n`` into ``clk``, ``presetn`` into ``pclk`` and
       ``presetn`` into ``clk``
     - reset synchronizer with an early tap for ready outputs
     - three flip-flops

The whole table was estimated at 8 x 26,000 + 10,000 = 218,000 placed cells,
and the release build has 8 x 26,548 + 9,624 = 222,008 (run R24). There is
no SRAM. A checkpoint is written and read as a whole 64-bit column in one
cycle, and every entry is compared in every cycle, which only flip-flops give.

The top's own logic is split into these modules, all instantiated once in
``rat_top``:

.. list-table::
   :header-rows: 1
   :widths: 26 10 46 18

   * - module
     - stage
     - work
     - cells (first estimate)
   * - ``rat_input_stage``, the group stage
     - S0
     - input flip-flops of groups and allocated registers, bank decode of
       ``alloc_preg``, in-group comparators and last-writer flags, and the
       drive of tags and write commands down the spine into the tiles
     - 3,000, and 2,000 of repeaters
   * - ``rat_checkpoint_control``
     - S0
     - identifier ring, live and restorable checkpoints, restore and commit
       checks, error flags and ``grp_ready``
     - 500 with the initializer
   * - ``rat_initializer``
     - after a core reset
     - the initial mapping, written through the tiles' write ports
     - (above)
   * - ``rat_result_pipe``
     - S1 to S3
     - carries the group's override selects, allocated registers and
       checkpoint identifier along the spine, and merges the eight banks'
       hits at S3
     - 3,000 with the output stage
   * - ``rat_output_stage``
     - S4
     - in-group override and the output flip-flops
     - (above)
   * - ``rat_apb_slave``
     - on ``pclk``
     - APB slave and the request side of the read handshake
     - 1,000 with the reader
   * - ``rat_apb_reader``
     - on ``clk``
     - core side of the read handshake, entry and status reads
     - (above)

Pipeline
--------

A group accepted at edge t is loaded into the output flip-flops at edge t+4, so
the latency is four cycles against the limit of five. The spare stage was kept
for the longest wire, and timing closed without it (run R24). The rules for
checkpoints below are written so that adding it changes nothing at the ports
but the latency.

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 58

   * - stage
     - edge
     - place
     - work
   * - S0
     - t
     - ``rat_input_stage`` and ``rat_checkpoint_control``, north end of the
       spine
     - input flip-flops, accept, checkpoint identifier, restore and commit
       checks, with bank decode and in-group compares in the cycle that
       follows
   * - S1
     - t+1
     - input stage of every tile
     - lookup tags, write enables and indices, last-writer flags, checkpoint
       and restore commands arrive in all eight tiles
   * - S2
     - t+2
     - each tile
     - 24 tags compared with 64 entries and the hits encoded, while the same
       edge updates the tags, valid bits, current bits and checkpoint slot
   * - S3
     - t+3
     - ``rat_result_pipe``, south end of the spine
     - the eight banks' hits ORed for each lookup
   * - S4
     - t+4
     - ``rat_output_stage``, south edge
     - in-group override, results on the ``dsp_*`` and ``rob_*`` ports

The in-group override needs no lookup, so its selects and the allocated
registers travel down the spine in the S1 to S3 registers of
``rat_result_pipe`` and meet the merged hits at S3. Because the tile encodes a
missing hit as index 0, the merge is a plain OR. At 64 entries each tile sends
24 x 7 = 168 hit bits, a hit and a 6-bit index for each lookup, so 8 x 24 x 7 =
1,344 bits converge on the merge. Exactly one bank hits for each counted tag
once the table is initialized, and the bank number is the encoded position of
its hit bit.

The current-bit loop
--------------------

Each entry updates its current bit in one cycle at S2. The loop is what lets
the next group see this group's writes without a bypass. For each entry the
tile computes:

* The base is the selected checkpoint copy when a restore is applied at this
  edge, else the current bit itself.
* The clear is set when the entry is valid and its tag equals a valid
  destination tag of the group.
* The set is on when an op writes the entry and is the last writer of its tag
  in the group (the top's last-writer flag).

The new current bit is the set, or the base without the clear. It is written
into the current bit and, when the group takes a checkpoint, into that
checkpoint's copy. A lookup hits an entry that is valid, whose base is set and
whose tag matches, so a group accepted with a restore already looks up the
restored mapping. The clear leaves the base out, so the restore select runs
beside the destination compare and not in front of it.

Example. Group A, accepted at edge 10, writes r5 into register 70. At edge 12
entry 70 gets tag 5 and its current bit, and the old entry of r5 loses its own.
Group B, accepted at edge 11, compares at its S2 edge (13) against these new
bits, so a source r5 of group B returns 70.

We expected the longest path in the tile to run from the lookup tag
flip-flops through the fanout to 64 entries, the compare, the clear and the
update into the current bit, at about 11 gate levels and 640 ps. In the built
tile the worst setup path at sign-off runs from a lookup tag flip-flop
through the compare to a hit flip-flop (``lk_tag_q[108]`` to ``hit[18]``,
+6.4 ps at SS in run R24).

Checkpoints and restores
------------------------

The port rules for checkpoints, commits and restores, with their outcomes when
they meet at one edge, are in the interface specification (Interface of the
register alias table, sections Checkpoints and Requests that meet). Here we
describe how the top implements them.

``rat_checkpoint_control`` keeps a live bit and a restorable bit for each
identifier, the next identifier of the ring and the oldest live one. All of it
is decided in the S0 to S1 cycle from the registered commit, restore and group,
in the order commit, restore, group. A group accepted with a restore therefore
gets the restored identifier, because the restore has already moved the ring
back. The tiles receive the restore and the checkpoint take in their S1 stage
and apply both at S2, the restore first.

A checkpoint becomes restorable four edges after its group's acceptance. This
is counted by age and not by the edge at which the group's results leave, so
using the spare fifth stage would not move it. When a restore sampled at edge t
is valid, the groups accepted at t-3, t-2 and t-1 are cancelled. At edge t they
sit in S3, S2 and S1, and their valid bits are cleared as they move on at edge
t+1. The group accepted at t-4 has already loaded the output flip-flops at edge
t, and the outputs come straight from those flip-flops, so nothing can stop it.
Results loaded at or before the restore's edge are never withdrawn, and
dispatch and the reorder buffer discard those of groups younger than the
restored checkpoint. The cancelled groups have already written tags and valid
bits in the tiles, but the restore replaces the current bits, so none of their
mappings is current any more.

The ring has eight slots. Under the power-virus workload every group takes a
checkpoint and every fourth edge restores the checkpoint taken four edges
before. Between two restores the groups of four edges take checkpoints, so at
most four are live after any edge. Even if we count the group accepted at a
restore's edge before the restore releases anything, at most five slots are in
use. ``grp_ready`` falls only when more than six are live (Interface of the
register alias table, section Accepting groups), so the power virus never
stalls.

Reset and initialization
------------------------

Each reset is synchronized into every clock domain that uses it by its own
``rat_reset_sync``. Its three flip-flops give two outputs, an early one from
the second flip-flop and the reset itself from the third. Ready outputs
(``grp_ready``, ``apb_pready``) are cleared by the early tap, so they drop one
edge before the logic behind them takes the reset, and a transfer accepted at
the last ready edge is in flight and cancelled with the rest. Every flip-flop
is a scan flip-flop without an asynchronous reset, so reset acts synchronously
and needs the clock running. The tile registers the reset once more, like every
other input, and so takes it one edge after the top. Its logic is thus in
reset at each edge after one that samples ``rst`` high, and a group sampled at
such an edge is dropped, lookups and writes alike. The first group that the
tile accepts after a reset is the one sampled at the second edge that samples
``rst`` low. In ``test_mode`` the
synchronizers are bypassed and the reset comes straight from its pin.

A core reset clears every valid and current bit, releases every checkpoint and
clears the error flags. The checkpoint slots are not cleared. A take sampled
during the reset is dropped, and no checkpoint is live afterwards, so their old
contents are never restored. When the reset ends, ``rat_initializer`` writes
the initial mapping through the tiles' normal write ports, six tags per cycle.
The 64 tags take 64 / 6 = 10.7, so 11 cycles of the 16 allowed. Architectural
register r maps to the r-th register that the free list can hand out. At 64
entries that is register r, and at 48 entries tags 48 to 63 go to registers 64
to 79 in bank 1. The edges at which ``grp_ready`` falls and rises, and what
each reset does alone, are in the interface specification (Interface of the
register alias table, section Reset and initialization).

The APB crossing
----------------

A read crosses to the core clock and back with a four-phase request and
acknowledge handshake. The APB side (``rat_apb_slave``) raises the request with
the address held stable, and ``rat_sync`` brings it into ``clk``. The core side
(``rat_apb_reader``) reads the entry through the addressed tile's readback port
or reads a status register, holds the data and an error flag stable and raises
the acknowledge, which a second ``rat_sync`` brings back into ``pclk``. The APB
side then completes the transfer, drops the request and waits for the
acknowledge to fall. The request needs two to three ``clk`` edges to cross, the
read about three core cycles, and the acknowledge two to three ``pclk`` edges,
so a read takes about three to four ``pclk`` cycles (a first estimate).

Both sides of the handshake are reset by ``presetn`` alone, the core side
through its own ``rat_reset_sync`` into ``clk``. A core reset never touches the
handshake. During a core reset or the initialization the core side still
answers, with the error flag set, and the APB side turns it into
``apb_pslverr``. The register map is in the interface specification (Interface
of the register alias table, section APB port). At 80 entries the last real
entry (register 975, bank 7 index 79) sits at 0xF3C, below the status registers
at 0xFF0.

Every path between ``clk`` and ``pclk`` is bounded to 1,000 ps, less than one
core period, in the constraints. The data it carries is held while its strobe
is synchronized, so the bound only has to keep the data ahead of the strobe.

Clock gating
------------

Clocks are gated at both levels through ``rat_clock_gate``. A gate opens on its
enable in functional mode and on ``scan_en`` in shift mode. Only data
flip-flops sit behind a group's gate. Valid bits and the restore, checkpoint
and readback commands run on the free clock or behind an enable that includes
them, so an idle cycle never loses a restore and an idle stage never resends a
group. Every enable of a flip-flop that has a reset includes the domain's
reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - level
     - gated flip-flops
     - enable
   * - tile
     - tags and valid bit of an entry
     - a write of that entry, or the reset
   * - tile
     - one checkpoint slot
     - a take of that slot
   * - tile
     - lookup tags, write indices and flags of the input stage
     - the group's valid
   * - tile
     - checkpoint, restore and readback identifiers
     - any of those commands
   * - tile
     - hit outputs
     - the group's valid at S1
   * - tile
     - readback data
     - the readback command at S1
   * - top
     - pipeline data flip-flops
     - the valid of the group in that stage
   * - top
     - APB registers
     - a transfer

The current bits and all valid flags of the stages run on the free clock.

Clocks, resets and scan
-----------------------

``clk`` enters at the middle of the west edge and runs in the channel between
tile rows 1 and 2 to the centre of the spine. From there it runs north and
south along the spine with one tap for each tile row. The tile's timing model
gives its insertion delay, and the top's tree balances its own registers
against it. Registers on port paths lie within 30 ps of the mean clock arrival.
``pclk`` reaches only the APB flip-flops. There is no divided or generated
clock.

Inside the tile the tree builder makes one tree for the 76 clock gates and
another for the 69 free-running flip-flops, and delays the second to match
its estimate of the gated branches. That estimate ran long on the tile (run
R07): the command flip-flops were clocked at 408.7 ps and the hit flip-flops
behind the output gate at 307.8 ps. After the tree is built we therefore
remove delay buffers one at a time while the flip-flops behind one arrive, on
average, more than half a buffer's delay later than all the others. On the
first tree of run R08 this removed six buffers and brought the free-running
flip-flops to 366 ps against 358 ps for the hit flip-flops (late arrivals at
SS on placement parasitics).

The top's tree builder reads the tile's clock insertion from the
``max_clock_tree_path`` of its timing model and clocks the tiles that much
earlier than the top's own flip-flops. The model must therefore come from a
tile with its tree built: the timing model of a placed tile, whose clock is
still ideal, gave an insertion of 1,030 ps at SS, and the top's tree then put
267 delay buffers in front of its own flip-flops (run R08). After the tile's
tree the model gave 242 to 303 ps at SS and 133 to 169 ps at FF (run R08),
and the routed tile's model 244 to 319 ps at SS (run R09).

That clock tree path runs to the tile's latest register, and most of the
tile's registers arrive well before it: in flat timing of R13 the tiles'
registers arrived 64.1 ps before the top's own on average at SS (549.8
against 613.9 ps) and 36.4 ps at FF. Since the port budgets count from the
mean over all registers, hold at the top's input registers then missed by
about as much. The tile's views therefore also give the mean clock arrival
at its registers from its clock pin (273.7 ps at SS on R08's tile), and a
step after the top's tree puts buffers in front of each tile's clock pin,
one at a time, until the tile's pin arrival plus that mean lies within half
a buffer's delay of the top's own mean at SS. In R14 it added 12
buffers to the eight tiles, which moved them from 18 to 54 ps early to
between 14 ps early and 13 ps late (placement parasitics). Hold is repaired
again after it. In R14's flat timing the tiles' registers arrived 13.5 ps
before the top's own at SS and 5.2 ps at FF, and in R20's 3.3 ps at SS and
0.2 ps at FF. The step can only add buffers in front of a tile, so it cannot
pull the tiles earlier. Since R23's changes to the top's tree (below) the
tiles arrive late instead, and in R24's flat timing the tiles' registers
arrived 41.9 ps after the top's own at SS. Flat timing passed in every mode
and corner.

At the top the tree stage cuts clock wires longer than 60 um with buffers
after the tree is built, and the registers behind a cut wire arrive later
than the rest of their branch. Up to R20 the placer also pulled the output
flip-flops 80 to 160 um away from their pins, toward the merge logic, so
that the output stage's gated branch spanned half the spine and its leaves
came out 80 ps apart. In R13, 28 of the 466 registers on the top's port
paths lay more than 30 ps from the mean clock arrival at SS, and four runs
(R13, R15, R18, R20) missed the limit with moves of port registers between
leaf nets after routing (35.9 ps at best, in R18, and 43.9 ps in R20).

Since R23 the top meets it in the tree stage, in three steps:

* The port flip-flops are fixed beside their pins before placement (see
  Floorplan), so each gated branch at either end of the spine is compact
  and needs no cut wire. After R23's tree, 0 of 470 port registers lay more
  than 27 ps from the mean, against 108 of 468 in R20 (placement
  parasitics).
* The tree builder delays the top's free-running flip-flops (the valid bits
  and the checkpoint control, 74 of them) by a chain of buffers to meet its
  estimate of the gated branches, and on R23's placement that estimate ran
  450 ps long. The tile's rule for taking out delay buffers now applies at
  the top too. It took out 20 of the 36.
* A port register still later than 27 ps behind a cut clock wire has the cut
  hoisted one level up its tree, so that the chain starts a buffer's delay
  earlier. In R23 this moved ``u_output_stage.leave_ckpt_valid`` and
  ``leave_valid``, at the south end of the free-running tree, from +51.7 ps
  to +8.6 ps.

The tree stage and the routing stage report the port registers
(``cts_port_registers.txt``, ``route_global_port_registers.txt`` and
``route_port_registers.txt``), each at SS and as sign-off's constraints
helper defines the mean. Routing moves the free-running tree against the
gated branches, since the tree is built on estimated clock wires: in R23
the free-running port registers came out 17 ps later than at global route,
three of them beyond 27 ps (``u_checkpoint_control.grp_ready`` at +38.5
ps). The ECO stage therefore measures the port registers again on the
routed database's extraction, and in its first round it takes out the
delay buffer nearest above the latest port register, if every port register
behind it then stays within 27 ps, and moves any port register still
beyond 27 ps onto another leaf net of the same branch (the same clock gate,
through buffers only) within 40 um whose registers arrive closest to the
mean. A net takes at most four such registers, and no register changes its
enable. The stage reports the port registers before and after
(``eco_port_registers*.txt``). The release build R24 repeated R23 step for
step, and its sign-off read 20.6 ps on ``clk`` (``u_input_stage.group_valid``
early) and 22.8 ps on ``pclk``.

Flat timing takes the top's port budgets from the mean over every register,
tiles included, so the top's port paths read differently there than at the top
alone whenever the tiles' registers arrive away from the top's own (R15: -3.2
ps of hold at FF flat, +3.6 ps alone, with the tiles 13.4 ps early at SS). The
top therefore keeps 14 ps of hold margin where the tile keeps 6 ps. Up to R20
only the ECO asked for it: the tree and the global routes kept 6 and 10 ps,
and in R20 routing left 182 endpoints under 14 ps at FF and the ECO put in 469
hold buffers over two rounds of routing. Since R23 the tree stage keeps the 14
ps and the repair on the global routes 24 ps, where hold buffers cost no new
routing. In R23 routing then left 15 endpoints under 14 ps at FF, and the ECO
put in 14 hold buffers in one round, as it did again in R24.

Both levels have full scan, with one scan enable for each level. Each tile has
two chains, which the top passes through its own ports. The top adds three
chains on ``clk`` and one on ``pclk``, 20 chains in all, and no chain mixes the
two clocks (Interface of the register alias table, section Ports, gives their
numbering). At 64 entries the tile's 1,433 flip-flops split into chains of 716
and 717 (run R20).
Chains are stitched by placement with our own odb script, because the stock
scan commands do not swap the kit's flip-flops. The kit's scan flip-flop (SDFH)
has only an inverting output, so the data is inverted from one flip-flop of a
chain to the next, and a chain with an odd number of flip-flops returns its
pattern inverted.

Floorplan
---------

The eight ``rat_bank`` instances stand in two columns of four, west and east of
the spine. The east column is mirrored (MY), so every tile has its pins on the
side that faces the spine. Tags enter at the north end of the spine and results
leave at its south end. Group and allocation pins sit at the north end of the
spine, dispatch and reorder buffer pins at its south end, branch and APB pins
on the west edge and scan pins on the east edge. The branch, APB and scan wires
cross the tiles in the reserved M6 bands.

The tile core is sized from the synthesized area with scan flip-flops. The
first estimates of 26,000 cells and about 2,690 um2 gave a 78 um square.
The first synthesis (run R01) maps for delay, and the 3,643 buffers that ABC
adds for the lookup fan-out raise the area, so the tile is larger. With an
allowance of 15% for growth the routed tile came to 48.3% (run R08), and
with 9% it comes to 51.9% (run R17):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step (run R17, floorplan report)
     - size
   * - cell area after the swap to scan flip-flops
     - 3,180 um2 (3,075 um2 before the swap)
   * - x 1.09 for clock tree and repair growth
     - 3,466 um2
   * - / 0.52 utilization, since the compare array is wire-bound
     - 6,665 um2
   * - side of a square core, the square root
     - 81.6 um
   * - rounded up to the 2.16 um grid of rows and tracks
     - 82.08 x 82.08 um, on an 82.944 x 83.160 um die

The die follows from the tiles (runs R03 and R20):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - die width
     - 2 x 82.94 + 2 x 5.18 + 24.19 + 2 x 0.86 = 202.18 um (two tile columns,
       two channels, the spine and a margin)
   * - die height
     - 4 x 83.16 + 3 x 5.16 + 1.15 + 1.19 = 350.46 um (four tile rows, three
       channels and the margins, on the 0.192 um and 0.27 um grids)
   * - die area
     - 202.18 x 350.46 = 70,855 um2
   * - channels
     - 5.18 um beside the spine and 5.16 um between tile rows, at most 10 um,
       with no standard cells
   * - spine
     - 24.19 um wide, full height

Every functional output comes straight from a flip-flop next to its pin,
and every functional input goes straight into one. The top's floorplan
places these flip-flops itself, before global placement: each north or
south pin's own flip-flop (the one that an input feeds, or that drives an
output, through repeaters at most) is fixed in the spine's rows at the pin's
end of the spine, in columns that follow the pins from west to east. The
floorplan of R23 fixed 230 of them at the north end in 20 rows (5.4 um) and
227 at the south end in 19 rows. Left to the placer, the output flip-flops
sat 80 to 160 um from their pins in R20, since the placer pulled them toward
the merge logic, and the output stage's clock gate then fed a branch that
spanned 160 um of the spine (see Clocks, resets and scan below).

The tile routes on M1 to M6 and keeps a third of its M6 tracks free for the
top's buses, in horizontal bands of at most 8 um between its own M6 supply
straps. Six bands of 73 tracks (4.67 um each) keep 438 of the tile's 1,299 M6
tracks free, 34% (run R17). The tile's pins are on M4 and M6 along the spine
side. The tile has 415 signal pins (237 inputs with ``clk`` and 178 outputs),
and at every second track the 82.08 um side alone offers 82.08 / 0.048 / 2 =
855 places on M4. The top routes up to M7. M8 and M9 carry only power.

Power grid and IR drop
----------------------

The tile's grid is the M1 and M2 rails, vertical M5 straps and horizontal M6
straps, which are also its supply pins. The top adds vertical M7 straps,
every 2.7 um over the tile columns and every 10.8 um over the spine, joined
to the tiles' M6 straps and to the spine's own grid. Above them M8 and M9
carry only power, in pairs of 1.6 um straps, ten pairs to a bump pitch. VDD and VSS bumps alternate at 50 um pitch over the
block, which gives 4 x 7 = 28 bump sites over the 202.18 x 350.46 um die.

The limit is a static drop of 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so at the power-virus power itself the bound
is 3% / 1.25 = 2.4%. The drops of the two levels add, and we share them out as
follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - share
     - at 0.7 V
   * - whole drop at 1.25 times the power
     - 3.0%
     - 21.0 mV
   * - whole drop at the power-virus power
     - 2.4%
     - 16.8 mV
   * - tile, from its M6 supply pins to its cells
     - 0.6%
     - 4.2 mV
   * - top, from the bumps to the tile pins and its own cells
     - 1.8%
     - 12.6 mV

A first estimate of the power-virus power at TT is 10 mW per tile and 15 mW for
the top, 8 x 10 + 15 = 95 mW in all, or 95 mW / 0.0627 mm2 = 1.5 W/mm2. At 0.7
V that is 136 mA, about 11 mA for each of the roughly 12 VDD bumps. The
release build draws 15.88 mW per tile and 136.6 mW in all (run R24), which
is 195 mA, about 14 mA for each of the 14 VDD bumps. Compare arrays and
clock buffers dominate, so the straps are densest over the tiles.

Sign-off feeds each rail at its bumps. We take a pad 20 um across and feed
the bump's M9 strap at 11 points, 2 um apart, along the pad, because M9 is
thin and a single point for each bump would overstate the drop. The points
are generated from the bump list of the grid stage (``make top-pdn``) by
``scripts/bump_sources.py``, which ``make top-signoff`` runs again to check
that the committed list still matches the floorplan.

Sign-off draws each tile's power from the centres of the tile's M6 supply
pins. The grid was chosen by a trial on the placement of run R10 (``make
top-grid-trial``), which builds the grid on the routed top's placement and
solves each rail at the power of the last sign-off runs. It read the first
grid, with M7 every 10.8 um and two pairs of M8 and M9 straps to a bump
pitch, at 4.83% on VDD, as sign-off did, and the grid above at 1.20% (VDD)
and 1.15% (VSS). Sign-off read the same on the layout built with it (run
R11). Run record R11 has the figures of the trial. On the smaller die of the
release build sign-off reads 1.14% on VDD and 1.28% on VSS (run R24).

The reserved M6 bands are limited to 8 um because cells under a band are fed
through M5 alone. An estimate for a single 23 um band gave about 4.1 mV in the
M5 straps, nearly the tile's whole share. The drop along a strap fed from both
ends grows with the square of the unfed length, so an 8 um band costs about (8
/ 23)^2 x 4.1 = 0.5 mV.

Timing budget
-------------

Setup is timed at SS (0.63 V, 100 C) with 5% derate and 33 ps of setup
uncertainty, and hold at FF as well, with 8 ps. The flip-flop figures below are
first estimates read from the kit's SS Liberty for SDFHx1 at a 20 ps clock slew
and a light load. They stay estimates, since the first synthesis (run R01)
did not time the design, and sign-off times the built paths.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period at 900 MHz
     - 1,111
   * - setup uncertainty
     - -33
   * - setup of the capturing flip-flop (first estimate)
     - -35
   * - left for the launching path at derated delays
     - 1,043
   * - the same before the 5% derate, 1,043 / 1.05
     - 993
   * - clock to output of the launching flip-flop (first estimate)
     - -100
   * - left for logic and wire
     - about 890

For the estimates below we take about 30 ps for a lightly loaded gate at SS and
about 1.3 ps per um for a repeated wire on M6 or M7. Both are first
estimates, and the slacks of the built design are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - path
     - budget
   * - north pins to S0
     - 1,111 - 33 - 450 = 628 ps (500 ps input delay for ``alloc_preg``
       leaves 578 ps) for about 80 um of wire
   * - west pins to S0
     - 1,111 - 33 - 610 = 468 ps for the restore and commit wires across a
       west tile, about 90 um
   * - S0 to S1
     - 650 ps outside the tile and 428 ps inside it, see the tile's port
       budgets below
   * - S1 to S2
     - tag fanout, compare, encode and the current-bit loop, about 640 to
       700 ps of the 890 ps
   * - S2 to S3
     - 328 ps inside the tile and 750 ps outside it, see below
   * - S3 to S4
     - six-way priority override, about six gate levels or 180 ps, and a
       short wire to the output flip-flops
   * - S4 to south pins
     - 1,111 - 33 - 450 = 628 ps (``dsp_*``) and 1,111 - 33 - 560 = 518 ps
       (``rob_*``) for clock to output and a short wire

The tile's port budgets
-----------------------

The tile's inputs and outputs are timed against the tile's mean clock arrival.
The budgets come from the top's floorplan. The S0 flip-flops sit at the north
end of the spine, a tile pin can be up to 300 um of spine away, and the merge
flip-flops sit at the south end behind an 8-way OR that is built row by row
along the spine.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part, in ps (first estimates)
     - into the tile
     - out of the tile
   * - clock to output of the top's S0 flip-flop
     - 100
     -
   * - bank decode and in-group compare at the north end
     - 80
     -
   * - 300 um of repeated spine wire at 1.3 ps/um
     - 390
     - 390
   * - merge OR, one stage at each of the four tile rows
     -
     - 120
   * - subtotal with the 5% derate
     - 599
     - 536
   * - setup of the merge flip-flop
     -
     - 35
   * - the top's register up to 30 ps away from the mean arrival
     - 30
     - 30
   * - margin
     - 21
     - 149
   * - budget outside the tile
     - **650 ps**
     - **750 ps**

The hit side keeps the larger margin because its 1,344 wires crowd the spine
and the reserved bands, so their routes will be longer than a straight 300 um.
The tile keeps the rest of the cycle, 1,111 - 33 - 650 = 428 ps on its inputs
and 1,111 - 33 - 750 = 328 ps on its outputs. Its own needs are about 84 x 1.3
x 1.05 + 35 = 150 ps from a pin to an input flip-flop across the 84 um tile and
about (100 + 84 x 1.3) x 1.05 = 220 ps from a hit flip-flop to its pin. The
placed tile of run R05 needs 150 ps from the clock to ``hit[0]``, since its
output flip-flops sit near the pins. The tile's scan ports get
30% of the period of the mode, 333 ps at 1,111 ps and 3 ns in shift. The
budgets are kept in the tile's own constraints.

Threshold voltages
------------------

SLVT cells must stay at or below 35% of the cells at each level, the tile and
the top's own logic counted apart. Faster cells are left to the timing repair
steps, and our own check counts them in each level's final netlist (1.2% in
the tile and 1.0% at the top in run R24).

Verification plan
-----------------

The Python model (``model/rat_model.py``) is written from this document and
the interface specification. It renames a stream of groups cycle by cycle,
with checkpoints, commits, restores and resets, and writes the vector cases
that the testbench replays. The vector files are committed in ``tests/cases``
together with the model, and each says that the model generated it.

The testbench ``rat_tb`` drives ``rat_top`` and checks every output in every
cycle against its own scoreboard, written from the interface specification
alone and not from the RTL. The tile is tested where it stands, inside the top.
Every run prints ``FIGURE latency_cycles`` and ends with a pass or fail line.
The bench has ten runs, the nine tests below with ``test=random`` under two
seeds, and the ten together must stay under 40 s. They took 11.5 s and
14.1 s on the RTL in the two partial sign-off runs of R21. A second, short
bench, ``rat_bank_reset_tb``, drives the tile alone and offers it groups
during its reset, which the top never does. Sign-off counts it for mutants
and coverage, though not at a release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``test=random``
     - random groups with in-group dependencies, checkpoints at every op
       position, commits, and restores of every age including refused ones
   * - ``test=power_virus``
     - every op valid with three sources and a destination, tags alternating
       each cycle, a checkpoint in every cycle and a restore every fourth, to
       the checkpoint taken four edges before. It prints
       ``FIGURE groups_per_cycle`` and gives the activity for power.
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic and across every phase of an APB read,
       readback of every bank afterwards, and an access in the first cycle
       after the reset ends
   * - ``test=apb_reset``
     - ``presetn`` alone in mid-traffic and during a transfer, with a transfer
       in the first cycle after it ends. Every second reset follows a read of
       an unmapped address, so that the reset must clear ``apb_pslverr``.
       Then ``presetn`` pulses of 1 to 5 edges first sampled at each of
       twelve ``pclk`` edges of a write, an unmapped read and a read whose
       data differs from the last completion's, so that ``apb_prdata`` must
       hold through the reset
   * - ``test=apb``
     - every register of the map, writes, unmapped addresses, ``CONFIG`` and
       index ``ENTRIES`` - 1 of every bank
   * - ``test=checkpoints``
     - full ring, restore with a checkpointing group at one edge, the same
       identifier on consecutive edges, bad commits and restores, ``ERROR``
       read back
   * - ``test=stall``
     - one stall from a full ring, so the printed throughput must fall below 1
   * - ``test=idle``
     - gaps between groups, restores and readbacks while no group is offered
   * - ``test=vectors``
     - replays the model's vector cases ``random_deps``, ``restore_edges``,
       ``full_ring`` and ``power_virus_short``
   * - ``test=error_clear``
     - from release 1.1, on the ECO's patched bench only: ``ERROR`` cleared
       bit by bit and whole, writes of 0 and clears of clear flags, the
       meeting of a clear and a refused restore or commit at t = c-2, c-1 and
       c, writes during a core reset, the initialization and the first cycle
       after each reset, and each reset alone in mid-write

The throughput figure is the number of groups accepted divided by the cycles
from the first acceptance to the last, both counted, so a single stall shows.
The power virus must print 1 and a latency of at most 5. In R24 it printed
1 and 4, and ``test=stall`` printed 0.997.

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, clock-domain crossings, timing,
layout and IR drop at both levels. Our own scripts cover what it does not
measure. They are a
scan shift simulation through every chain, with the inversion at every
flip-flop, a four-state simulation in Icarus in which no control output is
unknown after reset, flat timing across the hierarchy, and a floorplan check
of the placed design against this document (utilization, channel widths,
keep-outs, pin sides, the MY orientation of the east column, reserved M6
bands, chains and routing layers). Further scripts report the SLVT share, the
skew at port registers and each level's cell count against 26,000 and 10,000.
Every script must be seen to fail once on a bad input. The target check
failed on real misses of the port registers (R14, R15 and R20) and flat
timing on hold (R13 to R15). CI runs the floorplan check a second time with
the wrong top routing layer and expects it to fail, and the model's tests run
the IR map check on small cases in ``tests/cases/ir_maps`` that must fail (a
drop over the limit, an unparsed line). The scan shift simulation failed on
a tile chain list with two neighbours exchanged or one flip-flop left out,
and the reset simulation on RTL without the reset of the top's group valid
(both in R25). After both resets the reset simulation reads ``CKPT`` and
``ERROR`` over APB, sends one group that takes a checkpoint, checks its
``rob_ckpt_id`` and reads both registers again. A missing reset of
``next_id``, ``oldest`` or either error flag then gives an unknown result,
and ``tests/test_reset_x.py``, which CI runs with the model's tests,
deletes each of those four resets in turn and expects the simulation to
fail. It sends no restore or commit, so a missing reset of the checkpoint
control's restore and commit valids still goes unseen.

The RTL is frozen from the release that first took both levels to GDS (runs
R08 and R09). Since then only the physical implementation has changed. The die
outline is 202.176 x 350.460 um, as given under Floorplan. It shrank from
206.5 x 359.1 um when the tile was brought to 52% (run R20). The design is
signed off (run R24), so its RTL and the scripts that build it stay as they
are, and ``make`` still rebuilds its database. A change that is asked for
after sign-off is made as an ECO: a script that works on that database, with
any change to the RTL or the tests kept as a patch in ``eco/`` that ``make``
applies to a copy, and a sign-off configuration of its own with the same
limits and a ``[frozen]`` table.

ECO 1: clearing the error flags
-------------------------------

Release 1.1 makes ``ERROR`` (0xFF4) write-one-to-clear, so that software can
clear the sticky bad-restore and bad-commit flags without a core reset. The
behaviour seen at the ports is given in the interface specification (Interface
of the register alias table, sections APB port and Reset and
initialization). The tile does not change, and neither does any other
register or port.

The change is an ECO on the routed top of release 1.0.1. The frozen RTL,
testbench, model and scripts stay as they are, and ``make`` still rebuilds
release 1.0.1's databases. The RTL, testbench and model changes are patches
in ``eco/``, which ``make`` applies to a copy of the tree under
``build/eco/``. That copy is synthesized as the reference for equivalence,
and its testbench and model are the ones that the ECO's sign-off runs.

Logic
~~~~~

A write to ``ERROR`` uses the read handshake. On the APB side,
``rat_apb_slave`` decodes the word address 0x3FD from ``apb_paddr[11:2]``. A
write there starts the request like a read, and every other write still
completes after one wait state with an error. Three new ``pclk`` flip-flops,
``request_write`` and ``request_clear[1:0]``, are loaded from ``apb_pwrite``
and ``apb_pwdata[1:0]`` through the existing clock gate of the request word,
so they are held stable while the request is raised, exactly like the word.
The write's response data is forced to 0 by ``request_write``.

On the core side, ``rat_apb_reader`` forms one clear strobe per flag at its
capture edge (``step[2]`` high, edge c of the interface specification) when
the core is initialized, ``request_write`` is set and the flag's
``request_clear`` bit is set. Only a write to ``ERROR`` raises the request
with ``request_write`` set, so the strobe needs no address decode in
``clk``. ``rat_checkpoint_control`` loads each flag with
``(flag & ~clear) | error``, which keeps a new error that meets the clear.
Because the strobe is qualified by ``initialized``, the write is served
exactly when the response carries no error.

Crossing
~~~~~~~~

``request_write`` and ``request_clear`` cross from ``pclk`` to ``clk`` as
qualified data, like the request word. They are loaded at the same ``pclk``
edge as the request and change only at the next transfer's start, which
waits for the acknowledge to fall. The core side reads them only at edge
s+5, where s is the core edge at which the request's first synchronizer
stage loads it, so they have more than three core periods to settle. The
existing 1,000 ps bound on every path between the two clocks covers the new
paths. In R27 the paths from ``request_write`` and ``request_clear`` to the
flags met it at every corner (sign-off's slack check).

Cells and placement
~~~~~~~~~~~~~~~~~~~

The edit adds 17 cells to the top and removes none. The table lists them as
``flow/eco_clear.tcl`` creates them. The repair session then added three
buffers in R27 and R28: one on the long ``initialized`` net for slew and two hold
buffers on the new flip-flops' data, 20 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - cells
     - clock domain
     - function
   * - ``eco_pwdata_0``, ``eco_pwdata_1`` (``BUFx2``)
     - ``pclk``
     - port buffers of ``apb_pwdata[1:0]``, unread until now
   * - ``eco_error_word_high``, ``eco_error_word_middle`` (``AND4x1``),
       ``eco_error_word_n`` (``NAND3x1``), ``eco_refused_write``
       (``OA21x2``)
     - ``pclk``
     - decode of word 0x3FD and the write that is still refused; every
       frozen load of ``apb_pwrite`` now reads ``eco_refused_write``
   * - ``u_apb_slave.request_write``, ``request_clear[0]``,
       ``request_clear[1]`` (``SDFHx1``)
     - ``pclk``
     - the write's direction and clear bits, on a leaf of the request
       word's gated clock
   * - ``eco_request_write`` (``INVx1``), ``eco_write_response``
       (``OR2x2``)
     - ``pclk``
     - response data 0 for a write; prdata's D gates read the frozen write
       decode or ``request_write``
   * - ``eco_initialized`` (``INVx1``), ``eco_clear_served_n``
       (``NAND2x1``)
     - ``clk``
     - ``step[2] & initialized``, shared by both strobes
   * - ``eco_clear_restore`` (``NOR3x1``), ``eco_kept_restore`` (``OR2x2``)
     - ``clk``
     - the bad-restore strobe and its feedback, whose D gate reads the
       inverted flag
   * - ``eco_clear_commit_n`` (``OR3x1``), ``eco_kept_commit`` (``AND2x2``)
     - ``clk``
     - the bad-commit strobe and its feedback, whose D gate reads the flag

``flow/eco_clear.tcl`` edits the routed database of the frozen top
(``7_eco.odb``). It finds every net that it changes by the frozen netlist's
register, clock-gate and port names and by tracing a few gates from them, so
it does not depend on the names of synthesized gates. Each new cell starts
at the mean place of the pins it connects and is legalized with every frozen
cell locked, so no frozen cell moves. The three flip-flops then take their
clock from the leaf net of ``u_apb_slave.u_address_gate``'s tree whose
flip-flops lie nearest to them, beside the request word's own flip-flops.
Hung on the gate's output itself (R27's first version), they took ``pclk``
44.4 ps before the mean at SS, and their load on the gate made the request
word 33.5 ps later than in the frozen top. They are stitched into chain 19, the top's ``pclk`` chain, between
``u_apb_slave.prdata[3]`` and ``prdata[4]``, its neighbours nearest to them,
and the chain list is written again. Only the nets whose pins changed are
rerouted, by incremental global and detailed routing. ``flow/eco_timing.tcl``
then reads the result in a session of its own, with an extraction made in
a session that writes no database (``flow/eco_extract.tcl``), and repairs
slew and capacitance without margin and hold on the new paths to the frozen
top's margin of 14 ps, with added buffers only. ``flow/eco_report.tcl``
counts the cells and times the result. Fill, views and GDS follow as for the
frozen top.

Sign-off
~~~~~~~~

``make signoff`` runs our own checks on the ECO's top as on the frozen top:
the scan shift simulation through every chain with chain 19's new list, the
four-state reset simulation of the patched RTL, the target check with the
port registers' skew, flat timing of the tiles with the ECO's top, and the IR
maps. ``signoff/rat_top_eco.toml`` signs the ECO's top off with the same
locked limits. Its ``[frozen]`` table starts from the frozen routed top and keeps
ports, pins, pin order, outline, placement and the clock tree, with the
three new flip-flops excepted from the tree. The netlist and the logic are
not kept, because the ECO is a functional change, and the wires are not,
because rerouting the changed nets moves some neighbours. Its goals hold the
ECO to the cells that it adds, moves, removes and reroutes.
