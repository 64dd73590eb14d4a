Register port fix for the flush and echo
========================================

The run record Formal check of the flush and echo shows that the register
port can answer the first access after a register reset with the data of
an access that the reset cut off. The flush level that a reset raises is
answered by any echo that is high, including one that answers an earlier
flush, so the port can take an echo that was sent before the core saw the
cut-off request. We first held the fix as a patch applied to a copy of the
tree (run flush-fix, below), and then took it into the tree's RTL for
release 1.3 (run fix-tree-1). Release 1.3's layout has it as a metal-only
change from spare cells (section Layout).

The fix
-------

``flush`` becomes a toggle and the echo a copy of it, a two-phase
handshake that runs on through register resets instead of starting again
from a reset value. The core copies ``flush`` into ``flush_echo`` only when
it is in ``IDLE`` and sees no request, as before. A register reset sets
``drain`` in the port. While ``drain`` is set, the port toggles ``flush``
once the echo equals it and then waits for the echo of that toggle. Only
the return of a toggle sent after the reset clears ``drain``. A toggle that
was already on its way at the reset is let through first, and it does not
count. The core copies a toggle only when it sees the request low, and it
samples ``flush`` and the request on the same edges, so an echo of a toggle
sent after the reset shows that the cut-off request has either been run to
its end or will never be seen.

================================= ==================================================================
Part                              Change
================================= ==================================================================
``mir_reg_port``, ``drain``       new flop, set by the register reset, cleared when the echo of a
                                  toggle sent after the reset comes back
``mir_reg_port``, ``drain_sent``  new flop, set when that toggle is sent, cleared by the register
                                  reset and while the core is in reset
``mir_reg_port``, ``flush``       no longer reset by the register reset, toggled for the drain, held
                                  low while the synchronized core status is low
request condition                 ``~drain`` in place of ``~flush & ~echo_seen``
input registers                   also held while ``drain`` is set, so that a cut-off request that
                                  the core still starts runs with its own command
``mir_cfg_master``, echo          copies ``flush`` when ``IDLE`` with no request seen and holds
                                  otherwise, instead of being the AND of the three
================================= ==================================================================

No ports change. Without the held input registers the cut-off access runs
with whatever the master drives during the reset, as the replay of the
counterexample showed (a read of ``LIMIT0`` that ran as a write).

Designs that failed
-------------------

Three simpler changes were tried first in the formal model, with its
earlier power-on of eight edges of each clock from the start of the trace,
and each failed on a trace that the solver found in under two minutes:

- ``flush`` held low after a reset until the echo was seen low, then raised
  (``prove`` failed at step 48). An echo that answered a flush raised just
  before the reset was still on its way, so the port saw it low, raised
  ``flush`` and then took the late echo as the answer.
- ``flush`` set to the inverse of the echo at every edge of a reset, with
  the echo copying ``flush`` (``replay`` failed at step 56). During a long
  reset the two formed a ring through the synchronizers, and the port left
  the reset with an old copy on its way that matched the new value.
- A valid bit beside the echo, cleared by a core reset (``prove`` failed at
  step 41). The valid bit and the echo reach the port on two synchronizers,
  and the port saw the new valid bit with the old echo.

Each of them gives a handshake signal a new value at a reset, which makes
or removes a transition that the other side has not seen. The fix
resets neither ``flush`` nor the echo at a register reset.

Formal check
------------

The model and property are those of the run record Formal check of the
flush and echo. The ``register`` task keeps the core reset pin high after
power-on and checks the first answer after every register reset, with
``reg_rst_n`` free, both clocks free and late resolution on every
synchronizer. It is a bounded check to depth 90, which takes in power-on
(at least 16 steps) and then traces with at most 37 rising edges of each
clock and any number of register resets that fit. Run flush-fix,
with ``smtbmc yices``:

=================== ============================================= ========================== ========
RTL                 Task                                          Result                     Time
=================== ============================================= ========================== ========
fixed               ``cover``                                     PASS, steps 54 and 53      45 s
fixed               ``register``, to depth 90                     PASS                       22 min
fixed               ``register``, to depth 110                    PASS                       1 h 47 min
fixed               ``register``, k-induction to depth 90         base case PASS, induction  18 min
                                                                  FAIL, so UNKNOWN
bad copy            ``register``                                  FAIL, step 41              4 s
fixed               ``prove`` (core resets free)                  FAIL, step 53              32 s
fixed               ``every`` (core resets only)                  FAIL, step 67              2 min
releases 1.1, 1.2   ``register``                                  FAIL, step 51              29 s
=================== ============================================= ========================== ========

The depth 110 row is the same task in a copy of the fixed tree with only
the depth and the time limit (9,000 s) raised, which takes in traces with
up to 47 rising edges of each clock after power-on; ``make
prove-flush`` runs depth 90. The k-induction row is the same task
run in prove mode. Its induction step
failed after 3 s on a state that power-on cannot reach, and no invariants
were written, so the result stays bounded. The bad copy, without
``~drain`` in the request condition, is made by ``sed`` from the fixed
port (``make prove-flush-bad`` makes it from the tree), so the check is
seen to tell the fixed port from a broken one.

The same checks ran again once the fix was in the tree (run fix-tree-1,
with the make targets named, at most six jobs beside other runs):

========================= ============================================== ========================== =========
Target                    Run                                            Result                     Time
========================= ============================================== ========================== =========
``prove-flush``           ``cover``, then ``register`` to depth 90       PASS (steps 54 and 53),    26 min
                                                                         PASS
``prove-flush-bad``       ``register`` on the copy without the drain     FAIL, step 41, with trace  7 s
``prove-flush-old``       ``register`` on release 1.2's RTL              FAIL, step 51, with trace  57 s
``prove-flush-core``      ``prove`` (core resets free)                   FAIL, step 53 (listed)     48 s
========================= ============================================== ========================== =========

With core resets the fix still fails. In the ``prove`` trace the port
toggles ``flush``, then sees a core reset and clears ``flush`` again. The
core, back from its reset, samples the toggle that the port has taken
back and copies it, and that copy answers the port's next drain while the
cut-off access is still starting in the core. A core reset clears the echo,
and the port clears ``flush`` when it sees one, so each makes a transition
that the other side has not sent, and the fix cannot tell it from a real
one. The interface's promise for the first access after a register reset
is therefore shown, in the bounded proof, only while no core reset comes
after power-on. The ``every`` task, core resets alone, fails as it did on
release 1.2's RTL (the run record Formal check of
the flush and echo, section Core resets alone).

One more form was tried for core resets and dropped: the core's two
synchronizers cleared by the core reset (``flush`` to high), and the core's
status held low after a reset until it saw ``flush`` low, so that the port
could not miss the reset. ``prove`` failed at step 59. The port had
toggled ``flush`` on the same edge at which the core's reset reached it,
then cleared it again, and the core, already back, copied the toggle that
the port had taken back. That copy later answered a drain.

The power-on of the model holds both resets at the logic for eight rounds
of both clocks. An earlier form of the fix, which did not clear
``drain_sent`` during a core reset, was also run with power-on counted in
edges of each clock, and failed: at step 81 with 16 edges counted from the
start of the trace, and at step 52 with 8 edges counted once both resets
were at the logic. In both traces ``reg_clk`` stopped for several ``clk``
periods, the core left its reset before the port had seen it and cleared
``flush``, and the core copied a level of ``flush`` from before. Two
free-running clocks cannot do this. The final form was not run with those
power-on models. The Graffias-MIR interface, section Resets, now asks for
both reset pins low together for at least 16 periods of the slower clock
at power-on, which covers the model's power-on. The top testbench's
power-on holds both pins low for only four ``reg_clk`` periods before it
releases them apart, and every run passes with it.

Top testbench and four-state check
----------------------------------

``mir_top_tb`` was built in Verilator 5.046 from the fixed copy with the
model and bench of this tree. Every run of the design's bench
(``designs/mir_top.json``), the extra ``+test=flush_echo +seed=1`` and the
replay of the counterexample ended on ``BENCH PASS`` with no error line.
In the replay, the first read after the two register resets, of ``ID``,
was answered with 0x4D495202, and ``LIMIT0`` kept 0x20 to the end. The
four-state check in Icarus passed after 188 cycles and failed with
``-DNO_RESET``, as it must.

::

    flush_replay: first read after the resets, of ID, answered with 0x4d495202
    BENCH PASS

================================== ===========================
Run                                Result on the fixed RTL
================================== ===========================
``+test=flush_replay``             BENCH PASS
twelve runs of the design's bench  BENCH PASS each
``+test=flush_echo +seed=1``       BENCH PASS
four-state check                   XCHECK PASS after 188 cycles
================================== ===========================

In run fix-tree-1, on the tree, ``make flush-replay`` passed (``ID``
answered with 0x4D495202) and ``make flush-replay-old`` failed on release
1.2's RTL with both expected lines. ``make id-revision`` passed and
``id-revision-old`` failed on the revision only. The four-state check
passed after 188 cycles and failed with ``-DNO_RESET``. Sign-off's function
checks (``--only lock,design,bench,coverage,mutants``) passed at both
levels. At the top, 697 of 697 lines and 310 of 311 branches were covered
(the one missed is in ``mir_reset_sync``), and 30 of 30 mutants were killed,
two of them in ``mir_reg_port`` and ``mir_cfg_master``, with 20 of 20
controls.

Periodic clocks
---------------

The formal model moves each clock at any step, which no pair of real
clocks does. ``tb/mir_reset_pairs_tb.sv`` checks the same promise with two
free-running clocks of set periods and a random phase each trial, around
``mir_reg_port``, ``mir_cfg_master`` and the two reset synchronizers wired
as in ``mir_top``. Each trial has a power-on with both pins low for 20
periods of the slower clock, then eight register reset patterns: a single
pulse of 0.1 to 60 ``reg_clk`` periods, a pair of short pulses with the
first landing while a read is pending, or a pair with the second landing
just after the port leaves the first. The master reads and writes ``ID``,
``LIMIT0`` and ``LIMIT1``, and changes its command while the port is held
in reset. Each limit keeps the set of values that it may hold, since a
write cut off by a reset may or may not have taken effect, and a read
narrows the set. A command given only while the port was held must never
take effect. ``all`` draws a quarter of the trials at the specified
periods (``clk`` 0.909 ns, ``reg_clk`` 5 ns) and the rest from ``clk`` 0.909
to 50 ns and ``reg_clk`` 5 to 50 ns; ``spec`` uses the specified periods
only. Run pairs-1, Verilator 5.046 (each run under three minutes):

================ ========= ======= ====== ================================================
RTL              Ratios    Trials  Misses Where
================ ========= ======= ====== ================================================
before the fix   ``all``   20,000  497    ``clk`` period 0.69 to over 4 times ``reg_clk``'s
before the fix   ``spec``  40,000  0
fixed            ``all``   20,000  0
fixed            ``spec``  40,000  0
bad copy         ``spec``  2,000   11,640
================ ========= ======= ====== ================================================

Run fix-tree-1 repeated the probe on the tree with the fix: no miss in the
``all`` and ``spec`` runs (``make reset-pairs``), 11,640 misses in the bad
copy (``make reset-pairs-bad``), and on release 1.2's RTL a failure with
the same 497 misses of a write given only under reset (``make
reset-pairs-old``, which asks for such a miss, since release 1.2's ``ID``
revision of 0x01 alone fails every read of ``ID`` in this probe).

Every miss of the RTL before the fix is of one kind: a write that the master gave
only while the reset held the port ran in the core, and a later read found
it. The access that the reset cut off was still in the core's request
synchronizer, and the port's input registers had followed the master. This
needs ``clk`` slower than about 0.7 times ``reg_clk``. At the specified
periods, 5,108 trials of the ``all`` run and the 40,000 of the ``spec``
run had no miss, and no run read ``ID`` back with another register's data,
as the formal counterexample does. So with periodic clocks we found the
first miss only well away from the specified ratio. The bad
copy is the fixed port without ``~drain`` in the request condition
(``make reset-pairs-bad``), which fails at the
specified periods as well, for example:

::

    MISS trial 0 clk 0.909 reg_clk 5.000 ... after pair_pending ...: read 0x8000 answered 0x00000083, expected 0x4d495202

The bench's clock stretch is still cleared right after each toggle (the
run record Formal check of the flush and echo, section Replay in the top
testbench), so its phase sweep is weaker than it looks. It was not changed.

Layout
------

Release 1.3 puts the fix into release 1.2's routed top from spare cells,
beside the revision of the identification word (the run record Release
1.3: the revision field as a metal-only change). The derivation of the
logic difference (``eco/derive_change.py``) cannot take this change. Run on
the top's synthesis against release 1.2's, it first found 52 changed
points, because the input registers and ``flush`` change their names with
their enable and reset polarity and every register that reads them
differed too. With registers keyed by their name without Yosys's cell-type
suffix it finds only the two points of the revision, once the points of the
register port and the core's echo are left to the change below.

The fix is therefore written by hand, from the RTL difference, onto named
spare cells in ``eco/flush_fix.json``. The ECO's patch step applies it
ahead of the derived points. The sign-off equivalence check proves the
patched netlist against the synthesis of release 1.3's RTL. An exhaustive
table of the new next-state functions against the RTL's was also compared
before the first layout run. The gates, in release 1.2's final netlist
(``dn`` and ``sn`` are the inverted outputs of the two spare flops):

==================================== ========================================================== ==================
Signal                               Gate                                                       Spare
==================================== ========================================================== ==================
``drain``, ``drain_sent``            the two spare ``reg_clk`` flops, D rewired                 ``spare_37_flop_2``,
                                                                                                ``spare_37_flop_3``
``echo_back``                        XNOR of the inverted ``echo_seen`` and ``flush``           island 37
drain next state                     OAI21 of ``dn``, ``active_seen & echo_back & drain_sent``  island 37
                                     and the register reset
toggle                               ``reset_n & active_seen & echo_back & drain &              islands 37, 4, 9
                                     ~drain_sent`` in NOR2, NAND2 and INV
``flush`` next state                 AO22 of ``active_seen & flush & ~toggle`` and              islands 37, 9
                                     ``~flush & toggle``
``drain_sent`` next state            OR2 of the toggle and ``reset_n & active_seen &            islands 37, 22, 17
                                     ~echo_back & drain_sent``
request condition                    the AND5's pin that took ``~flush & ~echo_seen`` now       no gate
                                     takes ``dn``
input registers' load and hold       NAND2 of ``~core_request`` and ``dn`` to the hold buffer,  islands 4, 37
                                     its inverse to the load buffer and seven AND2 gates
core's echo                          ``AOI21(IDLE, ~request_seen, ~flush_echo)`` and            island 37
                                     ``OA21(old AND4, that, reset)``
==================================== ========================================================== ==================

Island 37 had 13 free spare gates after the revision took three, which is
too few for the fix's 19 gates, so 12 are island 37's and seven NAND2 and
NOR2 gates come from the small islands 4, 9, 17 and 22, 10 to 61 um away. Every one of those paths is in
the 5 ns ``reg_clk`` domain. The two gates of the core's echo are in
island 37, next to ``u_cfg.flush_echo``.

Reproducing
-----------

::

    make BUILD=DIR prove-flush prove-flush-bad prove-flush-old prove-flush-core \
        flush-replay flush-replay-old reset-pairs reset-pairs-old reset-pairs-bad

``prove-flush`` runs ``cover`` and ``register`` and passes only on PASS
from both. ``prove-flush-core`` runs ``prove`` and fails, as a listed miss.
Each bench target builds the bench in Verilator with four jobs.
