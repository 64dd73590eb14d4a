Release 1.3 ECO note
====================

Release 1.3 makes two changes as one metal-only change on release 1.2's
layout. It puts a revision field into the identification word, and it
fixes the register port's flush handshake, which two register resets
close together could defeat. The partition is release 1.2's, byte for
byte. The top keeps every cell of release 1.2 where it was and wires 22
spare gates and two spare flops into its logic. Figures below come from run
clean-30 (the run record Release 1.3: the revision field as a metal-only
change, section Clean-30) unless another run is named.

The findings
------------

``ID`` (top register 0x000) read 0x4D495201 in releases 1.0, 1.1 and 1.2,
so software could not tell a block with the flush handshake of release 1.1
from release 1.0 (design review row C6). On release 1.2's RTL the top
testbench's ``csr`` run fails on the revision (run id-1):

::

    ERROR edge 114: ID revision (bits 7:0) expected 0x02, read 0x01
    BENCH FAIL

The formal check of the flush and echo then found that after two short
register resets the first access can be answered with the data of an
access that the second reset cut off (design review row C7, the run record
Formal check of the flush and echo). The port took the echo of the earlier
flush as the answer to its new one, and its input registers followed the
master during the reset, so the cut-off read ran as a write.

The changes
-----------

``BLOCK_ID`` in ``mir_cfg_master`` becomes 0x4D495202. In ``mir_reg_port``
the flush becomes a toggle that a register reset does not restart. A
register reset starts a drain, which holds requests and the input
registers until the echo of a toggle sent after the reset comes back. The
core copies the flush into its echo only in ``IDLE`` with no request seen,
and holds it otherwise (the Graffias-MIR interface, section Resets). No
other module and no port changes.

``eco/derive_change.py`` finds the revision's two changed points, the D
inputs of ``u_cfg.read_data[0]`` and ``[1]``, and ``eco/spare_map.py``
covers them with three spares, as in the first build of this release
(clean-28). The fix has two new registers, rewires the enables of 49 input
registers and changes next states that are not a cube of flop literals,
which the derivation cannot take. It is written by hand from the RTL
difference onto named spares in ``eco/flush_fix.json`` (the run record
Register port fix for the flush and echo, section Layout). The patch step
checks that each spare is free and that every net it makes has one driver
and a load, and ``make eco-hand-bad`` shows it stopping on a moved pin and
on a gate that is not a spare.

==================== ========================================== =====================================
Island (distance)    Spares used                                Free after the change
==================== ========================================== =====================================
37 (register corner) both ``reg_clk`` flops, 15 gates           1 gate, both ``clk`` flops
4 (10 um)            NAND2, NOR2                                2 gates
9 (29 um)            NAND2, NOR2                                2 gates
17 (61 um)           NOR2                                       3 gates
22 (51 um)           NAND2, NOR2                                2 gates
==================== ========================================== =====================================

Of island 37's 15 gates, three are the revision's (``spare_37_nand2_0``,
``spare_37_and2_0``, ``spare_37_ao21_0``) and two are the core's echo
(``spare_37_aoi21_0``, ``spare_37_oa21_0``). Islands 34 to 36 keep 16 free
gates each and the other small islands 4 each. Only the spares used lost
dont_touch. ``eco/release_1.3_change.txt``, which ``mk/release.mk`` writes,
lists every spare and the nets changed.

Layout
------

The patch touched 49 nets: 22 new ones, the old D nets, the tie nets that
the gates left and the nets that gained or lost loads, among them the core
reset's buffered net ``net1830`` (31 loads) and ``register_reset_n``. Only
these were routed, with every other wire held as a special wire. The
router's checker found 22 markers against held wires after the first
pass. A marker against a small net wired below M5 routes that neighbour
again, and any other becomes a keep-out. Each later pass routes only the
marked nets. Eight neighbours were routed again, and the fourth pass was
clean. The removed and the new wires are on M1 to M4 and V1 to V3, so the
masks to remake are M1 to M4 and V1 to V3. No cell was added, removed,
resized or moved.

Sign-off's frozen check held release 1.3's top against release 1.2's final
top: ports, pins, pin order, outline, placement, base layers and clock
tree, with V4 to M9 unchanged. It passed 17 of 17 items with cells added,
removed, resized and moved all 0 and 54 nets rerouted.

Equivalence
-----------

Sign-off's equiv check compares the final netlist with the synthesis of
release 1.3's RTL register by register, with the spare flops taken as
``drain`` and ``drain_sent``, and its rtl check with the RTL. Both passed
(6 of 6 items each).

Timing before and after
-----------------------

====================== =============== ==================================
Figure                 Release 1.2     Release 1.3
====================== =============== ==================================
top setup, SS          +26.6 ps        +26.6 ps
top hold, FF           +7.6 ps         +7.6 ps
paths through spares   n/a             setup +307.0 ps, hold +22.0 ps
power, block           270.2 mW        270.2 mW
====================== =============== ==================================

Release 1.2's column is clean-26's. In clean-30, ``mir_top`` gave SIGNOFF
PASS (29 passed) and ``mir_part`` SIGNOFF PASS (27 passed), and ``signoff
run --release`` passed at both levels (30 and 28 passed). Flat timing
passed in every mode and corner (func setup +24.1 ps and hold +7.0 ps at
worst). The worst hold through the spares is
the scan path from ``spare_37_flop_3`` to the next flop of its chain,
which the change did not rewire. The core's echo, the only changed path on
``clk``, has setup +396.8 ps and hold +60.4 ps. Every other new path is
on the 5 ns ``reg_clk``.

Run time
--------

The change's stages (logic difference, patch, four route passes with
their checks, extraction and timing) took 16 min at four threads in
clean-30.

What stays open
---------------

The fix is proved only to a bounded depth and only for register resets
with the core reset held after power-on. With core resets free the formal
check still fails (``make prove-flush-core``, design review row C7).
