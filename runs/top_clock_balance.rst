Clock slew and balance across the hierarchy
===========================================

Top-5 failed one sign-off check, and flat timing put two partition clock
pins over their budget with almost no skew margin left:

::

    clocks   slew/func/TT   103.78 ps at u_queue0.write_pointer[6]$_SDFF_PN0_/CLK (max 60)
    flat     arrival_spread_ps clk 96.9   (431.0 at u_part2/u_eg.product[3], 528.0 at u_encap1.u_macro/clk)
    flat     partition_pin_ps  u_part0 283.7  u_part1 264.1  u_part2 246.3  u_part3 248.5

Causes
------

The clock was traced from the corner pin to each partition pin on the
routed top-5 (arrivals at SS):

::

    clk port (2, 196)  -> wire3448 (53, 189) 53.5 -> wire3447 (121, 179) 86.1
      -> clkbuf_0_clk (181, 162) 141.1 -> delaybuf_34 171.7 -> clkbuf_1_0_0 (146, 165) 200.7
           -> clkbuf_leaf_6 (65, 152) 277.1 -> u_part0/clk 283.4
           -> clkbuf_leaf_5 (137, 154) 260.5 -> u_part1/clk 264.0
      -> clkbuf_1_1_0 (216, 165) 182.2 -> clkbuf_leaf_3 (277, 153) 228.2 -> u_part2/clk 245.8, u_part3/clk 248.0

The tree builder puts the partitions on a macro tree rooted at the centre
of its sinks. The clock runs 180 um east from the corner pin to that root
and back west to the two west partitions, through a delay buffer that the
builder added to the west half alone and a BUFx8 at the end of an 80 um
wire. The west partitions, nearest the pin, get their clock 16 to 38 ps
after the east ones.

The top's own registers spread over 80 ps (442 to 522 ps in flat timing),
and the late ones are all behind the skid and queue clock gates, which the
builder balances against the free branches only coarsely. The queue macros'
clock pins were joined to the nearest leaf buffer, whose four pins (about
100 fF) then shared it with flops and gave them the 104 ps of slew.

Fix
---

The clock tree stage (``flow/cts.tcl`` and, at the top, ``flow/cts_top.tcl``)
now does this, in order:

1. The partition clock pins come off the tree before it is built, as the
   SRAM clock pins already did, so the builder makes a register tree only.
2. Each SRAM gets a buffer of its own beside its clock pins, sized for
   their load (BUFx4 for one 25 fF pin, BUFx8 for a queue macro's two),
   fed from the input net of the leaf buffer whose driver is nearest.
3. Leaf balance: every leaf (a buffer or clock gate that drives registers or
   an SRAM buffer) that is one or more delay steps (20 ps) earlier than the
   95th percentile of the registers' arrival gets that many BUFx4 delay
   buffers ahead of it, in two passes.
4. The partition pins get an H of their own just above the partitions' top
   edge: a root over the middle of the four pins, a buffer between each
   pair, and one buffer at each pin. It is fed from the net of the register
   tree's path that gives the earliest pins.
5. The top's registers and the partitions' registers are brought to the
   same mean arrival. The partition's own mean latency from its clock pin
   is 188 to 194 ps at SS in flat timing of part-8, so the stage aims the
   pins at the top registers' mean less 191 ps. When the partitions are
   later, delay buffers go ahead of the rest of the tree, and then the size
   of the H's root and up to two delay buffers ahead of it close what is
   left.

The stage writes ``4_cts_clock.txt`` (arrival percentiles per kind of sink,
partition pins, worst leaf load and worst clock pin slew) after its repairs,
and make runs ``flow/clock_report.tcl`` on the result at TT, which lists
every clock pin over the 60 ps slew limit, so a miss shows at the tree
stage and not only at sign-off.

``-balance_levels`` on the tree builder came first: on top-5's
placement it gave exactly the same arrivals as without it. A copy of the
nearest leaf buffer for each SRAM, placed beside that leaf, left the east
encapsulation macro at the end of a 125 um wire (no top register stands
near it) with 260 ps of slew at SS. Buffers at the macros fed from the net
above the leaves came early enough, but three on one such net slowed its
registers by 20 ps and cost 250 more delay buffers.

Trial on top-5's placement (top-6)
----------------------------------

Top-6 ran the new clock tree stage and global route on top-5's placed
database, at 4 threads. At the clock tree stage, SS, placement parasitics
with the clock wires estimated on M7:

=========================== ============================= =============================
Sinks                       builder's tree, steps 2 and 4 top-6, every step
=========================== ============================= =============================
top registers, min to max   412 to 490 ps                 416 to 452 ps
SRAM clock pins             485 to 519 ps                 462 to 496 ps
partition clock pins        244.7 to 245.5 ps             236.0 to 236.5 ps
worst clock pin slew, TT    n/a                           42.9 ps
=========================== ============================= =============================

The first column is an earlier try of the same stage with only the SRAM
buffers and the partition branch (then aimed at a fixed 240 ps), on the
builder's tree with the partitions still on it. Top-5's sign-off saw 104 ps
of clock slew at TT.

The stage added 38 leaf delay buffers and three ahead of the register tree.
Top-6 then routed globally with no overflow, setup +10.8 ps at SS and hold
-7.4 ps at FF before the ECO (top-5 had -25.9 ps and -6.0 ps at the same
point), with 16,095 cells against top-5's 18,376.

Clean builds (clean-2 and clean-3)
----------------------------------

The clean builds of commits f134850 and fda1de6 ran the stage on their own
placement. Both gave, at the tree stage on placement parasitics:

=========================== ====================== =====================
Sinks                       SS                     TT
=========================== ====================== =====================
top registers, min to max   425.4 to 461.3 ps      315.5 to 340.9 ps
SRAM clock pins             464.8 to 495.0 ps      347.3 to 373.9 ps
partition clock pins        235.9 to 236.2 ps      177.8 to 178.0 ps
worst clock pin slew        60.3 ps                43.3 ps
=========================== ====================== =====================

The stage added 38 leaf delay buffers and four ahead of the register tree,
and left the partitions' registers 13.3 ps earlier on average than the
top's (the H's root at BUFx8 and no delay buffer ahead of it, since one
more would have taken the pins past 240 ps).

Clean-3's first route
---------------------

An earlier reading of clean-3's global route (its guides read back into a
new session, then ``estimate_parasitics -global_routing``) put the
partition pins at 152 ps. That reading was wrong: the branch nets had no
wire in it (the root's load read 2.4 fF, its input pins alone), so it is
withdrawn.

Flat timing of clean-3's first detailed route (its netlist written from
``5_route.odb`` and the top's ``5_route.spef``, before the ECO), func mode
at SS:

::

    partition_pin_ps  u_part0 282.8  u_part1 297.3  u_part2 283.3  u_part3 275.7
    clk registers, top        436.1 to 519.0 ps, mean 465.8
    clk registers, u_part0-3  451.8 to 506.5 ps, means 467.8 482.6 468.3 460.5
    arrival_spread_ps clk     82.9

The pins came out 40 to 61 ps later than the 236 ps estimated, and 21.6 ps
apart. The clock path to u_part1 (SS, extracted):

::

    clk (in) 30.5 -> wire3481 BUFx6f 59.9 -> [wire 31.2] clkbuf_part_root BUFx8 138.0
      -> [wire 48.1, 160 ps slew] clkbuf_part_west BUFx12 233.0
      -> [wire 25.4] clkbuf_part_pin1 BUFx12 295.7 -> u_part1/clk 297.0

against 12.0 and 4.2 ps for the same two wires on placement parasitics.
The routed branch nets were 1.6 to 2 times their Steiner length: the root's
net 305 um (87 on M5, 188 on M6, 30 on M7) for 188 um, the west side's 185
um for 94 um. The router took them from the H's height (3 um above the
partitions' top edge) up to 35 to 40 um higher to find M6 tracks, since
the band just above the partitions is where their north-edge signals turn
towards the top's logic, and came back down on M5 and M7. The root, a
BUFx8 chosen by the stage to close the last picoseconds of the gap, drove
51 fF where 30 fF had been estimated.

Fixes
-----

Two changes, in commit 3d3aea0:

1. The H goes 25 um above the partitions (``partition_branch_height``).
   Global route of clean-3's placement, the same stage and scripts
   otherwise, run at 3 threads (top-7 with the H at 3 um, which repeated
   clean-3's global route figures exactly, and top-8 with the H at 25 um),
   SS, global-route parasitics:

   ::

       top-7  H at 3 um    u_part0 326.8  u_part1 345.7  u_part2 320.9  u_part3 311.9   top registers 505.9 mean
       top-8  H at 25 um   u_part0 274.3  u_part1 279.8  u_part2 268.5  u_part3 266.8   top registers 512.4 mean

   Global-route parasitics read later than extraction (clean-3's pins
   were 276 to 297 ps extracted against 312 to 346 ps here), so only the
   difference counts: 45 to 66 ps earlier and 13 ps apart instead of 34.

2. The timing ECO balances the branch again on the first route's extracted
   parasitics (``flow/eco_clock.tcl``, slow corner): the port buffer that
   feeds the branch, the root, the two side buffers and the pin buffers take
   the size that gives the earliest latest pin; the pin buffers are then
   resized until every pin is within 2 ps of the latest; then delay buffers
   leave (or join) the chain ahead of the top's register tree until the
   two levels' register means are less than half a delay step apart. On
   clean-3's first route (top-9, the ECO stage alone at 4 threads):

   ::

       first route          u_part0 282.6  u_part1 297.0  u_part2 283.1  u_part3 275.5   top registers 465.6 mean
       sized for speed      253.7 258.4 256.8 257.5   (wire3481, root and west BUFx12f, east BUFx12)
       balanced             259.7 259.1 259.6 259.9   (pin buffers BUFx4, BUFx6f, BUFx16f, BUFx5)
       levels together      clkbuf_tree_delay_2 out, one BUFx4 in: top registers 453.4 mean, gap -2.9 ps

   These are the ECO's own figures before its reroute; the figures that
   count come from the final extraction and flat timing, below.

Clean-10
--------

Clean-10 is the clean build of commit 6b30f09, which carries both changes
and keeps the untouched clock nets' wires through the ECO's reroute. Its
tree stage (placement parasitics, SS) put the partition pins at 233.8 ps and
the top's registers at 423.0 ps on average, with three delay buffers ahead of
the register tree. The ECO's branch balance, on the first route's extracted
parasitics:

::

    eco: partition clock pins on the first route: u_part0 256.6, u_part1 262.7, u_part2 246.6, u_part3 246.0 (latest 262.7, 16.8 ps apart)
    eco: after sizing for speed: u_part0 226.0, u_part1 224.4, u_part2 225.8, u_part3 225.1 (latest 226.0, 1.6 ps apart)
    eco: partition registers minus top registers, on average: -28.9 ps
    eco: clkbuf_tree_delay_2 out of the top's tree: -6.4 ps
    eco: 246 registers on port paths of clk, mean 420.0 ps, farthest 32.6 ps from it

With the H 25 um above the partitions the first route put the pins 14 to 35
ps earlier than clean-3's and 16.8 ps apart instead of 21.5, and sizing for
speed alone brought them within 1.6 ps, so no pin buffer was slowed.

Flat timing of clean-10's final netlists and SPEF (the project's flat
timing script at each mode and corner, run by hand on its build):

=========================== ======================== ======================
Figure                      SS                       TT
=========================== ======================== ======================
partition clock pins        224.4 to 229.9 ps        177.7 to 183.9 ps
clock spread, 26,116 pins   60.8 ps (394.1 to 454.9) 56.6 ps
port reference (clk mean)   389.6 ps                 306.3 ps
=========================== ======================== ======================

So on a routed top the pins meet the plan's 250 ps and lie 5.5 ps apart,
and the skew across both levels is 60.8 ps against the 100 ps limit and
the 90 ps aimed at (clean-4, with the H at 3 um and no balance in the ECO:
270.7 to 297.5 ps, 26.8 ps apart, skew 107.1 ps). The release sign-off of
clean-10's top passed its clock slew and port skew items.
