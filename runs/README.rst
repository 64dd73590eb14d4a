Graffias-MIR runs
=================

Each row is one run of the flow, named by the level and a number. Timing is
at the SS corner with 5% derates on cells and nets, 10% on the macros and
the specified uncertainties. Up to placement the clocks are ideal, the
parasitics are estimated from placement and hold is before any hold repair.
From the clock tree on the clocks are propagated, hold is the worse of SS
and FF after repair, and parasitics come from placement, from global
routing, or (final) from extraction of the routed layout. The DRC count is
the detailed router's. The SRAM views are typical only, so every figure
here is an estimate.

============= ============================== ========== ======== ======== ========= ======== ===== ========= ==========
Run           Change                         Stage      WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Cells     Area (um2)
============= ============================== ========== ======== ======== ========= ======== ===== ========= ==========
part-1        first RTL, queue depth 8       placement  -259     n/a      n/a       n/a      n/a   n/a       n/a
part-2        delay mapping script for ABC   placement  -4.1     -15.6    n/a       n/a      n/a   31,958    n/a
part-3        queue depth 4                  placement  +11.2    0.0      +9.0      n/a      n/a   29,454    4,340
top-1         first RTL and partition views  placement  -379.8   -5,132   n/a       n/a      n/a   11,449    1,897
top-2         views of part-3                placement  -2.5     -2.5     +25.2     n/a      n/a   11,488    1,901
part-4        clock tree, LVT buffers        clock tree +6.7     0.0      +11.0     n/a      n/a   33,282    4,700
part-5        SLVT clock buffers, scan tree  clock tree +5.1     0.0      +10.2     n/a      n/a   33,119    4,717
part-6        as part-5                      global rt. +10.2    0.0      +12.0     0        n/a   33,239    4,727
part-6        hold and clock ECO, routed     final      +20.5    0.0      +8.0      0        0     33,270    4,730
part-6        as above                       sign-off   +20.5    0.0      +6.9      0        0     33,270    4,730
part-7        M5 straps at 2.7 um            global rt. +10.2    0.0      +12.0     0        n/a   33,235    n/a
part-7        as above                       sign-off   +19.3    0.0      +7.3      0        0     33,239    4,728
top-3         views of part-6                clock tree -6.7     -14.3    -1.1      n/a      n/a   16,154    2,309
top-3         as above, 5 extra iterations   global rt. n/a      n/a      n/a       12,649   n/a   16,154    2,309
top-4         encapsulation at strip ends    global rt. -0.1     -0.1     +7.1      0        n/a   17,499    2,413
top-4         as above                       final      +19.1    0.0      +6.7      0        0     17,552    2,417
top-4         as above                       sign-off   +10.4    0.0      +6.7      0        0     17,552    2,417
part-8        scripts of top-5, same path    sign-off   +19.3    0.0      +7.3      0        0     33,239    4,728
top-5         macro clocks, grid, full ECO   global rt. -25.9    -25.9    -6.0      0        n/a   18,376    2,487
top-5         as above                       sign-off   +14.7    0.0      +2.9      0        0     18,412    2,491
clean-1       make signoff of 9a7fe83, top   clock tree -6.3     -10.8    +7.6      n/a      n/a   15,826    2,284
clean-1       as above                       global rt. +11.5    0.0      +9.2      0        n/a   17,469    2,414
top-6         new clock tree on top-5 place  clock tree -30.3    -218.5   +3.8      n/a      n/a   14,142    2,158
top-6         as above                       global rt. +10.8    0.0      -7.4      0        n/a   16,095    2,320
clean-2       make signoff of f134850, top   clock tree -32.7    -179.2   +8.4      n/a      n/a   14,341    2,171
clean-2       as above                       global rt. +1.1     0.0      -0.3      0        n/a   15,180    2,246
clean-2       as above, stopped              det. route n/a      n/a      n/a       0        3     n/a       n/a
clean-3       make signoff of fda1de6, top   clock tree -32.7    -179.2   +8.4      n/a      n/a   14,341    2,171
clean-3       as above                       global rt. +6.4     0.0      -38.7     0        n/a   15,380    2,260
clean-3       first route, flat timing       det. route -2.2     -2.2     -24.2     0        3     n/a       n/a
clean-4       make signoff of 3e1eef5, top   clock tree -2.4     -2.4     +8.9      n/a      n/a   14,315    2,166
clean-4       as above                       global rt. +13.8    0.0      -10.5     0        n/a   15,745    2,282
clean-4       as above, ECO and extraction   final      +0.7     0.0      +2.3      0        0     16,139    2,311
top-7         H at 3 um, clean-3's placement global rt. +6.4     0.0      -38.7     0        n/a   15,380    2,260
top-8         H at 25 um, clean-3's place.   global rt. +4.8     0.0      -23.8     0        n/a   16,634    2,352
top-9         branch balanced in the ECO     final      -4.5     -9.1     +3.7      0        0     15,581    2,276
clean-5       make signoff of 3d3aea0, top   global rt. +2.9     0.0      -3.1      1        n/a   16,366    2,328
clean-10      make signoff of 6b30f09, top   clock tree +12.6    0.0      +5.2      n/a      n/a   14,431    2,171
clean-10      as above                       global rt. +16.4    0.0      -8.9      0        n/a   15,886    2,289
clean-10      as above, ECO and extraction   final      +18.4    0.0      +5.8      0        0     15,907    2,291
eco-11        sizing ahead of the reroute    final      +17.5    0.0      +7.9      0        0     n/a       n/a
slew-10       slew ECO on clean-10's ECO     final      +18.4    0.0      +5.8      0        0     n/a       n/a
clean-14      make signoff of 93dcfc1, top   clock tree +20.7    0.0      +7.2      n/a      n/a   14,528    2,175
clean-14      as above                       global rt. +18.6    0.0      -1.0      0        n/a   16,668    2,347
clean-14      as above, stopped in its ECO   det. route n/a      n/a      n/a       0        2     n/a       n/a
clean-14b     ECO continued, full glob. rt.  det. route n/a      n/a      n/a       0        n/a   n/a       n/a
clean-16      make signoff of c4a070d, top   clock tree -27.7    -120.9   +7.1      n/a      n/a   14,595    2,176
clean-16      as above                       global rt. -2.8     -6.6     +1.8      0        n/a   17,311    2,391
clean-16      as above, ECO and extraction   final      -46.6    -117.2   -9.9      0        0     n/a       n/a
clean-16      as above, slew ECO             sign-off   -41.9    -92.2    +5.3      0        0     17,539    2,410
clean-16b     setup repair in the slew ECO   sign-off   +27.9    0.0      +5.4      0        0     17,532    2,409
top-10        sorted top netlist, afc1c31    clock tree -7.7     -7.7     +9.8      n/a      n/a   14,887    2,198
top-10        as above                       global rt. +10.2    0.0      -1.5      0        n/a   16,940    2,363
top-10        first route, extracted         det. route +14.9    0.0      -4.1      0        0     n/a       n/a
top-10        ECO on the first route         ECO        +14.7    0.0      n/a       0        0     n/a       n/a
top-10        slew ECO, extracted            final      +21.7    0.0      +6.3      0        0     n/a       n/a
top-10        final stage, sign-off (-j 4)   sign-off   +2.8     0.0      +6.3      0        0     17,012    2,369
clean-18      make signoff of e8e4339, top   clock tree -7.7     -7.7     +9.8      n/a      n/a   14,887    2,198
clean-18      as above, stopped at its gate  global rt. -77.2    -115.7   +5.3      0        n/a   17,736    2,422
top-11        34b3405 on clean-18's scan db  clock tree +5.0     0.0      +10.7     n/a      n/a   14,385    2,157
top-11        as above, one repair round     global rt. +10.7    0.0      +12.0     0        n/a   16,413    2,325
clean-19      make signoff of 34b3405, top   clock tree +5.0     0.0      +10.7     n/a      n/a   14,385    2,157
clean-19      as above, one repair round     global rt. +10.7    0.0      +12.0     0        n/a   16,413    2,325
clean-19      first route, extracted         det. route -11.9    -11.9    +0.6      0        0     n/a       n/a
clean-19      ECO, rerouted, extracted       final      +19.5    0.0      +1.4      0        0     n/a       n/a
clean-19      slew ECO, route not clean      final      n/a      n/a      n/a       0        46    n/a       n/a
clean-19      release 1.0, top               sign-off   +12.4    0.0      +1.4      0        0     16,455    2,329
clean-19      release 1.0, partition         sign-off   +19.3    0.0      +7.3      0        0     33,239    4,728
clean-20      make signoff of 0969208, top   sign-off   +12.4    0.0      +1.4      0        0     16,455    2,329
clean-20      as above, partition            sign-off   +19.3    0.0      +7.3      0        0     33,239    4,728
rebuild-1     release 1.0 from its commit    final      +19.5    0.0      +1.4      0        46    n/a       n/a
eco-1         ECO, touched nets routed       det. route n/a      n/a      n/a       n/a      200   n/a       n/a
eco-2         and 250 nets over new cells    det. route n/a      n/a      n/a       n/a      456   n/a       n/a
eco-3         and 701 nets near new cells    det. route n/a      n/a      n/a       n/a      579   n/a       n/a
eco-4         other nets marked altered      det. route n/a      n/a      n/a       n/a      214   n/a       n/a
eco-5         every signal net routed again  final      +17.0    0.0      +3.4      0        0     16,474    n/a
eco-6         eco-5 with csr_ack's new logic final      +19.3    0.0      +5.6      0        0     16,472    n/a
eco-6         as above                       sign-off   +13.4    0.0      +5.6      0        0     16,472    2,331
clean-22      make signoff of d2281b1, part  final      +24.1    0.0      +6.9      0        0     n/a       n/a
clean-22      as above, top                  global rt. +11.0    0.0      +12.0     0        n/a   n/a       n/a
clean-22      top, slew ECO rerouted         sign-off   -5.2     n/a      -2.8      0        0     n/a       n/a
clean-23      make signoff of a1cc155, part  sign-off   +24.1    0.0      +8.1      0        0     33,826    4,794
clean-23      as above, top                  global rt. +6.9     0.0      +12.0     0        n/a   18,333    2,521
clean-23      top, first route (2 h 26 min)  det. route n/a      n/a      n/a       0        40    n/a       n/a
dev23         free rows covered, on clean-23 global rt. n/a      n/a      n/a       n/a      n/a   n/a       n/a
dev23b        fences at 42%, on clean-23     global rt. -13.1    -40.1    +10.4     0        n/a   17,397    2,447
dev24c        fences off to legalize, c-23   global rt. +11.0    0.0      +12.0     0        n/a   16,949    2,410
dev24c        as above, first route (15 min) det. route n/a      n/a      n/a       0        0     n/a       n/a
clean-24      make signoff of 2cd9882, part  sign-off   +24.1    0.0      +8.1      0        0     33,826    4,794
clean-24      as above (734c006), top        global rt. +11.1    0.0      +12.0     0        n/a   18,377    2,513
clean-24      top, first route (16 min)      det. route n/a      n/a      n/a       0        0     n/a       n/a
clean-24      top                            sign-off   +23.5    0.0      +6.6      0        0     18,746    2,540
dev-25        a36291b, 198e6a5 top, on c-24  global rt. +17.0    0.0      +12.0     0        n/a   16,714    2,385
dev-25        as above, 4b82d3c slew ECO     final      +20.9    0.0      +7.6      0        0     n/a       n/a
clean-26      make signoff of 4b82d3c, part  sign-off   +24.1    0.0      +8.1      0        0     33,826    4,794
clean-26      top                            global rt. +17.0    0.0      +12.0     0        n/a   16,714    2,385
clean-26      top (release 1.2)              sign-off   +26.6    0.0      +7.6      0        0     16,975    2,403
id-1          ID revision, 1.2 and 1.3 RTL   RTL bench  n/a      n/a      n/a       n/a      n/a   n/a       n/a
flush-proof   formal check, flush and echo   formal     n/a      n/a      n/a       n/a      n/a   n/a       n/a
flush-replay  flush-proof trace, top bench   RTL bench  n/a      n/a      n/a       n/a      n/a   n/a       n/a
rebuild-3     make release-1.2, 7 threads    final      n/a      n/a      n/a       n/a      n/a   n/a       n/a
dev-26        ID logic difference, clean-26  RTL        n/a      n/a      n/a       n/a      n/a   n/a       n/a
dev-27        ID change on clean-26, top     sign-off   +26.6    0.0      +7.6      0        0     16,975    2,403
dev-28        dev-27's stages again          final      n/a      n/a      n/a       n/a      0     n/a       n/a
clean-27      make signoff of 316a2d1        base       n/a      n/a      n/a       n/a      n/a   n/a       n/a
flush-proof-2 flush-proof, power-on rounds   formal     n/a      n/a      n/a       n/a      n/a   n/a       n/a
flush-fix     eco/flush_fix.patch            formal     n/a      n/a      n/a       n/a      n/a   n/a       n/a
pairs-1       reset probe, periodic clocks   RTL bench  n/a      n/a      n/a       n/a      n/a   n/a       n/a
clean-28      1.3 at 8bdbb7b, part (1.2's)   sign-off   +24.1    0.0      +8.1      0        0     33,826    4,794
clean-28      top with the ID change         sign-off   +26.6    0.0      +7.6      0        0     16,975    2,403
fix-tree-1    flush fix in the tree's RTL    formal     n/a      n/a      n/a       n/a      n/a   n/a       n/a
echo-2        echo probe, toggle echo        RTL bench  n/a      n/a      n/a       n/a      n/a   n/a       n/a
dev-29        ID and flush fix on spares     final      +27.0    0.0      +7.0      0        0     16,975    2,403
clean-29      make base, clean clone         base       n/a      n/a      n/a       n/a      n/a   n/a       n/a
clean-30      1.3 at 4318261, part (1.2's)   sign-off   +24.1    0.0      +8.1      0        0     33,826    4,794
clean-30      top, ID and flush fix          sign-off   +26.6    0.0      +7.6      0        0     16,975    2,403
short-1       short register reset, bench    RTL bench  n/a      n/a      n/a       n/a      n/a   n/a       n/a
pin-proof-1   master at the reset pin        formal     n/a      n/a      n/a       n/a      n/a   n/a       n/a
clean-31      1.4, part (1.2's)              sign-off   +24.1    0.0      +8.1      0        0     33,826    4,794
clean-31      top, six spares (18597f6)      final      +27.0    0.0      +7.0      0        0     16,975    2,403
clean-31      top, ten spares (d153439)      sign-off   +26.6    0.0      +7.6      0        0     16,975    2,403
============= ============================== ========== ======== ======== ========= ======== ===== ========= ==========

The cell counts are the placed standard cells of one level (a partition
counts once). The block holds four partitions and the top, so part-3 and
top-2 give 4 x 29,454 + 11,488 = 129,304 placed cells before the clock tree
and hold buffers. Figures marked n/a were not kept from that run.

From part-4 on the cell counts include the clock tree and the hold
buffers, and leave out taps and fillers. Clean-22's top sign-off row is a
run of the electrical, slack and clocks checks only, on its slew ECO's
output. dev23 was stopped in its global route stage's hold repair
(runs/release_1_2.rst). dev24c is the top laid out again on clean-23's
partition with commit 2cd9882's legalization and free-row islands at a
27 um reach (the commit's top uses 28.5 um). dev-25 is the top of commits a36291b and
198e6a5 (fences sized for their islands, the top's tree balanced again on
the route) on clean-24's partition, stages run by hand, its final stage
with 4b82d3c's slew ECO (runs/release_1_2.rst). Part-8 is the partition built again
with the scripts of top-5, whose changes leave the partition's own path as
it was. It gave the same netlist, DEF and timing view as part-7, and its
sign-off run the same figures.

id-1 is a testbench run on RTL with no layout, so its flow figures are
n/a. The top testbench's ``ID`` read fails on the revision on release
1.2's RTL and passes on the RTL of release 1.3 (the run record Revision
field of the identification word).

flush-proof is the SymbiYosys check of the register port's flush and echo,
also with no layout. It fails on the RTL as it stands with a counterexample
to the first access after a register reset (the run record Formal check of
the flush and echo).

flush-replay runs flush-proof's counterexample through the whole top in the
top testbench, on RTL with no layout. The first read after the two register
resets is answered with another access's data on the RTL of release 1.2 and
on the RTL as it stands, so the run fails and is a listed miss (the run
record Formal check of the flush and echo, section Replay in the top
testbench).

rebuild-3 is the first run of ``make release-1.2``, which matched release
1.2's final DEF and netlists but not its partition database file (the run
record Release 1.3: the revision field as a metal-only change). dev-26 to
dev-28 are release 1.3's change of the identification word on copies of
clean-26's build: the logic difference (dev-26), the patch, route, timing
and the top's sign-off (dev-27, whose DRC figure is the router's checker
around the touched nets and whose cells and area are release 1.2's, since
the change only connects spares), and the stages again at 4 threads with
the same final top (dev-28). clean-27 was ``make signoff`` from a clean
clone, moved forward to 9a279de before its change stages began. It ended
with the machine during its base build and left no results.

flush-proof-2 is flush-proof again on the formal model with power-on
counted in rounds of both clocks and with the ``register`` task, on the
same RTL and with the same failing steps. flush-fix is the same model on
the RTL with ``eco/flush_fix.patch`` (the fix before it went into the
tree's RTL), with the top testbench and the
four-state check on that RTL (the run record Register port fix for the
flush and echo). pairs-1 is the register reset probe with periodic clocks
(``tb/mir_reset_pairs_tb.sv``) on the RTL before the fix, the fixed RTL and
a broken copy of it, in the same record. clean-28 is release 1.3 built from
a clean clone, release 1.2 rebuilt first (the run record Release 1.3: the
revision field as a metal-only change, section Clean-28).

short-1 is the top testbench's short register reset run on the RTL of
releases 1.3 and 1.4, pin-proof-1 the formal check of the register port
with its master reset at the pin, and clean-31 release 1.4 on release 1.3
rebuilt from its commit: the first try of the change, whose figures are the
flow's on extracted parasitics since its sign-off was stopped on a slew
failure, and the second, signed off at both levels (the run record
Register port answer after a short register reset).

fix-tree-1 is the register port fix taken into the tree's RTL, with its
formal, bench and probe checks moved onto the tree and sign-off's function
checks at both levels, and echo-2 the flush echo probe reworked for the
toggle echo (the run records Register port fix for the flush and echo, and
Flush echo under late synchronizer resolution). dev-29 is release 1.3's
change with the fix on spares, on a copy of clean-28's build; its figures
are the flow's timing on extracted parasitics and the router's checker
around the routed nets. clean-29 was ``make base`` from a clean clone of
5501f05, stopped during the top's global route. clean-30 is release 1.3
from a clean clone of 4318261 on release 1.2 as clean-28 rebuilt it (the
run record Release 1.3: the revision field as a metal-only change,
sections The register port fix on spares and Clean-30).

The records of the runs that decided something are in this folder:

- ``first_placement.rst``: part-1 to part-3 and top-1 to top-2, the LFSR
  mapping and the queue depth.
- ``partition_route.rst``: part-4 to part-6, the clock tree buffers, the
  scan enable tree and the hold ECO on the routed partition.
- ``partition_signoff.rst``: the sign-off runs of part-6 and what they
  left open.
- ``top_clock_tree.rst``: top-3, the top's clock tree against the
  partitions' latency and its global route.
- ``partition_ir.rst``: part-7, the denser M5 straps that brought the
  partition's static drop under its share.
- ``top_route.rst``: the trial layouts that routed the top, top-4 and its
  sign-off run, and top-5.
- ``clean_rebuild.rst``: clean-1, the first ``make signoff`` from a clean
  clone, whose partition repeated part-8 byte for byte and whose top did
  not repeat top-5, the clean builds clean-2 and clean-3 that stopped
  before GDS, clean-4, the first to reach sign-off at both levels, the
  builds after it, clean-10's slew miss with the trials eco-11 and
  slew-10 that led to the top's slew ECO, clean-14's legalization failure
  at a fence's edge, clean-16 with its continuation clean-16b, top-10, the
  first layout of the repeatable top netlist, clean-18, whose top placement
  did not repeat top-10's, trial top-11, clean-19, the release build, and clean-20, which
  repeated it with the slew ECO's date fix.
- ``top_clock_balance.rst``: the clock slew miss of top-5, the partitions'
  late clock pins, and the clock tree stage that balances both levels
  (top-6); clean-3's routed branch, the H raised above the partitions
  (top-7, top-8) and the branch balanced again in the ECO (top-9).
- ``flat_timing_misses.rst``: the scan input path and the trigger hold that
  flat timing of top-5 missed.
- ``top_exceptions.rst``: every timing exception of the top with the
  endpoints it covers.
- ``top_mutants.rst``: the top's mutants, with the two that survived on
  release 1.0 RTL, the read check in the queue macro's model that catches
  the first, and the settle counter that the register port fix removed.
- ``reg_reset_ratio.rst``: register resets over a sweep of clock ratios,
  which release 1.0 RTL fails and the register port fix passes.
- ``flush_echo.rst``: the two guard terms of the core's flush echo, the
  cycles in which each is needed, and the late synchronizer resolution
  under which both are reached.
- ``release_1_1.rst``: release 1.0 rebuilt from its commit (rebuild-1),
  why the ECO routes of the top failed, the route trials eco-1 to eco-5,
  eco-6 and the first sign-off preview of release 1.1, and clean-21.
- ``handoff_reading.rst``: one reading of the hand-off views as chip
  integration would read them.
- ``shift_endpoints.rst``: the endpoints that shift mode left unconstrained,
  by class, before and after the shift constraints hold the scan enable
  pins of the scan flops.
- ``slew_eco_route.rst``: the slew ECO's route with the neighbouring nets
  freed (slew-21) and the probes pa-1 and pa-2 for pins without an access
  point.
- ``spare_trial.rst``: the trial metal-only changes trial-1 to trial-6
  from spare cells, with the route of the touched nets only.
- ``release_1_2.rst``: the spare islands on release 1.0's placements,
  release 1.1 rebuilt from its commit (rebuild-2), clean-22 and its
  continuations, and clean-23, the release 1.2 build.
- Revision field of the identification word: id-1, the top testbench's
  ``ID`` read with its block code and revision checked apart, on the RTL
  of releases 1.2 and 1.3.
- Release 1.3: the revision field as a metal-only change: dev-26 to
  dev-28, the change on spare cells, rebuild-3, release 1.2 rebuilt from
  its commit, clean-28, dev-29, the register port fix on spares, and
  clean-30.
- Register port answer after a short register reset: short-1, pin-proof-1
  and clean-31, release 1.4 with its change on release 1.3's top.
- Register port fix for the flush and echo: flush-fix and fix-tree-1, the
  fix that passes the formal check with register resets, the designs that
  failed, and its gates on spare cells.
- Formal check of the flush and echo: flush-proof, the register port's
  flush and echo against the promise for the first access after a register
  reset, with the counterexample that the RTL gives and a second one with
  core resets alone, and flush-replay, the counterexample run in the top
  testbench.
