Release 1.3 ECO note
====================

Release 1.3 puts a revision field into the identification word as a
metal-only change on release 1.2's layout. The partition is release 1.2's,
byte for byte. The top keeps every cell of release 1.2 where it was and
wires three of its spare gates into the read data of ``ID``. Figures below
come from run clean-28 (the steps of ``make signoff`` of commit 8bdbb7b
from a clean clone, the run record Release 1.3: the revision field as a
metal-only change, section Clean-28) unless another run is named.

Release 1.3 is not marked. The formal check of the flush handshake found a
counterexample to the promise of the Graffias-MIR interface, section
Resets (the run record Formal check of the flush and echo), and its fix is
not part of this change (section The register port fix, below).

The finding
-----------

``ID`` (top register 0x000) read 0x4D495201 in releases 1.0, 1.1 and 1.2.
Release 1.1 replaced the register port's settle count with the flush and
its echo, but software could not tell such a block from release 1.0, so a
driver had to keep release 1.0's clock-ratio precaution on every part. The
top testbench now checks the block code (bits 31:8) and the revision (bits
7:0) apart. On release 1.2's RTL its ``csr`` run fails on the revision
(run id-1):

::

    ERROR edge 114: ID revision (bits 7:0) expected 0x02, read 0x01
    ERROR edge 559: ID revision (bits 7:0) expected 0x02, read 0x01
    BENCH FAIL

The change
----------

``BLOCK_ID`` in ``mir_cfg_master`` becomes 0x4D495202, and the interface's
register map, the model and the integration notes give the field. No other
module changes. ``eco/derive_change.py`` found exactly two changed points
between the two syntheses, the D inputs of ``u_cfg.read_data[0]`` and
``[1]``, each differing by the decode of an ``ID`` read (``state[4]``, the
one-hot ``DECODE``, and address 0x8000). ``eco/spare_map.py`` covers that
decode with two nets that release 1.2's final netlist already has:

================================ ============================================ ==============================
Flop input                       New logic                                    Spare cells, island 37
================================ ============================================ ==============================
``u_cfg.read_data[0]``           ``D & NAND(u_cfg._118_, u_cfg._215_)``       ``spare_37_nand2_0``,
                                                                              ``spare_37_and2_0``
``u_cfg.read_data[1]``           ``D | (u_cfg._118_ & u_cfg._215_)``          ``spare_37_ao21_0``
================================ ============================================ ==============================

``u_cfg._118_`` is the AND of 14 of the 17 literals and ``u_cfg._215_`` of
the three low address bits. Island 37 is the register corner's full island.
Only these three spares lost dont_touch. Island 37 keeps 13 free spare
gates and its four spare flops, islands 34 to 36 (the other fences) 16
each, and the 34 small islands 4 each. The committed report
``eco/release_1.3_change.txt``, which ``mk/release.mk`` writes, lists the
spares used and the nets changed.

Layout
------

The nets changed are the three new ones (``eco_0_d``, ``eco_0_select_n``,
``eco_1_d``), the two old D nets, the two decode nets that gained loads and
the tie net ``spare_37_low_0`` that the gates left. Only these eight nets
were routed, with every other wire held. The router's checker found two
corner-spacing markers on the tie net after the first pass, and the second
pass routed clean around keep-outs on them. The removed wires were on M1
to M3 and V1 to V2, the new ones are on M1 to M4 and V1 to V3. No cell was
added, removed, resized or moved.

Sign-off's frozen check held release 1.3's top against release 1.2's final
top (rebuilt by ``make base``): ports, pins, pin order, outline,
placement, base layers and clock tree, with V4 to M9 unchanged. It passed
17 of 17 items with cells added, removed, resized and moved all 0 and 8
nets rerouted.

Equivalence
-----------

Sign-off's equiv check compares the final netlist with the synthesis of
release 1.3's RTL register by register, and its rtl check with the RTL.
Both passed (6 of 6 items each), with 3,037 registers.

Timing before and after
-----------------------

====================== =============== ===============
Figure                 Release 1.2     Release 1.3
====================== =============== ===============
top setup, SS          +26.6 ps        +26.6 ps
top hold, FF           +7.6 ps         +7.6 ps
paths through spares   n/a             setup +307.2 ps, hold +48.5 ps
power, block           270.2 mW        270.2 mW
====================== =============== ===============

Release 1.2's column is clean-26's. ``mir_top`` gave SIGNOFF PASS (29
passed) and ``mir_part`` SIGNOFF PASS (27 passed) in clean-28.
``signoff run --release`` was not run, since release 1.3 is not marked.

The register port fix
---------------------

The fix of the flush handshake is ``eco/flush_fix.patch`` on the register
port and the configuration master (the run record Register port fix for
the flush and echo). It is checked on a copy of the tree and is not in
this change. As a metal-only change it would use both spare ``reg_clk``
flops of island 37 for its two new registers, and it changes the enable of
the port's 49 input registers, the request condition, the ``flush``
register's next state and the core's echo. The ECO flow has no step yet
for new registers or for a difference that is not a cube of flop
literals, so this stays open.
