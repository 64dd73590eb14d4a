Register port answer after a short register reset
=================================================

On release 1.3's RTL, a register reset shorter than one ``reg_clk`` period
can make the master take another access's answer as its own. The master is
reset at the same pin as the port and drops ``csr_req`` at once, while the
port sees the reset only at the third ``reg_clk`` edge after the fall and
runs on until then. When the core's answer to the withdrawn access A
arrives at the first of those edges (E1), the port raises ``csr_ack`` with
A's data although ``csr_req`` is low. The master, out of reset, samples
``csr_ack`` low at E1 and raises its next access B. At E2 it samples
``csr_ack`` high and takes A's answer for B, and at E3 the reset clears
``csr_ack``. B's read returns A's data, and B's write is acknowledged but
never done. The same happens with the answer at E2, where the port's input
register still holds the high ``csr_req`` sampled before the fall.

This record has the testbench run (short-1), the formal check with a master
that follows the reset pin (pin-proof-1) and the change on release
1.3's layout (clean-31).

The fix
-------

``mir_reg_port`` passes an answer to the master only while ``csr_req`` is
high both at the edge that takes the core's answer and at the edge before
(its input register ``request_in``). Otherwise it drops the core request as
before, raises no ``csr_ack`` and returns to ``IDLE``, so the answer is
discarded and a later request waits until the core's acknowledge has
fallen. Nothing else changes, and the read data register still loads on
every answer. ``csr_req`` now reaches the port's state and ``csr_ack``
registers through two gates as well as its input register, which is timed
against the port budget of 2.0 ns like any input.

The test (run short-1)
----------------------

``mir_top_tb +test=reg_reset_short`` runs 160 trials at the rated clocks
(``clk`` 910 ps as generated, ``reg_clk`` 5 ns). Each trial writes
``LIMIT0`` with a new value, reads ``ID`` or one of two ``ENCAP`` entries
once without a reset to find the ``reg_clk`` edge of its ``csr_ack``, and
raises the same read again 91 ``reg_clk`` periods later, at the same phase
of the two clocks. A ``reg_rst_n`` pulse of 0.2 to 4.8 ns then falls and
rises between edges E0 and E1, placed so that the older answer is due at
E1, E2, E3 or E4. The master drops ``csr_req`` in the same time step as the
fall and raises its next access on ``LIMIT0`` just after E1: a read, or a
write of a new value with a read back. A trial that does not place its
pulse as intended fails, and the run fails with fewer than 20 trials at E1
or at E2. ``make reset-short`` runs seed 5 on this tree's RTL and must end
on ``BENCH PASS``. ``make reset-short-old`` runs it on release 1.3's RTL
(commit 4318261) and must end on ``BENCH FAIL`` with a ``LIMIT0`` read
answered with the ``ID`` word and a lost write. Sign-off's bench runs the
same seed on the RTL and the netlists.

=================== ======================= ================== =========================
RTL                 Older answer due at     Failed trials      Bench
=================== ======================= ================== =========================
release 1.3         E1 57, E2 47, E3 26,    57, 47, 0, 0       ``BENCH FAIL``, 60 wrong
                    E4 30                                      reads, 44 lost writes
this tree           E1 63, E2 50, E3 31,    0, 0, 0, 0         ``BENCH PASS``
                    E4 16
=================== ======================= ================== =========================

Of the 60 wrong reads on release 1.3, 14 returned the ``ID`` word and 46 an
``ENCAP`` entry. The stale ``csr_ack`` rose at the predicted edge in all 104
failed trials. Seeds 1 to 4 and 6 to 8 also pass on this tree, each with 46
to 67 trials at E1 and at E2. The runs ``reg_reset``, ``reg_reset_ratio
+seed=3``, ``csr`` and ``flush_echo +seed=1`` still pass.

Two changes to the bench came with the run. Its register monitor cleared
its count of edges since a register reset only when it saw ``reg_rst_n``
low at an edge, which a pulse between edges never is, so it now also
clears it on the fall; without that it reported 104 false errors of
``csr_ack`` falling while ``csr_req`` was high on release 1.3. The bench
also stops at an error limit of 20 in every other run, and this run raises
it so that each trial is judged.

Limits of the run: the next access is always on ``LIMIT0`` and raised 10 ps
after E1, with no trigger traffic, no core reset and only the rated clocks.
Pulses narrower than 0.2 ns are not tried. A master that raised its next
``csr_req`` after the release but before E1 still gets the withdrawn
access's answer on this tree's RTL (49 wrong reads and 57 lost writes in a
probe of 160 trials). The interface now says that ``csr_req`` changes only
just after a ``reg_clk`` edge, except at the master's reset, which rules
such a master out. At the rated clocks the older answer's edge did not
depend on the phase (edge 5 for ``ID`` and 6 for ``ENCAP``), so the phase
sweep adds little.

The formal check (run pin-proof-1)
-------------------------------------

The formal check of the flush and echo (``formal/flush_echo_check.sv``)
could not show this fault. Its master kept the four-phase rules whenever
the port's internal register reset was high, so it never dropped
``csr_req`` in the two edges before the reset reached the port, and the
assertion judged the port's internal answer rather than what the master
sees. The master now follows the ``reg_rst_n`` pin: while the pin is low it
is in reset and ``csr_req`` is low from the next solver step, and out of
reset it keeps the rules on the values it samples at each ``reg_clk``
rise. Every answer that it takes after power-on is checked, not only the
first after a register reset: a read's ``csr_rdata`` must come from a core
access started with its own address, direction and data after it raised
the request, and a write must have been done by such an access out of
core reset (``answer_own``). A taken answer must also stay until
``csr_req`` falls (``answer_held``). A third cover asks for the case
itself: a pulse after which the core answers the withdrawn access and the
master raises its next one before the reset reaches the port.

Results in clean-31 (commit 5bd9053, yices through SymbiYosys):

=========================== ============================== ============= ===================== ==========
Target                      RTL and task                   Depth         Result                Time
=========================== ============================== ============= ===================== ==========
``prove-flush``             this tree, cover               80            PASS                  89 s
``prove-flush``             this tree, register resets     90 (bounded)  PASS                  40 min
``prove-flush-1.3``         release 1.3, register resets   90            FAIL, ``answer_own``  23 s
                                                                         at step 55
``prove-flush-old``         release 1.2, register resets   90            FAIL, ``answer_own``  28 s
``prove-flush-bad``         no drain term, register resets 90            FAIL, ``answer_own``  7 s
``prove-flush-core``        this tree, core resets free    64 (prove)    FAIL, ``answer_own``  37 s
                                                                         at step 57
``prove-flush-core-ratio``  this tree, core resets free,   120 (bounded) PASS                  31 min
                            three ``clk`` rises per
                            ``reg_clk`` cycle
=========================== ============================== ============= ===================== ==========

Run pin-proof-1 tried the other tasks on this tree's RTL in a folder of
its own: with core resets free and two ``clk`` rises in every ``reg_clk``
cycle (task ``ratio``) the check fails at step 84 (311 s), and with core
resets alone and free clocks (task ``every``) at step 69 (437 s). With core
resets alone and two rises per cycle (task ``every_ratio2``, depth 120 at
that time) it found no failure through step 117 and then reached its
four-hour time-out, so that case is undecided; the task now stands at depth
110, which was not run on its own. A copy of ``core_ratio3`` at depth 140
passed in 3 h 50 min. The ``replay``
task still passes (58 min), but no longer gives the trace that the top
testbench replays, whose master keeps ``csr_req`` high through its reset. On
release 1.3's RTL the register task fails on ``answer_own`` at step 55,
and the fixed RTL passes it.

What the check does not cover: every result is bounded, and k-induction
was not run on the register task (on the ``prove`` task it fails, as the
base case does). The master changes ``csr_req`` only at ``reg_clk`` rises
out of reset, as the interface now asks, so a master that raised it
between a release and the next edge is not tried. Power-on holds both
resets together, and the core reset stays high after it in the register
task.

The layout (run clean-31)
-------------------------

Clean-31 is a clean clone of this repository. ``make release-1.3
THREADS=8`` rebuilt release 1.3 from commit 4318261 in a build folder of
its own (20:48 to 23:15), release 1.2 inside it first (to 23:07); both
matched their checksums of final DEF and netlists. That folder was linked
into the clone's build folder, its checksums were checked again, its
``checked`` mark was touched, and the ``make signoff`` recipe ran by hand:
``make clean``, ``make base`` (nothing to do), ``make final-part views
final-top handoff THREADS=8``, the two recorded sign-off runs and the
project checks.

First try (commit 18597f6, six spares on islands 8 and 32). The change
came out clean after the router's third pass. Sign-off's equiv, frozen and
rtl passed, but electrical failed on slew at SS::

    FAIL  electrical   9 of 13 items passed, 86 s
          fail slew/func/SS: 16 pins over; worst spare_32_nor2_0/A 0.4697 ns (at most 0.32), spare_17_nor2_0/A 0.4359 ns (at most 0.32)

``u_reg_port._59_``, an INVx1 in the port that already fed release 1.3's
gate on island 17, had gained a 130 um branch to island 32, and
``u_reg_port._83_`` (AND3x1, 0.38 ns) and the NOR2 that drove the idle
term 130 um back to the port (0.32 ns) were over too. The run was stopped.

Second try (commit d153439, ten spares). The answer for island 32 comes
from a second inverter on ``_77_`` at island 8, ``~register_reset_n``
reaches island 32 through island 37's spare buffer, and the idle term
returns through island 32's second inverter and an inverter of island 9
beside the port. The patch step, route and timing ran again from the
change's description in the same folder (23:44 to 23:56)::

    patch: 10 spare cells used, 10 nets added, 20 touched nets
    patch: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0
    eco: clean after pass 4
    eco_timing: paths through the 10 spare cells in use: setup 2156.9 ps, hold 110.3 ps (worst over the corners)
    eco_timing: top setup 27.0 ps, hold 7.0 ps

The four route passes marked 5, 9, 1 and 0 markers on the touched nets,
mostly corner spacing on M3 against wires of the port's neighbours. Five
neighbours were routed again and ten markers became keep-outs.

Sign-off::

    SIGNOFF PASS mir_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mir_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

================================ ================== ==================
Figure                           Release 1.3        Release 1.4
                                 (clean-30)         (clean-31)
================================ ================== ==================
top setup, SS                    +26.6 ps           +26.6 ps
top hold, FF                     +7.6 ps            +7.6 ps
paths through the new spares     n/a                setup +2,156.9 ps,
                                                    hold +110.3 ps
flat func setup, SS / TT / FF    +24.1 / +146.4 /   +24.1 / +146.2 /
                                 +206.2 ps          +206.2 ps
flat shift setup, SS / FF        +289.9 / +538.6 ps +206.5 / +519.8 ps
flat hold, SS / FF               +18.6 / +7.0 ps    +18.6 / +7.0 ps
clock spread, SS                 85.0 ps            85.0 ps
clock slew, port register skew   33.1 ps, 23.1 ps   33.1 ps, 23.1 ps
power, block                     270.2 mW           270.2 mW
spares left at the top           296 (1.76%)        286 (1.73%)
================================ ================== ==================

The shift mode's worst setup is now ``reg_rst_n`` into the port's
``state[0]``, through the buffer, island 32 and island 9, timed by the
reset's maximum delay. The layout checks all passed with their bad inputs
(floorplan, withdrawn shape, scan shift through 37 chains, four-state
reset, flat timing, hand-off SDC, spare coverage, shift endpoints, macro
map, and the ECO's own bad inputs, ``eco-hand-bad`` now on a moved pin and
a non-spare of this change). The floorplan and targets checks first
stopped because release 1.3's rebuild does not hold release 1.2's placed
top; commit 73094e6 takes it from release 1.2's build inside release 1.3's
folder, and both then passed (targets 34 ok, 0 failed). ``signoff run
--release`` was not run.
