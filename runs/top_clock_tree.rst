Clock tree and global route of the top
======================================

Run top-3 placed the top again with the timing views of the routed
partition (part-6) and built its clock tree. Figures are at SS on
placement parasitics, with the clock wires estimated on M7, and rest on
the partition's timing views and the typical-only SRAM views, so they are
estimates.

Clock tree
----------

The tree builder took the four partition clock pins as macro sinks with
their insertion delay from the partition's view (154 to 213 ps at SS) and
balanced the top's own registers against them. The SRAM clock pins were
taken off before the tree and joined to the leaf net of their nearest
register after it.

=========================================== ==========
Clock arrival at SS                          ps
=========================================== ==========
partition clock pins                         240 to 254
partition registers (pin plus view)          394 to 467
top registers, 5% to 95%                     453 to 505
top registers, earliest and latest           444 to 547
=========================================== ==========

Two partition pins (``u_part1`` at 253.5 ps and ``u_part3`` at 252.2 ps)
are just over the 250 ps budget, and the latest register of either level,
547 ps, is within the 595 ps insertion limit. The spread across both levels
is about 153 ps against the 100 ps skew limit. Half of it is the
partition's own spread (59 ps in its view) and the rest the top's tail of
late registers. These figures come from placement parasitics and from the
views. Flat timing across both levels, which the skew limit needs, was not
run.

After the tree and repair the top missed setup by 6.7 ps (TNS -14.3 ps) and
hold at FF by 1.1 ps, with 4,270 hold buffers added (16,154 cells in all).
The worst setup path is the one that placement already showed, from a skid
buffer's request through the merge allocator to an output's room counter:

::

    Startpoint: u_skid_eg2.request$_SDFF_PN0_
    Endpoint: u_queue0.reserved[2]$_SDFFE_PN0P_
                                  -6.7   slack (VIOLATED)

A register on the eight request bits next to the allocator would take this
path out. That is an RTL change and was not made here.

Global route
------------

The strip above the partitions carries every signal of the top, and the
partitions block M1 to M6 under their own area, so only M7 crosses them.
The global route stage of top-3 spent 26 minutes in the router's extra
iterations without finishing and was stopped. A shorter route of the same
database with 5 extra iterations, run by hand to read the map, left 12,649
overflow (design review R13):

::

    M2              723952        160557           22.18%             6 /  0 / 3800
    M4              683450        149761           21.91%             7 /  1 / 5164
    M6              448722         98431           21.94%             7 /  0 / 3093
    M7              440136         20164            4.58%             1 /  2 / 58
    Total          3853222        612774           15.90%            23 / 14 / 12649

95% of the overflow is horizontal, and it lies between x = 120 and 240 um
and above y = 140 um, which is the centre cluster: the allocator, both
output queues and their six macros, in a region sized at 52%. The nets in
the worst cells are the output queues' logic, the queue macros' read data,
the AND-OR buses (``west_bus0``) and the mirror data to the north edge. The
vertical layers are nearly empty there. The centre region needs more
horizontal room (a lower density or a wider region) before the top can be
routed. Detailed routing of the top was not started, and the flow's gate
would have stopped it.
