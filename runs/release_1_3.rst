Release 1.3: the revision field as a metal-only change
======================================================

Release 1.3 puts a revision into the identification word ``ID`` (0x02, the
Graffias-MIR interface, section Top registers) and the register port fix
for the flush and echo (the run record Register port fix for the flush and
echo) as one metal-only change on release 1.2's layout. The partition is
release 1.2's, byte for byte. The top is release 1.2's final top with
spare cells wired in and the nets that they touch routed again. The flow
is ``mk/release.mk`` (``FLOW=release``, the default), on release 1.2
rebuilt from its commit by ``make base``.

Dev-26 to dev-28 and clean-28 built the revision alone. Dev-29 added the
fix, and clean-30 built both from a clean clone.

Logic difference (dev-26)
-------------------------

``eco/derive_change.py`` simulates every flop input, macro and partition
input and output port of release 1.3's synthesis beside release 1.2's on
65,536 biased random patterns. A quarter of the patterns has each source
high with a chance of 1/16, so that a decode of one address in 2^16 is
reached. On clean-26's synthesis and the synthesis of release 1.3's RTL:

::

    derive_change: 5387 points compared on 65536 random patterns, 2 differ
    derive_change: u_cfg.read_data[0]$_DFFE_PP_/D: old XOR new = ~u_cfg.access_address[13]$_DFFE_PP_ & ... & u_cfg.state[4]$_DFF_P_; the old value there is 1
    derive_change: u_cfg.read_data[1]$_DFFE_PP_/D: old XOR new = ~u_cfg.access_address[13]$_DFFE_PP_ & ... & u_cfg.state[4]$_DFF_P_; the old value there is 0

Each difference is the 17-literal cube of the ``ID`` read in ``DECODE``
(``state[4]`` of the one-hot state, address 0x8000). With uniform patterns
(4,096 of them, a first try) no point differed, so the bias is needed. The
same script on two equal syntheses fails with ``no point differs``
(``make eco-logic-bad``). Simulation finds the points; the proof that the
patched netlist matches release 1.3's synthesis is the sign-off's
equivalence check.

``eco/spare_map.py`` evaluates every net of release 1.2's final netlist
whose cone lies in the cube's 17 flops over all 131,072 values, and covers
the cube with nets that are ANDs of its literals:

::

    spare_map: u_cfg.read_data[0]$_DFFE_PP_/D: old D u_cfg._378_ is 1 under the difference; cover u_cfg._118_ (14 literals, 1 loads), u_cfg._215_ (3 literals, 10 loads); gates NAND2x1 + AND2x2
    spare_map: u_cfg.read_data[1]$_DFFE_PP_/D: old D u_cfg._271_ is 0 under the difference; cover u_cfg._118_ (14 literals, 1 loads), u_cfg._215_ (3 literals, 10 loads); gates AO21x1

Bit 0 of ``read_data`` becomes ``D & NAND(_118_, _215_)`` and bit 1
``D | (_118_ & _215_)``. The mapping handles covers of one or two nets and
fails otherwise.

Patch, route and timing (dev-27, dev-28)
----------------------------------------

Dev-27 ran ``make final-part views final-top handoff`` (4 threads) in a copy
of the tree at 316a2d1 whose release 1.2 base was clean-26's build folder.
The patch step took the nearest island with the three gates free:

::

    patch: u_cfg.read_data[0]$_DFFE_PP_/D on eco_0_d, from island 37 (spare_37_nand2_0 spare_37_and2_0), 30.2 um summed to its pins
    patch: u_cfg.read_data[1]$_DFFE_PP_/D on eco_1_d, from island 37 (spare_37_ao21_0), 34.1 um summed to its pins
    patch: 3 spare cells used, 3 nets added, 8 touched nets: eco_0_d eco_0_select_n eco_1_d spare_37_low_0 u_cfg._118_ u_cfg._215_ u_cfg._271_ u_cfg._378_
    patch: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0

The route held 18,597 nets as special wires and routed the eight touched
nets on M1 to M4 in 43 s with no violation. The router's checker then
found two corner-spacing markers between the tie net ``spare_37_low_0`` and
its neighbours (M2 and M3), and the second pass, with keep-outs on them,
came out clean. Nothing fell back. Old wires were on M1 to M3 and V1 to V2,
new ones on M1 to M4 and V1 to V3.

Timing of the extracted change (``eco/timing.tcl``) through the three gates:
setup +307.2 ps and hold +48.5 ps, the worst over the corners. The top's
sign-off in dev-27 passed 29 checks with frozen 17 of 17 (``base_layers``,
``placement`` and ``clock_tree`` held, V4 to M9 unchanged, 8 nets
rerouted), equiv (3,058 of 3,058 registers) and rtl, setup +26.6 ps at SS
and hold +7.6 ps at FF, the same as release 1.2. Two checks failed because
dev-27 ran no partition sign-off in its folder: ``levels`` (no run of its
own judged the partition's GDS) and ``record`` (power 45.8 mW, since each
partition's power comes from its own run, against 270.2 mW recorded).
Clean-27, ``make signoff`` from a clean clone, was to run both levels. It
ended with its machine during the base build and left nothing, and
clean-28 (below) took its place.

Dev-28 ran the change's stages again in a copy of dev-27 with the reports
of the spares left per island and of the new wires' layers added: the
final top came out byte for byte dev-27's at 4 threads.

Release 1.2 rebuilt from its commit (rebuild-3)
-----------------------------------------------

``make release-1.2 THREADS=7`` ran for the first time from 18:54 to 21:33
(2 h 39 min, beside other runs). Its final top database matched clean-26's
checksum (``7fc9ed3a...``), but its partition database did not: its sha256
was ``21e2f737...``, clean-24's, against clean-26's ``f15c3f25...``. The
partition's final DEF, netlist, SDC, LEF and Liberty views were byte for
byte clean-26's; the GDS and SPEF differed only in their dates (the GDS
header and structure dates, the SPEF's ``*DATE`` line).

The two values go back to the detailed route. Over six builds of the
partition the routed database took one of two values, with the same DEF:

========= ======== ====================== ====================== ======================
Build     Commit   ``5_1_global_route``   ``5_route``            ``6_final``
========= ======== ====================== ====================== ======================
clean-23  a1cc155  ``952788d5...``        ``e9c77237...``        ``f15c3f25...``
clean-24  734c006  ``eaa6635d...``        ``233c87bd...``        ``21e2f737...``
clean-25  4b82d3c  ``733e597b...``        ``e9c77237...``        ``f15c3f25...``
clean-26  4b82d3c  ``89ad4948...``        ``e9c77237...``        ``f15c3f25...``
rebuild-3 4b82d3c  ``d12ff5ab...``        ``233c87bd...``        ``21e2f737...``
clean-27  4b82d3c  (base)                 (base)                 ``21e2f737...``
clean-28  4b82d3c  (base)                 (base)                 ``f15c3f25...``
========= ======== ====================== ====================== ======================

The global route's database differs in every build, by a few bytes of an
internal list (one list held 0x14F entries in clean-25 and 0x14E in
clean-26), and the 497 bytes by which the two final databases differ are
small integers in a changed order. The database file therefore holds an
object order that the global route does not repeat, while every view
written from it is the same. The cause inside the global route was not
traced further. Release 1.2's checksum file now holds clean-26's final DEF
and netlist of each level (commit 9a279de), which rebuild-3 matched:

::

    mir_part/6_final.def: OK
    mir_part/6_final.v: OK
    mir_top/6_final.def: OK
    mir_top/6_final.v: OK

Clean-28
--------

Clean-28 built release 1.3 from a clean clone. ``make base THREADS=7`` ran
from a clone of 9755184 (22:16 to 02:11, beside the formal and bench runs
of the flush fix and a CI run). Release 1.2 rebuilt matched its checksums
of final DEF and netlists, and this time its partition database came out
as clean-26's (``f15c3f25...``), the other of the two values above. The
clone then moved forward to 8bdbb7b, which changes no input of the base or
the change, and ran the rest of the ``make signoff`` recipe by hand in the
same folder: ``make clean``, ``make base`` (nothing to do), ``make
final-part views final-top handoff THREADS=7``, the two recorded sign-off
runs one after the other, and beside them the project checks of the
layout. The targets script ran after the sign-off runs, whose reports it
reads. The checks on RTL alone (``id-revision``, ``id-revision-old``,
``prove-flush``, ``prove-flush-bad``, ``flush-replay``,
``flush-replay-old`` and the targets of ``mk/flush_fix.mk``) were left out
of clean-28 to save time. They were run on the same RTL in /work's build
of the same commits: ``id-revision``, ``id-revision-old`` and
``flush-replay-old`` passed and ``flush-replay`` failed, as in runs id-1
and flush-replay, ``prove-flush`` failed and ``prove-flush-bad`` passed
(flush-proof-2), ``reset-pairs`` failed, and the other targets of
``mk/flush_fix.mk`` passed (flush-fix, pairs-1).

The change came out as in dev-27: the same three spares, the same eight
nets, clean after the router's second pass, and through the spares setup
+307.2 ps and hold +48.5 ps. The top's ECO timing read setup +27.0 ps and
hold +7.0 ps.

Both sign-off runs passed: ``SIGNOFF PASS mir_part`` (27 passed, 02:20 to
02:35) and ``SIGNOFF PASS mir_top`` (29 passed, 02:35 to 03:30), the top
with frozen 17 of 17 (8 nets rerouted, no cell added, removed, resized or
moved), equiv, rtl, drc and lvs, setup +26.6 ps at SS and hold +7.6 ps at
FF. Every check of the layout passed with its bad input. Flat timing read
func setup +24.1 / +146.2 / +206.2 ps and hold +18.6 / +14.7 / +7.0 ps at
SS / TT / FF, a clock spread of 85.0 ps at SS and partition clock pins of
224.7 to 226.4 ps. Clean-26, on the same partition and the top without
the change, read +19.8 ps, 87.6 ps and 230.9 to 232.4 ps. The difference
was not traced. ``eco/release_1.3_change.txt`` is clean-28's report of the
change.

The register port fix on spares (dev-29)
----------------------------------------

Dev-29 ran in /work's build on a copy of clean-28's build folder (release
1.2 as clean-28 rebuilt it), at four threads beside other runs. With the
fix in the tree's RTL, the top's synthesis took 26 s. The derivation first
found 52 changed points, all but the revision's in ``u_cfg``'s captured
request fields and its flush synchronizer, because the registers that feed
them changed name with their enable polarity. With registers keyed by name
without Yosys's cell-type suffix, and the register port's and the echo's
points left to ``eco/flush_fix.json``, it found the revision's two points
and ``eco/spare_map.py`` gave the same three spares as clean-28.

The patch step applied the 21 named spares and 12 rewired pins and the
revision's three spares, and touched 49 nets. The route then took five
tries:

======== ==================================================== ===============================================
Try      Route passes                                         Result
======== ==================================================== ===============================================
1        every touched net each pass, markers as keep-outs    pass 2 stuck at 1 to 2 violations for 64
                                                              iterations (25 min): a keep-out on a marker of
                                                              ``net1830`` covered that net's way to a pin
2        markers against small nets route the neighbour       22, 5, 2, 2 markers in four passes, not clean
         again, the rest keep-outs
3        as 2, and a neighbour's own markers keep-outs        stopped: the layer of each keep-out was
                                                              overwritten (a loop variable), and a neighbour
                                                              with wires up to M7 was routed again
4        as 2, neighbours only if wired below M5              22, 5, 2, 2, 7 markers in five passes
5        as 4, each later pass from the last splice,          22, 2, 1, 0: clean after the fourth pass
         routing only the marked nets
======== ==================================================== ===============================================

The markers are corner-spacing ones between a routed wire and a held one,
which the router does not check against special wires (the first pass's
22 are all of that kind or end-of-line rules on one net). In try 5 eight
neighbours were routed again, all on M1 to M4, and no keep-out blocked a
pin. Try 5's change is the one that ``make signoff`` now makes. Its
extraction and timing gave the top setup +27.0 ps and hold +7.0 ps on the
flow's parasitics, and through the used spares setup +307.0 ps (the
revision's path) and hold +22.0 ps (a scan path out of
``spare_37_flop_3``). ``signoff run --only equiv,rtl,frozen,crossings`` on
dev-29's final top passed all four: equiv and rtl 6 of 6, crossings 7 of
7, frozen 17 of 17 with 54 nets rerouted and cells added, removed,
resized and moved all 0.

Clean-30
--------

Clean-30 built release 1.3 from a clean clone of 4318261. A clean
rebuild of release 1.2 from a clean clone of 5501f05
(clean-29) was at the top's global route after two hours, would not have
ended in time, and was stopped. Clean-30 therefore took release 1.2 as
clean-28 had rebuilt it from its commit in a clean clone: that folder
(``build/releases/1.2``) was copied in, its final DEF and netlists checked
again against ``eco/release_1.2.sha256`` (all four OK), and its
``checked`` mark touched, since the copy is older than the clone's
checksum file. The rest of the ``make signoff`` recipe then ran by hand in
that folder: ``make clean``, ``make base`` (nothing to do), ``make
final-part views final-top handoff THREADS=7`` (06:57 to 07:19), the two
recorded sign-off runs one after the other at five cores, and beside them
``signoff run --release`` at both levels at four cores, the project checks
of the layout and, in a second make at two jobs, the checks on RTL alone.
The targets script ran after the sign-off runs.

The change came out as dev-29's try 5, with the same final DEF and netlist
of the top (checksums equal): the revision's three spares and the fix's
21, 49 touched nets and eight neighbours, clean after the fourth pass.
The change's stages took 16 minutes at four threads, of which 13.5 were
the four route passes. The ECO timing read top setup +27.0 ps and hold
+7.0 ps, and through the spares setup +307.0 ps and hold +22.0 ps.

Two project checks failed in the first pass and were run again in the
same folder after a fix to the check, not to the design:

- ``check-spares``: the coverage script failed the two spare flops that
  the fix takes as spares whose D is not tied. A spare flop always drives
  the next flop of its chain, so the script now takes one as in use when
  its D is off the tie cells (1fc7324). Run again, it passed at both
  levels, with 296 spares left at the top (1.76% of the cell area, 76
  flops), and ``check-spares-bad`` still failed as it must.
- ``scan-shift``: the top's Verilator build crashed in the compiler
  (``internal compiler error: Bus error``) under the load of both
  sign-off streams. In the first rerun the build passed and all 37 chains
  shifted, but the off-by-one run then failed on truncated headers left in
  the object folder, which the check took as the failure that it wants.
  The script now empties the object folder before each build, and the
  off-by-one runs pass only on ``SCAN FAIL in N chains`` (546a812).
  Run again at 546a812, the partition's 8 chains and all 37 of the
  block shifted with no mismatch, and the off-by-one runs failed on the
  shift, in 8 and in 37 chains.

Every other check of the layout passed with its bad input. Flat timing
read func setup +24.1 / +146.4 / +206.2 ps and hold +18.6 / +14.7 /
+7.0 ps at SS / TT / FF, shift setup +289.9 and +538.6 ps and hold +18.6
and +7.0 ps, a clock spread of 85.0 ps at SS and no unannotated driver.
The hand-off SDC agreed with the constraints at every endpoint of both
levels and modes. ``eco-hand-bad``, left out of the first list by
mistake, ran once the change was done and passed.

Of the checks on RTL alone, ``prove-flush`` passed (cover, then the
register task to depth 90 in 25 min 56 s), ``prove-flush-bad`` and
``prove-flush-old`` failed as they must (steps 41 and 51), and
``prove-flush-core`` failed at step 53, the listed miss. The replay, the
``ID`` read and the periodic-clock probe passed on the tree and failed on
release 1.2's RTL or the copy without the drain.

All four sign-off runs passed. The recorded runs gave ``SIGNOFF PASS
mir_part`` (27 passed, 07:19 to 07:41) and ``SIGNOFF PASS mir_top`` (29
passed, 07:41 to 08:53), the release runs ``SIGNOFF PASS`` with 28
(mir_part, to 07:45) and 30 passed (mir_top, 07:45 to 09:06). At the top,
frozen passed 17 of 17 with 54 nets rerouted and cells added, removed,
resized and moved all 0, equiv and rtl 6 of 6, with 3,039 registers (two
more than clean-28: the spare flops taken as ``drain`` and
``drain_sent``), and drc and lvs passed. Setup was +26.6 ps at SS and
hold +7.6 ps at FF, 270.2 mW for the block, clock slew 33.1 ps and port
register skew 23.1 ps. The targets script then gave 34 ok and 0 failed,
with static drop summed over both levels at 1.864% (VDD) and 1.936% (VSS).
``make signoff``'s list of failures ended with the RTL checks, for
``prove-flush-core``, and the layout checks, for the first pass of
``check-spares`` and ``scan-shift`` described above.
