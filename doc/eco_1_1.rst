Release 1.1 ECO note
====================

Release 1.1 is release 1.0 with one functional fix in the register port,
put on release 1.0's signed-off top as an ECO. The partition is release
1.0's, byte for byte. Figures below come from run clean-21 (``make signoff``
of commit a6dd997 from a clean clone, runs/release_1_1.rst) unless another
run is named.

The failing case
----------------

With ``clk`` at 11 to 41 ns and ``reg_clk`` at 5 ns, the first register
access after a register reset could be answered with an older access's data
(runs/reg_reset_ratio.rst). In seed 3 of the bench run ``reg_reset_ratio``,
at ``clk`` 14.3 ns, a read of the identification word returned
``0x0299F517``, the value of the access that the reset had cut off. The
register side waited a fixed two-bit count of ``reg_clk`` cycles after its
reset, which covers the core's request synchronizer only while ``clk`` is
much faster than ``reg_clk``. The Graffias-MIR interface, section Resets,
promises the first access its own data at any clock ratio.

The change
----------

A register reset raises a flush level towards the core. The core echoes it
through a synchronizer once its request synchronizer holds a low and no
access is open. The register side drops the flush when the echo arrives and
raises no request until the echo has fallen again, so no cycle count is
involved. Only ``mir_reg_port`` and ``mir_cfg_master`` change, and
``mir_top`` wires the two new signals. The flush and its echo are declared
as synchronized crossings, which the crossings check judged. The bench run
``reg_reset_ratio`` sweeps ``clk`` from 0.909 to 50 ns and ``reg_clk`` from 5
to 50 ns with random phases. It fails on release 1.0's RTL and passes on
release 1.1's, on the RTL and on both netlists (gatesim).

Netlist difference
------------------

``eco/netlist_diff.py`` compares release 1.0's and release 1.1's syntheses
input by input and writes ``build/mir_top/reports/eco_netlist_diff.txt``:

======================================= =====================================================
Registers removed                       ``u_reg_port.settle[0]``, ``settle[1]``
Registers added (scan flops)            ``u_reg_port.flush``, ``u_reg_port.u_echo_sync.stage1``,
                                        ``u_reg_port.echo_seen``, ``u_cfg.u_flush_sync.stage1``,
                                        ``u_cfg.flush_seen``, ``u_cfg.flush_echo``
Register inputs with new logic          10 (the six new flops, ``u_reg_port.state[0]``,
                                        ``state[2]``, ``core_request``, ``csr_ack``)
Gates added                             29
Gates removed                           16, all ``u_reg_port``
======================================= =====================================================

Every other instance and net keeps its name. The new flops hang on the
clock leaf nets and scan enables of ``u_reg_port.acknowledge_seen`` and
``u_cfg.access_address[13]``, and join their chains after them, each
synchronizer's first stage followed by its second. Chain 32 grows from 734
to 737 flops and chain 36 from 97 to 98. The shift simulation passed
through all 37 chains at these lengths and failed with each length one
longer.

Layout difference
-----------------

The new cells stand on free sites of the register port's fence, two empty
sites either side. No released cell moved. The route freed every signal net
and kept the wires of the clock nets that the ECO did not touch, since the
router would not move released wires around the new cells
(runs/release_1_1.rst). It came out clean with no fallback, and timing and
the electrical limits were met on its extracted parasitics, so no cell was
sized.

Signoff's frozen check against release 1.0's final top kept ports, pins,
pin order, outline, placement and clock tree, with the removed cells and
the six new sinks named under ``except``:

=============== =======
cells_added     35
cells_removed   18
cells_resized   0
cells_moved     0
nets_rerouted   12,996
=============== =======

Equivalence
-----------

Signoff's equiv check proved the final netlist against release 1.1's
synthesis register by register (6 of 6 items), and its rtl check proved it
against release 1.1's RTL (6 of 6), both with ``scan_en`` at 0 and the scan
outputs left out.

Timing before and after
-----------------------

Release 1.0's figures are those of clean-19, whose final databases the
rebuild of release 1.0 in this run matched byte for byte.

================================= ======================= =======================
Figure                            Release 1.0, clean-19   Release 1.1, clean-21
================================= ======================= =======================
Top setup, sign-off (SS)          +12.4 ps                +13.4 ps
Top hold, sign-off (FF)           +1.4 ps                 +5.6 ps
Flat func setup, SS / TT / FF     +19.3 / +124.7 / +179.7 +19.3 / +124.9 / +179.3
Flat func hold, SS / TT / FF      +14.9 / +13.6 / +1.4    +14.9 / +13.6 / +5.6
Flat shift setup, SS / FF         +94.7 / +392.2          +89.6 / +390.3
Flat shift hold, SS / FF          +33.3 / +9.3            +33.3 / +9.2
================================= ======================= =======================

The top's thinnest figure of release 1.0, hold at FF from ``east_bus0[67]``
into ``u_queue0.queue_write_data[67]`` (+1.4 ps), came out at +5.6 ps after
the ECO's route, now on the neighbouring bit 69. The worst flat setup path
at SS runs from ``u_queue0.room`` to ``u_queue1.reserved[3]`` (+19.3 ps).
Neither path passes through the register port, whose new paths have
nanoseconds of slack on ``reg_clk`` and sit behind the synchronizers on
``clk``. The changes come from the route of every signal net.
