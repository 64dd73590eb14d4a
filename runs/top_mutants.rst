Mutants of the top
==================

The top's mutation test (``signoff run signoff/mir_top.toml --only
design,bench,coverage,mutants``) on the register port fix, with the
``reg_reset_ratio`` run and the read check in the queue macro's model,
catches every mutant of both draws:

::

    bench        16 of 16 items passed (12 runs)
    coverage     lines 100% (684 of 684), branches 99.67% (302 of 303)
    mutants      all 30 of 30 (100%), control 20 of 20 (100%), 0 proved equivalent

The branch left out is ``rtl/top/mir_reset_sync.v:26``, the test-mode arm
of the reset synchronizer. An earlier run, before the last change to the
run's trial mix, drew the same 50 mutants and gave the same figures. Among
them are the output queue's read enable and the new flush synchronizer in
the core:

::

    15,all,caught,test=reg_reset,rtl/top/mir_rf_64x64.v:13: u_oq1_hi.read_enable stuck at 1 at pin ren_in of u_oq1_hi.u_macro
    17,all,caught,test=reg_reset,rtl/top/mir_sync.v:13: u_cfg.u_flush_sync.stage1 inverted

On release 1.0 RTL with the testbench of that release the same test caught
29 of 30 mutants of the full draw and 19 of 20 of the control draw. The
read enable survived in the full draw and the register port's settle
counter in the control draw. The sections below give what became of each.
The mutation test was not run on release 1.0 RTL with the new testbench,
because its ``reg_reset_ratio`` run fails there with no mutant on.

Output queue read enable stuck at 1
-----------------------------------

With ``scan_en`` at 0 only two registers of ``mir_out_queue`` take the
queue macro's read data: ``mirror_data``, through a clock gate enabled by
``~held & (buffered | read_valid)``, which takes ``buffer`` instead when
``buffered`` is set, and ``buffer``, through a gate enabled by
``read_valid & (held | buffered)``. Either way the read data is taken only
on the edge after a real read. At that read the clean and the mutated macro
read the same address of the same contents, since an extra read never
changes the memory, so the value taken is the same and every register and
output follows. A read during a write of the same entry happens only while
the queue is empty, and the real read one edge later returns the new word
before anything takes the data.

To back the argument every output was hashed (both mirror ports on every
``clk`` edge, ``csr_ack`` and ``csr_rdata`` on every ``reg_clk`` edge) in a
copy of the testbench, on the clean RTL and on a copy with ``u_oq1_hi``'s
read enable tied to 1. The workload, credits, encap, fairness, core_reset
and random (seed 3) runs gave identical hashes, while the macro's read data
differed, so the mutant was active inside. Only pulsing ``scan_en`` during a
run made the port hashes differ, which is outside functional mode.

No port test can catch it, but the extra reads cost power. The Graffias-MIR
interface, section Merge and mirror outputs, now states the property: a
queue macro is read only when the output register or the buffer takes the
data at the edge after the read, so each word is read once. The macro's
simulation model, which the sign-off uses for RTL and gate-level runs,
checks what the macro's pins show of it. Reading an entry a second time
with no write to it in between is an error. Each port keeps its own
record (write counts on one side, the count seen at the last read on the
other), so the check does not depend on the order of a write and a read on
the same edge. The first read of each entry is not judged, which keeps the
check quiet before reset.

The clean design cannot trip it. The read pointer moves on at every read
and never passes the write pointer, so between two reads of an entry there
is a write to it, and while the core reset holds the pointers at 0 the
queue is empty and nothing is read. Every run passed with the check, on
release 1.0 RTL (apart from the ``reg_reset_ratio`` run, which fails on the
register port) and on the register port fix. A scratch copy of the fix with
``u_oq1_hi``'s read enable tied to 1 failed all 12 runs, each at 1 ns while
the core reset was still asserted:

::

    %Error: fakeregfile_64x64.v:49: Assertion failed in mir_top_tb.dut.u_oq1_hi.u_macro: entry 0 read again with no write since its last read

The top's scan shift simulation reads the queue macros at random while it
shifts, so ``scripts/scan_shift.sh`` passes ``+no_read_check`` to it. That
simulation needs the placed top and was not run with the change. The
four-state reset check (``scripts/xcheck.sh``) passed with the check on, and
still failed as it must without resets.

Register port settle counter one cycle early
--------------------------------------------

In release 1.0 RTL the register port waits for the core's status to settle
through its synchronizers before it raises the first request after a
register reset. With the counter one ``reg_clk`` cycle short, the first
access after the reset was acknowledged one ``reg_clk`` cycle (5 ns) sooner
with the same data at the specified clocks, and the specification gives no
latency for that access. The register port fix removes the counter (see
runs/reg_reset_ratio.rst), so this mutant is gone with the code, and the
fix's own control draw holds no survivor.

Weakness found
--------------

The register reset trials behind that argument also found that release 1.0
RTL breaks the specification's rule that the first access after a register
reset is answered with its own data when ``clk`` is slow against
``reg_clk``. It answered with the older access's data (for example the
identification word ``0x4D495201``). The ``reg_reset_ratio`` run now covers
this at ``clk`` periods up to 50 ns and ``reg_clk`` periods up to 50 ns. It
fails on release 1.0 RTL and passes on the register port fix
(runs/reg_reset_ratio.rst).

What was not done
-----------------

The output hashing above ran in an experimental copy of the testbench
outside the repository and is not part of the committed testbench.
Gate-level simulation was not run with the read check.

With the flush_echo run
-----------------------

The mutation test was run again (``--only
design,bench,coverage,mutants``, two jobs) after the ``flush_echo`` test
went into the testbench as an extra bench run of ``mir_top_tb``
(``+test=flush_echo +seed=1``). The draw is the same 50 mutants, and every
one was caught by a run of the design's own bench before the extra run:

::

    bench        16 of 16 items passed (12 runs, 26.3 s of RTL simulation)
    coverage     lines 100% (684 of 684), branches 99.67% (302 of 303)
    mutants      all 30 of 30 (100%), control 20 of 20 (100%), 0 proved equivalent

The uncovered branch is still ``rtl/top/mir_reset_sync.v:26``. The guard
terms of the flush echo are still not in either draw. The late resolution
runs that reach them (the run record Flush echo under late synchronizer
resolution) reach into the design, so they cannot run in the mutation
flow, whose netlist is flattened, and they are not part of these figures.
