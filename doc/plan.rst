Graffias-MIR plan
=================

Graffias-MIR is the mirror session copy generator of the switch ASIC. It
takes one mirror trigger per direction per cycle from each of four packet
pipelines, decides for each whether a copy is made (sampling, then a
per-session token bucket), and sends truncated copy descriptors to the packet
buffer on two 112-bit mirror outputs. The switch carries two of these blocks,
one per die half.

The block has two levels. The partition ``mir_part`` serves one pipeline and
is hardened once and placed four times (``u_part0`` to ``u_part3``, west to
east). The top ``mir_top`` holds the merge crossbar, the encapsulation
tables, the output queues and the register port. The target is ASAP7 at
1.1 GHz in the SS corner (0.63 V, 100 C). What is seen at the ports is in
the interface specification (doc/interface.rst); this document is the
specification of how the block is built, with its floorplan and clocking.

Levels, clocks and modes
------------------------

=============== ============= =========================================================
Item            Name          Value
=============== ============= =========================================================
Partition       ``mir_part``  4 instances, one per pipeline
Top             ``mir_top``   the block
Core clock      ``clk``       0.909 ns (1.1 GHz), enters at the northwest corner
Register clock  ``reg_clk``   5.0 ns (200 MHz), asynchronous to ``clk``
Functional      ``func``      both clocks at speed, ``scan_en`` = 0, ``test_mode`` = 0
Scan shift      ``shift``     both clocks at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
Core reset      ``rst_n``     asynchronous assert, synchronized and aligned release
Register reset  ``reg_rst_n`` the same, in the ``reg_clk`` domain
=============== ============= =========================================================

Setup uncertainty is 27 ps on ``clk`` and 150 ps on ``reg_clk``, and hold
uncertainty is 8 ps, in both modes. Timing is signed off at the slow corner
with maximum RC and at the fast corner with minimum RC, with 5% on-chip
variation on cells and nets. The SRAM views are typical only, so paths
through them take a 10% derate and results that rest on them are estimates.

Registers use synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. Each reset pin goes through a two-flop synchronizer with
asynchronous assert, and then through two more flops without asynchronous
reset. The two extra flops make the assertion clock-aligned as well as the
release. Without them, a reset that falls just before an edge can catch one
register of a transfer and miss another (for example the internal request of
the register port against its held address), which static timing cannot see.
The partition gets ``rst_n`` from a register in the top, so its reset is an
ordinary synchronous input.

Partition pipeline
------------------

Each partition has two identical stream pipelines, ingress and egress. S0 is
the input register at the partition's port.

===== ========================================================================
Stage Work
===== ========================================================================
S0    Port registers for valid, session, length, handle and timestamp.
S1    Session word read from both 256x64 macros at ``session``. Bucket word
      read from the 128x64 register file at ``session[7:1]``. The LFSR takes
      its 32 steps and the draw is kept. The wrap count is stepped.
S2    Macro read data registered as it leaves the macros. The pending session
      word replaces the macro data on a matching session. Unit time, the
      session's age, and the youngest older bucket writer at distances 2 to 6.
S3    Sample test (draw at or below threshold). Half-word select of the
      bucket word. Last-update time taken from the youngest older writer,
      distance 1 included. Elapsed units.
S4    Refill product, in two halves.
S5    Refill sum and saturation, loop operands from cost and burst, tokens
      forwarded from the youngest older writer at distances 2 to 6.
S6    Bucket update, the one-cycle loop. Tokens come from S6's own result for
      a back-to-back hit on the same session, else from S5. Parallel adds,
      sign tests and saturation give the new tokens and the conform bit.
S7    Bucket write with a 32-bit mask on the session's half-word. Descriptor
      into the output register, into the queue, or dropped when the queue is
      full.
===== ========================================================================

A trigger sampled at edge 0 has its descriptor at the partition's output
after edge 7, so the latency is 7 cycles against the bound of 8. The
eighth cycle is kept as closure margin. The bound covers the pipeline, so it holds
for every descriptor that finds its queue empty and its output ready. Time
spent behind earlier descriptors or behind the merge is measured apart
(design review R14).

The session word is split so that the low macro holds the threshold and the
truncation length, and the high macro holds the rate and the burst. Sampling
then reads one macro and policing the other, and only the truncation length
crosses between them. Both macros are read at S1 and registered at S2, so the
two read paths are each one macro clock-to-output and a flop setup.

Bucket hazards. The bucket is read at S1 and written at S7, so a trigger on
the same session that follows at a distance of 1 to 6 cycles reads stale
memory. Tokens at distance 1 come from the S6 loop itself, and at distances
2 to 6 from the stages ahead and a four-entry buffer of recent writes. The
last-update time is forwarded from every older stage and the buffer,
youngest first. The refill product needs two stages, so the loop sits at S6
and the bucket write at S7, one stage later than the first version of the
plan, and the latency is unchanged. The write mask keeps the paired session's half of the word intact.
A read and a write of one word on the same edge return the old word, which
the forwarding covers. Only sampled triggers and bucket operations from the
register port touch the bucket.

Time and age. The last-update time is 12 bits of the stream's unit time
(the 16-bit timestamp extended by a 15-bit wrap count, shifted right by
``4 + TIME_SCALE``). A 2-bit age per session, in flops, counts the changes of
bit 11 of the unit time since the session's last bucket write, saturating at
3. The elapsed time is ``age * 2048 + U[10:0] - last[10:0]``, which is exact
up to about 6,000 units and a lower bound beyond. A long-idle session is
therefore refilled by at least ``rate * 4097`` and never by more than it has
earned. Software picks ``TIME_SCALE`` so that ``burst <= 4096 * rate``, and
a long-idle session is then refilled to its burst. Refill-to-burst at a
saturated age, which the first version of the plan used, let a session that
bursts once a wrap pass many times its rate when ``burst > 4096 * rate``.

Sampling. The LFSR is a 32-bit maximal-length Fibonacci register that
advances 32 steps per accepted trigger of an enabled stream, computed as one
32-bit linear map in a single cycle. A trigger is sampled when its draw is at
or below the threshold, so 0 never samples and all ones always samples.

Configuration slave. The 128-bit session word is written through a staging
register per stream. Word 3 commits it, but only when all four words were
written since the last commit or reset. The committed word waits in a
one-entry pending buffer, which S2 substitutes for the macro data, and goes
to the macros in the next idle slot. Every cycle of a disabled stream is an
idle slot, so a pipeline that sends a trigger in every cycle can still be
configured once its stream is disabled. Other table accesses run as
operations in idle slots and end after 4,096 cycles with a time-out.

Descriptor queue. A flop FIFO of ``DESC_QUEUE_DEPTH`` entries per stream,
each entry behind its own clock gate, followed by the output register. The
depth is 4, the smallest of the allowed 4 to 12, chosen from the cell count
at first synthesis (see Size).

Top
---

Above each partition stream sits a two-entry skid buffer, so a registered
``desc_<dir>_ready`` still passes one descriptor per cycle. The merge
allocator at the centre of the strip sees only the eight valid bits and
grants up to two streams per cycle, one per output with room, round-robin.
The granted descriptors reach the centre over one AND-OR bus per output that
runs along the strip past every skid buffer, registered once in each half.
Only two 97-bit buses then cross each half of the strip (design review R13).

Each output reads its own copy of the encapsulation table (256x32) at the
descriptor's session, attaches the 16-bit pointer, and writes the 112-bit
word into a 64-entry queue made of a pair of 64x64 register files. The queue
sends while the output's outstanding count is below its limit register.
Credits from the packet buffer lower the count.

Register port. The ``reg_clk`` side owns the four-phase handshake with the
master. Each access crosses to the core over an internal request and
acknowledge pair, each through a two-flop synchronizer, with the held
address and data sampled under the synchronized request. Two status levels
come back to the ``reg_clk`` side through synchronizers. The core-reset
status lets it hold ``csr_ack`` low while the core is in reset and reissue an
access that the reset cut off. The core-busy level, high from the core's
first sight of a request until its acknowledge has fallen, keeps a new access
waiting after a register reset until the old one has finished in the core.
The configuration bus (``cfg_*``) runs on ``clk`` and is registered at every
level boundary.

Memories and the release change
-------------------------------

========== ================================== ======================== ============================
Level      Instances                          Macro                    Use
========== ================================== ======================== ============================
partition  ``u_ig_cfg_lo``, ``u_ig_cfg_hi``   ``fakeram_256x64``       ingress session table halves
partition  ``u_eg_cfg_lo``, ``u_eg_cfg_hi``   ``fakeram_256x64``       egress session table halves
partition  ``u_ig_bucket``, ``u_eg_bucket``   ``fakeregfile_128x64``   bucket state
top        ``u_encap0``, ``u_encap1``         ``fakeram7_256x32``      encapsulation table copies
top        ``u_oq0_lo``, ``u_oq0_hi``         ``fakeregfile_64x64``    output 0 queue
top        ``u_oq1_lo``, ``u_oq1_hi``         ``fakeregfile_64x64``    output 1 queue
========== ================================== ======================== ============================

That is 6 macros per partition and 6 at the top, 30 in all. The memory
release withdraws the 256x128 macro that the session table was first planned
on. The flow builds its macro list from the installed platform and leaves
that shape out, so the kit's views and decks still apply, and a project
script shows that no netlist or DEF holds it. Each 128-bit session word now
spans a pair of 256x64 macros read in the same cycle, so the latency does
not change. Every macro sits behind a wrapper (``mir_sram_256x64``,
``mir_rf_128x64``, ``mir_sram_256x32``, ``mir_rf_64x64``). The kit's models
of the register files have single-port pins and OR each write into the old
word, so the project has its own behavioural models with the Liberty pin
names, the write mask, and the old word returned on a same-edge read of a
word being written (sim/).

Floorplan
---------

The block is about 380 by 190 um, close to 2:1. The four partitions, about
84 by 140 um each, sit in a row along the south edge with 10 um plain
channels (the limit is 12 um) and a 5 um south margin for the trigger port
buffers. The strip above them, about 46 um tall, is the top's own area. Its
height is set by the 42 um session and encapsulation macros.

Inside a partition, the ingress macros form a column at the west edge and
the egress macros a column at the east edge. In each column the session pair
is to the south and the bucket register file above it, with the pins facing
the logic between the columns. Triggers enter on the south edge and
descriptors leave on the north edge, so the data flow runs south to north.
Macro area is 4 x 702 + 2 x 281 = 3,371 um\ :sup:`2` of the partition's
11,760 um\ :sup:`2`.

In the strip, the merge allocator sits at the centre with the output queue
macros beside it, output 0 to the west and output 1 to the east, and the
mirror pins on the north edge above them. Each output's logic has its own
channel between its two queue macros, which face each other, and the
allocator has a channel between the two high queue macros. The queue macros
are 28 um tall and stand against the north edge of the strip, which leaves a
corridor of about 12 um below them for the buses along the strip. The
cluster is about 120 um wide.

The encapsulation macros are 42 um tall, nearly the whole strip, so only M6
crosses them horizontally. They stand at the two ends of the strip, where no
bus runs past them, with their pins facing inward (design review C4). The
register port, the ``reg_clk`` domain and the synchronizers sit at the west
end, just east of the first encapsulation macro, and the register port and
test pins are on the west edge below the strip, beside the first partition.

The top's own logic is placed in fenced regions sized at 52% utilization:
one for each output's logic, one for the allocator and one for the register
corner. Elsewhere the strip holds only port buffers, repeaters, the skid
buffers above their partitions and the hold buffers of the macro pins, so
measured over the whole strip the top's utilization is about 20%. A strip
packed to 52% everywhere would be about 16.5 um tall, under the 42 um macros
(design review R3). The channels between the partitions hold no rows, so no
repair buffer lands there. The floorplan check reports both figures.

The detailed placer, given a fence whose members do not all find a site
near their global places in its first pass, packs the whole fence again
from its corners: in clean-23 the output fences were 96 to 100% full in
their bottom 12 um at global route and 10 to 45% in their middle, and the
top's first route ended its 24 iterations there with 40 violations. From
release 1.2 the flow legalizes with the fences taken off first, brings the
members back in and the other cells out, and legalizes again with the
fences (``legalize_placement``), so a fence stays as even as global
placement left it.

============= ===================== ===========================================
Edge          Level                 Pins
============= ===================== ===========================================
south         top                   triggers, each pipeline under its partition, in order
north         top                   mirror outputs above their output's macros
west          top                   register port, resets, test ports
northwest     top                   ``clk``
south         partition             triggers
north         partition             ``clk`` at the centre, descriptors, configuration, reset, test
============= ===================== ===========================================

Partitions route on M1 to M6 with their power pins on M6. The top routes
signals up to M7 and builds its grid on M8 and M9.

Clock tree
----------

The ``clk`` tree runs from the northwest pin along the strip on upper-metal
wires to the four partition clock pins (each at the centre of its
partition's north edge) and to the top's own registers. The insertion
limit is 595 ps from the corner pin and the skew limit 100 ps across both
levels. The budget, with derates:

================================ ========
Segment                          Budget
================================ ========
corner pin to partition pins     250 ps
partition pin to its registers   280 ps
margin                           65 ps
total                            595 ps
================================ ========

With the partition clock pin read as on its south edge, the trunk grows to
about 519 um and the insertion to about 653 ps, so the pin stays on the
north edge (design review R11).

The tree is balanced across the two levels as follows. The tree builder
makes the top's register tree only, since left to itself it hung the four
partitions on a macro tree rooted at the centre of the die and fed the west
partitions, nearest the corner pin, 16 to 38 ps after the east ones. The
partition clock pins get an H of their own 25 um above the partitions' north
edges: a root over the middle of the four pins, a buffer between each pair
and one at each pin, so all four see the same wire and the same buffers. It
stands clear of the band just above the partitions, where their north-edge
signals turn towards the top's logic and the router had taken the H's nets
up to 40 um out of their way. The
SRAM clock pins also come off before the tree, and each SRAM gets a buffer
of its own beside its pins, sized for its load and fed from the input net of
a nearby leaf buffer, so it switches with the leaves without loading their
flops. The registers behind the clock gates came out up to 75 ps later than
the free ones, so every early leaf gets delay buffers (20 ps each) up to
the 95th percentile of the registers' arrival. Last, the top's registers and
the partitions' registers are brought to the same mean arrival: the
partition pins aim at the top registers' mean less the partition's own mean
latency (191 ps at SS), with delay buffers ahead of the rest of the tree or
of the H, and the size of the H's root for the last few picoseconds. The
stage does this on placement parasitics, with the clock wires estimated on
M7, and reports arrival, slew and leaf load per kind of sink, at SS in the
stage and at TT after it (the run record Clock slew and balance across the
hierarchy). The routed wires differ from that estimate by tens of
picoseconds, so the timing ECO balances the H again on the first route's
extracted parasitics at SS: the buffers that feed and branch the H take the
size that gives the earliest pins, the pin buffers are resized until the
four pins are within 2 ps of each other, and delay buffers leave or join
the chain ahead of the top's register tree until the two levels' register
means are within half a delay step. Where that chain is empty and the top's
registers are still the later, the H's root takes the size that brings the
pins nearest the gap within their budget. Then the top's tree is balanced
again against the partitions' register mean: delay buffers of the tree
(the leaf balance's and the tree builder's own) on short nets come out where
the registers behind them came late, and early leaves get one. In clean-24,
which had only the first part, the top's registers were 33 ps after the
partitions' and the skid registers behind their clock gates up to 85 ps,
so flat timing read a skew of 117.2 ps across both levels.

Balancing the means of the two levels also makes the port reference the
same in every timing session. The top's own run sees the partitions as
timing views and takes its mean over the top's registers, and flat timing
takes it over the registers of both levels. With the means equal, both pick
the same latency.

A register that the tree builder hangs more than 50 um from its leaf buffer
moves to the nearest leaf buffer under the same clock gate. In the partition
a macro clock pin joins the leaf net of its nearest register.

Port budgets are counted from the mean clock arrival at the port registers
(the sign-off's ``at_mean_arrival``), not from the clock pin. With a 530 ps
tree and delays counted from the pin, a mirror output would have to be valid
427 ps after the pin edge, before its own register has been clocked, and
every trigger input would need about 500 ps of hold delay. Chip integration
must therefore clock this block's neighbours with the same latency as this
block's port registers, which the integration notes state.

Test
----

Full scan, with chains per clock domain and none mixing domains: 8 chains in
each partition, 4 chains of the top's ``clk`` registers and one of its
``reg_clk`` registers, 37 in all. No chain ends on a synchronizer's first
stage. Clock gates are explicit in the RTL behind ``mir_clock_gate``, which
wraps the kit's ICG cell with its test enable on ``scan_en``. In test mode
the reset synchronizers take the pin directly. The scan ports stand in the
RTL with their outputs tied low until the flow stitches the chains after
global placement, by location. From release 1.2 the spare flops are in
their domain's chains too (section Spare cells below): in clean-23 the
partition's chains hold 729 to 731 flops and the top's 751 to 754 on
``clk`` and 100 on ``reg_clk``.

Spare cells
-----------

From release 1.2 both levels carry islands of spare cells, so that a late
logic fix can be made in the metal layers only. A spare gate has every input
on a tie cell and its output open, so the fix cuts the gate's inputs off the
tie net and wires them and its output into the logic. No cell is added or
moved, and the base layers stay as they are.

An island is one of two kinds. A full island holds the gate mix below, taken
from the cells that the synthesized logic uses most and from what a control
fix needs: inverting and plain buffering, NAND and NOR for a new gating term,
AND-OR and OR-AND for a changed condition, an XNOR for a compare bit and an
AO22 for a two-way select. A small island holds only inverters, one NAND and
one NOR, and stands where the cells are mostly port buffers and repeaters.

=============== ==================================================== ========================
Kind            Gates                                                Area with flops and ties
=============== ==================================================== ========================
full            3 INVx1, BUFx2, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2,  2.3 um\ :sup:`2` (3.0 in
                AO21x1, OA21x2, AOI21x1, OAI21x1, XNOR2x2, AO22x1    the register corner)
small           2 INVx1, NAND2x1, NOR2x1                             1.1 um\ :sup:`2`
=============== ==================================================== ========================

Every island has two scan flops (SDFHx1) for each clock of its fence, so the
register corner's islands have two on ``clk`` and two on ``reg_clk``. A flop
is a sink of its clock's root net before the tree is built, so the tree
builder hangs it on an ungated leaf, and its D pin is tied low. The scan
stitch takes the spare flops into their domain's chains like any other
flop, so a fix that uses one keeps it in its chain and can use its inverting
output. The flops are not dont_touch, because the tree builder stops on a
dont_touch sink. The gates and the tie cells are dont_touch, so that no
repair resizes or removes them, and so are the tie nets.

All spares are LVT, the flow's first flavour, like most of the logic. Each
TIELOx1 holds at most 20 inputs of its island, so a full island has two. A
metal-only fix cannot change a cell's flavour or size, so a spare that is too
slow for a path has to be paired (two inverters for a buffer, for example)
rather than swapped.

The flow places the islands after global placement (stage ``3_1_spares``),
before the scan stitch, and legalization then gives them sites. In the
partition the full islands stand at a weighted k-means of the logic cells,
which spreads them over the logic between the two macro columns, and take
about 1.5% of the cell area. At the top each fence gets one full island,
because the fences hold the top's control logic. The floorplan sizes each
fence for its members and that island at the regions' 52%, and rounds its
edges to whole sites and rows. A share of 1.5% of the members' area, as
first sized, left the centre fence (the allocator, 38 um2 of cells) 2 um2
short of its island, and cutting its edges inward to the site grid took
another 2.5% of its rows: its members filled 56.6% after placement in
clean-24, against the floorplan check's 52% +/- 3%. Outside the fences the top
holds port buffers, repeaters, skid registers and the hold buffers of the
macro pins, spread along the strip and the edges of the core, so small
islands cover it. They stand along each edge with ports, most of a reach
past the first port left uncovered, and then at the farthest cell or free row
sample until every point is within reach. The partition samples the free
rows within 10 um of its west, east and south edges and has a reach of
27 um, which leaves 3 um of the 30 um goal to legalization and later repair.
The top samples every free row outside its fences and macros, since its
repair and clock tree put repeaters and macro clock buffers anywhere along
the strip (clean-23 had three cells 35 to 45 um from an island where only
the edges were sampled). A 27 um reach then took 42 islands, 2.04% of the
top's cell area, so the top's reach is 28.5 um (38 islands), which leaves
1.5 um to legalization and repair.

A metal-only fix reaches a spare from the routed final database. The fix
lifts dont_touch from the spare and its tie net, moves the spare's inputs
off the tie net into the logic and wires its output to the loads, and
destroys the wires of every net whose pins changed, the tie net included.
Only those nets are routed again, in a session read from the DEF in which
every other net is held as special wires, so that no other wire can move,
and their new routing is spliced back into the DEF (``eco/spare_trial.tcl``,
``make trial-part`` and ``make trial-top``). The router does not check a
routed wire's corner against a special wire, so the router's checker then
runs around the touched nets with every net ordinary again, and each marker
on a touched net becomes a routing obstruction of another route pass. The
sign-off command's frozen
check then compares the layout with the release's, with the base layers and
every untouched metal and via layer kept. The trial in runs/spare_trial.rst
did this on release 1.2's layout with two spare inverters in one control
net.

Two figures are checked on the final databases of both levels (and on the
placed partition in CI) by scripts/spare_coverage.tcl: every logic cell lies
within 30 um of the centre of an island of its own fence, and the spares
take 1 to 2% of the level's standard-cell area, spares included. The script
also checks that every gate input and flop D pin is on a tie cell, that no
gate output drives a load, that each flop is clocked and stitched, and that
each island has at least two flops and sits in one fence.

Power
-----

The static drop limit of 2.5% per rail is split between the levels, because
their drops add: 0.5% inside a partition, fed over its whole M6 grid, and
2.0% in the top's grid, which carries the partitions' power. The top's grid
on M8 and M9 is fed from bumps at 50 um or less per rail, with the sources on
the straps under each bump. For drop analysis each macro draws 3.0 mW
(256x64), 2.5 mW (128x64), 2.0 mW (256x32) or 1.5 mW (64x64).

Size
----

The block was measured on the final databases of clean-19, the release
build (commit 34b3405), whose partition is byte for byte that of run part-8. Every figure in this section was written by the size
script (``SIZE_FORMAT=rst openroad -no_init -no_splash -exit
scripts/size_report.tcl``), except the planned figures. Standard cells
leave out the tap cells, the fillers and the tie cells (two in the
partition, and 302 at the top, where each tie load has its own), and the
block counts each partition four times.

============ ============== ============== ============== ============ ======
Level        Cells, planned Cells          Flops, planned Flops        Macros
============ ============== ============== ============== ============ ======
``mir_part`` 21,000 each    33,237 each    4,400 each     5,788 each   6
``mir_top``  12,000         16,153         2,000          3,033        6
block        96,000         149,101        19,600         26,185       30
============ ============== ============== ============== ============ ======

Flops account for only 6,585 of the 53,101 cells by which the block
exceeds the estimate (1,388 per partition and 1,033 at the top), so the
pipeline registers and the skid buffers are not what drives the difference.
Most of it is logic, since a partition's session ages need about 5,100 logic
cells for the per-session write decode and saturating step beside their
1,024 flops, and 3,065 inverters sit on its flop outputs because the kit's
scan flop has only an inverted output. The hold buffers come to 16,091
against about 14,900 planned (five on each of the block's 2,988 macro
inputs), and only 1,838 of them end at a macro input, because
most delay register inputs, at the top chiefly those of the skid buffers
(1,871) and the output queues (1,479).

The cells of each level are:

================== ================== =========== =======
Item               ``mir_part``, each ``mir_top`` Block
================== ================== =========== =======
Standard cells     33,237             16,153      149,101
Flops              5,788              3,033       26,185
Clock gates        10                 22          62
Latches            0                  0           0
Clock tree buffers 680                366         3,086
Hold buffers       2,936              4,347       16,091
Repair cells       1,826              2,009       9,313
Logic cells        21,997             6,376       94,364
SRAM macros        6                  6           30
================== ================== =========== =======

================== ===== =========== =========== ======
``mir_part`` unit  Flops Clock gates Logic cells Cells
================== ===== =========== =========== ======
``u_config``       10    0           21          31
``u_eg``           2,445 5           8,976       11,426
``u_ig``           2,444 5           9,173       11,622
Output ports       0     0           227         227
Own registers      889   0           3,600       4,489
Clock tree buffers 0     0           0           680
Hold buffers       0     0           0           2,936
Repair cells       0     0           0           1,826
================== ===== =========== =========== ======

==================== ===== =========== =========== =====
``mir_top`` unit     Flops Clock gates Logic cells Cells
==================== ===== =========== =========== =====
``u_alloc``          8     0           321         329
``u_cfg``            150   0           582         732
``u_core_reset``     4     0           5           9
``u_queue0``         390   3           1,116       1,509
``u_queue1``         390   3           1,116       1,509
``u_reg_port``       95    0           274         369
``u_register_reset`` 4     0           5           9
``u_skid_eg0``       200   2           31          233
``u_skid_eg1``       200   2           31          233
``u_skid_eg2``       200   2           31          233
``u_skid_eg3``       200   2           31          233
``u_skid_ig0``       200   2           31          233
``u_skid_ig1``       200   2           31          233
``u_skid_ig2``       200   2           31          233
``u_skid_ig3``       200   2           31          233
No load              0     0           4           4
Own registers        392   0           2,705       3,097
Clock tree buffers   0     0           0           366
Hold buffers         0     0           0           4,347
Repair cells         0     0           0           2,009
==================== ===== =========== =========== =====

Synthesis flattens the partition and all of the top except its region
modules, so most logic cells carry made-up names. The script counts such a
cell with the unit that most of its loads belong to, found through buffers
and other unnamed logic, so the split of logic between units is an estimate
and the totals are exact. A register that drives a submodule's output takes
the name of the net above it. The LFSRs, event counters, read data and
output registers of both streams are therefore counted under own registers
in the partition, with the logic that feeds them. At the top that row holds
the four 97-bit bus registers and the partition resets. The output ports
row holds the inverters between the partition's output registers and its
port buffers, and the four cells without a load at the top drive nothing.

Every flop is a scan flop swapped one for one under its RTL name, except the
four asynchronous-reset flops of the top's reset synchronizers, so scan adds
no flops. Deeper in the partition (``SIZE_UNIT_DEPTH=2``), each stream's
session ages hold 512 flops and about 2,550 logic cells, its descriptor
queue 409 flops and about 190 logic cells at depth 4, and its own stage,
staging and recent-write registers about 1,395 flops. Hold buffers are counted
apart from the units they feed, and the listing gives them by unit as well.

Cycle budget
------------

At 909 ps with 27 ps of setup uncertainty, a register-to-register path has
about 880 ps, less the flop's clock-to-output and setup (about 60 ps at SS)
and the 5% derate, which leaves about 780 ps of logic and wire. A macro read
path has the macro's 218 ps clock-to-output plus its 10% derate, about
240 ps, and ends on the S2 register, so it has wide margin. The tight paths
are the S6 bucket loop (a 21-bit add, a sign test and a select, looped on
itself) and the refill product, which is split over S4 and S5.

RTL freeze
----------

The RTL is frozen at commit 257d08f, the last commit that changed ``rtl/``.
The first pass of both levels to GDS and sign-off found no fault that needs
an RTL change, and coverage runs in CI at both levels (lines and branches at
least 90%). From here an RTL change needs a reason from a report, a review
or a failing test, and is recorded here.

The RTL has changed once since the freeze. The two combinational blocks of
the merge allocator (``mir_merge_alloc``) shared the loop variables
``stream`` and ``other``, and Yosys warned of conflicting drivers on them.
Each block now declares its own loop variables in a named block. A Yosys
equivalence check of the module before and after (``equiv_make``,
``equiv_simple`` and ``equiv_induct``) proves all 116 equivalence points,
and the same check fails when one term of the allocator is dropped. The
warning is gone from the top's synthesis log.

Verilator's lint also reports ``SYNCASYNCNET`` on ``merged_valid`` in the
output queue. That signal enables the descriptor's clock gate and is
registered as well, and Verilator counts the latch in the gate's model as
an asynchronous use. This is the ordinary clock-gate pattern, so the code
stays as it is.

Releases
--------

============ ======== ========== ===================================================
Release      Commit   Run date   Sign-off
============ ======== ========== ===================================================
1.0          34b3405  2026-12-22 clean-19: ``make signoff`` from a clean clone, then
                                 ``signoff run --release``; SIGNOFF PASS ``mir_part``
                                 and ``mir_top``
1.1          a6dd997  2026-12-22 clean-21: ``make signoff`` from a clean clone, which
                                 rebuilt release 1.0 and put the register port ECO
                                 on its top, then ``signoff run --release``;
                                 SIGNOFF PASS ``mir_part`` and ``mir_top``
1.2          4b82d3c  2026-12-23 clean-26: ``make signoff`` from a clean clone, then
                                 ``signoff run --release``; SIGNOFF PASS ``mir_part``
                                 and ``mir_top``, every project check passed
============ ======== ========== ===================================================

Release 1.0 is the RTL of the freeze above with the flow of commit 34b3405.
Its hand-off views are those that ``make handoff`` builds from that commit,
and its figures are in the README and in the run record of clean-19.

Release 1.1 changes the register port after the freeze (the Graffias-MIR
interface, section Resets; design review row C5). Its partition is release
1.0's, and its top is release 1.0's final top with the ECO of ``eco/``
(doc/eco_1_1.rst). ``make release-1.0`` still builds release 1.0 from its
commit, and ``make signoff`` built release 1.1 on it at a6dd997.

Release 1.2 is release 1.1's RTL laid out again at both levels with spare
cell islands (section Spare cells). ``make signoff`` at commit 4b82d3c
runs the full flow at both levels and builds it. ``make release-1.0``,
``make release-1.1`` and ``make release-1.2`` rebuild each release from its
commit (34b3405, a6dd997, 4b82d3c) and check its final databases against
``eco/release_VERSION.sha256`` (for release 1.2 its final DEF and
netlists, since its partition's database file varies in object order from
build to build).

Release 1.3 is release 1.2's layout with two changes put in from spare
cells on the top (doc/eco_1_3.rst): the revision of the identification word
(design review row C6), and the register port fix for the flush handshake
(row C7), which makes the flush a toggle and adds a drain after a register
reset. At its commit, 4318261, ``make signoff`` rebuilds release 1.2,
checks it against its checksums and makes the change on its final top. It
was built in run clean-30, and ``make release-1.3`` rebuilds it
and checks its final DEF and netlists against ``eco/release_1.3.sha256``.
The fix is proved to a bounded depth for register resets only. With core
resets the formal check still fails (review row C7), so release 1.3 is
not marked.

Release 1.4 is release 1.3's layout with one more change from spare cells
on the top (doc/eco_1_4.rst): the register port gives ``csr_ack`` only
while ``csr_req`` is still high (review row C8). ``make signoff`` now
rebuilds release 1.3 from its commit, which rebuilds release 1.2 inside
it, checks both against their checksums and makes the change on release
1.3's final top. It was built in run clean-31, with the code of commit
5bd9053, and ``make release-1.4`` rebuilds it and checks its final DEF and
netlists against ``eco/release_1.4.sha256``. It passes sign-off at both
levels but is not marked, for the same listed miss as release 1.3.
