Register reset at other clock ratios
====================================

The register port hands each access from ``reg_clk`` to the core as a level
request and takes the answer back through synchronizers. After a register
reset it must not let an access that the reset cut off answer the next one.
In release 1.0 RTL (commit 34b3405) a two-bit settle counter guards this.
Three ``reg_clk`` cycles after the reset the port raises the next request
once the synchronized busy and acknowledge levels are low. Busy rises only
when the core starts an access, so an older request that is still in the
core's request synchronizer cannot be seen. At 1.1 GHz the core starts such
a request within about three ``clk`` cycles, well inside the counter's
three ``reg_clk`` cycles. With a slower core clock the new request can meet
the old one in the core. The core then answers the new access with the
older access's data, or it sees the request fall and rise, answers the new
access, runs it a second time and answers the access after it with that
data.

The register port fix removes the counter. A register reset raises
``flush``, the core echoes it through a synchronizer once it sees the
request low with no access open, and the port raises no request until
``flush`` has fallen and the echo reads low again. None of this depends on
the ratio of the two clocks.

The run
-------

The testbench run ``+test=reg_reset_ratio +seed=3`` sets ``LIMIT0``,
``LIMIT1``, two encapsulation entries and the ingress seed of every
partition to values that differ from each other and from ``ID``, so that an
access answered with another access's data shows as a miss. It then steps
``clk`` through 25 periods from 0.909 to 50 ns with ``reg_clk`` at 5 ns, and
``reg_clk`` through 10 periods from 5 to 50 ns with ``clk`` at 0.909 ns. The
other runs keep the clocks as they were. Each trial stretches one phase of
each clock by a random part of its period, so the clocks meet at a new
phase, and then does the following:

1. One or two register resets, with equal chance. Each cuts off an older
   access, a read of one of the registers above or a write that leaves its
   register as it was. The pin falls up to three ``reg_clk`` and three
   ``clk`` periods after that access is raised (a quarter of the time up to
   five and twelve, and for a second reset up to six and six) and stays low
   for 0.1 ns to four ``reg_clk`` periods, spread evenly on a log scale.
2. The next access is raised at the earliest time the protocol allows, or
   up to four ``reg_clk`` and three ``clk`` periods later (two trials in
   three). The earliest time is the release, or the third ``reg_clk`` edge
   after the fall if that is later. Before that edge the reset has not yet
   reached the register port through its synchronizer, and ``csr_ack`` can
   still rise for the older access.
3. The next access reads or writes a register other than those cut off, and
   a write is read back. The testbench's monitor checks every acknowledge
   against the reference model.

There are 24 trials at each ``clk`` period between 8 and 25 ns, where an
older request can still be in the core's synchronizer when the next one
rises, and 10 at the other periods. With four trials at each ``reg_clk``
period that makes 486 register resets. A miss prints the seed, the trial,
the periods, the reset's timing and both accesses, and the sweep stops
there, because the model no longer matches the registers. On its own the
run takes about 1.6 s. In the sign-off run of the fix below it took 2.2 s,
and the twelve runs 27.6 s together (``rtl_simulation_s``), on a machine
shared with another job.

Results
-------

On release 1.0 RTL the run misses at trial 245:

::

    ERROR edge 13293: read of 0x8000 returned 0x0299f517, expected 0x4d495201
    ERROR   in reg_reset_ratio seed 3 trial 245: clk 14.300 ns, reg_clk 5.000 ns, read of 0x4002, reset of 3.56 ns falling 51.82 ns later, read of 0x2002 0.00 ns after the earliest time, reset of 0.59 ns falling 84.30 ns later, then a read of 0x8000 15.35 ns after the earliest time
    register reset sweep stopped at trial 245, the first miss
    BENCH FAIL

The read of ``ID`` was the first access after the second reset, and it
returned 0x0299F517, the ingress seed of partition 1 (0x2002), whose read
that reset had cut off. The other eleven runs pass on both designs.

============================ ================================ ===================================
Run                          release 1.0 RTL                  the register port fix
============================ ================================ ===================================
seed 3 (the testbench run)   miss at trial 245, clk 14.3 ns   486 resets, no miss
seeds 1 to 24                24 seeds miss                    11,664 resets, no miss
seeds 1 to 60                not run                          29,160 resets, no miss
============================ ================================ ===================================

On release 1.0 RTL the first misses of seeds 1 to 24 came at ``clk``
periods of 11.7 to 41.3 ns, and none of these seeds missed at 11.0 ns or
below. The sweep stops at its first miss, so the ``reg_clk`` sweep did not
run there. A scratch copy of the run that skips the ``clk`` sweep gave 600
resets over the ten ``reg_clk`` periods for each of seeds 1 to 4, with no
miss on release 1.0 RTL. The counter fails only when ``clk`` is slow
against ``reg_clk``.

Checks of the fix
-----------------

The fix was also changed by hand in scratch copies, and seeds 1 to 8 of
the run were run on each change:

======================================================== ====================
Change to the register port fix                          Seeds that miss
======================================================== ====================
``flush`` reset to 0                                     8 of 8
no ``~flush`` in the port's ready condition              8 of 8
no ``~echo_seen`` in the port's ready condition          6 of 8, seed 3 among them
no ``~request_seen`` in the echo condition               0 of 8
no ``state == IDLE`` in the echo condition               0 of 8
======================================================== ====================

The last two cannot be caught in simulation. ``flush`` rises on the
``reg_clk`` edge at which the request falls, and both go through two-flop
synchronizers in the core, so when ``flush`` is first seen the request
synchronizer already holds the low and an older access has already left
``IDLE``. The ``~request_seen`` term would matter only if the two
synchronizers resolved a change on the same edge differently, which a
simulation without metastability never does. Without the ``IDLE`` term the
echo can rise during an access, but the port still waits for busy and
acknowledge to fall. Neither term was in the mutation draw. The
``~echo_seen`` change needs a second reset while the first echo is still
seen, and over seeds 1 to 24 it was caught by 16.

The sign-off run of the fix (``--only design,bench,coverage,mutants``)
passed all four checks, with all 12 runs passing and every drawn mutant
caught (runs/top_mutants.rst has the figures).

What was not checked
--------------------

Seed 3 and the seed sweeps use the same trial mix, so a weakness that needs
another mix, for example a core reset during the flush handshake, is not
covered. The fix adds two crossings (``flush`` into the core and the echo
back). The sign-off configuration's crossing list does not name them yet,
and the crossings check, which reads the final netlist, was not run. The
top's functional constraints bound every path between the two clocks by
clock, so they cover the new paths as they stand. Gate-level simulation of
the fix was not run.

The Graffias-MIR interface, section Resets, says that ``csr_ack`` is low
while the register reset is asserted. In both designs the reset reaches the
register port on the third ``reg_clk`` edge after the pin falls, and until
then ``csr_ack`` can stay high or rise for the older access. The run
therefore raises no access before that edge, and the specification does not
say this yet.
