Graffias-MIR runs
=================

Each row is one run of the flow, named by the level and a number. Timing is
at the SS corner with 5% derates on cells and nets, 10% on the macros, the
specified uncertainties and ideal clocks, on placement parasitics, so every
figure here is an estimate until the levels are routed. Hold is before any
hold repair. Overflow and DRC count wait for routing.

========= ============================== ========== ======== ======== ========= ======== ===== ========= ==========
Run       Change                         Stage      WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Cells     Area (um2)
========= ============================== ========== ======== ======== ========= ======== ===== ========= ==========
part-1    first RTL, queue depth 8       placement  -259     n/a      n/a       n/a      n/a   n/a       n/a
part-2    delay mapping script for ABC   placement  -4.1     -15.6    n/a       n/a      n/a   31,958    n/a
part-3    queue depth 4                  placement  +11.2    0.0      +9.0      n/a      n/a   29,454    4,340
top-1     first RTL and partition views  placement  -379.8   -5,132   n/a       n/a      n/a   11,449    1,897
top-2     views of part-3                placement  -2.5     -2.5     +25.2     n/a      n/a   11,488    1,901
========= ============================== ========== ======== ======== ========= ======== ===== ========= ==========

The cell counts are the placed standard cells of one level (a partition
counts once). The block holds four partitions and the top, so part-3 and
top-2 give 4 x 29,454 + 11,488 = 129,304 placed cells before the clock tree
and hold buffers. Figures marked n/a were not kept from that run.

The records of the runs that decided something are in this folder:

- ``first_placement.rst``: part-1 to part-3 and top-1 to top-2, the LFSR
  mapping and the queue depth.
