Clock tree and routing of the partition
=======================================

Runs part-4 to part-6 took the partition from placement through the clock
tree, global and detailed routing, a hold ECO on the routed database and
the GDS. Timing before routing is on placement or global-route parasitics.
From the detailed route on it is on parasitics extracted with the kit's
rules, read once for each corner. The SRAM views are typical only, so every
figure on a path through a macro is an estimate.

Clock tree buffers (part-4 to part-5)
-------------------------------------

The first tree used LVT buffers (BUFx4 to BUFx12) with the clock wires
estimated on M5. It met timing but not the insertion budget of 280 ps
inside the partition. Registers sat 305 to 338 ps after the clock pin, and
the bucket macros 343 ps:

::

    343.2 network latency u_eg.gen_eg_bucket.u_eg_bucket.u_macro/rclk

The path to one register showed six buffer stages of 32 to 46 ps each,
behind 60 ps for the port itself (the constraints drive ``clk`` with a
BUFx2, as every input). The tree moved to SLVT buffers. They are about
700 cells, 2% of the partition. The SRAM clock pins, taken off before the
tree and joined to the leaf net of their nearest ungated register after
it, arrive within 6 ps of that register.

A first try of the tree also stopped on its dummy load cells
(``CTS-0118 No physical master cell found for dummy cell
CKINVDCx5p33_ASAP7_75t_R``), so the tree is built without them.

Scan enable (part-5)
--------------------

Global routing of part-5 warned of a net of 5,799 pins:

::

    [WARNING GRT-0281] Net scan_en_buffered2582 has a large fanout of 5799 terminals.

``repair_design`` leaves nets under case analysis alone, and both modes
hold ``scan_en`` constant, so the port buffer drove every scan flop. The
placement stage now lifts the case on ``scan_en`` for its electrical
repair, which builds a buffer tree (112 cells), and sets it again after.

Hold after extraction and the ECO (part-6)
------------------------------------------

Global routing had no overflow. The heaviest layers were M3 at 49% and M2
at 40% of their derated resources, and M6 was almost unused. Detailed
routing converged to 0 violations in 14 minutes. The first final stage
annotated the extracted parasitics on one corner only and read hold at FF
as -13.9 ps on the bucket macro inputs. With the SPEF read once for each
corner the routed partition met hold with 4.0 ps at FF, under the 12 ps
margin that the earlier stages repair to, since flat timing reads hold
inside a block a few picoseconds worse than the block alone.

The ECO stage (``flow/eco.tcl``) repairs on the routed database with the
parasitics of a separate extraction session. Extraction in the ECO session
itself dropped the router's patches, and the next detailed route then
failed on 1,086 nets (``checkConnectivity break``). The ECO added 34 hold
buffers and, after the first sign-off run, also gives the clock leaf buffers
with slow clock pins a larger buffer (three of them). The incremental route
converged to 0 violations in about 3 minutes.

================================= ========== ========== ============ ==========
Figure                            part-4     part-5     part-6       part-6
                                  clock tree clock tree global route  final
================================= ========== ========== ============ ==========
setup WNS at SS (ps)              +6.7       +5.1       +10.2        +20.5
hold WNS at SS (ps)               +20.8      +22.2      +24.1        +18.6
setup WNS at FF (ps)              +310.5     +314.3     +287.5       +305.9
hold WNS at FF (ps)               +11.0      +10.2      +12.0        +8.0
TNS, setup and hold (ps)          0.0        0.0        0.0          0.0
latest clock pin at SS (ps)       343        295        n/a          257
overflow                          n/a        n/a        0            0
router violations                 n/a        n/a        n/a          0
standard cells                    33,282     33,119     33,239       33,270
================================= ========== ========== ============ ==========

The latest clock pin counts from the partition's ``clk`` port with the
constraints' BUFx2 driver, whose input delay is about 60 ps at the
placement figures. The timing view written for the top, which has no
driver, gives 154 to 213 ps from the pin to the registers at SS.

Views for the top
-----------------

The top is floorplanned from the LEF of the placed partition, and the views
stage writes the LEF of the routed partition again and compares the two. The
comparison stopped the first time:

::

    >     LAYER SLVTN ;
    >      RECT  1.08 0 82.89 144.18 ;

The SLVT clock buffers add implant obstructions, which change nothing that
the top may route, so the comparison now leaves the implant layers out.
The Liberty views are written from the routed partition with its extracted
parasitics, one corner a session, from the constraints without port
drivers.

Not checked in these runs: the port-register skew and clock slew figures
of sign-off (see the sign-off record), and flat timing across both levels.
