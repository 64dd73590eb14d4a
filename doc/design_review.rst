Graffias-MIR design review
==========================

The plan was read against the block owner's requirements, with concrete
cases worked through it step by step: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each row gives a failing case, its severity, the
fix taken into the plan or the interface specification, and the test or run
that covers it. Bench runs are named ``BENCH +test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone after ``csr_ack`` rose dropped it while ``csr_req`` was high, and the reissued access answered the master's next request. A register reset alone let the old acknowledge answer the next access.
     - high
     - The ``reg_clk`` side owns the handshake, and each side lowers its signal only after seeing the other's fall. A synchronized core-reset status holds or reissues the access, and an acknowledge from before a register reset is discarded.
     - ``mir_top_tb +test=core_reset``, ``mir_top_tb +test=reg_reset``
   * - R2
     - Session 5 sampled at edges 10 and 11 took its elapsed time from stale memory, because the last-update time was forwarded only from distance 3 on. A one-session stream was refilled about three times over.
     - high
     - Last-update time forwarded at S3 from S4, S5, S6 and the recent-write buffer, youngest first.
     - ``mir_part_tb +test=policer``
   * - R3
     - The top's logic in the whole 380 by 46 um strip is 19% utilization, and a strip at 52% would be 16.5 um tall, under the 42 um macros.
     - high
     - The top's logic is placed in two regions sized at 52%, and both figures are reported.
     - floorplan check in CI
   * - R4
     - With a trigger in every cycle, a session write never got a slot and the register port hung.
     - high
     - Staging register and one-entry pending buffer, substituted at S2 and acknowledged once pending. Other accesses take idle slots and end after 4,096 cycles with a time-out bit.
     - ``mir_part_tb +test=tables``
   * - R5
     - The credit count reloaded from a register that reset with it, so a 16-entry packet buffer was sent 32 words after every core reset.
     - high
     - An outstanding count against a limit register. A new limit applies at once, and a credit at a count of 0 is flagged.
     - ``mir_top_tb +test=credits``
   * - R6
     - A 32-bit write into a 64-bit session macro word, which has no write mask, overwrote the other field of that word.
     - medium
     - The 128-bit staging register commits all four words together.
     - ``mir_part_tb +test=tables``
   * - R7
     - A session drained at timestamp 0x1230 and triggered again 65,552 ticks later was refilled for 1 unit instead of to its burst.
     - medium
     - A 2-bit age per session counts half-wraps since the last bucket write (see also S1).
     - ``mir_part_tb +test=idle``
   * - R8
     - A maximal LFSR never draws 0, so with a test of draw below threshold, all ones still skipped one trigger in 2\ :sup:`32` - 1, and thresholds 0 and 1 both meant never.
     - medium
     - Sample when the draw is at or below the threshold.
     - ``mir_part_tb +test=sampling``
   * - R9
     - After reset the session and encapsulation memories hold random data, yet every valid trigger was used at once.
     - medium
     - A stream enable per direction, reset to 0.
     - ``mir_part_tb +test=enable``, ``mir_top_tb +test=enable``, and the four-state reset simulation in CI (``scripts/xcheck.sh``, triggers from the first cycle)
   * - R10
     - The kit's register-file models have single-port pins and OR each write into the old word, so a bucket write that lowers tokens kept the old ones.
     - medium
     - The project's own behavioural models with the Liberty pins, the write mask and the old word on a same-edge read.
     - every bench run, on RTL and on netlists, and ``mir_part_tb +test=policer`` on the paired session
   * - R11
     - With the partition clock pin read as on its south edge, the trunk grows to 519 um and insertion reaches 653 ps against 595.
     - medium
     - The partition clock pin at the centre of its north edge, the trunk on upper metal, budgets of 250 ps to the pins and 280 ps inside.
     - flat timing across both levels on the routed part-8 and top-5: the latest clock pin at 528.0 ps at SS against 595 (``make flat-timing``, ``make check-targets``)
   * - R12
     - At 1.9 W/mm\ :sup:`2` of partition power the top's grid dropped 1.55 to 3.2% against a 1.7% share.
     - medium
     - 0.5% to the partition and 2.0% to the top, with bumps at 50 um or less per rail and sources on the straps.
     - ``signoff`` ir at each level and the sum in the targets script: 0.450% in the partition (part-8), 1.411% and 1.483% in the top (top-5), 1.861% and 1.936% summed against 2.5%
   * - R13
     - 547 to 674 wires had to pass the 42 um output macros in the strip against about 636 horizontal tracks.
     - medium
     - One AND-OR bus per output along the strip, and an allocator that sees only the valid bits.
     - global route of the top with its congestion map: 12,649 overflow in run top-3, none in top-4 after C4
   * - R14
     - Under the sustained workload a contended stream waits about 32 cycles in its queue, so trigger to output exceeds 8.
     - medium
     - The 8-cycle bound covers the pipeline: every descriptor that finds its queue empty and its output ready. Queue wait is reported apart.
     - ``FIGURE latency_cycles`` in every ``mir_part_tb`` run, held to at most 8 by the sign-off goal
   * - R15
     - Macro inputs need about five hold buffers each, about 2,900 per partition and 3,300 at the top, which the cell plan left out.
     - medium
     - The size table counts placed cells with those buffers, and the depth is set from synthesis plus the expected buffers.
     - cell counts at synthesis and placement in runs/

Second review
-------------

These cases were found later by reading the plan and the requirements. Each
held for the plan, and each fix is in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A session with burst 1,000,000 and rate 10 per unit is emptied and triggered again 4,100 units later. Its age is 2 or more, so it was refilled to its burst although it had earned 41,000 tokens. Traffic that bursts once a wrap passed about 24 times the rate.
     - medium
     - The elapsed time is ``age * 2048 + U[10:0] - last[10:0]``, exact up to about 6,000 units and a lower bound beyond, so no session is refilled by more than it earned. A per-stream ``TIME_SCALE`` lets software keep ``burst <= 4096 * rate``, so that a long-idle session still refills to its burst.
     - ``mir_part_tb +test=idle``
   * - S2
     - A session-table read waits in the core under full load while ``reg_rst_n`` pulses. Its late acknowledge then answered the master's next write, which was never done.
     - high
     - A synchronized core-busy level returns to the ``reg_clk`` side, which raises no new request after a register reset until busy is low and the synchronizers have settled. Release 1.1 replaces the settle count by a flush handshake (row C5).
     - ``mir_top_tb +test=reg_reset``
   * - S3
     - With every stream disabled and a trigger in every cycle, the pending session word never reached the macros, so no session could be loaded until the pipeline paused.
     - high
     - Every cycle of a disabled stream is an idle slot. Its triggers are counted at S0 and make no table or bucket access.
     - ``mir_part_tb +test=tables``
   * - S4
     - A commit cut off by a core reset was reissued alone after the reset and committed three zero words.
     - medium
     - Each staging word has a written flag, cleared by reset. A commit without all four flags commits nothing and sets the staging error. Software rewrites the tables after a core reset.
     - ``mir_top_tb +test=core_reset``, ``mir_part_tb +test=tables``
   * - S5
     - A reset falling just before a ``reg_clk`` edge caught the internal request flop but missed some held address flops, so the core completed a write to a mixed address. Timing analysis and zero-delay simulation both miss this.
     - medium
     - Two more flops without asynchronous reset after each reset synchronizer, so that assertion is clock-aligned too.
     - static timing of the aligned reset as an ordinary path from the alignment flops (placement runs part-3 and top-2), and the reset structure in ``signoff`` crossings, which passed at layout in top-5's full run (7 of 7); zero-delay simulation cannot show it
   * - S6
     - Port delays had no stated clock reference. Counted from the ``clk`` pin, a mirror output was due before its register was clocked, and every trigger input needed about 500 ps of hold delay.
     - medium
     - Port delays count from the mean clock arrival at the port registers, and the integration notes require the neighbours' clocks to match that latency.
     - ``signoff`` sdc and clocks checks (``--early`` in CI, the whole run later)

Changes after the review
------------------------

These changes to the plan came up while the RTL was written and placed. Each
row gives the case that made the plan as first written fail.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's S4 held the second half of the refill product, its saturation and the loop operands, too deep for one cycle at SS. Moving the loop to S6 and the bucket write to S7 makes a trigger at distance 6 read the word on the edge it is written, which returns the old word.
     - medium
     - The refill product takes S4 and S5, the loop S6 and the write S7, with the latency still 7. Tokens and last-update time are forwarded at distances 1 to 6 from the stages ahead and the four-entry buffer.
     - ``mir_part_tb +test=policer`` (distances 1 to 6 on one session and its paired session)
   * - C2
     - With ``desc_<dir>_ready`` registered at the partition edge as well as in the skid buffer, the ready reaches the output register two cycles after the skid buffer fills, and a two-entry skid buffer either loses a descriptor or stalls every other cycle.
     - medium
     - The ready comes from a register in the skid buffer and enables the partition's output register directly, with a port budget in the partition's constraints.
     - ``mir_part_tb +test=backpressure``, ``mir_top_tb +test=workload`` (2.0 words per cycle)
   * - C3
     - At a queue depth of 8 the partition synthesized to 32,490 cells, so the block would be about 140,000 placed cells against about 96,000.
     - low
     - Depth 4, the smallest allowed, since trigger acceptance does not depend on it. The built block is still well over the planned size. The measured count (doc/plan.rst, section Size) puts most of the difference in logic cells rather than in flops, so the pipeline registers and skid buffers are not what drives it.
     - runs part-2 and part-3 in runs/; the size script on the final databases (doc/plan.rst, section Size)
   * - C4
     - The 42 um encapsulation macros in a strip with 44 um of rows leave only M6 for horizontal wires across them, about 450 tracks. Beside the allocator, with the cluster 80 um wide and 7.5 um channels, the top's global route overflowed by 12,649 (run top-3). At the ends of a 140 um cluster it still overflowed by 6,162, because about 750 wires (buses, configuration to the partitions, register port) cross there.
     - high
     - The encapsulation macros stand at the two ends of the strip, the register port pins move below the strip on the west edge, and the output queue macros stand against the north edge with a corridor below them. Each output's logic has its own fence in a 37 um channel. The channels between the partitions hold no rows.
     - global route of run top-4 (no overflow) in runs/
   * - C5
     - With ``clk`` at 11 to 16 ns and ``reg_clk`` at 5 ns, the first register access after a register reset was answered with the older access's data (the identification word ``0x4D495201``). The register side waited a fixed count of ``reg_clk`` cycles after the reset, which covers the core's synchronizer only while ``clk`` is much faster than ``reg_clk``.
     - high
     - Release 1.1: the register reset raises a flush level that the core echoes through a synchronizer once the request is low and no access is open. The register side raises no request until the echo has come and gone, with no cycle count (the Graffias-MIR interface, section Resets). Put on release 1.0's routed top as an ECO.
     - ``mir_top_tb +test=reg_reset_ratio`` (``clk`` from 0.909 to 50 ns and ``reg_clk`` from 5 to 50 ns, random phases); runs/reg_reset_ratio.rst
   * - C6
     - The identification word read 0x4D495201 in releases 1.0, 1.1 and 1.2, so software could not tell a block with the flush handshake (release 1.1 on) from release 1.0 and had to keep release 1.0's settle wait after a register reset on every part. The testbench's ``ID`` read, with its block code and revision checked apart, fails on release 1.2's RTL on the revision.
     - low
     - Bits 7:0 of ``ID`` hold a revision, 0x02 in releases 1.3 and 1.4, raised by a later release that changes the register map or what software must do. Bits 31:8 keep the block code 0x4D4952 (the Graffias-MIR interface, section Register map). Release 1.3 takes it as a metal-only ECO from spare cells on release 1.2's layout.
     - ``mir_top_tb +test=csr`` on the RTL of releases 1.2 and 1.3 (``make id-revision-old id-revision``); the run record Revision field of the identification word
   * - C7
     - Two short register resets close together: the port takes the echo of the flush before as the answer to its new one, raises its first request while the core is still starting the access that the second reset cut off, and answers a read of ``ID`` with ``LIMIT0``'s data. The cut-off read also runs as a write of ``LIMIT0``, because the port's input registers follow the master during the reset. Found by the formal check of releases 1.1 to 1.3, against the Graffias-MIR interface, section Resets.
     - high
     - Release 1.3: ``flush`` becomes a toggle that a register reset does not reset, and a drain holds requests and the input registers until a toggle sent after the reset has come back (the Graffias-MIR interface, section Resets). Put on release 1.2's routed top from spare cells, with two spare ``reg_clk`` flops for the drain. It passes a bounded proof with register resets only. With core resets the formal check still fails with free clocks and with two ``clk`` rises in every ``reg_clk`` cycle, and finds no failure to depth 120 with three, so that case stays open.
     - ``make prove-flush prove-flush-bad prove-flush-old`` (bounded, register resets), ``make prove-flush-core`` (fails), ``make prove-flush-core-ratio`` (bounded, three ``clk`` rises per ``reg_clk`` cycle), ``make flush-replay flush-replay-old``, ``make reset-pairs reset-pairs-old``; the run records Formal check of the flush and echo, and Register port fix for the flush and echo
   * - C8
     - A register reset shorter than one ``reg_clk`` period while an access's answer is on its way, with the master reset at the same pin: the master drops ``csr_req`` at once, the port, which sees the reset only at the third edge, raises ``csr_ack`` with the withdrawn access's data, and the master's next access, raised at the first edge after the release, takes that as its answer. A read of ``LIMIT0`` returned the ``ID`` word, and a write was acknowledged but not done. The formal check's master kept the handshake rules whenever the port's internal reset was high, so it never showed this.
     - high
     - Release 1.4: the port gives ``csr_ack`` only while ``csr_req`` is high at the edge that takes the core's answer and at the edge before, and otherwise discards the answer and returns to idle (the Graffias-MIR interface, section Resets). Put on release 1.3's routed top from spare cells. The formal check's master now follows the reset pin and is judged on ``csr_ack`` and ``csr_rdata``.
     - ``mir_top_tb +test=reg_reset_short`` on the RTL of releases 1.3 and 1.4 (``make reset-short-old reset-short``), also in sign-off's bench; ``make prove-flush prove-flush-1.3``; the run record Register port answer after a short register reset

Spare cells
-----------

Release 1.2 adds spare islands (doc/plan.rst, section Spare cells). Each row
gives a decision that a later metal-only fix depends on, with the case that
fails without it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix script that looks for spares by cell type also finds the logic's own gates, and one that takes a gate with a loaded output changes the function.
     - high
     - Spares are named ``spare_<island>_<gate>_<n>`` with tie nets ``spare_<island>_low_<n>``, and every gate output is open.
     - scripts/spare_coverage.tcl (hookup items) on both final databases
   * - S2
     - A spare input tied straight to a rail cannot be cut off in metal without touching the rail, and one tie cell for a whole level gives a net of hundreds of pins (0.89 ns of slew on the top's tie net in clean-4).
     - medium
     - Every input is held low by a TIELOx1 of its own island, at most 20 inputs a tie cell, so a fix frees an input by cutting one short net.
     - scripts/spare_coverage.tcl; the trial change in runs/spare_trial.rst
   * - S3
     - A spare flop added after the tree has no clock that the tree balances, and a dont_touch flop stops the tree builder.
     - high
     - Spare flops are created before the tree as sinks of their domain's root net, so each lands on an ungated leaf, and they are not dont_touch. Their D pins are tied low and the scan stitch takes them into their domain's chains.
     - the scan shift simulation through every chain; sign-off's clocks check
   * - S4
     - Repair swaps a spare gate for a larger drive or removes it as unloaded, so the island no longer holds what the plan lists.
     - medium
     - Gates, tie cells and tie nets are dont_touch. All spares are LVT, and a metal-only fix pairs cells rather than swapping them.
     - scripts/spare_coverage.tcl (dont_touch and tie items)
   * - S5
     - A fix in a fence that has to take a spare from outside crosses the fence edge and breaks the fence's placement rule, and a repeater far from every island cannot be rebuilt.
     - medium
     - Each fence has its own island, and every logic cell lies within 30 um of an island of its own fence, on the final layout. The top's free rows along the west, east and south edges are covered too, because repair strings repeaters there.
     - scripts/spare_coverage.tcl (coverage items), ``make check-spares-bad``
   * - S6
     - Spare area above 2% of a level's cells would not fit the outlines at the planned utilization, and below 1% too few gates remain for a fix.
     - low
     - Full islands take about 1.5% of the partition's cells; at the top one full island a fence and small islands elsewhere, about 1.8% in all.
     - scripts/spare_coverage.tcl (area item)
