Partition IR drop (part-7)
==========================

The full sign-off run of part-6 failed only ``ir``:

::

    FAIL  ir    VDD 0.672%, VSS 0.672% (4.7 mV) against 0.5%

The partition is fed over its M6 straps. Cells far from the macros already
read 0.54%, so most of the drop was in the M1 and M2 rails between the M5
straps, 5.4 um apart, and not at the macros. The drop along a rail that is
fed from both ends grows with the square of the distance between feeds, so
the M5 strap pitch of the partition was halved of the partition to 2.7 um and left the M6
straps and the top's grid as they were. The new straps take about 14% of
the M5 tracks. The partition was then placed, routed and streamed again with
no other change, and a full ``signoff run`` was taken with ``--record``:

::

    FAIL  ir    2 of 3 items passed
            fail pending/*: nothing fails under the pending row mir_part:ir: remove the row

The drop is now 0.450% (3.15 mV) on each rail, and the pending row was
removed.

======================== ============= =============
Figure                   part-6        part-7
======================== ============= =============
M5 strap pitch           5.4 um        2.7 um
static drop, VDD and VSS 0.672%        0.450%
setup slack, SS          +20.5 ps      +19.3 ps
hold slack, FF           +6.9 ps       +7.3 ps
global route overflow    0             0
router violations        0             0
placed cells             33,270        33,239
mean clock arrival, SS   205 ps        212 ps
clock skew               25.9 ps       26.5 ps
power on the workload    55.9 mW       56.0 mW
======================== ============= =============

The partition's drop budget is 0.5% of the 2.5% block limit, and the top's
share is 2.0%, so the two add to at most 2.5%. The top's own drop has not
been measured yet, because the top is not routed.
