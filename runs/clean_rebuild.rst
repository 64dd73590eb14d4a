Clean rebuild of commit 9a7fe83
===============================

Run clean-1 is ``make signoff`` from a clean clone of commit 9a7fe83 (the
scripts of top-5 and part-8 with the die-area goals added to the locked
limits), in an empty build folder, at 8 threads. It is the first build of
the whole block from committed files alone. Top-5 had been run one stage at
a time with stamps brought up to date by hand.

Partition
---------

The partition came out byte for byte as part-8 (and part-7):

=========================== ============ ============
File                        clean-1      part-8
=========================== ============ ============
``6_final.def``             747b46644e2b 747b46644e2b
``6_final.v``               5e6b80706414 5e6b80706414
``mir_part.lef``            66adca8e182b 66adca8e182b
``mir_part_ss.lib``         dadc90a103ef dadc90a103ef
``mir_part_ff.lib``         36a08da20a3b 36a08da20a3b
=========================== ============ ============

(first 12 digits of the MD5 sums)

Top
---

The top did not repeat top-5. Its synthesized netlist already differs:

::

    md5 1_synth.v   top-5 cbcffc20fcdb   clean-1 0042919cd0b7

Both netlists have the same size, the same line count and, once the
numbered internal net names (``\u_cfg._166_``) are replaced by one
placeholder, the same text. Only the numbering of the internal nets inside
the modules that synthesis keeps whole until the end (the centre and corner
regions, ``u_cfg``, ``u_queue0`` and ``u_queue1`` among them) moves, by 32
in the example above. Two syntheses of the same commit in the same checkout
gave two more numberings, so the cause is not the checkout's path. Running
Yosys with ``YOSYS_MAX_THREADS=1``, or with address randomization off
(``setarch -R``), did not make it repeat either, and neither did sorting
the region modules before they are renumbered. The source has not been
found. The netlists are the same circuit, but the placer and the repairs
see other names, and the layout follows a different path from there:

=================== ============= ============= ============ ============
Stage               top-5 WNS     clean-1 WNS   top-5 cells  clean-1 cells
=================== ============= ============= ============ ============
placement           +18.7 ps      +15.0 ps      11,344       11,365
clock tree          -30.5 ps      -6.3 ps       16,269       15,826
global route        -25.9 ps      +11.5 ps      18,376       17,469
=================== ============= ============= ============ ============

(figures at SS after each stage's repairs, on placement or global route
parasitics)

Clean-1 routed the top with no router violations. So committed files do
rebuild the block, but the top is reproducible only as a circuit, not bit
for bit, and a figure of one top run does not carry over to the next
build. The README's figures therefore come from the clean run that is
signed off, and not from a stage run by hand.

The run was stopped after both levels reached GDS, before its sign-off
runs, to leave the machine to the clean build of the next commit. The
partition is the same as part-8, whose sign-off passed. For the top only
the check that top-5 failed was run:

::

    signoff run signoff/mir_top.toml --only clocks -j 4
    OPEN  clocks       14 of 16 items passed, 247 s
            fail slew/func/TT: 87.303 ps (at most 60), u_queue0.queue_write_enable$_SDFF_PN0_/CLK; 9 of 3033 pins over

So the old clock tree stage fails the slew limit on this layout too (9 pins
up to 87.3 ps, against 12 up to 103.8 ps on top-5), as the queue macros
still share a leaf buffer with flops. The run record Clock slew and balance
across the hierarchy has the change that followed.

Clean builds of the closure commits (clean-2)
---------------------------------------------

Two clean builds of the closure work stopped before GDS, and each led to a
change:

- Commit 6e00484 stopped at the top's global placement, where
  ``check_setup`` found the partitions' scan input pins unconstrained under
  the full false path that the functional constraints then put on the scan
  inputs. Commit f134850 gives those paths a second setup cycle instead (the
  run record Flat timing: the scan input and the trigger hold).
- Commit f134850 placed the top, built its tree (partition pins 235.9 to
  236.2 ps, no clock pin over 60 ps of slew at TT) and routed it globally
  with no overflow, setup +1.1 ps at SS and hold -0.3 ps at FF before the
  ECO. Its detailed route then held 2 or 3 violations on M3 (one spacing,
  two shorts) through its stubborn-tile iterations, still at the 46th of 64
  after more than an hour, and the stage's gate would have stopped
  ``make signoff``. It was stopped there.

At the top the ECO destroys every signal wire and routes again, so the
first route only feeds the ECO's extraction. Commit fda1de6 lets the top's
first route stop after 24 iterations and pass its leftovers to the ECO,
whose own route keeps the gate. The partition keeps 64 iterations and its
gate.

Clean-3 (commit fda1de6) rebuilt the partition byte for byte as part-8
again. Its top netlist had yet another numbering of internal nets, and its
tree stage gave exactly clean-2's figures, while global route (setup +6.4 ps,
hold -38.7 ps at FF before the ECO, against +1.1 and -0.3 ps in clean-2)
differed. Its detailed route ended its 24 iterations with 3 violations left
to the ECO, all at x = 154 to 156 um and y = 160 to 161 um, inside the
fenced channel of output 0 (``output0``, placed at about 70% in top-5):

::

    violation type: Metal Spacing   srcs: net:VDD net:net3451   on Layer M3
    violation type: Metal Spacing   srcs: net:VDD net:net3451   on Layer M3
    violation type: Short           srcs: net:u_queue0._317_ net:u_queue0._978_   on Layer M2

The ECO's full reroute was still running when this session's time ran out,
so clean-3 gave no sign-off verdict. Clean-2's stubborn violations were of
the same kinds (one spacing and two shorts, on M3), and the channel's
density is the first thing to look at if the ECO's route stops on them.

Clean-4: the first ``make signoff`` to the end (commit 3e1eef5)
---------------------------------------------------------------

Clean-4 ran ``make signoff`` from a clean clone of commit 3e1eef5 (an empty
build folder, 8 threads) while the next changes were being written, at the
lowest priority once clean-5 had started. It was the first clean build to
reach sign-off at both levels. The partition was byte for byte part-8's again
and signed off:

::

    SIGNOFF PASS mir_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(The clone had no lock beside it, so ``lock`` had nothing to compare.) The
top's first detailed route ended its 24 iterations and the ECO's full
reroute ended with no violation. The ECO read +18.3 ps of setup slack at
SS on the first route's parasitics; extracted, the final top had +0.7 ps. The top's clock slew now passed (the new tree), and two other checks
did not:

::

    FAIL  electrical   slew/func/SS: 6 pins over; worst u_register_reset.sync[0]$_DFF_PN0_/SETN 0.8929 ns (at most 0.32)
    OPEN  clocks       port_skew/func/SS/clk: 0.05742 ns (at most 0.04545), east_bus1[60]$_DFF_P_/CLK at 0.4796, mean 0.4222; 1 of 250 port registers over

- The six pins are the D and SETN pins of both reset synchronizers' first
  two stages, on one tie-high net: synthesis maps each constant value to one
  tie cell for the whole level, and at the top that net had 266 pins.
  Commit a04565d gives each tie load a tie cell of its own at the top's
  placement (``repair_tie_fanout``; 266 tie-high and 36 tie-low cells on
  clean-4's scan netlist). The partition's flow is unchanged.
- On the first route the farthest of the 246 registers that the ECO finds
  on port paths of ``clk`` was 32.8 ps from their mean. The ECO's full
  reroute drew the feed of east_bus1[60]'s leaf buffer again, about 90 ps
  slower (121.5 ps from the upper buffer's output to the leaf's output at
  SS). Commit 6b30f09 keeps the wires of every clock network net that the
  ECO does not touch, and moves any register on a port path more than 36 ps
  from their mean to a nearby leaf net nearer it.

Clean builds stopped on the way (clean-5 to clean-9)
----------------------------------------------------

- Clean-5 (3d3aea0, the partition branch 25 um above the partitions and
  balanced again in the ECO) stopped at the top's global route gate with an
  overflow of 1 left by the incremental route after hold repair. A full
  route of the same repaired placement ended with none in 69 s, which the
  stage now does when the incremental route leaves overflow (5f2b1b7).
- Clean-6 (5f2b1b7) and clean-7 (61fd4d3) were stopped during the
  partition's stages, when two faults showed in trials on clean-3's first
  route: that trial's final setup at SS came out -4.5 ps after repairing to
  +5 ps (the top's ECO now repairs to +15 ps, 61fd4d3), and the branch
  balance's new delay buffer net got no route, because it was added before
  the incremental route began; flat timing stopped on its missing parasitics
  (b9d90d7 moves the balance inside the incremental route).
- Clean-8 (b9d90d7) and clean-9 (a04565d) were stopped during the
  partition's stages when clean-4's top sign-off showed the tie slew and the
  port skew above.

Clean-10 (commit 6b30f09)
-------------------------

Clean-10 carries every change above. Its partition was byte for byte
part-8's once more, and its top routed with no violation: the first route
ended its 24 iterations, and the ECO's reroute (every signal net, 389 of the
409 clock network nets kept) reached none at its 32nd iteration. Final
figures at SS: setup +18.4 ps, hold +5.8 ps at FF, 15,907 standard cells.

Its ``make signoff`` was still in its own sign-off runs when this session's
landing time came (the run is started by hand and ends with the session).
So that the release bars could be read, the release sign-off of each level,
flat timing at every mode and corner and the project's checks were started
by hand on the same build as soon as each level's views were written:

::

    SIGNOFF PASS mir_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   slew/func/SS: 1 pins over; worst place1793/A 0.3265 ns (at most 0.32)
    FAIL  clocks       fail pending/*: nothing fails under the pending row mir_top:clocks: remove the row
    FAIL  record       fail cell_area_um2: 2291.3, recorded as 2491.2 (within 49.8)
    SIGNOFF FAIL mir_top (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compared the run with the commit's ``runs/signoff.csv``,
which still held top-5's figures, since the build's own ``make signoff``
(whose top run records with ``--record``) had not reached its top. The
project's checks on the same build all passed: flat timing at every mode
and corner, the targets script (34 ok, 0 failed), the floorplan check, the
withdrawn-shape check, the scan shift through all 37 chains, the
four-state reset check and each check's bad input.

The clock check found nothing to fail but the commit's own pending row for
clean-4's port skew. The electrical miss is a signal net, ``outstanding0[3]``,
whose INVx1 driver in the output queue stands 35 um from its two loads; the
ECO repaired slew on the first route's parasitics, and the reroute drew the
net slower. Flat timing passed in every mode and corner (the run record
Clock slew and balance across the hierarchy has its clock figures).

The electrical miss of clean-10
-------------------------------

Read on clean-10's databases in sessions of their own (all load pins of the
top's standard cells with their slew at SS, once on the first route's
extracted parasitics and once on the final ones):

- ``place1793/A`` was already at 345.3 ps on the first route. The ECO's
  ``repair_design -slew_margin 10`` did not mend it: run again on the same
  database, it found 14 slew violations, sized 2 cells and added 11 buffers
  elsewhere, and left ``place1793/A`` at 345.3 ps. It warns that it has no
  estimated parasitics (EST-0027) and judges its own changes on wire load
  models, which here means no wire. The reroute then brought the pin to
  326.5 ps.
- The full reroute made other nets slower: load pins of ``u_queue0`` driven
  by ``place2200`` (BUFx5) went from 251 to 266 ps on the first route to
  300 to 316 ps in the final layout, 1.19 to 1.20 times. Of the top's
  load pins, 32 ended above 288 ps (the 10% margin) in the final layout.
- Load pins of the partitions' output nets (``place2308/A`` 278.0 ps,
  ``place2256/A`` 261.4 ps on the first route) moved by less than 10 ps.

Sizing drivers ahead of the reroute was tried first (commit 77ac4ea):
every driver of a load pin above 240 ps on the first route's parasitics
(three quarters of the limit) took the next larger drive of its kind. On
clean-10's first route it read 322 load pins above 240 ps and sized about
130 drivers, but the ECO run with it (trial eco-11, without register
sizing) ended worse: 15 load pins over the limit, up to 378.3 ps at
``place2371/A``. The nets of the sized cells were routed again from a
congested incremental global route (GRT-0115), and in the output queues'
channels they came out with up to three times their wire capacitance
(``u_queue1._960_``, 5.4 fF in clean-10 and 18.6 fF in eco-11).

The top now has a slew ECO of its own after the timing ECO (stage
``5_4_eco_slew``). It reads the rerouted layout's parasitics, extracted in
a session of their own, and gives every driver of a load pin above 288 ps
(nine tenths of the limit) the next larger drive of its kind, or the next
faster flavour where it has the largest, until no pin is above or eight
passes have run. A register is sized only within its own kind, and the
clock network is left alone. Only the nets of the sized cells are routed
again. A first try extracted in the same session, and the router then
found some 3,000 nets broken, since extraction drops the router's patches
from the wires it reads.

Trial slew-10 ran the stage on clean-10's ECO database. It read 30 load
pins above 288 ps (worst ``place1793/A``, 326.5 ps), sized 3 drivers and
then 1, and routed 9 nets again. The router stopped once on DRT-1231
(``u_skid_eg0.entry0[89]$_DFF_P_/SE``), whose net was then routed again as
well, and ended with no violation. The final stage on it reported no slew,
capacitance or fanout violation, with setup +18.4 ps at SS and hold +5.8 ps
at FF, as clean-10's final had. On eco-11's database, with a wire of about
146 um from ``place2372`` to ``place2371``, sizing alone ran out at
BUFx24 (332.6 ps), which is why a net that stays slow gets a repeater.

Clean-11 (``make signoff`` of e8d1218) was stopped at the top's clock tree
once the ECO change was made, and clean-12 (77ac4ea, sizing ahead of the
reroute) in the top's detailed route once eco-11 had shown that change to
be worse. Clean-12's partition was again byte for byte part-8's, and its
release sign-off run gave SIGNOFF PASS mir_part (28 passed).

Clean-14 (commit 93dcfc1)
-------------------------

Clean-13 (29bee5d) was stopped in its partition once the slew ECO was made
to pass a route that is not clean on, and clean-14 started from 93dcfc1.
Its partition was byte for byte part-8's once more, and its release
sign-off run gave SIGNOFF PASS mir_part (28 passed). Its top met setup at
the clock tree (+20.7 ps) and at global route (+18.6 ps, no overflow), and
the first route ended with 2 violations for the ECO's reroute. The ECO then
stopped in legalization, about two hours into the build:

::

    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 11 hold buffers.
    flow: 2 cells joined a fence
    [ERROR DPL-0017] cannot place instance u_queue1.buffer\[65\]$_DFF_P_.

The named flop, in output 1's fence, had kept its master (SDFHx1) and was
locked with every other unchanged cell, so the first remedy (b67ebf2, a
resized cell takes its old master back) did not apply and the error
repeated. Why the placer names a locked cell has not been found. On
clean-14's routed database, with every placed cell locked and nothing
changed, legalization passed, and it passed again with one new buffer
joined to output 1's fence, so the cause lies in what the ECO changes
before it (clock balancing, repair and hold buffers). Since
ae49d82 the locks come off for one more try when the named cell is
unchanged, and every cell that moves counts as changed. On clean-14's
database that try passed and moved 1,799 unchanged cells (up to 6.5 um),
whose nets then had to be routed again with the rest: 2,430 nets, whose
incremental global route was still running on one thread after 20
minutes. Since e5b96b3 the top's ECO, which routes every signal net again
anyway, skips the incremental route and runs one full global route after
its wires are taken out.

Clean-14 was therefore not a complete clean build. Its top was continued
from its routed database with the scripts of e5b96b3, the stages run one at
a time (run clean-14b). The ECO legalized with the locks off as above, and
its full global route finished with no overflow in about a minute, but the
detailed route stopped in its fourth iteration:

::

    [INFO DRT-0199]   Number of violations = 11874.
    [INFO DRT-0199]   Number of violations = 2680.
    [INFO DRT-0199]   Number of violations = 1748.
    Error: clkbuf_tree_delay_3_net 1 pin not visited #guides = 5
    Error: checkConnectivity break, net clkbuf_tree_delay_3_net
    [ERROR DRT-0206] checkConnectivity error.

The net is that of a delay buffer that the ECO's clock balancing adds to
the top's tree. Every top ECO that passed had routed such nets through the
incremental global route, so 5588f6d brings that back, and clean-14b gave
no slew ECO, final database or sign-off verdict. The slew ECO has so far
run only on clean-10's databases (trials slew-10 and eco-11).


The fence edge (commit c4a070d)
-------------------------------

The ECO of clean-14 was run again on its routed top up to legalization,
the database saved there, and legalization tried on it with every
unchanged cell locked (a probe, not a committed test). It failed as in the
build, on u_queue1.buffer[65]; with the one resized cell, an AO21 of output
1's queue, given its old master back, it failed on another unchanged flop
of the same fence. Of the 41 changed cells, the repair and hold buffers
hold8418 and wire8416 had joined output 1's fence, since their centres lay
inside it. Taken out of the fence, both were legalized and the whole
database passed with every unchanged cell locked; hold8418 alone taken out
still failed. wire8416's left edge lay 0.085 um west of the fence's west
edge (218.075 um against 218.160 um). Moved to the fence's edge and left in
the fence, it found a site 3.7 um away, and legalization passed with every
unchanged cell locked (largest move 4.8 um). Why the placer then names an
unchanged, locked member of the same fence was not read from its source;
the re-placement of some 1,800 of that fence's cells once the locks came
off suggests that it places the whole fence group again when one member
finds no site.

c4a070d moves each new or resized cell that belongs to a fence inside it
before legalization (``pull_into_fences``, which the placement stage
already used for members left over a macro). The partition has no fence,
so its stages are unchanged. The locks-off fallback stays for a named cell
that is neither new nor resized.


Clean-16 (commit c4a070d)
-------------------------

Clean-16 is one ``make signoff`` from a clean clone of c4a070d, in 3 h 11
min at 8 threads. Its partition was byte for byte part-8's once more, and
both its recording sign-off run and its release run gave SIGNOFF PASS
mir_part (27 passed in the recording run). Its top netlist again differed
from the last build's in internal net numbers (656 lines of u_cfg's,
u_queue0's and u_queue1's nets against clean-14), so its top was a new
layout: setup -27.7 ps at the clock tree, -2.8 ps at global route (no
overflow), 3 violations after the first route for the ECO's reroute.

In the ECO, 6 new cells joined a fence and 2 of them were moved inside it;
legalization then passed with every unchanged cell locked (258 cells
added or resized, 299 nets routed again besides every signal net), and
the detailed route came out clean in 53 minutes. On the extracted
parasitics of that route the top missed setup by 46.6 ps at SS and hold
by 9.9 ps at FF. The slew ECO sized 5 drivers, strung 9 repeaters in a row
on a scan enable net of u_queue0 (its pins at 302 ps and below, under the
320 ps limit), added one hold buffer and routed its 21 nets clean: hold
+5.3 ps at FF, setup unchanged. The top's sign-off run gave SIGNOFF FAIL
mir_top on two checks:

::

    FAIL  electrical   13 of 14 items passed, 80 s
            fail pending/*: nothing fails under the pending row mir_top:electrical: remove the row
    FAIL  slack        41 of 42 items passed, 81 s
            fail setup/func/SS: -0.041883 ns (at least 0), mirror1_credit to u_queue1.outstanding[7]$_SDFF_PN0_/D; 5 of 7134 endpoints miss, by 0.0922 ns in all

No pin was over a slew, capacitance or fanout limit, so the slew ECO
closed the electrical miss of clean-10 in a clean build. Flat timing
failed in func mode at SS on the same path (-23.2 ps, 3 endpoints); the
other project checks passed.

The failing path runs from the credit input through six gates of output
1's credit counter. Timed at SS without derates in a session of its own
(a probe), it had -30.7 ps on the first route's parasitics, with the
capture flop's clock 67.6 ps before that of the register that the port's
budget is counted from. The ECO's repair brought it to +16.4 ps on those
parasitics, with the new and resized cells' nets judged without wires
(EST-0027); after every signal net was routed again it had -36.8 ps, the
data path from the port 24.5 ps slower (373.0 to 397.5 ps; the sized
AOI211's net now carries 10.0 fF where it had 5.2 fF) and the capture
clock 49.2 ps before the reference.

So 51d63ca gives the slew ECO a setup repair (``repair_timing -setup``,
margin 15 ps, the timing ECO's) on the rerouted layout's extracted
parasitics, after the sizing and repeaters and before hold. Only the
changed cells' nets are routed again. It also no longer puts a repeater
on its own last repeater's net.


Clean-16b (clean-16 continued with commit 51d63ca)
--------------------------------------------------

Clean-16's build folder was copied and its top continued from the timing
ECO's database with the slew ECO of 51d63ca, then the final stage and the
hand-off views (``make final-top handoff``, the stamps of the unchanged
stages kept). The slew ECO sized the same drivers and put one repeater on
the scan enable net (46 loads). The setup repair took the credit path from
-46.6 ps to +18.1 ps as judged, with 16 cells resized, one buffer and two
pin swaps; one hold buffer followed. 15 cells changed and 34 nets were
routed again, clean after 14 iterations. Extracted again, the flow read
setup +27.9 ps at SS and hold +5.4 ps at FF.

The top's sign-off run (not recording, with clean-16's partition views and
an empty pending list) passed every check but one:

::

    SIGNOFF FAIL mir_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
            fail cell_area_um2: 2408.7, recorded as 2311.2 (within 46.2)
            fail wire_length_um: 3.3115e+05, recorded as 3.1745e+05 (within 6.35e+03)

The record check compares with ``runs/signoff.csv``, which still holds
clean-4's figures; a recording run writes them instead. Setup +27.9 ps,
hold +5.4 ps, clock slew 31.7 ps at TT, port register skew 29.9 ps, no
electrical violation, DRC and LVS clean, static drop 1.483% (VSS).
Clean-16b is not a clean build: a ``make signoff`` of 51d63ca from a clean
checkout has not been run, and since the top's synthesis is not repeatable
bit for bit, such a build meets a new top layout.


Routing the ECO to the end (commit f9323e3)
-------------------------------------------

Two probes on clean-14's routed top showed how the timing ECO's route can
stop a build. Its ECO, run again with c4a070d at 6 threads on clean-14's
first route, reached one violation in the detailed route's 33rd reported
iteration and was still there at its 50th, the later iterations taking six
minutes and more each, and was stopped there; the ECO would have failed
the build on any violation left. A detailed route started on clean-14's
first routed database, whose report names two signal nets in violation,
stopped on DRT-1231 at ``u_skid_eg1.entry1[52]/SE`` in its first
iteration, a pin that nothing had touched.

f9323e3 gives both ECO stages one procedure, ``detailed_route_eco``: on
DRT-1231 the named pin's net loses its wire and the route starts again
(the slew ECO did this already), and where violations are left after the
last iteration, the signal nets that the report names lose their wires and
are routed again, twice at most, clock nets excepted. On clean-14's first
routed database the restart rerouted the scan enable net and the route
went on; it was at one violation from its 7th reported iteration to at
least its 20th, and was stopped before its end, so the rounds have not
been seen on a real route. With the router stubbed to leave 2 and then 0
violations, 2 every time, or none, the procedure rerouted the report's two
signal nets and ended at 0, ended after its second round with nothing left
to reroute, or ended at once. A route that ends clean takes the same path
as before.


A repeatable top netlist (commit afc1c31)
-----------------------------------------

Three syntheses of the top from one commit, one after the other in the
same build folder, gave three netlists; so did three at once in three
folders. The partition's came out the same each time. Intermediate RTLIL
dumps of two runs agreed after reading and after generic synthesis, and
differed first after ``splitnets``, in the order in which the split wires
stand in the module; every later pass, ABC included, then worked on
another order. afc1c31 runs Yosys's ``sort`` after each ``splitnets`` at
the top only. Seven syntheses then gave one netlist, of 9,988 cells
against clean-16's 10,057 (the same RTL mapped from another order). The
partition's netlist is unchanged. No layout of the new top netlist has
been made yet.

Run top-10 laid afc1c31's top netlist out on clean-16's partition views,
with the committed top stages run one after the other at 8 threads
(afc1c31 synthesizes the partition to the same netlist as clean-16, and
its later partition stages differ from c4a070d's only where a route is not
clean). Setup was -7.7 ps at the clock tree and +10.2 ps at global route
at SS, hold -1.5 ps at FF before the ECO's repair, with no overflow.
The first route came out clean after its 10th iteration; on its extracted
parasitics setup was +14.9 ps at SS and hold -4.1 ps at FF. In the ECO, 86
cells were added or resized, one new fence member was moved inside its
fence, and legalization passed with every unchanged cell locked. The ECO's
route and the slew ECO then finished before the run was stopped: the ECO
wrote its database with setup at +14.7 ps on the first route's parasitics,
and the slew ECO, on the rerouted layout's extraction, ended with setup at
+21.7 ps and hold at +26.8 ps at SS and +6.3 ps at FF, and no router
violation.

Top-10 was continued later with the final stage (4 threads) and the top's
sign-off run (``-j 4``, not recording) in the preview's own folder. It
passed 27 checks, with setup at +2.8 ps (SS, ``mirror0_credit`` to
``u_queue0.outstanding[6]``) and hold at +6.3 ps (FF). It failed
``levels``, since no sign-off run of the partition had judged that folder's
partition GDS, and ``record`` (cell area, wire length and power against
clean-4's record; the power figure, 44.6 mW, is the top's alone, against
268.4 mW in clean-16b, whose folder held the partition's sign-off run).
Setup at sign-off was 18.9 ps below the slew ECO's last figure (+21.7 ps).

Clean-18 (commit e8e4339)
-------------------------

``make signoff`` from a clean clone of e8e4339, at 8 threads. The
partition came out as clean-16's (same DEF, netlist and Liberty views; its
release sign-off passed 28 checks), and the top's synthesis gave top-10's
netlist. The top's floorplan, power grid, global placement and scan
stitching gave top-10's databases byte for byte. Its placement did not: the
logs agree up to ``optimize_mirroring``, which ended at an HPWL of
247,706.7 um against top-10's 247,707.2 um. Two more runs of the placement
stage on clean-18's scan database, one after the other at 8 threads, gave
one of each, so the mirroring step does not repeat at the top.

The clock tree stage still gave the same figures as top-10 (setup -7.7 ps,
14,887 cells). Global route did not. Its setup repair reached +13.0 ps;
the hold repair, 408 cells joining their fences, the legalization and the
incremental route of 5,205 nets followed, with no repair after them, and
the stage ended at -77.2 ps and stopped at its gate (-30 ps):

::

    u_cfg.cfg_wdata[20]$_DFFE_PP_/CLK                           494.5
    ... three hold buffers, u_cfg._724_ (INVx4)                  725.6
    place2049/Y   BUFx2   36.3 fF   slew 240.2 ps               804.0
    place2048/Y   BUFx2   18.1 fF   slew 128.6 ps, 228.3 ps    1032.2
    place2047/Y   BUFx2   42.8 fF   slew 288.8 ps              1154.6
    u_part3/cfg_wdata[20]           slew 406.3 ps              1261.7
    slack                                                       -77.2

The same cells stood in the same places in top-10, where the first net of
the chain had 27.7 fF and the path +58.2 ps: the chain of placement buffers
that carries configuration write data some 275 um east to u_part3 is weak, and
a longer route of one net tips it. Both layouts ended the stage with slew
misses that nothing repaired (15 up to 435 ps in clean-18, 7 up to 402 ps
in top-10, against 320 ps). ``make signoff`` stopped after 35 minutes.

Placement that repeats, and a second repair at global route (commit 34b3405)
------------------------------------------------------------------------------

34b3405 makes two changes:

- The top is no longer mirrored (it gave 0.5% of the wire length). The
  partition keeps ``optimize_mirroring``, which has given the same
  placement in every build.
- After its incremental route the global route stage counts slew,
  capacitance and setup misses on the rerouted parasitics; while any
  remains it runs the electrical, setup and hold repairs again, legalizes
  and routes the changes (two rounds at most). The partition's route ends
  with none, and its global route database came out as clean-16's.

Trial top-11 ran the top's placement, clock tree and global route of
34b3405 on clean-18's scan database at 6 threads. The clock tree stage gave
+5.0 ps setup and +10.7 ps hold at FF (14,385 cells). At global route, one
round ran (1 slew miss and setup at -1.7 ps after the first reroute;
repair_design, with its 20% margin, buffered 16 nets and the hold repair
added 71 buffers) and the stage ended at +10.7 ps setup, +12.0 ps hold at
FF, no overflow, 16,413 cells.

Clean-19 (commit 34b3405), release 1.0
--------------------------------------

``make signoff`` from a clean clone of 34b3405, at 8 threads, started on
2026-12-22. The partition came out as clean-16's and clean-18's (same DEF,
netlist and views, and the global route database byte for byte clean-16's),
so the new repair round did not run there. Every top stage up to the slew
ECO gave the same databases as trial top-11, which ran at 6 threads and
was continued through the ECOs.

============================== ========== ======== ========= ======= ========
Top stage                      Setup (ps) TNS (ps) Hold (ps) Cells   Router
============================== ========== ======== ========= ======= ========
clock tree                     +5.0       0.0      +10.7     14,385  n/a
global route, one repair round +10.7      0.0      +12.0     16,413  n/a
first route, extracted         -11.9      -11.9    +0.6      n/a     0
ECO, rerouted, extracted       +19.5      0.0      +1.4      n/a     0
sign-off (release run)         +12.4      0.0      +1.4      16,455  n/a
============================== ========== ======== ========= ======= ========

The global route stage ran one round after its reroute (1 slew miss and
-1.7 ps). The ECO sized the six top macro clock buffers, brought the
partition clock pins within 1.2 ps of each other (223.9 to 225.1 ps on the
first route's parasitics), moved eight late ``u_queue0`` credit registers
to an earlier leaf, and repaired setup from -11.9 to +15.4 ps on its own
estimate.

The slew ECO found three load pins above 288 ps (90% of the 320 ps limit,
worst 288.9 ps), sized two drivers and added one hold buffer. Its route
then stopped on a pin without access point that it had not touched
(``u_skid_ig1.entry1[17]`` SE, DRT-1231); the procedure routed that net
again, and 46 violations stood after 64 iterations and after both rounds
over the 20 signal nets in them. The violations sit in the channel above
the partitions (y = 151 to 154 um) and involve clock nets and VSS too,
which the rounds leave alone. As designed, the stage passed the timing
ECO's database on without its repair, and sign-off judged that database's
slew (electrical check passed, worst pin 288.9 ps at SS against 320 ps). The copy kept the
older file date, so make ran the slew ECO and the final stage once more
during the project checks (fixed in 0969208, which gives the copy the
stage's own date).

Both levels gave SIGNOFF PASS in ``make signoff`` (mir_part 27 passed,
mir_top 28, both recording ``runs/signoff.csv``) and in the release runs
(``signoff run --release``: mir_part 28 passed, mir_top 29). The top's
hold at FF is +1.4 ps, the thinnest figure of the release, on the bus
register ``east_bus0[67]`` into ``u_queue0.queue_write_data[67]``. The
flow's last extraction gave the same +1.4 ps, so the flow and sign-off
agree on it, and the next paths have +6.5 ps and more.

Clean-20 (commit 0969208)
-------------------------

``make signoff`` from a clean clone of 0969208, the commit after the
release that gives the slew ECO's fallback copy the stage's own date, at 8
threads. It ran in 2 h 01 min, 21 minutes less than clean-19, because the
slew ECO and the final stage ran once. Its slew ECO route left the same 46
violations and passed the same database on. The final databases of both
levels (ODB, DEF and netlist), ``runs/signoff.csv`` and every sign-off and
flat timing figure came out as clean-19's. Both levels gave SIGNOFF PASS
(27 and 28 passed), every project check passed, and the release runs passed
at both levels (28 and 29 passed).

