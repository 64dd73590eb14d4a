Release 1.4 ECO note
====================

Release 1.4 makes one metal-only change on release 1.3's layout. The
register port no longer passes on an answer to a request that the master
has withdrawn, so that a register reset shorter than one ``reg_clk`` period
cannot make the master take an older access's answer as its own (design
review row C8). The partition is release 1.2's, byte for byte, as in
release 1.3. The top keeps every cell of release 1.3 where it was and wires
ten more spare gates into its logic. Figures below come from run clean-31
(the run record Register port answer after a short register reset) unless
another run is named.

The change
----------

In ``mir_reg_port`` the core's answer ends the access as before, but
``csr_ack`` rises, and the port moves to ``DONE``, only while ``csr_req`` is
high at that edge and its input register ``request_in`` holds a high
``csr_req`` from the edge before. Otherwise the port returns to ``IDLE``
with ``csr_ack`` low, and the answer is discarded (the Graffias-MIR
interface, section Resets). No other module and no port changes, and the
identification word keeps revision 0x02.

Synthesis recodes the port's state as one-hot (``state[0]`` idle,
``state[1]`` done, ``state[2]`` waiting). The difference of the two
syntheses is in the D inputs of ``state[0]``, ``state[1]`` and ``csr_ack``,
and none of them is a cube of flop literals, so ``eco/derive_change.py``
leaves all three to the change on named spares, ``eco/answer_fix.json``.
It is written from the released netlist's gates:

==================== ================================================= ====================================
Released pin         Before                                            After
==================== ================================================= ====================================
``_580_/B``          ``answer``, into the set term of ``csr_ack``      ``answer & csr_req & request_in``
``_592_/B``          ``~answer``, into the next state of ``DONE``      ``~(answer & csr_req & request_in)``
``_594_/B``          ``register_reset_n``, into the next state of      ``register_reset_n & ~(answer &``
                     ``IDLE``                                          ``~(csr_req & request_in))``
==================== ================================================= ====================================

The free gates nearest to the port's logic are in islands 8 and 32, about 90 and
125 um to its south beside the ``csr_req`` input buffer, since release 1.3
used all but one gate of island 37 and the two-input gates of the small
islands 4, 9, 17 and 22. The first layout of the change drove those long
nets from released gates with other loads, and sign-off's electrical check
failed on slew (0.47 ns against 0.32 ns at the end of ``u_reg_port._59_``).
Every net that runs that far now starts at a spare inverter or at island
37's spare buffer:

==================== ===================================== ==========================
Island (distance)    Spares used                           Free after the change
==================== ===================================== ==========================
8 (90 um)            NAND2, NOR2, both inverters           none
32 (125 um)          NAND2, NOR2, both inverters           none
37 (register corner) BUF2, repeating ``~register_reset_n``  none (both ``clk`` flops)
9 (35 um)            one inverter, driving the idle term   one inverter
==================== ===================================== ==========================

Layout
------

The patch touched 20 nets: the ten new ones, ``net2551`` (the buffered
``csr_req``), ``register_reset_n``, the released nets ``_59_``, ``_60_``,
``_77_`` and ``_83_`` of ``u_reg_port`` that gained or lost a load, and the
four tie nets that the spares left. Only these were routed, with every
other wire held, in the passes of release 1.3's change: a marker against a
small net wired below M5 routes that neighbour again, any other becomes a
keep-out, and each later pass routes only the marked nets. Five neighbours
were routed again and the fourth pass was clean. The removed and the new
wires are on M1 to M4 and V1 to V3. No cell was added, removed, resized or
moved. ``eco/release_1.4_change.txt``, which ``mk/release.mk`` writes,
lists the spares and nets.

Timing
------

Every new path is on the 5 ns ``reg_clk``. Through the ten spares the
worst setup is +2,156.9 ps and the worst hold +110.3 ps over the corners.
``csr_req`` now reaches the port's state and ``csr_ack`` registers through
two gates on island 8 as well as through its input register, inside the
same 2.0 ns port budget. The top's setup (+26.6 ps at SS) and hold
(+7.6 ps at FF) are release 1.3's. In shift mode the worst setup is now
``reg_rst_n`` into ``state[0]`` through the far gates, +206.5 ps at SS.

Sign-off's frozen check held the top against release 1.3's final top
(17 of 17 items), and its equiv and rtl checks proved the final netlist
against release 1.4's RTL. ``mir_top`` gave SIGNOFF PASS (29 passed) and
``mir_part`` SIGNOFF PASS (27 passed).

What stays open
---------------

The formal check with core resets free still fails (design review row
C7), so release 1.4 is not marked. Islands 8, 32 and 37 have no free gate
left, so a later change in the register corner needs gates from islands
farther away or from the centre's full islands.
