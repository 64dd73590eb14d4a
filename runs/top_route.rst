Routing the top (top-4 and top-5)
=================================

Run top-3 stopped at global route with 12,649 overflow over the centre
cluster. The cluster was 80 um wide, with the two encapsulation macros
beside the allocator and 7.5 um channels between the macros, each sized so
that its logic filled 52% of it. Every net between two channels had to cross
a macro, and over a macro only M6 runs horizontally.

Cause
-----

At each x, the nets whose pins lie on both sides were counted. Away from the
cluster about 750 nets cross the strip (the two AND-OR buses per half, the
configuration requests and answers of the partitions, the scan and test
wires to the partitions, the status counters to the register corner). The
42 um encapsulation macros fill 42 of the strip's 44 um of rows, so across
one of them only M6 is left, about 450 tracks after the power straps and
the router's margin. The 28 um queue macros leave rows above or below them.
The output logic was spread over the thin channels and the rows around the
macros, and each output's logic reached both sides of its macros.

Trials
------

Each trial ran the flow's floorplan, placement and clock tree stages and
then a global route with three extra iterations, run by hand to read the
congestion map. Only the last layout went on to the flow's own global route.

============================================ ==================
Layout                                       Overflow
============================================ ==================
top-3: 80 um cluster, encapsulation at the   12,649
centre
140 um cluster, encapsulation at the centre, 1,266
fences per output, queue macros against the
north edge
encapsulation at the ends of the cluster     6,162
encapsulation at the ends of the strip,      1,638
register port pins below the strip
as above, no rows in the channels between    0 (top-4)
the partitions
============================================ ==================

With the encapsulation macros at the ends of the cluster the overflow rose,
because more nets cross there than at the centre. At the ends of the strip
nothing crosses them. The register port pins then moved below the strip, and
the repair of their long nets placed buffers in the channels between the
partitions, so that the nets between those buffers crossed a partition on M2
(capacity 0 there). The channels now hold no rows. These changes are row C4
of the design review.

The same trials showed that the queue macros' clock pins, joined after the
tree to the leaf net of the nearest register, were clocked up to 160 ps after
the registers that write them, which took about 1,500 hold buffers. In top-4
each macro clock pin got a copy of that leaf buffer beside it, on the same
parent net, and the worst hold miss at a macro input before repair fell from
-172 ps to -60 ps. Top-5 replaced the copy (see below).

Run top-4
---------

Top-4 routed with no overflow, no router violations and setup +19.1 ps and
hold +6.7 ps after the ECO (flow figures at SS and FF, extracted). Its full
``signoff run`` failed four checks:

::

    FAIL  electrical   slew/func/SS: 11 pins over; worst u_core_reset._7_/B 0.7078 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 95.758 ps (at most 60), u_queue0.read_valid$_SDFF_PN0_/CLK
    FAIL  ir           drop/VDD: 4.6463 % (at most 2), 32.5 mV at u_oq1_hi.u_macro
    FAIL  crossings    89 crossings with no [[crossing]] entry

Causes and fixes:

- ``test_mode`` was left out of the electrical repair, because it is under
  case analysis, and a single buffer drove it 340 um along the strip. It now
  has its case lifted during the repair, as ``scan_en`` had.
- The electrical repair picked the kit's hold buffers (HB1xp67) as repeaters
  on long wires, since they were freed for the whole repair step. At the top
  they are now freed for hold repair only. The partition keeps the recipe
  with which it was closed and signed off, and its run with the new scripts
  (part-8) gave the same netlist and DEF as part-7.
- The clock tree builder hung one register of output 0 on a leaf buffer in
  the register corner, 124 um away. After the tree, a register more than
  50 um from its leaf buffer moves to the nearest leaf buffer under the same
  clock gate. The partition has no register farther than 20 um from its
  leaf buffer, so nothing moves there.
- The top's grid had straps every 10.8 um on M7 and every 21.6 um on M8 and
  M9, for a block that draws about 3.6 W/mm2. M7 is now every 5.4 um and M8
  and M9 every 5.4 um at 1.6 um, the M5 straps every 2.7 um as in the
  partition, and each bump feeds every strap of its rail under its pad.
- The crossings between ``clk`` and ``reg_clk`` and the two reset inputs are
  listed in the top's sign-off configuration.

Run top-5
---------

Top-5 is the top again with these changes, on the views of part-8 (the same
as part-7's). A first try of its clock tree joined each macro clock pin to a
copy of its nearest register's leaf buffer, on that buffer's parent net. For
the encapsulation macro at the east end that parent net ran 90 um past
its other loads, which slowed eleven leaf buffers and left 1,614 hold misses
at global route. Each macro clock pin now joins the nearest leaf buffer of
the register tree.

The timing ECO twice stopped in detailed route on two scan enable pins
without an access point (DRT-1231), nets that the repair had not touched,
the second time also with a free site beside every changed cell. At the top
the ECO now redraws every signal wire from the global route.

Its full ``signoff`` run (with ``--record``) fails one check:

::

    FAIL  clocks   slew/func/TT: 103.78 ps (at most 60), u_queue0.write_pointer[6]$_SDFF_PN0_/CLK; 12 of 3033 pins over
    SIGNOFF FAIL mir_top (not signed off): 28 passed; failed: clocks

That register shares its leaf buffer with the four clock pins of output 0's
queue macros (about 100 fF), which the new macro clock step joins directly.
A buffer of their own is the next change, and the miss stands in
signoff/pending.

================================== ============= =============
Figure                             top-4         top-5
================================== ============= =============
global route overflow              0             0
setup slack, SS (sign-off)         +10.4 ps      +14.7 ps
hold slack, FF (sign-off)          +6.7 ps       +2.9 ps
static drop, VDD and VSS           4.65%, 4.92%  1.41%, 1.49%
electrical misses                  13            0
clock slew misses at TT            1             12
placed cells                       17,552        18,412
power on the workload (block)      268.6 mW      268.6 mW
================================== ============= =============

Flat timing of part-8 and top-5 (``make flat-timing``) puts the latest
clock pin at 528.0 ps from the corner pin and the spread over both levels at
97.0 ps, within 595 ps and 100 ps. The clock pins of u_part0 and u_part1 are
at 283.7 ps and 264.1 ps against the plan's 250 ps. In func mode at SS one
path misses setup by 13.8 ps, from ``scan_in[28]`` to the first flop of a
chain in u_part3, which only shift mode uses. The summed static drop is
1.861% on VDD and 1.936% on VSS against 2.5%.
