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

We traced the clock from the corner pin to each partition pin on the routed
top-5 (arrivals at SS):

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

We tried ``-balance_levels`` on the tree builder first: on top-5's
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

What is not known yet
---------------------

The balance is made on placement parasitics, with the clock wires estimated
on M7. One reading of clean-3's global route (its guides read back,
``estimate_parasitics -global_routing``, SS) gave:

::

    clk register   2934   357.4 (min)  375.0 (p50)  402.3 (max)
    clk sram         10   402.7 to 411.3
    clk partition     4   152.1 to 154.2

So the routed wires may make everything earlier than the estimate, the
partition branch by some 20 ps more than the top's tree. No routed top with
this stage has been through flat timing or sign-off yet: clean-2 stopped at
its detailed route, and clean-3 was still in its ECO when this session's
time ran out. The skew across both levels, the partition pins and the
clock slew at sign-off are therefore open, and top-5's figures stand in
``signoff/pending``.
