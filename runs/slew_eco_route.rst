The top's slew ECO route
========================

The slew ECO (stage 5_4_eco_slew) reads the top's slew on the timing ECO's
rerouted layout, sizes the drivers of load pins above 288 ps (nine tenths
of the 320 ps limit), repairs setup and hold, and routes the changed nets
again. Until now its route never came out clean on this top, and the stage
then passed the timing ECO's database on without the repair. This record
covers the cause, the fix, and a probe of the router's pin access on
release 1.1's final top.

Cause
-----

The unchanged stage's repair was run again on release 1.0's timing ECO
database (clean-21's rebuild of release 1.0) up to legalization, and what
it changed was listed. The repair changes three cells, and it is their resized masters,
not the new buffer, that make the route hard:

========================== ===================== ===================== ============================================
Cell                       Before                After                 Nets routed again
========================== ===================== ===================== ============================================
``_5947_``                 AO21x1_ASAP7_75t_L    AO21x2_ASAP7_75t_L    net2138 (46 pins), _1156_, _2609_, _2610_
``east_bus1[53]$_DFF_P_``  SDFHx1_ASAP7_75t_L    SDFHx2_ASAP7_75t_L    clknet_leaf_27_clk_regs (9 pins), net3687
                                                                       (scan enable, 58 pins), _0414_, _1987_,
                                                                       east_chain1[344]
``hold8284``               new                   BUFx2_ASAP7_75t_R     _0332_, net8274
========================== ===================== ===================== ============================================

A resized cell loses the wires of every net on it, so a slew fix on one
output also sent a 46-pin data net, a clock leaf net and a 58-pin scan
enable net through the router whole. The router keeps every wire that it
is not given, and these nets had to find new paths and new pin access
between kept wires. Every one of the 46 violations in clean-21's report
names one of these nets, and none names the hold buffer's, for example:

::

    violation type: Short
        srcs: net:net2138 inst:u_queue0.queue_write_data\[74\]$_DFF_P_
    violation type: Lef58EolKeepOut
        srcs: net:VSS net:clknet_leaf_27_clk_regs
    violation type: Metal Spacing
        srcs: net:VSS net:net3687

The route procedure's two rounds then freed the signal nets that the
report named (20 nets), but never the clock leaf net, the supply or the
kept wires on the other side, and the count came back to 46 each time.

Fix
---

The stage now frees the wires around the change as well. Before the
repair it records the wires of every signal net. After legalization it
destroys, besides the nets of the changed cells, every net (clock nets
included) with a wire or via within 0.5 um of a changed cell, or within
0.1 um of an old wire of a rerouted net on the same layer. The freed nets
keep their guides from the timing ECO. Should violations remain, the
route procedure's rounds free the nets that the report names, clock nets
included (the timing ECO's rounds leave clock nets alone). The procedures
that find the neighbours live in the stage's own script, so the route
procedure that the other stages share is unchanged.

A route that is not clean now fails the stage: it writes
5_4_eco_slew_failed.odb for the report, removes any 5_4_eco_slew.odb and
stops with an error. Where the repair changes no cell, the stage passes the
timing ECO's database on by design and writes ``slew_repair_applied 0``
and ``slew_repair_reason nothing to repair`` to its figures.

Result
------

Run slew-21 is the fixed stage on clean-21's release 1.0 timing ECO
(5_3_eco.odb and its SPEF), at 3 threads. The route reached no violation
in its 6th iteration (2,772, 242, 142, 11, 8, 8, 0), needed no round and
did not stop on a missing access point. No load pin is above 288 ps on
the extracted parasitics after the route.

============================== ======================= =======================
Figure                         Before (clean-21)       After (slew-21)
============================== ======================= =======================
Cells changed                  3                       3
Nets of the changed cells      11                      11
Neighbouring nets freed        none                    832 (41 clock nets)
Nets freed in rounds           20, then 20             none
Router violations              46                      0
DRT-1231 stops                 1 (``net3711``)         none
Stage run time                 19.5 min, 8 threads     18.0 min, 3 threads
Detailed route                 n/a                     16.2 min
Setup WNS, SS                  +19.5 ps (input)        +18.5 ps
Hold WNS, FF                   +1.4 ps (input)         +4.1 ps
Hold WNS, SS                   +22.9 ps (input)        +23.1 ps
Database passed on             timing ECO's            repaired and routed
============================== ======================= =======================

The before column is clean-21's stage log, its run time taken from the
times of its log files, and its slacks are those of its input, which it
passed on. The after slacks are on slew-21's own
extraction.

What failed or was not checked
------------------------------

* The 41 freed clock nets were routed again from their guides. Their
  effect on clock skew and latency was not measured, and sign-off was not
  run on slew-21's database.
* The failing path (a route that is not clean) was seen on dev24c's top
  (section Release 1.2's top, below): the stage stopped with an error and
  wrote no database. The nothing-to-repair path has not run.
* slew-21 ran with rounds that would also have freed every net within
  0.5 um of a violation; the committed stage keeps the shared procedure's
  rounds, which free the named nets only. No round ran in slew-21, so the
  two did the same there.
* The margins (0.5 um around cells, 0.1 um along old wires) were tried
  once. Whether fewer freed nets would also route clean
  was not tried.
* slew-21 ran at 3 threads beside the probe below, not at the 4 threads
  of the flow, and only on this one database. The route's time and result
  on other builds are not known.

Pin access probe
----------------

scripts/probe_pin_access.tcl reads a routed database (``PROBE_DB``),
changes nothing in it, runs the router's pin access step and then
iteration 0 of a detailed route. Every pin on which the route stops with
DRT-1231 is listed; its net is freed in that session only and the route
starts again, up to ``PROBE_STOPS`` stops (2 by default). The script exits
with 2 when a pin has no access point, with 1 when a step stops for any
other reason or a count is missing from the log, and with 0 otherwise.
Its figures go to reports/probe_pin_access.txt.

Four probes were run. Probe pa-1 read release 1.1's final top (clean-21's
mir_top/6_final.odb) at 1 thread and took about half an hour. Probe pa-2
read release 1.0's timing ECO database, the input of slew-21, at 3 threads
with ``PROBE_STOPS=1``.

======== ============================ =========== ================= ============================================ ====
Probe    Database                     Pins (PA)   No access (PA)    Route stop                                   Exit
======== ============================ =========== ================= ============================================ ====
pa-1     release 1.1, 6_final.odb     50,700      0                 none, iteration 0 ended with 0 violations    0
pa-2     release 1.0, 5_3_eco.odb     50,647      0                 ``u_skid_ig1.entry1[17]$_DFF_P_/SE`` at 80%  2
pa-3     1.2 partition, 6_final.odb   119,814     0                 none, iteration 0 ended with 0 violations    0
pa-4     1.2 top, 5_route.odb         54,515      0                 none, iteration 0 ended with 40 violations   0
======== ============================ =========== ================= ============================================ ====

Probes pa-3 and pa-4 read release 1.2's databases of clean-23 at 2 and 4
threads: the final partition, and the top's first detailed route (the
input of its timing ECO, which ends with 40 violations for the ECO's
reroute). No final top of release 1.2 existed to probe, so whether the
routed 1.2 top has a pin that a route with nothing changed cannot reach is
known only for its first route.

::

    [ERROR DRT-1231] Pin u_skid_ig1.entry1\[17\]$_DFF_P_/SE does not have access point

On release 1.1's final top no pin was reported, ``u_skid_ig1.entry1[17]/SE``
included. On release 1.0's timing ECO the route stopped on that pin with
nothing changed, as in release 1.0's probe drt-0, while the pin access
step itself counted no pin without an access point. The stop therefore
comes from the route's use of the access points next to the kept wires, not
from the step that the standalone ``pin_access`` command runs, and only the
route finds it. Pa-2 is also the probe's failing case. Pa-2 stopped after
its first stop, so later pins of that database were not probed. Slew-21
freed the wires around its changes and did not stop on this pin.

Release 1.2's top: every signal net routed again
------------------------------------------------

On the layout of release 1.2 (dev24c, the top laid out on clean-23's
partition with the fence legalization of commit 2cd9882, 7 threads) the
slew ECO read setup +35.2 ps at SS and hold -8.4 ps at FF (TNS -726.5 ps)
on the timing ECO's rerouted layout, sized one driver and added hold
buffers: 225 cells changed, 450 nets of theirs and 3,019 neighbouring
nets (164 clock nets among them) were freed. The route stopped once on a
pin without an access point (``u_skid_ig0.entry0[28]/D``, its net routed
again by the procedure), then went 5,089, 736, 586, 306 and 291, and stood
at 291 violations from its 5th iteration to its 64th, the last ones taking
no time. Two rounds freed the 204 signal nets named in the report and each
ended at the same 291. The stage failed after 35.5 min, as it should, and
wrote no database. The markers lay in the strip's bottom rows (y 150 to
160 um, x 200 to 260 um for most), 61 of them against VDD or VSS and 4 on
cell pins::

    violation type: Metal Spacing
            srcs: net:VDD net:net6394
            bbox = (201.4170, 153.6130) - (201.4200, 153.6470) on Layer M3

Why the router left them was not found. Commit dd780d5 makes the slew ECO
and its two later passes route every signal net again at the top
(``eco_full_route``), keeping the wires of the clock nets that the repair
left alone, as the timing ECO does. The partition has no slew ECO stage.
On dev24c the slew ECO then routed clean in 17.9 min (8,604, 918, 648, 54,
5, 5, 0) and its extraction read setup +33.5 ps and hold +0.4 ps at FF;
the second pass changed 13 cells and routed clean in 14.9 min (setup
+36.0 ps, hold +2.3 ps at FF after it).
