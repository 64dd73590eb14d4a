Release 1.2: spare islands in a new layout
==========================================

Release 1.2 is release 1.1's RTL laid out again at both levels by the full
flow, with spare islands placed after global placement (doc/plan.rst,
section Spare cells). The outlines, pin edges, channels, clocks, modes and
targets are those of release 1.0.

Islands on release 1.0's placements
-----------------------------------

The stage was first tried on release 1.0's global placements (the
partition's RTL is the same in 1.1 and 1.2), then through scan and
placement. Three things changed on the way:

* ``global_connect`` leaves dont_touch cells out (ODB-0383), so the first
  placement stopped with 1,044 unconnected supply pins. The stage now
  connects the supplies before it marks the gates dont_touch.
* At the top, with one full island for each 1.5% of a fence's cells and
  small islands only for the ports, the spares took 4.2% of the cells at
  global placement, and five repeaters that repair strings up the west and
  east edges and along the south margin were 42 to 68 um from every island.
  The top now has full islands only in its fences and small ones outside,
  which also cover the free rows within 10 um of those three edges.
* An island anchored next to a fence had some of its cells joined to the
  fence by legalization. Islands outside the fences are moved clear of them.

==================== ============ ============= ===================== ================
Trial                Level        Islands       Farthest cell, placed Share, placed
==================== ============ ============= ===================== ================
first                partition    29 full       14.1 um               1.47%
first                top          33 (4 full)   68.1 um (5 beyond 30) 2.28%
last                 top          36 (4 full)   26.8 um               2.20%
==================== ============ ============= ===================== ================

The top's cells grew by 22% from placement to global route in release 1.0,
so the share at placement is above the final one.

Release 1.1 rebuilt (rebuild-2)
-------------------------------

``make release-1.1 THREADS=6`` (commit 5c62aef) checked commit a6dd997
out into ``build/releases/1.1`` at 21:19 and built it there with its own
make, beside the other work of the day. That make rebuilt release 1.0 from
its commit first, whose final databases matched release 1.0's checksums at
23:09, and then put the register port ECO on its top. Both final databases
matched ``eco/release_1.1.sha256``, the two database lines of clean-21's
hand-off manifest:

::

    cd build/releases/1.1/build && sha256sum -c /work/main/eco/release_1.1.sha256
    mir_part/6_final.odb: OK
    mir_top/6_final.odb: OK

It took 2 h 09 min at 6 threads. Clean-21 built the same databases at 8
threads, so the thread count did not change them here.

Clean-22
--------

Clean-22 is ``make signoff`` from a clean clone of commit d2281b1, started
at 22:27 at 8 threads. While the partition was being routed the clone was
moved forward to b052f6e (22:49) and a9f6332 (22:52). Those commits change
the shift constraints, the top's testbench, the slew ECO stage, scripts,
documents and records. None of them is read by a stage that had run, and
the stages' content stamps hash only the functional constraints.

The partition came through every stage as planned: 29 islands, no
route violation, setup +24.1 ps at SS and hold +6.9 ps at FF on the final
stage's extraction. ``signoff run`` of the partition passed every check
(28, with the lock not compared because the clone's folder had no lock
beside it; a copy of the same run in another clone gave the same).

At the top, global route ended with no overflow, setup +11.0 ps and hold
+12.0 ps. The timing ECO's full reroute then left hold at -7.1 ps at FF
and 40 scan enable pins above 288 ps on its extraction, so the slew ECO
changed 310 cells (sizing, one repeater, hold buffers). Its route freed
614 nets of the changed cells and 5,850 neighbouring nets, 282 of them
clock nets, and came out clean in 20.5 minutes:

::

    eco_slew: 310 cells added or resized
    eco_slew: 614 nets of the changed cells to reroute
    eco_slew: 5850 neighbouring nets to reroute (282 of them clock nets)
    eco_slew: detailed route took 20.5 min and left 0 violations (-1: it stopped)

No stage fell back. The new wires, though, moved slews and clock arrivals,
and a sign-off run of the final top (electrical, slack and clocks only,
from another clone) failed:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 10 pins over; worst u_queue0.buffer[105]$_DFF_P_/SE 0.3255 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.005225 ns (at least 0), mirror0_credit to u_queue0.outstanding[7]$_SDFF_PN0_/D
            fail hold/func/FF: -0.002821 ns (at least 0), u_part3/desc_eg_data[37] to u_skid_eg3.entry0[37]$_DFF_P_/D

The flow had seen the setup path at +286.9 ps. Its port budgets follow the
mean clock arrival at the port registers when the constraints are read,
and every stage reads them before it propagates the clocks and reads the
parasitics. With the constraints read again afterwards the same session
gave -4.9 ps. The earlier ECO stages timed port paths the same way.

``make signoff`` was stopped during the top's sign-off run (00:31). Commit
284aefb adds stage ``5_5_eco_slew``: the slew ECO's script run once more
on its own routed and extracted output, with the constraints read again
before the repair. The slew ECO's own script did not change, so its
stage stood. The build was continued in the same folder (clean-22b) with
``make final-top handoff``, which ran only the new stage, the final stage
and the hand-off views, and then with the sign-off runs and the project's
checks as ``make signoff`` runs them. Clean-22 is therefore not one
uninterrupted ``make signoff``.

Clean-22b ran the new stage: it changed 36 cells, freed 2,978
neighbouring nets (146 of them clock nets), routed clean in 18.2 minutes
and left no pin above 288 ps and no setup miss, but hold at FF was -1.4 ps
(TNS -3.6 ps). Commit 54cf222 added stage ``5_6_eco_hold``, the same
script with an 8 ps hold margin, and clean-22c ran it with ``make
final-top handoff``: 465 hold endpoints under 8 ps, 269 hold buffers, 272
cells changed and 5,570 neighbouring nets freed (240 clock nets). Its
detailed route was at 529 violations when the machine was replaced, and
every build folder was lost with it. Clean-22 gave no final top and no
verdict at the top.

Clean-23
--------

Commit a1cc155 makes the timing ECO and the slew ECO read the constraints
again once the parasitics are read and the clocks propagated, as the two
later passes already did. Clean-23 is ``make signoff`` from a clean clone
of that commit on the new machine, started at 01:36 at 8 threads, with
the lock beside the clone. Nothing was moved forward during the build.

The partition took 34 minutes to its final stage and views. Its timing
ECO, now timing the ports as sign-off does, found no setup miss and 3 hold
endpoints (3 hold buffers, 7 cells changed), and its route ended with no
violation. Every chain holds 729 to 731 flops, the spare flops included.
``scripts/spare_coverage.tcl`` on the final partition::

    spare_coverage: fence none islands 29 logic_cells 33246 farthest_um 14.4 (hold3517) beyond_goal 0
    spare_coverage: islands 29 spare_cells 580 spare_flops 58 spare_area_um2 65.5 cell_area_um2 4794.0 share_percent 1.37 farthest_um 14.4
    spare_coverage: pass, mir_part

While the top was being built, the partition's sign-off run (``signoff run
signoff/mir_part.toml -j 5 --record``) and then its release run
(``--release``) were started by hand in the clone, each with its own
``--out``, on the final partition that ``make signoff`` had just written::

    SIGNOFF PASS mir_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mir_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +24.1 ps at SS, hold +8.1 ps at FF (func and shift), clock slew
51.5 ps at TT, port register skew 8.7 ps, static drop 0.450%, 33,826
placed cells, 56.1 mW. The recorded row is in ``runs/signoff.csv``. The
pin access probe (``scripts/probe_pin_access.tcl``, 2 threads) on the
final partition found no pin without an access point::

    probe_pin_access: 0 pins without an access point

The worst paths of the partition's final stage (``reports/6_final_setup.txt``
and ``6_final_hold.txt``, the flow's own extraction; sign-off gave +24.1 ps
and +8.1 ps), in short::

    Startpoint: u_ig.s3_sampled$_SDFF_PN0_   Endpoint: sampled_ig[31]$_SDFFE_PN0P_   max, SS
      clock 223.4 at the launch flop, a carry chain of 15 OR gates, an XOR and an AND, arrival 1048.3
      required 1072.5 (uncertainty -27.0, reconvergence pessimism +16.0, setup -24.4)
      slack 24.1 (MET)

    Startpoint: desc_ig_data[29]$_DFF_P_   Endpoint: u_ig.u_queue.entries[309]$_DFF_P_   min, FF
      arrival 146.5, required 138.1 (uncertainty 8.0, hold 5.2)
      slack 8.4 (MET)

The top's islands: 37 (4 full, one in each fence, and 33 small outside
them), 313 spare cells with 76 spare flops, 43.9 um2, 2.44% of the cells at
placement and 1.74% at global route. Global route ended with no overflow,
setup +6.9 ps at SS and hold +12.0 ps at FF. The coverage script on the
global-route database failed the goal::

    spare_coverage: fail: fence none: 3 logic cells beyond 30 um of an island, farthest 45.1 um (clkbuf_macro_u_encap1)

The three are a macro clock buffer at the east encapsulation macro and
two repeaters of global route's repair (``wire6518``, ``wire8828``), all in
free rows of the strip that no island was placed to cover: the spares
stage covered the placed cells, the ports and the free rows within 10 um
of the west, east and south edges. Commit c1e84fb made the top's spares
stage cover every free row outside the fences. Its spares stage, run alone
on clean-23's global placement, made 42 islands (38 small, 49.1 um2) and
put the three cells' places 3.0 to 12.8 um from an island. Run dev23 (not
a clean build) then built that top on clean-23's partition at 8 threads:
placement and clock tree were as clean-23's (setup -3.5 ps, hold at FF
-1.2 ps after the tree), but in the global route stage the hold repair
stood at its first iteration for over 40 minutes::

    [INFO RSZ-0046] Found 1643 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -53.178 | -8997.825 | spare_17_flop_0/SI

``spare_17`` is one of the new islands, in the strip's free rows near the
north edge at x 76.5 um. Clean-23's hold repair at the same point (1,808
endpoints, worst -40.3 ps) took seconds. dev23 was stopped and commit
5516ad5 takes c1e84fb back, so the top's coverage miss stays open. Why
the repair stalled on that flop was not found.

The top's first detailed route, which only feeds the timing ECO's
extraction and stops after 24 iterations, started at 02:22. Its
iterations slowed from about 4 minutes to 8 to 16 minutes each, with one
thread busy (cpu time 9:11 against 8:40 elapsed in the 19th), and it
was at 162 violations after that iteration, by 04:09:

::

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      7      0      5      0      0
    EOL                  5      2      0      9      0      2      0
    Metal Spacing        3     11      0      3      0      2      0
    Short               14     11      0      4      0      1      1
    eolKeepOut          24      9      0     34      0     12      3

The first route ended at 04:48 after 2 h 26 min with 40 violations, 39
of them in one spot at the bottom of the output1 fence (x 219 to 226 um,
y 153 to 168 um), just above partition u_part2's north edge, and one at
the same place in the output0 fence. The two output fences are 9.7 um
wide and 44 um tall, sized for 52% utilization. Their cells, measured in
each stage's database by location (the bottom 12 um band is 116 um2):

============== ============== ============== ============== ==============
Stage          output0 fence  output0 bottom output1 fence  output1 bottom
                              12 um                         12 um
============== ============== ============== ============== ==============
placement      54%            78%            54%            83%
clock tree     64%            93%            65%            97%
global route   67%            96%            69%            100%
first route    67%            96%            69%            100%
============== ============== ============== ============== ==============

The logic next to the partitions' descriptor pins crowds the fences'
bottom rows, and the tree's buffers and the repairs that join the fences
(1,220 cells at the clock tree) fill them. That band is where the router's
last iterations ran on one thread.

Run dev23b (not a clean build, 6 threads) laid out clean-23's top again
on its partition with the fences sized for 42% instead of 52%
(``top_region_util``, a local edit that was not committed) and was judged
at global route. The output fences grew to 525 and 528 um2. Their bottom
12 um bands were 67 to 73% full at placement, 81 to 90% at the clock tree
and 86 to 93% at global route, against clean-23's 78 to 83, 93 to 97 and
96 to 100%; the centre fence's stayed at 99%. Global route had no overflow,
but setup at SS was -13.1 ps (TNS -40.1 ps) against clean-23's +6.9 ps,
and hold +10.4 ps at FF. The band stays nearly full and setup got worse,
so the change was not taken; dev23b was not routed.

The timing ECO (62 cells added or resized, 34 hold buffers) then started
its reroute of every signal net but 866 of the 887 clock nets, and was at
994 violations after 9 iterations at 05:26 and 423 at 05:52.

At that pace the first route, the timing ECO's reroute of every signal
net, the slew ECO and its two passes, the final stage, the hand-off views
and the top's sign-off runs could not end within the session, so
``make signoff`` of clean-23 gave no verdict at the top, and the project's
checks that read the final top (flat timing, targets, scan shift at the
top, the hand-off SDC reading, spare coverage at the top, shift endpoints)
did not run on release 1.2.

The fences' bottom rows
-----------------------

Probes on clean-23's databases (2026-12-23, not builds) measured the
output 1 fence by 4 um band. After global placement, the spares stage and
the scan stitch every band was 45 to 59% full. The placement stage then
left the bottom 12 um 70 to 93% full, the top 12 um 76 to 89% and the
middle 13 to 31%. The detailed placer alone, run on the global placement
with nothing else changed, gave the same picture (bottom band 95%, middle
14 to 33%), with cells moved up to 16.9 um, for example::

    u_queue1._1027_ INVx1_ASAP7_75t_L 222911 169056 -> 220752 160650
    u_queue1._1034_ INVx1_ASAP7_75t_L 220152 167078 -> 221184 158220

while the rows they left had free sites. Where a fence member finds no
site in the placer's first pass over the fence, the placer packs the
fence's cells again from its corners; the tall, narrow output fences then
fill at both ends. The same legalization with the fences taken off and
put back after it left every band of both output fences 48 to 58% full,
and a second legalization with the fences on moved no cell more than
1.4 um.

Two tries on the way did not serve:

- an I-shaped output fence (dev24, first try: a waist of 35% of the
  column's width and two ends 15.3 um wide in the same area) left the
  waist 92 to 101% full after placement, since global placement spreads a
  fence's cells over its bounding box and the cells beside the waist were
  pulled into it;
- letting the cells that the first legalization left reaching into a
  fence join it, and then locking every other cell, made the second
  legalization fail (DPL-0017 on a locked member of output 1); with
  nothing locked it packed output 1 from its corners again.

Commit 2cd9882 legalizes the placement with the fences taken off, moves
members that reach out of their fence back in and other cells that reach
into a fence out of it, and legalizes again with the fences
(``legalize_placement``, used by the placement, clock tree and global
route stages). The partition has no fence and legalizes as before.

Run dev24c (not a clean build, 7 threads) laid out the top with it on
clean-23's partition, with the top's spares covering every free row
(c1e84fb's change) at a 27 um reach:

============== ==================== ==================== ===============
Stage          output fences, each  clean-23, bottom     setup / hold
               4 um band            12 um                (SS / FF)
============== ==================== ==================== ===============
placement      49 to 58%            78 to 83%            n/a
clock tree     54 to 78%            93 to 97%            +3.7 / -0.5 ps
global route   55 to 79%            96 to 100%           +11.0 / +12.0 ps
============== ==================== ==================== ===============

dev24c's first detailed route (7 threads) came out clean after 9
iterations (7,725, 1,558, 1,170, 61, 4, 3, 2, 2 and 0 violations) in 14 min
41 s, against clean-23's 14,173 violations after the first iteration and
40 after the 24th, 2 h 26 min later.

Global route had no overflow and 16,949 cells against clean-23's 18,333
(2,610 hold buffers at the clock tree against 2,678). In the same stage of
dev24 (the same, without the free-row islands) the hold repair stood at
its first iteration for more than 5 minutes, 1,599 endpoints, worst
-40.9 ps on ``part_reset_n[0]$_DFF_P_/SI``, when it was stopped; dev24c's
repair (1,453 endpoints) added 399 hold buffers within a minute. So the
stall that took c1e84fb back (dev23) is not tied to the free-row islands.
The same stage run again on dev24's clock tree database at one thread,
with the resizer's hold repair debug output on, was not stuck: its pass
went through the 1,599 endpoints, inserted a hold buffer 2,061 times and
kept 179 of them (the repair takes back a buffer that does not help), and
the stage ended after about 13 minutes with setup +12.0 ps at SS and hold
+12.0 ps at FF. At debug level 0 the pass prints nothing until it ends. A
slow hold pass of that kind, not a hang, is the likely reading of dev23;
it was not timed to its end there.

dev24c's spares met the distance goal at its global route (farthest cell
27.5 um from an island, ``output3338``) but took 2.04% of the cell area
(49.1 of 2,410.5 um2), over the 2% goal. With a 28.5 um reach the spares
stage, run alone on dev24c's global placement, made 38 islands (45.0
um2), and the farthest cell of dev24c's global route lay 29.1 um from the
nearest of them (an estimate: those islands were not laid out). Commit
2cd9882 sets the top's reach to 28.5 um and keeps the partition's at
27 um.

Clean-24
--------

``make signoff THREADS=7`` from a clean clone of commit 2cd9882, started
2026-12-23 at 07:08 with the lock beside the clone. Commit 734c006 (the
slew ECO's full reroute at the top, dd780d5, and records) was
fast-forwarded into the clone at 08:26, while the top's timing ECO ran;
no stage before the top's slew ECO reads the changed script, and the
stamps of later stages were taken from 734c006's files.

- Partition: done at 07:46 (38 min), its final DEF byte for byte
  clean-23's. SIGNOFF PASS mir_part, 28 passed (recorded); ``--release``
  (started by hand on the final partition, own output folder) 29 passed.
- Top: global route no overflow, setup +11.1 ps at SS, hold +12.0 ps at
  FF, 18,377 cells (its hold repair took about 12 minutes); first detailed
  route clean after 7 iterations (8,320, 1,718, 1,301, 50, 2, 2, 0) in 16
  min; timing ECO 69 cells, every signal net rerouted, clean after 7
  iterations; slew ECO 33 cells, route 18.4 min; second pass 16 cells,
  17.3 min; hold pass 265 cells, 14.0 min; all clean. After the hold pass:
  setup +22.6 ps at SS, hold +6.6 ps at FF. Final at 09:47.
- Sign-off: SIGNOFF PASS mir_top, 29 passed (recorded), and ``--release``
  (started by hand after the partition's run, own output folder) 30
  passed: setup +23.5 ps, hold +6.6 ps, clock slew 35.5 ps, port register
  skew 42.0 ps, static drop 1.486%, 18,746 placed cells.
- Spares at the top: 38 islands, 320 cells, 78 flops, 45.0 um2, 1.77%,
  farthest logic cell 28.5 um (pass).
- Project checks: passed the four-state reset check, the withdrawn-shape
  check, the hand-off SDC reading, spare coverage and hookup, shift
  endpoints, the macro map's refusal and the floorplan check's bad
  cases. Failed:

  - flat timing, every mode and corner: the script stopped on the NULL net
    of an open spare output (``Error 2204: ... get_property NULL is not an
    object`` in ``port_net``). Fixed in ac08553; rerun on clean-24's
    databases at func SS only: PASS. Its bad SPEF case failed with it.
  - the targets script: 27 ok, 4 not checked (insertion, skew and the
    partition clock pins read the flat timing report), and its SLVT bad
    case, which was not rejected for the same reason (not traced
    further).
  - the floorplan check on the top::

        check_floorplan: fail: region centre (1 boxes within 2.1 x 34.3 um, 72 um2 of rows): its members fill 56.6%, against 52%

  - the scan shift simulation: ``SCAN FAIL in 8 chains``, and a Verilator
    build that stopped on the spare gates' open outputs
    (``%Warning-PINMISSING ... spare_9_or2_0 ... missing pin: 'Y'``).
    Not traced.

So clean-24 is not a passing ``make signoff``, and release 1.2 is not
marked.

Clean-24's failed checks, traced
--------------------------------

Each failed check was run again by hand on a copy of clean-24's build
folder (run fix-25) with the scripts of the fixes below.

- Scan shift. The ``SCAN FAIL in 8 chains`` above was the check's own bad
  case (every chain one flop longer), which must fail; the partition's
  chains passed. The top's Verilator build stopped on 664 warnings, every
  one a ``PINMISSING`` on the open output ``Y`` of a spare gate: the
  netlist writer leaves unconnected pins out. Commit a36291b builds with
  warnings not fatal and fails on any warning but a spare gate's open
  output (``scripts/verilator_warnings.awk``, which rejects a hand-written
  log with a logic gate's missing input). On clean-24's placed top: 37
  chains, ``SCAN PASS``.
- The targets script's SLVT bad case stopped on ``ODB-0368 Attempt to
  change master of dont_touch instance spare_18_aoi21_0``, not on the
  missing flat report. The case now leaves the dont_touch spares as they
  are; on clean-24 it fails the partition's and the block's SLVT share
  (98.5% and 87.0%), as it must.
- The floorplan check's centre fence. The fence was sized for its members
  plus 1.5% at 52% of its rows, but it holds a whole island (2.26 um2,
  3.1% of its 72 um2 of rows), and placement's repair added 2.97 um2 of
  buffers; cutting its edges inward to the site grid had taken 2.5% of
  its area. Commit a36291b sizes each of the top's fences for its members
  plus its island and rounds the edges to whole sites and rows. The top
  of that commit, floorplanned and placed on clean-24's partition (run
  dev-25, 7 threads to placement): centre 78 um2, its members 52.0%,
  output fences 53.8%, corner 52.4%; ``check_floorplan: PASS, 93 checks
  on mir_top``.
- Flat timing with the fixed script, every mode and corner:

  ====== ====== =========== ========== ======================= =====================
  Mode   Corner Setup (ps)  Hold (ps)  Clock spread, clk (ps)  Port reference (ps)
  ====== ====== =========== ========== ======================= =====================
  func   SS     +24.1       +23.6      117.2                   387.5
  func   TT     +151.9      +14.5      98.2                    304.8
  func   FF     +215.6      -0.4       94.2                    260.4
  shift  SS     +256.8      +23.6      117.2                   387.5
  shift  FF     +493.4      -0.4       94.2                    260.4
  ====== ====== =========== ========== ======================= =====================

  The hold miss is ``mirror0_credit`` into ``u_queue0.outstanding[5]``.
  Its budget counts from the port reference: over both levels' registers
  that is a partition register at 244.1 ps (early arrival at FF), while
  the top's own sign-off run, which sees the partitions as timing views,
  takes the top register ``u_skid_eg2.entry1[24]`` at 261.3 ps and met the
  path with 17 ps more.
- The targets script on those reports: 33 ok, 1 failed::

      check_targets: fail: clock skew across both levels 117.2 ps (386.7 ps at u_oq1_lo.u_macro/rclk to 503.9 ps at u_skid_ig1.entry0[90]$_DFF_P_/CLK), at most 100 ps

Both misses come from the top's tree. Release 1.1 (clean-21) had 80.3 ps.
Mean late arrival at SS over the final netlists, by group: the partitions'
registers 404.6 to 410.8 ps, the output queue SRAMs 386.7 to 394.9, the
top's free registers about 400 to 456, the skid registers behind their
clock gates 448.0 to 498.8 (``u_skid_ig1``), the spare flops of the small
islands in the south margin and along the west edge up to 493.5. The
timing ECO's own report shows why it did not close the gap between the
levels: after it balanced the partition pins, the top's registers stood
33.0 ps after the partitions' and the tree stage had left no delay buffer
ahead of the top's tree for it to take out. The skid branches carried the
tree stage's leaf delay buffers (placed on placement parasitics) and the
tree builder's own delay buffers ahead of their clock gates.

Commit 198e6a5 adds two steps to the timing ECO's clock balance
(``flow/eco_clock.tcl``, doc/plan.rst section Clock tree): the H's root
takes a smaller size where the top is still the later, within the pins'
budget and 45 ps of pin slew; then delay buffers of the top's tree on short
nets come out where the registers behind them are late against the
partitions' register mean, and early leaves and early registers on a clock
cell's net get one. Its first trials showed two traps: a leaf that lost
its delay buffer in one pass gained one in the next, and a buffer taken
out of a long net read 94 ps early because the wire its loads joined had
no parasitics yet, so only delay buffers on nets under 5 um come out and a
buffer leaves only if none of the registers behind it becomes early.
Run alone on clean-24's first route (fix-25, before the ECO's repair and
reroute)::

    eco: branch root BUFx12_ASAP7_75t_SL: latest pin 236.8 ps (aimed at 240.0), pin slew 36.3 ps, gap -21.8 ps
    eco: tree on the route: 52 delay buffers out, 37 in; the top's clock pins from 407.8 to 491.3 ps, the partitions' registers at 427.5 ps
    eco: partition clock pins: u_part0 235.9, u_part1 236.8, u_part2 236.8, u_part3 236.3 (latest 236.8, 0.9 ps apart); top registers at 428.7 ps on average; gap -1.2 ps

The latest sinks left are the east encapsulation SRAM (491.3 ps, its clock
buffer at the end of a long wire) and the spare flops of the west edge
(about 489 ps); no step moves them.

Dev-25, clean-25 and the slew ECO's pass-on
-------------------------------------------

Dev-25 is the top of commits a36291b and 198e6a5 laid out on clean-24's
partition (floorplan to placement at 7 threads, the clock tree on at 6;
not a clean build, the stages run by hand in a copy). Global route: no
overflow, setup +17.0 ps at SS, hold +12.0 ps at FF. Its timing ECO's
clock balance::

    eco: partition registers minus top registers, on average: -24.7 ps
    eco: branch root BUFx8_ASAP7_75t_SL: latest pin 233.2 ps (aimed at 240.0), pin slew 36.3 ps, gap -7.2 ps
    eco: tree on the route: 81 delay buffers out, 32 in; the top's clock pins from 401.5 to 489.3 ps, the partitions' registers at 423.0 ps
    eco: partition clock pins: u_part0 231.5, u_part1 231.8, u_part2 231.6, u_part3 233.2 (latest 233.2, 1.7 ps apart); top registers at 423.4 ps on average; gap -0.4 ps

The ECO changed 313 cells and routed clean; the slew ECO changed 3 cells
and routed clean in 10.7 minutes; its second pass had nothing to repair
and passed its input on, and the hold pass then stopped::

    Error: eco_hold.tcl, 16 cannot read file .../build/mir_top/5_5_eco_slew.spef.

A pass with nothing to repair copied only the database, not the
extraction that the next pass reads. Commit 4b82d3c copies both. With it,
the second pass and the hold pass (41 cells, route clean in 10.1 min) ran
again, and the final stage read setup +20.9 ps at SS and hold +7.6 ps at
FF. Flat timing of dev-25's final top with clean-24's partition, every
mode and corner:

====== ====== =========== ========== ======================= =====================
Mode   Corner Setup (ps)  Hold (ps)  Clock spread, clk (ps)  Partition pins (ps)
====== ====== =========== ========== ======================= =====================
func   SS     +19.8       +20.2      87.6                    230.9 to 232.4
func   TT     +146.2      +11.0      82.4                    179.9 to 185.5
func   FF     +204.9      +4.7       83.5                    152.5 to 160.7
shift  SS     +282.4      +20.2      87.6                    230.9 to 232.4
shift  FF     +513.4      +4.7       83.5                    152.5 to 160.7
====== ====== =========== ========== ======================= =====================

The targets script on those reports::

    check_targets: ok: clock skew across both levels 87.6 ps (401.9 ps at spare_26_flop_0/CLK to 489.5 ps at spare_32_flop_1/CLK), at most 100 ps

Clean-25, ``make signoff THREADS=7`` from a clean clone of a36291b started
at 13:03, was moved forward to 198e6a5 at 13:47, before the top's global
route had ended and so before its timing ECO. When 4b82d3c came, the
top's slew ECO had already started on the old script, so the build could
no longer be one ``make signoff`` of one commit; it was stopped at 14:47.
Clean-26 is ``make signoff THREADS=7`` from a clean clone of 4b82d3c,
started at 14:46, and is not moved forward.

Clean-26
--------

``make signoff THREADS=7`` from a clean clone of commit 4b82d3c, started
at 14:46 with the lock beside the clone, not moved forward. Beside it ran
the last stages of dev-25 (to 15:08), CI on a clean clone of 198e6a5 (17
of 17 passed, at low priority) and, by hand in the same build folder
with their own output folders, the two ``--release`` runs.

- Partition: final stage about 15:16; its final DEF and netlist are byte
  for byte clean-24's (and so clean-23's), its database file is not
  (not traced). SIGNOFF PASS mir_part, 28 passed (recorded);
  ``--release`` 29 passed: setup +24.1 ps at SS, hold +8.1 ps at FF,
  clock slew 51.5 ps at TT, port register skew 8.7 ps, static drop
  0.450%, 33,826 placed cells, 56.1 mW.
- Top: every stage as dev-25's, to the same figures: global route no
  overflow, setup +17.0 ps, hold +12.0 ps at FF (33 min, beside the
  partition's release run); first route clean; the timing ECO's clock
  balance as in dev-25 above, 313 cells, every signal net rerouted,
  clean; slew ECO 3 cells, route clean in 11.8 min; second pass nothing
  to repair, database and extraction passed on; hold pass 41 cells,
  route clean in 12.7 min; final stage 16:54, setup +20.9 ps at SS and
  hold +7.6 ps at FF on its own extraction.
- Sign-off: SIGNOFF PASS mir_top, 29 passed (recorded); ``--release``
  30 passed. Setup +26.6 ps at SS, hold +7.6 ps at FF, clock slew
  33.1 ps, port register skew 23.1 ps (limit 45.5; clean-24: 42.0),
  static drop 1.486%, 16,975 placed cells, 2,403.5 um2 of cells, 270.2 mW.
- Flat timing, every mode and corner:

  ====== ====== =========== ========== ======================= =====================
  Mode   Corner Setup (ps)  Hold (ps)  Clock spread, clk (ps)  Port reference (ps)
  ====== ====== =========== ========== ======================= =====================
  func   SS     +19.8       +20.2      87.6                    395.0
  func   TT     +146.2      +11.0      82.4                    309.1
  func   FF     +204.9      +4.7       83.5                    262.6
  shift  SS     +282.4      +20.2      87.6                    395.0
  shift  FF     +513.4      +4.7       83.5                    262.6
  ====== ====== =========== ========== ======================= =====================

- Project checks: every one passed, and ``make signoff`` ended with ``make
  signoff: every level signed off and every project check passed``
  (about 18:11). The floorplan check (62 checks on the partition, 93 on
  the top, centre fence now within its target), the withdrawn-shape
  check, the scan shift simulation through every chain at both levels
  (``SCAN PASS``; the Verilator warnings all open spare outputs), the
  four-state reset check (``XCHECK PASS after 188 cycles``), flat timing
  above, the targets script (``check_targets: PASS, 34 ok, 0 failed, 0
  not checked``; skew across both levels 87.6 ps, insertion 489.5 ps,
  partition clock pins 230.9 to 232.4 ps), the hand-off SDC reading at
  both levels and modes, spare coverage and hookup (top: 38 islands, 320
  cells, 78 flops, 45.0 um2, 1.87%, farthest 28.6 um) and shift
  endpoints; each bad case was rejected.
- Trial-7, ``make trial-top`` (2 threads) on a copy of clean-26's final
  top at 17:41: ``u_skid_eg1.request`` led through ``spare_35_inv_1`` and
  ``spare_35_inv_0``, 6.9 um from its driver; 4 touched nets
  (``u_skid_eg1.request``, ``spare_35_low_0``, ``spare_35_inv_1_y``,
  ``spare_35_inv_0_y``), 18,600 other nets held as special wires; the
  touched nets' old wires on M1, M2, M3, M4, V1, V2 and V3; detailed route
  of the touched nets 19 s, 0 violations, the router's checker 0 markers
  after the first pass; 93 s in all. ``signoff run
  signoff/mir_top_trial.toml --only frozen,lvs,routing,rtl`` (own output
  folder): frozen 16 of 16 (cells moved 0), lvs 7 of 7, routing 6 of 6,
  rtl 6 of 6.
- Pin access probe of clean-26's final top (4 threads)::

      probe_pin_access: 0 pins without an access point

- The picture (doc/layout.png) is clean-26's.

Worst paths of the top in the final stage's reports
(``reports/6_final_setup.txt`` and ``6_final_hold.txt``, the flow's own
extraction; sign-off gave +26.6 ps and +7.6 ps), in short::

    Startpoint: mirror0_credit (input, 455 ps after west_bus0[12] at 431.9)   Endpoint: u_queue0.outstanding[7]$_SDFF_PN0_   max, SS
      arrival 1200.4 (port buffer, an inverter, two AO21, an OR5, an OAI21, an XNOR2 and an AND2)
      required 1221.3 (capture clock 1267.5, uncertainty -27.0, setup -19.2)
      slack 20.9 (MET)

    Startpoint: u_skid_eg0.entry1[18]$_DFF_P_   Endpoint: u_skid_ig1.entry1[56]$_DFF_P_   min, FF
      launch clock 239.2, arrival 295.2
      required 287.6 (capture clock 299.4, uncertainty 8.0, reconvergence pessimism -21.2, hold 1.4)
      slack 7.6 (MET)
