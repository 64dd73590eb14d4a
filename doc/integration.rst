Graffias-MIR integration notes
==============================

The switch carries two Graffias-MIR blocks, one per die half. Each block
(``mir_top``, 380 by 196.29 um) takes the mirror triggers of four packet
pipelines on its south edge and sends mirror words to the packet buffer from
its north edge. This note gives what chip integration must provide around
the block and what the block hands over. Every figure comes from clean-19, a
``make signoff`` build of commit 34b3405 from a clean clone, unless it names
another run. The partition of clean-19 is part-8's, rebuilt. Its final
netlist, DEF, LEF and Liberty views are byte for byte those of part-8, and
its SPEF and GDS differ from part-8's only in their date stamps. Both levels
passed their release sign-off runs (SIGNOFF PASS mir_part and SIGNOFF PASS
mir_top), so these are the views of release 1.0.

Release 1.1 changes only the register port's logic inside the top
(doc/eco_1_1.rst). Its ports, pin shapes, pin order, outline and placement
of every released cell are those of release 1.0, as signoff's frozen check
against release 1.0's final top showed, and the partition is release 1.0's,
byte for byte. So the pins, power and port budgets below stand for both
releases. The timing figures below are release 1.0's; release 1.1's are in
the README and the ECO note. In release 1.1 the hand-off SDC of each mode
no longer sources the sign-off command's script. It is written from the
final timing session with every port budget resolved to its reference
register pin, and it was read in sta with the sign-off script out of reach.

Release 1.2 is a new layout of release 1.1's RTL at both levels, with spare
cell islands (doc/plan.rst, section Spare cells), built by ``make
signoff`` at commit 4b82d3c (run clean-26, SIGNOFF PASS at both levels in
the sign-off and release runs, every project check passed). Its outlines,
pin edges, pin order and port budgets are release 1.1's, so the pins,
power and port budgets below stand for it too. Its latencies differ: the
port reference (the mean clock arrival over both levels' registers, flat
timing of clean-26) is 395.0 ps at SS, 309.1 ps at TT and 262.6 ps at FF,
the partition clock pins 230.9 to 232.4 ps at SS, and the clock spread over both levels
87.6 ps at SS. The hand-off views of each release are those that its own
commit builds: ``make release-1.0``, ``make release-1.1`` and ``make
release-1.2`` rebuild them and check their final databases against their
checksums (``eco/release_VERSION.sha256``; release 1.2's has not been
run), and ``make signoff`` or ``make final-part views final-top handoff``
at 4b82d3c builds release 1.2.

Clocks and port timing
----------------------

``clk`` enters on the north edge at the northwest corner (x = 2.03 um), at
the end of the chip's clock spine. ``reg_clk`` enters on the west edge. The
port budgets of the specification are:

================== =========== =============================================
Interface          Clock       Budget, from the mean arrival at the registers
================== =========== =============================================
triggers           ``clk``     input valid 410 ps after the launching edge
mirror outputs     ``clk``     output delay 455 ps (packet buffer across the die)
mirror credits     ``clk``     input valid 455 ps after the launching edge
register port      ``reg_clk`` 2.0 ns each way
================== =========== =============================================

The budgets count from the mean clock arrival at the block's registers (the
sign-off's ``at_mean_arrival``), not from the clock pin. The neighbours must
therefore be clocked with that latency, within the chip's skew budget. The
table gives the latency that flat timing of clean-19 measured, which is the
neighbours' requirement.

.. table:: Clock latency from the clock pin, flat timing of clean-19, functional mode

   ====== ======= ================================== ========= =====
   Corner Clock   Reference register                 Reference Mean
                                                     (ps)      (ps)
   ====== ======= ================================== ========= =====
   SS     clk     ``u_part1/u_eg.wait_count[6]``     389.4     389.4
   TT     clk     ``u_part2/u_eg.s3_handle[12]``     304.5     304.5
   FF     clk     ``u_part3/u_ig.s2_handle[14]``     259.1     259.1
   SS     reg_clk ``u_reg_port.csr_rdata[23]``       138.6     138.6
   TT     reg_clk ``u_reg_port.csr_rdata[7]``        97.6      97.6
   FF     reg_clk ``u_reg_port.core_write_data[26]`` 75.9      76.0
   ====== ======= ================================== ========= =====

These figures come from the flat timing script, run on the final netlists
and SPEF of both levels of clean-19, one corner a session, from the top of
the build's source clone:

::

    MODE=func CORNER=SS REPORT_DIR=build/checks_early sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

and the same with ``CORNER=TT`` and ``CORNER=FF``. The script reads the
top's functional constraints, whose port delays come from
``at_mean_arrival``, with clocks propagated. For every register clock pin
the latency of its active edge is taken midway between its early and late
arrival, and the mean is taken over every sink of the clock in the session.
At ``clk`` that is 26,116 pins of both levels (23,152 partition registers,
2,934 top registers and the 30 SRAM clock pins, which move the mean by less
than 0.1 ps). The reference register is the one whose latency lies nearest
the mean, and the port delays are set against it. The script prints both
figures on its ``port_reference`` and ``port_reference_mean_ps`` lines. Flat
timing met every check in these functional sessions, with the budgets
counted from this reference:

====== ========== ========= ==================================
Corner Setup (ps) Hold (ps) Clock spread over 26,116 pins (ps)
====== ========== ========= ==================================
SS     +19.3      +14.9     79.5
TT     +124.7     +13.6     76.5
FF     +179.7     +1.4      75.4
====== ========== ========= ==================================

The ports' own registers lie at most 42.2 ps from the ``clk`` reference at
SS, 29.3 ps at TT and 23.0 ps at FF. Note that the trigger ports have no
register at the top. Each trigger goes through an input buffer straight to
the S0 register of its partition.

.. table:: Latency of the port registers, flat timing of clean-19, low to high (mean), ps

   ======================= ========= ====================== ====================== ======================
   Ports                   Registers SS                     TT                     FF
   ======================= ========= ====================== ====================== ======================
   triggers (partition S0) 472       380.9 to 394.7 (388.8) 298.0 to 312.0 (306.3) 252.2 to 268.5 (262.5)
   mirror outputs          226       381.2 to 430.9 (405.9) 286.7 to 333.0 (306.8) 236.5 to 281.4 (253.9)
   mirror credits          22        381.2 to 431.6 (405.3) 286.7 to 333.8 (309.3) 236.5 to 282.1 (258.5)
   register port           83        136.2 to 142.1 (138.8) 95.2 to 101.1 (97.8)   73.3 to 79.6 (76.2)
   ======================= ========= ====================== ====================== ======================

The port registers are the first registers that each port reaches. They
were found with ``get_fanin`` and ``get_fanout`` in an SS session of clean-19 that
ran the flat timing script first, and read their latencies from the arrival
files of the three runs above. The credit registers include the outstanding
counts and the ``mirror<k>_valid`` register.

Note that the top's own sign-off reads a different mean. It times the top
with the partitions as timing views, so its mean covers only the top's 2,934
``clk`` registers: 400.1 ps at SS, 302.4 ps at TT and 250.2 ps at FF, with
its 250 ``clk`` port registers within 31.9 ps of it. These come from the
clocks check of the top's release sign-off run of clean-19 (the
``port_skew/func`` items in ``build/so_release/mir_top/report.json``). That
is later than the flat figure by 10.7 ps at SS, and earlier by 2.1 ps at TT
and 8.9 ps at FF. The gap is only a matter of which registers are counted.
Over the same 2,934 top registers, flat timing gives the sign-off's mean to
within 0.1 ps at every corner, while the partitions' registers average
388.1, 304.7 and 260.3 ps at SS, TT and FF. The register port agrees with
flat timing to within 0.1 ps. The flat figure stands as the requirement
because it is the only session that holds the registers of both levels.

Every latency in this section comes from clean-19.

Pins
----

The pin list below was read from the DEF of clean-19's routed top. Clean-19's
hand-off LEF was also read in OpenROAD, with the ASAP7 technology LEF, and its
pins sorted by the die edge that each pin's box touches. It gave the
same counts per edge (the run record Reading the hand-off views (clean-19),
section LEF in OpenROAD). Signal pins are on M5 on the south and north edges
and on M4 on the west edge. Every bus runs with its bit 0 first, that is
west to east on the south and north edges and south to north on the west
edge.

===== ======================================================= ==== ====================
Edge  Group, in order along the edge                          Pins Position (um)
===== ======================================================= ==== ====================
south pipeline 0: ``trig_ig0_*``, ``trig_eg0_*``              118  x = 27.04 to 71.05
south pipeline 1: ``trig_ig1_*``, ``trig_eg1_*``              118  x = 121.02 to 165.04
south pipeline 2: ``trig_ig2_*``, ``trig_eg2_*``              118  x = 215.00 to 259.02
south pipeline 3: ``trig_ig3_*``, ``trig_eg3_*``              118  x = 309.04 to 353.05
north ``clk``                                                 1    x = 2.03
north output 0: ``mirror0_valid``, ``mirror0_data``,          114  x = 130.24 to 183.80
      ``mirror0_credit``
north output 1: ``mirror1_valid``, ``mirror1_data``,          114  x = 196.24 to 249.76
      ``mirror1_credit``
west  ``reg_clk``, ``reg_rst_n``, ``rst_n``                   3    y = 89.34 to 90.11
west  register port: ``csr_req``, ``csr_write``,              83   y = 90.44 to 120.30
      ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
west  test: ``scan_en``, ``test_mode``, ``scan_in``,          76   y = 120.68 to 148.00
      ``scan_out``
east  none                                                    0
===== ======================================================= ==== ====================

That gives 472 pins on the south edge, 229 on the north edge and 162 on the
west edge, 863 signal pins in all. Within a pipeline, each direction has its
59 pins in the order valid, session (8), length (14), handle (20) and
timestamp (16), ingress first. Each pipeline's group lies under its
partition, whose lower-left corners are at x = 7.056, 101.040, 195.024 and
289.056 um. The mirror pins stand above their output's queue macros. The
west pins lie beside ``u_part0``, below the strip. The pitch is mostly
0.384 um on the south and west edges and 0.48 um on the north edge, with
some steps of 0.336 um and 0.432 um respectively.

Power
-----

The supply pins are ``VDD`` and ``VSS``, 422 shapes each. Each rail has 70
full-height M9 straps, 1.6 um wide at a pitch of 5.4 um (``VDD`` from
x = 5.78 um, ``VSS`` from x = 3.08 um, so the rails alternate every 2.7 um).
The pin also holds the strap ends at the die edge, on M7 at the north and
south edges and on M8 (36 straps a rail, 5.4 um pitch) at the west and east
edges. The top's grid is on M8 and M9, and it feeds the partitions, whose own
supply pins are on M6.

The IR figures assume bumps on the M9 straps. Each rail has a bump every
43.2 um in x and y, staggered against the other rail's by about half that
pitch, within the specification's 50 um. A bump is taken as a 16 um pad,
which feeds every strap of its rail under it at points 4 um apart along the
strap. That gives 45 ``VDD`` bumps with 650 feed points and 36 ``VSS`` bumps
with 540 feed points, taken as ideal supplies. The points are generated
from the floorplan by ``scripts/power_sources.tcl`` and listed in the top's
sign-off configuration. A chip with a coarser bump pitch, or with bumps
that miss the straps, needs the top's drop analysed again.

============================ ====== ====== ============================
Static drop                  VDD    VSS    Run
============================ ====== ====== ============================
partition, its own grid      0.449% 0.450% clean-19, partition sign-off
top grid, at the bumps above 1.412% 1.483% clean-19, top sign-off
summed, against 2.5%         1.861% 1.936% clean-19, targets script
============================ ====== ====== ============================

The sign-off rows are the release sign-off runs of each level. The targets
script reads the worst drop from the log of each IR run, which prints it to
three digits, so it takes the top at 1.411% and 1.486% and the partition at
0.450% on both rails. The sign-off reports work from the full figure, which
explains the small differences against the first two rows. The drop is
static only, with the power of the top's workload test at TT (block 268.4 mW
in the top's release sign-off, each partition counted at the 56.0 mW of its
own smoke test). Dynamic drop has not been analysed.

Resets
------

Both resets assert asynchronously at the pins. Each is synchronized in its
own domain and then passed through two more flops, so that assertion and
release both reach the logic on a clock edge. Both clocks must therefore run
while a reset is asserted. With ``rst_n`` rising between edges 0 and 1, the
top's logic runs from edge 5 and the partitions take triggers sampled at
edge 7 and later (the Graffias-MIR interface, section Resets). The reset
pins have no port budget. The constraints bound them to one ``clk`` period
from the pin to the synchronizers' reset pins, with no hold check.

At power-on, assert ``rst_n`` and ``reg_rst_n`` together, with both clocks
running, for at least 16 periods of the slower clock. From release 1.3 on
the register port's flush handshake is not restarted by a register reset,
so it needs this one joint reset to start from a known state.

The core reset is seen from the fifth edge after ``rst_n`` falls. From then
until its release, triggers are ignored and not counted, ``mirror<k>_valid``
is low, credits are ignored and the outstanding counts are 0. From the fall
of ``rst_n``, the packet buffer drops every word that arrives until the reset
ends and returns no credit for any word that it dropped, and it resets its
view of the outstanding words. A credit that finds the count at 0 is ignored
and sets ``CREDIT_ERROR<k>``.

After a core reset, software rewrites the limit registers and the session,
bucket and encapsulation tables before it enables a stream. The memories
are not cleared, and staged and pending session writes are lost. An access
on the register port that had not been acknowledged is held with ``csr_ack``
low and issued to the core again after the reset. A reissued commit of a
session word finds its staging flags cleared, so it sets the staging error
and commits nothing.

A register reset alone leaves the core's configuration in place. While
``reg_rst_n`` is asserted, ``csr_ack`` is low and ``csr_req`` is ignored. An
access that had reached the core completes there while the ``clk`` period
is at most the ``reg_clk`` period, and its acknowledgement is discarded. At
a slower ``clk`` a write that the reset cut off can be lost, so software
that runs the core clock slower than ``reg_clk`` reads back a write that a
register reset may have met. The first access after the reset is answered
with its own data.

Identification word
-------------------

Software reads ``ID`` (top register 0x000) and checks bits 31:8 against the
block code 0x4D4952 before it reads the revision in bits 7:0:

============= ============= ==============================================================
Revision      Releases      After a register reset
============= ============= ==============================================================
0x01          1.0 to 1.2    settle wait before the first access, unless ``clk`` is much
                            faster than ``reg_clk``
0x02 or above 1.3 and later a master reset with the port waits four ``reg_clk`` edges after
                            the release before its first access
============= ============= ==============================================================

Release 1.3's port can give ``csr_ack`` with the data of an access that the
master withdrew when it was reset, after a register reset shorter than three
``reg_clk`` periods, and a master that raises its next access at once takes
that as its answer. Release 1.4 holds such an answer back, but keeps
revision 0x02, so the wait applies to both. A master that is not reset with
the port needs no wait on either.

Releases 1.1 and 1.2 have an earlier form of the flush handshake, which
two register resets close together can defeat (the Graffias-MIR design
review, row C7), and their revision cannot show it, so revision 0x01 must be
handled as release 1.0. Release 1.0's
register port can answer the first access after a register reset with an older
access's data when ``clk`` is not much faster than ``reg_clk``, because it
waits a fixed number of ``reg_clk`` cycles rather than for the core
(the Graffias-MIR design review, row C5). The length of the settle wait
has not been specified or simulated. Note that on such a part the read of
``ID`` can itself be that first access, so it is made only after the
settle wait.

Software set-up
---------------

1. Write the limit registers to the packet buffer's room per output (they
   reset to 32).
2. Write every session word (four writes each, word 3 last), every bucket
   word (burst tokens, and the current unit time at a ``TIME_SCALE`` of 0 or
   1) and the encapsulation table.
3. Choose ``TIME_SCALE`` per stream so that ``burst <= 4096 * rate`` for
   each session, then set the stream enables.

Hand-off views
--------------

``make handoff`` copies or writes the views of both levels from the final
databases under ``build/handoff/mir_top`` and ``build/handoff/mir_part``,
with a manifest that names the commit and the checksums of the final
databases (34b3405 in clean-19). The top's views are the ones integration
uses. The partition's views are needed only with the top's netlist, which
instantiates ``mir_part`` four times.

========================= ==================================== ==============================================
View                      Files                                Use
========================= ==================================== ==============================================
GDS                       ``mir_top.gds``                      layout merge, with the partitions' layout in it
LEF                       ``mir_top.lef``                      chip floorplan and routing
Liberty, per corner       ``mir_top_ss.lib``, ``_tt``, ``_ff`` chip timing in functional mode at SS, TT and FF
Netlist                   ``mir_top.v``, ``mir_part.v``        chip netlist, LVS, gate-level simulation
SPEF                      ``mir_top.spef``, ``mir_part.spef``  netlist timing at every corner
SDC, per mode             ``mir_top_func.sdc``,                the block's own timing in each mode
                          ``mir_top_shift.sdc``
========================= ==================================== ==============================================

These points were found when the views were read back as chip integration
would read them (the run record Reading the hand-off views (clean-19)):

- The top's Liberty views must be read with propagated clocks. Each view
  holds one early and one late insertion for ``clk`` (324.0 and 406.7 ps at
  SS in clean-19's view), and with ideal clocks the tool takes that path off
  every arc, which cannot give each output the latency of its own register.
- One SPEF per level serves SS, TT and FF, because the ASAP7 platform has a
  single set of extraction rules. Wire parasitics are the same at every
  corner.
- The Liberty views are of the functional mode, so ``scan_en`` and
  ``test_mode`` have no arc. Shift mode has no Liberty view and is timed from
  the netlist, the SPEF and the shift SDC.
- The SDC files stand alone. Each is written by ``write_sdc`` from a timing
  session of the final database at SS, in which the constraints of the
  commit that the manifest names resolved the port budgets. Every port
  delay names its reference register (``-reference_pin``), so the budget
  counts from that register's clock arrival, and the files propagate the
  clocks themselves. The first line is ``set_units -time ps -capacitance
  fF``, on which OpenSTA warns if its libraries use other units.
- The reference register is the one nearest the mean arrival at SS. At TT
  and FF sign-off picks its own, one corner a session. On release 1.0's
  final databases the port paths at FF then time up to 5.9 ps away from
  sign-off at the top and 1.2 ps in the partition, whose worst hold at FF
  reads +8.4 ps instead of sign-off's +7.3 ps (the run record Reading the
  hand-off views (clean-19), section Stand-alone SDC).
- The constraints end the reset bounds at the synchronizers' reset pins. In
  functional mode they give the paths from the scan inputs a second cycle
  for setup and keep their hold check.
- The SRAM cells in the GDS are empty, because the kit's macros ship no
  layout. Integration must merge the memories' layout or treat them as
  black boxes. DRC and LVS were not run on the hand-off GDS, which is a
  byte copy of the final GDS.
- The LEF obstructs every layer from M1 to M9 over the whole die, so no chip
  wire can cross the block.
- In a netlist session of the top's views, 32 drivers have no parasitics.
  They are bits 48 to 63 of the read data of ``u_oq0_hi`` and ``u_oq1_hi``,
  whose nets have no load, because a mirror word uses 48 bits of the high
  macro.

Estimates
---------

The SRAM views of the kit have only a typical corner. The constraints use
them at SS and FF as well, with their delays derated by 10% (late 1.10,
early 0.90). Every timing figure in this note therefore rests on typical
SRAM models and is an estimate: the slack of flat timing and sign-off, the
arcs of the Liberty views, and the clock latencies, which see the SRAM
clock pins as loads on the tree. The power and IR figures are estimates as
well, because the SRAM power is only what the Liberty views and the
sign-off configuration state (3.0 mW for a 256x64 macro, 2.5 mW for a
128x64 register file, 2.0 mW for a 256x32 macro and 1.5 mW for a 64x64
register file). The pin list, the supply pins and the reset behaviour do
not depend on them.
