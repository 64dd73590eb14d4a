First placement of both levels
==============================

Runs part-1 to part-3 and top-1 to top-2 took the full-size RTL through
synthesis, floorplan, power grid, global placement, scan stitching and
placement with repair. All figures are at SS with the derates and
uncertainties in, on placement parasitics and ideal clocks.

LFSR mapping (part-1 to part-2)
-------------------------------

The first partition run missed by 259 ps. The worst paths ran from one LFSR
bit to another (``lfsr_eg[21]`` to ``lfsr_eg[0]``): ABC had mapped the
32-step advance, which is a 32 by 32 XOR matrix, as a chain of 32 XOR gates.
Synthesis now runs ABC with the installed flow's delay-oriented script, read
from the installed platform at run time, and the matrix maps as a tree. The
partition then came to -4.1 ps at depth 8, with 31,958 placed cells and
6,552 flops.

Queue depth (part-2 to part-3)
------------------------------

At depth 8 the partition synthesized to 32,490 cells, so the block would
hold about 4 x 32,000 + 11,500 = 140,000 placed cells before the clock tree
and hold buffers, against about 96,000 planned. The queue depth is the one
size knob, at about 200 flops and 600 cells per entry for both streams, so it
was set to 4, the smallest allowed value. The partition then synthesized to
30,082 cells (5,788 flops) and placed at 29,454 cells with +11.2 ps:

::

    Startpoint: u_eg.u_queue.count[1]$_SDFF_PN0_
    Endpoint: descriptors_eg[31]$_SDFFE_PN0P_
                                  11.2   slack (MET)

The block is still about 35% over the planned cell count. The plan's flop
estimate left out most of the pipeline registers (about 1,100 flops per
stream) and the skid buffers at the top (1,536 flops), so the plan's size
table is an underestimate rather than a sign of logic added.

======================== ============= =============
Figure                   part-2        part-3
======================== ============= =============
queue depth              8             4
synthesized cells        32,490        30,082
flops                    6,552         5,788
placed cells             31,958        29,454
WNS at SS                -4.1 ps       +11.2 ps
TNS at SS                -15.6 ps      0.0 ps
======================== ============= =============

Top (top-1 to top-2)
--------------------

The first top placement missed by 379.8 ps (TNS -5,132 ps). The second,
with the views of part-3 and the flow as committed, came to -2.5 ps,
within the goal of -45 ps. Its worst path runs from a skid buffer's request
in the east half, through the merge allocator at the centre, to the room
counter of output 1, about 180 um in one cycle:

::

    Startpoint: u_skid_eg2.request$_SDFF_PN0_
    Endpoint: u_queue1.reserved[2]$_SDFFE_PN0P_
                             844.3   data arrival time
                             841.8   data required time
                              -2.5   slack (VIOLATED)

A register on the eight request bits near the allocator, or on the register
port's encapsulation slot, would remove this path. It is left for the RTL
changes that clock tree synthesis calls for, since the clock tree and hold
buffers will move it anyway.

Not checked in these runs: hold repair, the fast corner, clock tree,
congestion and routing (design review R13), and IR drop.
