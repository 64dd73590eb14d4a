Formal check of the flush and echo
==================================

After a register reset the register port raises ``flush``, the core echoes
it once it sees the request low with no access open, and the port drops
``flush`` at the echo and raises no request until the echo has fallen
again. The Graffias-MIR interface, section Resets, promises that the first
register access after a register reset is answered with its own data, for
any ratio and phase of the two clocks and a reset of any length. The run
record Flush echo under late synchronizer resolution, section A short
second flush, lists a weakness of this handshake: the echo is not tied to
the flush that it answers, so a second register reset while the first echo
is still high can take the older echo as the answer to its new flush. That
record argues that this is harmless without proving it.

SymbiYosys decides the question against the promise. On the RTL as it
stands (``rtl/top/mir_reg_port.v``, ``rtl/top/mir_cfg_master.v``,
``mir_sync`` and ``mir_reset_sync`` unchanged) the check fails with a
counterexample of 43 solver steps. The older echo is not harmless: the
port can raise its first request after a register reset while the core is
still running an access that the reset cut off, and the port then answers
with that access's data. No RTL was changed.

The model
---------

``formal/flush_echo_check.sv`` holds ``mir_reg_port`` and ``mir_cfg_master``
wired as in ``mir_top``, with the two reset synchronizers in front of them,
and ``formal/flush_echo.sby`` runs it with ``multiclock on``.

=========================== =================================================================
Part                        Model
=========================== =================================================================
``clk``, ``reg_clk``        each toggles at a solver step of its own choice, so every ratio and
                            phase is covered, coincident edges included
``rst_n``, ``reg_rst_n``    free pins, changing at any step, through ``mir_reset_sync``
                            (``test_mode`` 0) as in the top
power-on                    both pins low until both resets have reached the logic and then for
                            eight rounds, a round ending once each clock has risen, so that every
                            synchronizer holds a known value, then free
synchronizers               ``mir_sync`` as it is, two flops, on the six handshake bits
late resolution             each of the six bits can be taken by its first stage one edge late,
                            never twice in a row, each bit apart from the others
master                      free, four-phase while the register reset reaches the port
                            (``csr_req`` held until ``csr_ack``, dropped before the next access,
                            address, direction and data held while ``csr_req`` is high), and
                            free while the reset is asserted, since the port ignores it then
partition buses             ``cfg_ack`` and ``cfg_rdata`` free at every step
encapsulation table         ``encap_read_data`` free
counters and error flags    free
=========================== =================================================================

The partition buses and the table are free inputs rather than responders:
the check tracks which access wrote the read data, not its value, so any
partition or table behaviour, including an acknowledge without a request,
is allowed. A free input covers more than any real responder.

The property
------------

An access belongs to the port's open request when the core starts it while
the port waits in ``WAIT``. Address, direction and data are then held still
by the port. The read data belongs to the request when an access that
belongs to it wrote ``read_data``. Every new request takes both marks away
from whatever the core holds at that edge. The check asserts that the first
answer after each register reset (power-on counts as one), that is the
``reg_clk`` edge at which the port moves from ``WAIT`` to ``DONE`` and takes
``csr_rdata``, carries read data that belongs to the port's own request.
This is the promise itself. If it held, the data taken would come from an
access started after the request was raised, with the request's own
command. When it fails, the port has taken an acknowledge and read data
left over from an older access.

Two cover statements show that the model reaches the case in question: a
register reset reaching the port after ``flush`` has fallen at an echo
that the port still sees, and a register reset reaching the port while
the echo is on its way to it, each followed by an answer.

Results
-------

All runs use ``smtbmc yices`` with a 600 s limit (5,400 s for
``register``). A step moves each clock at most once, so a clock has at most
half as many rising edges as there are steps. The table is run
flush-proof-2, on the model as given above. The first run, flush-proof,
counted eight edges of each clock for power-on from the start of the trace
instead of the rounds, had no ``register`` task, and gave the same steps.

=============== ==================================================== ========================= ======
Task            Model                                                Result                    Time
=============== ==================================================== ========================= ======
``cover``       as above                                             PASS, both in step 43     16 s
``prove``       as above, k-induction to depth 64                    FAIL, base case step 43   9 s
``register``    no core reset after power-on, to depth 90            FAIL, step 51             29 s
``replay``      on-time synchronizers, no core reset after power-on  FAIL, step 51             20 s
``every``       no register reset after power-on, every answer       FAIL, step 57             42 s
``ratio``       at least two ``clk`` rises in each ``reg_clk`` cycle FAIL, step 58             20 s
=============== ==================================================== ========================= ======

::

    summary:   failed assertion flush_echo_check._witness_.check_346 at flush_echo_check.sv:314.7-314.27 step 43
    flush_echo_prove] DONE (FAIL, rc=2)

The induction step also failed, which is expected of a property that the
base case breaks. The failure at step 43 has 22 ``clk`` and 19 ``reg_clk``
rising edges and uses late resolution and core resets. The ``replay`` task
removes both and still fails, so neither metastability nor a core reset is
needed. The ``ratio`` task fails with ``clk`` at least twice as fast as
``reg_clk``. A copy of it with at least four ``clk`` rises per ``reg_clk``
cycle (depth 160, 1,200 s limit) found no failure up to step 140 and stopped
on the limit, which decides nothing. The specified ratio (``clk`` 0.909 ns,
``reg_clk`` 5 ns) was not reached.

The counterexample
------------------

The ``replay`` trace has on-time synchronizers, no two edges on the same
step and no core reset after power-on, and the master reads only ID
(0x8000) and ``LIMIT0`` (0x8002). Both clocks run at about one period.
Edges are counted from the start of the trace. Power-on ends with ``rst_n``
rising at ``reg_clk`` edge 8 and ``reg_rst_n`` at ``clk`` edge 9, and
``csr_req`` stays high from ``reg_clk`` edge 13 to the end. In the order of
the trace:

=================== ==================================================================
Edge                Event
=================== ==================================================================
``clk`` 12, 13      the core leaves its reset and echoes the power-on flush
``reg_clk`` 11      ``reg_rst_n`` pulses low for less than one ``reg_clk`` period (reset A)
``reg_clk`` 12, 13  the power-on reset ends at the port, which drops ``flush`` at the echo
``reg_clk`` 13      ``csr_req`` rises for a read of ``LIMIT0``
``reg_clk`` 14      reset A takes effect in the port, ``flush`` rises again
``clk`` 15, 16      the core sees the first ``flush`` fall and drops its echo, then sees
                    the new ``flush``
``reg_clk`` 15      ``reg_rst_n`` pulses low again (reset B)
``reg_clk`` 16      reset A ends at the port, which drops ``flush`` at once, because the
                    older echo is still in its echo synchronizer
``clk`` 17          the core echoes the new ``flush``
``reg_clk`` 17      the port raises the read of ``LIMIT0``
``reg_clk`` 18      reset B takes effect, the request falls and ``flush`` rises
``clk`` 19, 20      the core sees the request and starts it on ``LIMIT0``, as a write
                    (section Replay in the top testbench)
``clk`` 21          the access ends, ``acknowledge`` rises with ``LIMIT0``'s old value in
                    ``read_data``
``reg_clk`` 19      as reset B ends at the port's input, the master turns its request
                    into a read of ID
``reg_clk`` 20      reset B ends at the port, which drops ``flush`` at once, on the echo
                    from ``clk`` 17
``reg_clk`` 21      the port raises the read of ID, with ``busy`` of the ``LIMIT0`` read
                    still in the first stage of its synchronizer
``reg_clk`` 22      the acknowledge of the ``LIMIT0`` read is seen high
``reg_clk`` 23      the port answers the read of ID with ``LIMIT0``'s data (0x00000020
                    after reset, where 0x4D495202 is due)
=================== ==================================================================

In both register resets the port took the echo of the flush before as the
answer to its new one. The core had not yet seen the request that reset B
cut off, so nothing held the port back once the echo fell. ``busy`` and
``acknowledge`` rose in the core shortly before the new request and had
not yet passed the port's synchronizer. The trace ends on the step before
``reg_clk`` edge 23, where the assertion fails. By reasoning, the core then runs the read of ID as a second access,
and its acknowledge can answer the access after it, but that is not in the
trace. The traces are kept at
``$(BUILD)/formal/flush_echo_replay/engine_0/trace.vcd`` and
``$(BUILD)/formal/flush_echo_prove/engine_0/trace.vcd`` (a testbench copy,
``trace_tb.v``, is beside each), and a list of the edges of each is in
``$(BUILD)/formal/flush_echo_replay_edges.txt`` and
``flush_echo_prove_edges.txt``. The ``replay`` trace is run in
``mir_top_tb`` as given in section Replay in the top testbench.

Core resets alone
-----------------

The ``every`` task keeps ``reg_rst_n`` high after power-on and checks every
answer. It fails as well, with late resolution in the trace. A core reset
lands while the core waits in ``DONE`` for the request of an access that
the port has already answered, before the fall of that request has passed
the core's synchronizer. After the reset the core sees the request still
high in ``IDLE`` and runs the access again, with the address that the port
no longer holds but takes from ``csr_addr`` for the master's next access.
The port raises that next access before the rerun's ``busy`` has reached
it and answers it with the rerun's data. This is outside the promise
checked above, since no register reset is involved, and is listed here as a
second weakness. Whether it also needs late resolution was not tried.

The check seen failing
----------------------

``make -f mk/formal.mk prove-flush-bad`` runs the same ``prove`` task on a
copy of the register port made with ``sed`` from the real file, with
``~echo_seen`` removed from ``ready``. It must end in FAIL with a trace,
and it does:

::

    summary:   failed assertion flush_echo_check._witness_.check_344 at flush_echo_check.sv:314.7-314.27 step 43
    flush_echo_bad/prove] DONE (FAIL, rc=2)

The real RTL fails at the same step, so this only shows that the target
recognizes a failing proof. The run record Register port fix for the flush
and echo gives a register port that passes the ``register`` task and a
copy of it, with one term removed, that fails it.

Replay in the top testbench
---------------------------

The ``replay`` trace is also run on the whole top, as ``+test=flush_replay``
of ``mir_top_tb``. The test drives the pins of ``mir_top`` with the trace's
clocks, resets and master, and the bench's own register monitor checks
every answer against the reference model, as in its other runs. In the
top, the reset synchronizers (``test_mode`` 0), ``mir_reg_port`` and
``mir_cfg_master`` are connected to each other and to the pins exactly as
in the formal wrapper. The flops that the top adds, one reset stage above
each partition and the partitions' registered answers, are not on the path
of a read of a top register. The trace's edge counts were therefore used
unchanged, and no other sequence was needed.

The mapping from solver steps to time is as follows. Trace step k is placed
at the first ``clk`` edge plus k - 1 steps of 2.5 ns. Each clock toggles at
every step, so both run at 5 ns, except for half periods of three steps
that start at steps 25, 28, 35 and 47 (``clk``) and 20, 23 and 32
(``reg_clk``). The test sets the bench's half period variables during the
half period before each change. In the wrapper the edges of a step take the
values of the step before, so every pin of step k changes half a step after
the edges of step k. ``csr_write``, ``csr_addr`` and ``csr_wdata`` take the
values in force from step 20 on (0, 0x8002, 0xD0000000) from the start.
The solver changed them only during power-on, while no request was out and
the port's input registers followed them. The step list and the values were
read from the trace's VCD.

===== ======================= ============================================
Step  Pin                     Event
===== ======================= ============================================
16    ``rst_n`` rises         power-on ends for the core
17    ``reg_rst_n`` rises     power-on ends for the port
26    ``reg_rst_n`` falls     reset A, low for one step
30    ``csr_req`` rises       read of ``LIMIT0``
36    ``reg_rst_n`` falls     reset B, low for one step
42    ``csr_write`` rises     reset B holds the port from this step
44    ``csr_write`` falls     ``csr_addr`` turns to ID (0x8000)
===== ======================= ============================================

``csr_req`` stays high from step 30 until the bench ends the handshake
after the answer. The bench then reads ``LIMIT1``, ID and ``LIMIT0``, and
ends as every run does with a drain and a read of every counter. A scratch
copy of the bench printed the state of both blocks at every rising clock
edge. From step 8 to step 51 it matched the trace at every edge on both
state machines, ``flush``, ``flush_echo``, ``core_request``, ``busy``,
``acknowledge``, ``csr_ack``, both internal resets and the synchronized
echo and request. Steps 1 to 7 differ because the solver chose the flops'
state at power-on while the simulation starts from zeros.

``mir_top`` fails in the same way as the wrapper. At ``reg_clk`` edge 23
(step 52) the port answers the read of ID with 0x00000020. The replay also
shows that the access which reset B cut off runs in the core as a write.
The master sets ``csr_write`` for one ``reg_clk`` cycle while the reset
holds the port (steps 42 and 43, where the trace's master is free). Reset B
has already dropped ``core_request``, so the port's input registers follow
the master again, and the core, which sees the request only two ``clk``
edges later, takes it at ``clk`` edge 20 as a write of 0xD0000000 to
``LIMIT0``. Its read data is the old value 0x20, and ``LIMIT0`` holds 0x00
from then on. The trace shows the same write (``request_write`` is high at
that edge). The Graffias-MIR interface, section Resets, ignores
``csr_req`` while the register reset is asserted, so a core register
changed by a command given then is a second miss of the same run. The core
then runs the read of ID as a second access, as expected above. Its
acknowledge did not answer the read of ``LIMIT1`` here, because the port
still saw the second access busy when it left ``DONE``.

Both targets are in ``mk/flush_replay.mk``. Each builds ``mir_top_tb`` in
Verilator 5.046 with four build jobs, from the model and testbench of the
working tree and the RTL and SRAM models of one release, and runs
``+test=flush_replay``. ``flush-replay`` takes this tree's RTL and passes
only on ``BENCH PASS`` with no error line. ``flush-replay-old`` extracts
``rtl`` and ``sim`` of commit 4b82d3c (release 1.2) and passes only when the
bench ends on ``BENCH FAIL`` with both field lines of the answer 0x00000020.

::

    make -k -f mk/flush_replay.mk BUILD=FOLDER flush-replay flush-replay-old

===================== ================================ ======================== ==============
RTL                   First read after the resets (ID) Later read of ``LIMIT0`` Bench
===================== ================================ ======================== ==============
release 1.2 (4b82d3c) 0x00000020                       0x00000000               ``BENCH FAIL``
this tree             0x00000020                       0x00000000               ``BENCH FAIL``
===================== ================================ ======================== ==============

On release 1.2's RTL:

::

    ERROR edge 23: ID block code (bits 31:8) expected 0x4d4952, read 0x000000
    ERROR edge 23: ID revision (bits 7:0) expected 0x02, read 0x20
    flush_replay: first read after the resets, of ID, answered with 0x00000020
    ERROR edge 47: ID revision (bits 7:0) expected 0x02, read 0x01
    ERROR edge 59: read of 0x8002 returned 0x00000000, expected 0x00000020
    BENCH FAIL
    flush-replay-old: the bench fails on release 1.2's RTL with ID answered from LIMIT0

The line at edge 47 is the second read of ID, answered correctly with
release 1.2's revision 0x01. On this tree's RTL:

::

    ERROR edge 23: ID block code (bits 31:8) expected 0x4d4952, read 0x000000
    ERROR edge 23: ID revision (bits 7:0) expected 0x02, read 0x20
    flush_replay: first read after the resets, of ID, answered with 0x00000020
    ERROR edge 59: read of 0x8002 returned 0x00000000, expected 0x00000020
    BENCH FAIL
    flush-replay: the bench fails on this tree's RTL

``flush-replay`` fails, as it must while the register port is not fixed,
and stays as a listed miss. ``flush-replay-old`` passed. The make call took
5 min 38 s for both builds beside a long flow build, and each run less than
0.1 s. The other thirteen runs of the bench (``+seed=1``) were run on the
build of this tree's RTL and each ended on ``BENCH PASS`` with no error
line. The probe bench of ``scripts/flush_echo.sh`` was built in another
folder with the same sources and passed its ``+test=flush_echo +seed=1
+sync_late`` run.

The check is seen to fail on both RTL versions, which have the same
register port. It was later seen to pass on the fixed register port of
release 1.3 (the run record Register port fix for the flush and echo, runs
flush-fix and fix-tree-1). Only RTL was simulated, and the ``prove`` trace, which needs late
resolution and core resets, was not replayed. The run is not in the
design's list of bench runs, so the sign-off's bench check does not run it.

A probe of the bench's clock generators found a weakness of the bench. The
``reg_reset_ratio`` and ``flush_echo`` runs set ``clk_stretch_ns`` and
``reg_stretch_ns`` to move the phase between the clocks. The generator
clears its stretch right after every toggle, before it times the next half
period, so a stretch set at any other time is lost. A stand-alone copy of
the ``reg_clk`` generator in Verilator 5.046, with a stretch set at a
falling edge and again in the middle of a half period, kept every rising
edge 5 ns after the one before. Those runs therefore change the phase only
through the ratio of the periods. The bench was not changed for this.

Reproducing
-----------

``make -f mk/formal.mk BUILD=DIR prove-flush`` runs ``cover`` and ``prove``
into ``DIR/formal`` and fails unless both end in PASS, so it fails now. The
other tasks are run from ``formal/`` with ``sby -f -d DIR/formal/flush_echo_TASK
flush_echo.sby TASK``. Each run takes one or two solver processes.

What was not covered
--------------------

No unbounded result was reached on this RTL, since the base case fails. The bus paths (request address, direction and
data into the core, read data back) are taken in zero delay, so their
timing across the two clocks is not checked. Late resolution is modelled
for one edge on the first stage only, and a late second stage is not. The
reset synchronizers run in functional mode only. The partitions, the
encapsulation table and the output queues are free or left out, so their
own reaction to a core reset is not covered. The specified clock ratio was
not reached, as given above, so whether the failure needs ``clk`` slower
than about four times ``reg_clk`` is open.
