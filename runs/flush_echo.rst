Flush echo under late synchronizer resolution
=============================================

After a register reset the core echoes the register port's flush once no
access is open or on its way:

::

    flush_echo <= flush_seen & (state == IDLE) & ~request_seen;

``flush_seen`` and ``request_seen`` come out of two-flop synchronizers
(``mir_sync``) on ``clk``. Neither guard term was in the top's mutation
draws, and the run record Register reset at other clock ratios, section
Checks of the fix, found that removing either one is caught by no run. This
record counts the cycles in which each term is needed and reaches both in
simulation. The RTL is that of release 1.1 and was not changed.

When a term is reached
----------------------

A term is reached in a ``clk`` cycle in which it alone holds the echo low,
that is, the core is out of reset and the other two factors are true:

=================== ==========================================================
Term                Counted at a ``clk`` edge when
=================== ==========================================================
``state == IDLE``   ``reset_n``, ``flush_seen`` and ``~request_seen`` high, ``state`` not ``IDLE``
``~request_seen``   ``reset_n``, ``flush_seen`` and ``request_seen`` high, ``state`` is ``IDLE``
=================== ==========================================================

The probe bench ``mir_top_echo_tb`` holds ``mir_top_tb`` as an instance,
counts both at every ``clk`` edge and prints them when the test ends:

::

    flush echo held low by one term alone: state == IDLE in 228 cycles, ~request_seen in 38 cycles

It reaches into the register port and the configuration master, which the
sign-off bench must not do. The sign-off's mutation flow also simulates a
flattened netlist in which these names are gone. A first sign-off run with
the probe bench as an extra bench stopped there:

::

    ERROR mutants      0 of 1 items passed, 252 s
            error run: the bench does not build: %Error: tb/mir_top_echo_tb.sv:40:19: Can't find definition of 'u_cfg' in dotted scope/variable: 'bench.dut.u_cfg'

The probe bench therefore runs on RTL only, from ``scripts/flush_echo.sh``,
which CI runs once as it stands and once with ``+late_percent=0``, where it
must fail.

Late resolution
---------------

With ``+sync_late`` the probe bench lets the first stage of each
synchronizer between the two clocks take an input change one cycle late,
as a metastable flop that resolves to the old value does. At each edge of
its clock, every bit of ``u_cfg.u_request_sync``, ``u_cfg.u_flush_sync``,
``u_reg_port.u_core_sync`` and ``u_reg_port.u_echo_sync`` whose input
differs from its first stage keeps the old value with a chance of
``+late_percent`` (50 by default), never twice in a row. The stage is
forced 1 ps after the edge, after the second stage has taken its value, and
released 1 ps after the next edge with the value the flop took there. The
draws come from a generator of their own, seeded from ``+seed``, so the
test's stimulus is unchanged. With ``+sync_late`` the test fails unless
both counts are above zero.

The flush_echo run
------------------

``~request_seen`` can only matter in ``IDLE`` with ``request_seen`` high,
which is the first cycle of an access. The register port raises no request
while ``flush`` is high, and a register reset drops the request on the
edge that raises ``flush``, so in zero-delay simulation the core never sees
both high. With one late resolution the fall of the request can be seen a
cycle after the rise of ``flush``, but by then the core has normally left
``IDLE``. The new test ``+test=flush_echo`` of ``mir_top_tb`` holds the core
there with a core reset.

Each of its 120 trials runs at the specified clocks (``clk`` 0.909 ns,
``reg_clk`` 5 ns) with a new random phase and does the following:

1. A read of ``ID``, ``LIMIT0``, ``LIMIT1`` or the seed of partition 0 or
   2 is raised, and ``rst_n`` falls 10 ps after the ``reg_clk`` edge at
   which the register port raises its request. The core reset arrives
   before the core can start the access, so the core waits in ``IDLE``
   with ``request_seen`` high.
2. ``reg_rst_n`` falls at the next falling ``reg_clk`` edge. The register
   reset drops the request and raises ``flush`` on the third ``reg_clk``
   edge after that.
3. ``rst_n`` rises 2.5 ``clk`` periods before the first ``clk`` edge after
   that ``reg_clk`` edge. The core then leaves its reset in the cycle in
   which ``flush`` is first seen.
4. ``reg_rst_n`` rises one to four ``reg_clk`` periods after the register
   reset has reached the port. The next access, a read or a write of
   another register, must be answered with its own data, and a read
   follows.

In the sign-off the run without ``+sync_late`` is an extra bench run of
``mir_top_tb`` (``+test=flush_echo +seed=1``), since the design's bench
already has its twelve runs. It passed there in the sign-off run with the
mutation test (the run record Mutants of the top, section With the
flush_echo run).

Results
-------

Without late resolution only the ``state == IDLE`` term is reached. In the
``reg_reset`` run a session read waits in the core under full load when
the register reset arrives, and in the ``reg_reset_ratio`` run the cut-off
access is often still running or waiting in ``DONE``. The term is reached,
but removing it is not caught, because the port also waits for busy and
acknowledge to fall.

=================================== ================== =================
Run, in the probe bench              ``state == IDLE``  ``~request_seen``
=================================== ================== =================
``reg_reset``                        4,061              0
``reg_reset_ratio +seed=3``          1,294              0
the other ten runs of the bench      0                  0
``flush_echo +seed=1``               0                  0
=================================== ================== =================

With ``+sync_late`` both terms are reached in every seed of the new test,
and every check of the bench passes:

============================================ ======================= ================= ===============
Run                                          ``state == IDLE``       ``~request_seen`` Verdict
============================================ ======================= ================= ===============
``flush_echo +sync_late``, seeds 1 to 8      176 to 248 (seed 1 228) 28 to 38 (38)     8 pass
``reg_reset_ratio +sync_late``, seeds 1 to 8 892 to 951              0 to 2            3 pass, 5 fail
============================================ ======================= ================= ===============

The five ``reg_reset_ratio`` seeds that fail (1, 2, 4, 5 and 6) fail only on
the reach check. All eight gave 486 register resets with no miss of the
scoreboard, the reads or the resets, so late resolution over the whole
clock ratio sweep did not upset the design.

A short second flush
--------------------

Seeds 3, 7 and 8 of ``reg_reset_ratio`` reach ``~request_seen`` without a
core reset. In seed 3 it happens in trial 105 (``clk`` 10.1 ns, two register
resets 12.68 ns apart). The second reset came while the echo of the first
was still high, and the port took that older echo as the answer to its new
flush. It dropped ``flush`` after one ``clk`` cycle and raised the next
access two ``reg_clk`` edges later. Both edges of the short second flush
were resolved late in the core, so the new request was seen in ``IDLE``
while ``flush_seen`` was still high, and ``~request_seen`` held the echo
low for that cycle. The access was answered with its own data.

This is listed as a weakness of the handshake: the echo is not tied to the
flush that it answers. By the reasoning below it is harmless. The port raises no
request between the two resets, because it waits for the first echo to
fall, so the core has no access open when the older echo is taken. This
was not proved.

The check seen failing
----------------------

With ``+late_percent=0`` no input change is taken late, and the test fails
on both terms:

::

    flush echo held low by one term alone: state == IDLE in 0 cycles, ~request_seen in 0 cycles
    ERROR edge 25628: the state == IDLE term of the flush echo was never reached
    ERROR edge 25628: the ~request_seen term of the flush echo was never reached
    BENCH FAIL

``+test=reg_reset_ratio +seed=1 +sync_late`` has no core reset and no
trial like the one above, and fails on the second term alone:

::

    flush echo held low by one term alone: state == IDLE in 917 cycles, ~request_seen in 0 cycles
    ERROR edge 58202: the ~request_seen term of the flush echo was never reached
    BENCH FAIL

What was not checked
--------------------

The runs above were made with a Verilator build of the probe bench made by
hand with the options of ``scripts/flush_echo.sh``. The script was then run
as it stands (``BENCH PASS``, exit 0) and with ``+late_percent=0``
(``BENCH FAIL``, exit 1), with the same counts as above. The whole of
``scripts/ci.sh`` was not run. The ``+sync_late`` runs are not part of the
mutation test, for the reason given above. Removing either term from a
scratch copy of the RTL was not tried under ``+sync_late``, so this record
shows that both terms are reached, not that a missing term would be
caught. Only the first stages of the four handshake synchronizers are
disturbed, by one cycle at most. The reset synchronizers and a late second
stage are not modelled, and no gate-level run was made.

The toggle echo of release 1.3
------------------------------

From release 1.3 the core copies ``flush_seen`` into ``flush_echo`` only
while it is in ``IDLE`` and sees no request, and holds it otherwise (the
run record Register port fix for the flush and echo). With the probe
unchanged, both counts were non-zero even with ``+late_percent=0`` (285 and
286), so the check that needs late resolution no longer failed. The probe
now counts a cycle for a term when the core is out of reset, a copy is
pending (``flush_seen`` differs from ``flush_echo``) and that term alone
keeps the copy from being made at the edge. Run echo-2, ``bash
scripts/flush_echo.sh`` with seed 1 and 120 trials, on release 1.3's RTL:

::

    flush echo held by one term alone: state == IDLE in 135 cycles, ~request_seen in 54 cycles
    BENCH PASS

and with ``+late_percent=0``, exit 1:

::

    flush echo held by one term alone: state == IDLE in 0 cycles, ~request_seen in 0 cycles
    ERROR edge 26271: the state == IDLE term of the flush echo was never reached
    ERROR edge 26271: the ~request_seen term of the flush echo was never reached
    BENCH FAIL

The probe still counts only that a blocking case is reached. It does not
check that ``flush_echo`` stayed unchanged after such an edge, so an echo
that ignored one term would probably still give a non-zero count. Whether
the formal check (``make prove-flush``) fails on such an echo was not
tried.
