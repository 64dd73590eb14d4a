Spare cell trial change
=======================

Release 1.2 carries spare cell islands at both levels, so that a later
functional fix can be made in metal only. Runs trial-1 to trial-3 try such
a change before it is needed. Each puts two spare inverters in series into
one control net. It reconnects them, routes only the nets whose pins
changed and keeps every other wire as it was. The result is a trial, not a
release.

``make trial-part`` and ``make trial-top`` (``mk/trial.mk``) build it from
``build/<level>/6_final.odb`` into ``build/<level>/trial/``. The steps
are:

========== ================================================================
Step       What it does
========== ================================================================
change     ``eco/spare_trial.tcl`` loads the final database and checks the
           net (one driving cell, one to eight loads, no port, not in the
           clock network, no tie cell, no scan or clock pin). It takes the
           two free inverters of the island nearest the driver, moves their
           inputs off the tie net, connects them between the driver and
           the old loads and destroys the wires of the touched nets.
route      A scratch session reads the patched DEF. Every other net becomes
           special, with its shapes copied as special wires, so the router
           cannot move it. The touched nets are routed on M1 to M4.
splice     ``eco/def_splice.py`` puts the routed entries of the touched
           nets into the patched DEF, with any via that the router made.
final      The spliced DEF is read with the kit's LEFs and the dont_touch
           flags of cells and nets come back. The database, DEF, netlist
           and GDS (through ``flow/stream_gds.py``) are written.
check      Still in the final step, the router's checker runs on a box
           1 um around the touched nets' wires, with every net ordinary
           again. Each marker that names a touched net becomes a routing
           obstruction, 20 nm larger on each side, in the next pass of
           route, splice and final. make runs up to four passes and fails
           if markers on touched nets remain.
========== ================================================================

The sign-off command then runs its ``frozen`` check against the untouched
final database, and its ``rtl`` check, with ``signoff/mir_part_trial.toml``
and ``signoff/mir_top_trial.toml``. Both keep the ports, pins, pin order,
outline, base layers and clock tree, and every layer from V4 up. M1 to M4
and V1 to V3 are left out, since the old wires of the chosen nets already
reach M4 on dev-12b's partition and on the top.

Databases
---------

Run trial-3 is on dev-12b's partition, a copy of clean-22's final
partition (release 1.2, 29 islands, 580 spare cells), made while clean-22
was still building its top. Run trial-4 is ``make trial-part`` on
clean-22's final partition, and runs trial-5 and trial-6 are ``make
trial-part`` and ``make trial-top`` on clean-23's final databases, the
release 1.2 build (section Release 1.2 below). Runs trial-1 and trial-2
are on fixtures made by ``eco/spare_fixture.tcl``, which were used to
develop the scripts before dev-12b existed. Each fixture adds one island to
a routed release 1.1 level of clean-21: three INVx1, two NAND2x1, one
NOR2x1 and a TIELOx1 on net ``spare_0_low_0``, named as the spares stage
names them and placed in free row space next to the driver of the trial
net. The fixtures have no spare flops. The partition's fixture (from
clean-21's partition) was routed by the flow's ECO route on the whole
level, and its script took 10.6 minutes. The top's fixture (from
clean-21's top) was routed by the trial's own route, splice and final
steps, about 70 s in all.

Results
-------

=============================== ================================ ================================ ================================
Figure                          trial-1                          trial-2                          trial-3
=============================== ================================ ================================ ================================
Database                        fixture from clean-21's          fixture from clean-21's top      dev-12b, partition
                                partition
Net                             ``u_ig.gen_ig_bucket.``          ``u_skid_eg1.request``           ``u_ig.gen_ig_bucket.``
                                ``u_ig_bucket.write_enable``                                      ``u_ig_bucket.write_enable``
Spares used                     ``spare_0_inv_1``, ``_inv_2``    ``spare_0_inv_2``, ``_inv_1``    ``spare_13_inv_1``, ``_inv_0``
Island from driver (um)         0.3                              1.1                              12.6
Nets held as special wires      33,803                           18,298                           33,923
nets_rerouted                   4                                4                                4
cells_moved                     0                                0                                0
Cells added, removed, resized   0, 0, 0                          0, 0, 0                          0, 0, 0
Layers changed                  M1, V1, M2, V2, M3               M1 to M4, V1 to V3               M1 to M4, V1 to V3
Route violations                0                                0                                0
Detailed route (s)              11                               30                               19
Whole trial, make (s)           42                               78                               54
frozen                          pass, 16 of 16                   pass, 16 of 16                   pass, 16 of 16
rtl                             pass, 7 of 7                     pass, 6 of 6                     pass, 7 of 7
=============================== ================================ ================================ ================================

Every run used two threads. The four rerouted nets are the trial net, the tie net that the inverters
leave and the two new nets after each inverter. The changed layers come
from a second ``frozen`` run with M1 to M4 and V1 to V3 listed, which
names each change, for example on trial-3::

    fail layer/V3: 3 changes: spare_13_inv_0_y (VIA34 new at 21.645 114.156), spare_13_low_0 (VIA34 new at 34.245 119.148), u_ig.gen_ig_bucket.u_ig_bucket.write_enable (VIA34 new at 21.609 114.588)

The ``rtl`` check compared with ``scan_en`` low and left the scan outputs
out. On the partition 74 of 18,183 compare points (75 of 18,222 on
dev-12b), bits of ``u_eg.product`` and ``u_eg.s4_product_high``, rest on
20,000 random cycles and not on a proof.

Release 1.2
-----------

Trial-4 ran ``make trial-part`` (commit 9cf2fb9) on clean-22's final
partition: the same net and spares as trial-3, 4 nets rerouted, 0 cells
moved, M1 to M4 and V1 to V3 changed, 0 violations from the router and 17 s
of detailed route, 48 s in all. Sign-off's ``frozen`` (16 of 16), ``lvs``
and ``rtl`` checks passed, but its ``routing`` check failed on two corner
spacing markers between a rerouted net and a held one::

    Corner Spacing M2: _27117_ and spare_13_low_0
    Corner Spacing M3: _04097_ and spare_13_inv_0_y

The router's checker, run on the scratch route's DEF in which the held nets
are special, reported no marker at all, and on the trial's final database,
with every net ordinary again, the same two (and the false markers at its
tiles' edges that the bare checker also gives on the untouched database).
The route against held special wires does not check a routed corner
against a special wire. Commit 3f3b2d9 therefore runs the router's checker
around the touched nets in the final step and turns each marker on a
touched net into a routing obstruction of another route pass. A first try
instead gave the touched nets a non-default rule with twice the spacing on
M2 to M4; its route was still at 10 to 12 violations after 20 iterations
and was stopped.

Trial-5 is ``make trial-part`` of commit 3f3b2d9 on clean-23's final
partition, at 2 threads. The partition's layout around the net is
clean-22's, so the change and its first pass were the same:

=============================== ==========================================
Figure                          trial-5
=============================== ==========================================
Net                             ``u_ig.gen_ig_bucket.u_ig_bucket.write_enable``
Spares used                     ``spare_13_inv_1``, ``spare_13_inv_0``, 12.6 um
                                from the driver
nets_rerouted                   4 (the net, the tie net ``spare_13_low_0``,
                                ``spare_13_inv_1_y``, ``spare_13_inv_0_y``)
cells_moved                     0 (no cell added, removed or resized)
Nets held as special wires      33,925
Passes                          2: the checker found the two markers above
                                after the first, none after the second
Route violations                0 from the router in both passes; 0 markers
                                on the touched nets after the second;
                                sign-off ``routing`` 6 of 6 passed
Layers changed                  M1, V1, M2, V2, M3, V3, M4
Detailed route (s)              24 and 22
Whole trial, make               1 min 58 s
frozen                          pass, 16 of 16 (ports, pins, pin order,
                                outline, base layers, clock tree, V4 to M9)
lvs, rtl                        pass, 7 of 7 each
=============================== ==========================================

The layers changed come from a second ``frozen`` run with every layer
listed, which names only the four touched nets on M1 to M4 and V1 to V3,
for example::

    fail layer/M1: 4 changes: spare_13_inv_0_y (VIA12 new at 21.519 114.399), spare_13_inv_1_y (VIA12 new at 29.385 118.575), spare_13_low_0 (VIA12 new at 29.673 119.025), u_ig.gen_ig_bucket.u_ig_bucket.write_enable (VIA12 gone from 21.519 114.25...

The ``rtl`` check again compared with ``scan_en`` low, the scan outputs
left out, and 75 of 18,222 compare points on 20,000 random cycles.

Trial-6 is the same kind of change on release 1.2's final top, clean-24's
(commit 734c006), made by ``make trial-top`` in a copy of clean-24's build
folder (2 threads), beside clean-24's sign-off runs:

=============================== ==========================================
Figure                          trial-6
=============================== ==========================================
Net                             ``u_skid_eg1.request``
Spares used                     ``spare_35_inv_2``, ``spare_35_inv_0``, 4.6 um
                                from the driver
nets_rerouted                   4 (the net, the tie net ``spare_35_low_0``,
                                ``spare_35_inv_2_y``, ``spare_35_inv_0_y``)
cells_moved                     0 (no cell added, removed or resized)
Nets held as special wires      20,371
Passes                          2: the checker found three corner spacing
                                markers on M2 and M3 after the first (on
                                ``spare_35_inv_0_y`` and ``spare_35_low_0``
                                against ``net2533``, ``u_alloc._78_`` and
                                ``u_skid_ig2.request``), none after the
                                second
Route violations                0 from the router in both passes; 0 markers
                                on the touched nets after the second;
                                sign-off ``routing`` 6 of 6 passed
Layers changed                  M1, V1, M2, V2, M3, V3, M4 (V3 and M4 only
                                where a via of ``spare_35_low_0`` came out)
Detailed route (s)              13 and 18
Whole trial, make               2 min 20 s
frozen                          pass, 16 of 16 (ports, pins, pin order,
                                outline, base layers, clock tree, V4 to M9)
lvs, rtl                        pass, 7 of 7 and 6 of 6
=============================== ==========================================

The touched nets' old wires were on M1 to M4 and V1 to V3; the new route
of the four nets, read from the route's DEF, uses M1 to M3. The layers
that the trial changed come from a second ``frozen`` run with every layer
listed (a run-time copy of the trial's configuration), which named only
the four touched nets::

    fail layer/V3: 1 changes: spare_35_low_0 (VIA34 gone from 189.873 173.196)

The ``rtl`` check compared with
``scan_en`` low and the scan outputs left out. The top's earlier trial,
trial-2, was on a fixture from release 1.1's top, before the checker pass
existed.

Timing of trial-3
-----------------

trial-3 was timed once outside the make targets, at SS and FF with
parasitics extracted with the kit's rules, against dev-12b's final
database with its own SPEF.
The paths through the three old loads of the net lose 54 ps of setup slack
to the two inverters and their 12.6 um of wire. Hold into the bucket
macro's write enable gains 22 ps, and the level's worst slacks do not
move:

=================================================== ========== ==========
Slack (ps)                                          dev-12b    trial-3
=================================================== ========== ==========
Setup, worst path through the net's loads           267.1      213.4
Hold, worst path through the net's loads            33.7       55.5
Setup, worst of the level                           24.1       24.1
Hold, worst of the level                            6.9        6.9
=================================================== ========== ==========

What failed on the way
----------------------

The change step first stopped on the spares themselves, and on dev-12b on
their tie net too::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_0_inv_1
    [ERROR ODB-0372] Attempt to disconnect iterm spare_13_inv_1/A of dont_touch net spare_13_low_0

It now lifts dont_touch on the two inverters and the tie net for the
reconnection and sets it again after. The DEF holds no dont_touch flags,
so the change step lists them and the final step sets them again. The
first partition fixture failed the same way at the supply connection,
which skips dont_touch cells (ODB-0383) and left 14 supply pins open. Its
cells now become dont_touch after the fill.

Making the held nets special in a session loaded from the ``.odb`` instead
of the DEF did not crash here, but the router stopped at once. The held
nets keep the route guides stored with the release's route, so the router
took them for nets to route::

    [ERROR DRT-0155] Guide in net _00004_ uses layer M5 (10) that is outside the allowed routing range [M2 (4), M4 (8)] with via access on [M1 (2)].
    [ERROR DRT-0218] Guide is not connected to design for net _00000_

(the second with M2 to M6 allowed). The DEF carries no guides, so the
scratch session reads the DEF.

In the Makefile ``6_final.odb`` depends on its content stamp. In a build
folder that holds a copied final database and no stamps, make would build
the whole flow again, so these runs named every copied input with ``-o``
(assume old)::

    make BUILD=<folder> -o <folder>/mir_part/6_final.odb -o <folder>/platform/platform.tcl trial-part
    make BUILD=<folder> -o <folder>/mir_top/6_final.odb -o <folder>/platform/platform.tcl \
      -o <folder>/mir_part/mir_part.lef -o <folder>/mir_part/mir_part_ss.lib -o <folder>/mir_part/6_final.gds trial-top

KLayout warns that the DEF units (1000) differ from its reader's database
unit while streaming. The signal vias are all there. Each via layer of
trial-1's GDS holds about as many shapes as clean-21's partition GDS,
which lacks only the island (974,961 against 974,949 on V1, 225,668
against 225,655 on V2, the same on V3 and above).

Trial-3's change was also made with the flow's ECO route on the whole
level instead (incremental global route around the reconnection, the
touched wires destroyed, then ``detailed_route`` on M2 to M6 with every
other wire in place). It reached 0 violations and rerouted the same four
nets, so on this change it did not move any neighbour or clock wire. It
took 868 s against 19 s, and it took the trial net up to M5, so V4 and M5
changed as well::

    fail layer/M5: 1 changes: u_ig.gen_ig_bucket.u_ig_bucket.write_enable (VIA45 new at 29.244 113.868)

The whole-level route that made the partition's fixture likewise changed
the wires of its new tie net only (``nets_rerouted`` 1 from clean-21's
partition). The held special wires keep every other net in place by
construction, not only as it happened on these changes.

Checks of the trial scripts seen to fail
----------------------------------------

The change step stopped as intended on a clock net
(``clknet_6_14__leaf_clk_regs``, "is in the clock network"), on a tie net
(``_27598_``, "is a tie net"), on ``scan_en`` and on the island's own tie
net (too many loads). The splicer stopped on a net that the routed DEF
does not hold. The checker pass found the two markers of trial-4 on
trial-5's first pass, and the route was repeated. The stop on route
violations, the stop when markers remain after four passes, the stop on
a checker report with a line it cannot read, and the check that every
touched net has a wire after the splice have not been seen to fail, since
no bad input for them was made.

Not checked
-----------

trial-1, trial-2, trial-4 and trial-5 were not timed, and the timing of
trial-3 is not part of the make targets. The sign-off ``routing`` and
``lvs`` checks ran on trial-4 and trial-5 only, and ``drc`` on no trial.
The held nets' shapes are copied from the router's wire paths; the
router's checker on trial-5's final database found no marker on a touched
net, so no spacing error to a held net's patch showed there, but
patches were not checked as such. Spare flops were not exercised, and the
trial has not run on a release 1.2 top.

Trial-7 on release 1.2's top
----------------------------

``make trial-top`` on a copy of clean-26's final top (commit 4b82d3c, 2
threads, 17:41): the net ``u_skid_eg1.request`` through ``spare_35_inv_1``
and ``spare_35_inv_0``; nets_rerouted 4 (the net, the two inverters'
outputs and the tie net ``spare_35_low_0``), cells_moved 0, layers changed
M1, M2, M3, M4, V1, V2 and V3 (the touched nets' old wires), route
violations 0 and no marker of the router's checker after the first pass,
19 s of detailed route and 93 s for the whole make. ``signoff run
signoff/mir_top_trial.toml --only frozen,lvs,routing,rtl`` with its own
output folder: frozen 16 of 16, lvs 7 of 7, routing 6 of 6, rtl 6 of 6.
Nothing failed on the way.
