Release 1.1: the register port ECO on release 1.0's top
=======================================================

Release 1.1 changes two modules of the top, ``mir_reg_port`` and
``mir_cfg_master`` (a flush handshake after a register reset, see
runs/reg_reset_ratio.rst), and puts that change on release 1.0's routed top
as an ECO. This record covers the rebuild of release 1.0 that the ECO
starts from, the route of the ECO, and the runs that found its form. The
trials ran at 6 or 8 threads in build folders of their own, on the
rebuilt release 1.0.

Release 1.0 rebuilt
-------------------

Run rebuild-1 built commit 34b3405 in a clone of its own with its own make
(``make final-part views final-top handoff``) on this machine, in 87 min 51 s
at 8 threads. Both final databases have the checksums of the release 1.0
manifest:

::

    mir_part/6_final.odb: OK
    mir_top/6_final.odb: OK

The top's slew ECO met the same failed route as in clean-19 and passed the
timing ECO's database on, as that commit is written to (below).

Why the ECO routes failed
-------------------------

Every ECO route of this top so far left violations, release 1.0's slew ECO
included (46 in clean-19 and again in rebuild-1). Two things were found.

The detailed router treats every wire of a net that it was not given as
fixed. The slew ECO sized two drivers up and added a hold buffer, and the
larger cells and the buffer stood where released wires already ran. The
router could only draw their nets into those wires:

::

    violation type: Short
        srcs: net:net2138 inst:u_queue0.queue_write_data\[74\]$_DFF_P_
    violation type: Lef58EolKeepOut
        srcs: net:VSS net:clknet_leaf_27_clk_regs

Its rounds then routed the signal nets of the violations again, but the
other side of each violation (a clock leaf net, VSS, a released wire) did
not move, so the count stayed at 46.

The stop on ``u_skid_ig1.entry1[17]`` (DRT-1231, no access point) comes
with any change. A detailed route of release 1.0's routed top with nothing
changed and nothing removed (probe drt-0) ran to 80% of its first iteration
with no violation and then stopped on the same pin:

::

    [ERROR DRT-1231] Pin u_skid_ig1.entry1\[17\]$_DFF_P_/SE does not have access point

The router computes the pin access of the routed block again in every
session and does not reach that scan enable pin past the fixed wires around
it. Routing its net (``net3711``) again lets the route go on; that is what
the route procedure does.

The ECO's route
---------------

The ECO adds 35 cells (6 scan flops and 29 gates) and removes 18, all in
the register port's fence at the west end of the strip above the
partitions. Each trial below started from the same netlist stage; only what
was left free for the router differed.

=========== ============================================================= ============== =========
Trial       Nets routed again                                             Violations     Result
=========== ============================================================= ============== =========
eco-1       the 56 touched nets, new cells abutting released ones         556, then 200  stopped
                                                                          through 64
                                                                          iterations and
                                                                          two rounds
eco-2       two free sites beside each new cell, and 250 nets with        1,095, then    stopped
            global-route guides on M1 or M2 over the new cells, with      456; 1,020 in
            new guides                                                    round 1
eco-3       as eco-2, and instead 701 nets with a pin within 4 um of a    1,446, then    stopped
            new cell, from their release 1.0 guides                       579
eco-4       every other signal net marked as altered, wires kept          530, then 214  stopped
eco-5       every signal net but the untouched clock nets, from their     10,405, 1,555, clean
            release 1.0 guides (17,883 nets)                              26, 4, 0
=========== ============================================================= ============== =========

The violations of eco-1 to eco-4 sat in the register port's fence, whose
rows are full, and where the freed nets met fixed ones in the output
fences. Eco-5 routes the way release 1.0's own timing ECO did, and came out
clean in 22 minutes with no DRT-1231 (the scan enable net is among the
freed nets). The ECO therefore routes every signal net again and keeps the
wires of the clock nets that it did not touch, which holds the clock
arrivals. The stage stops if the route is not clean. Routing only the
touched nets, as was asked, did not succeed here.

On eco-5's extracted parasitics the top had setup +17.0 ps at SS and hold
+3.4 ps at FF, with no slew, capacitance or fanout violation, so the
timing stage passed the routed database on without sizing a cell.

The first sign-off preview
--------------------------

A sign-off run of eco-5's final database failed two checks. The structure
check found two gates reading nets without a driver:

::

    fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": u_reg_port._565_.A, u_reg_port._571_.B

The acknowledge flop's old logic read the removed settle counter through a
shared gate without depending on it, so the netlist difference had left its
logic as it was. Inputs whose old logic reads a removed register now take
the new logic too (eco-6: 10 inputs, 29 gates, 18 cells removed), and the
netlist stage stops on any touched net that is read but not driven. The
frozen check's ``clock_tree`` item counted the six new flops as new sinks,
so the frozen table names them, with the removed cells.

Every other check of that preview passed, among them equiv, rtl,
crossings (the flush and its echo judged as synchronizers), gatesim with
the clock-ratio run on both netlists, slack, clocks, electrical, routing,
lvs and ir.

Clean-21
--------

Clean-21 is ``make signoff`` from a clean clone, started at commit 810dccd
at 17:55. While it rebuilt release 1.0, the clone was moved forward three
times, to 5901dfd, 0f6c193 and a6dd997 (the fixes above, the frozen
table's names and the floorplan check's inputs). None of them touches
release 1.0's build, so every stage after it ran with commit a6dd997, and
the hand-off manifest names a6dd997 with no ``-dirty`` mark. Release 1.0
came out with its manifest's checksums in 93 minutes (at 8 threads, beside
the trials), and the ECO's databases came out byte for byte as eco-6's
(route, timing and final top ``1dd94b79…``).

::

    SIGNOFF PASS mir_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mir_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The release runs, started beside it on the same build folder once the
partition and the hand-off views were there, gave SIGNOFF PASS ``mir_part``
(28 passed) and SIGNOFF PASS ``mir_top`` (30 passed). Every project check
of ``make signoff`` passed, each also on its bad input: the shift
simulation through all 37 chains (chain 32 at 737 flops, chain 36 at 98),
the four-state reset check, flat timing in five mode and corner runs, the
targets script (34 ok), the floorplan check on release 1.0's placed top,
the withdrawn-shape check (18 netlists and DEFs) and the hand-off SDC
reading, which agreed with constraints/ at all 7,480 endpoints of the top
and 12,405 of the partition. The whole run took 2 h 44 min.

========================== ======================= =======================
Figure                     Release 1.0 (clean-19)  Release 1.1 (clean-21)
========================== ======================= =======================
Top setup, SS              +12.4 ps                +13.4 ps
Top hold, FF               +1.4 ps                 +5.6 ps
Top clock slew, TT         48.4 ps                 48.3 ps
Top port register skew     31.9 ps                 32.2 ps
Top placed cells           16,455                  16,472
Top static drop (VSS)      1.483%                  1.483%
Block power, workload      268.4 mW                268.4 mW
========================== ======================= =======================
