Surviving mutants of the top
============================

The top's mutation test (``signoff run signoff/mir_top.toml --only
bench,coverage,mutants``) catches 29 of 30 mutants of the full draw and 19
of 20 of the control draw. The same two survive as in earlier runs:

::

    15,all,survived,,rtl/top/mir_rf_64x64.v:13: u_oq1_hi.read_enable stuck at 1 at pin ren_in of u_oq1_hi.u_macro
    control draw: the register port's settle counter one reg_clk cycle early

    bench        15 of 15 runs passed
    coverage     lines 100%, branches 99.668%
    mutants      all 29 of 30 (96.667%), control 19 of 20 (95%)

We looked for a port-level test that catches each one. Neither can be seen
at the block's ports at the specified clocks in functional mode, so no test
was added, and the design and the draw stay as they are. Both are listed in
the README as weaknesses of the testbench.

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

To back the argument we hashed every output (both mirror ports on every
``clk`` edge, ``csr_ack`` and ``csr_rdata`` on every ``reg_clk`` edge) in a
copy of the testbench, on the clean RTL and on a copy with ``u_oq1_hi``'s
read enable tied to 1. The workload, credits, encap, fairness, core_reset
and random (seed 3) runs gave identical hashes, while the macro's read data
differed, so the mutant was active inside. Only pulsing ``scan_en`` during a
run made the port hashes differ, which is outside functional mode.

Register port settle counter one cycle early
--------------------------------------------

After a register reset the register port waits for the core's status to
settle through its synchronizers before it raises the first request. With
the counter one ``reg_clk`` cycle short, the first request can rise one edge
earlier and its decision uses the status sampled one edge earlier. The
internal request has been low since the reset reached the logic, at least
two ``reg_clk`` edges (10 ns) before, and at 1.1 GHz the core answers within
about three ``clk`` cycles (2.7 ns), so busy and acknowledge cannot newly
rise in that cycle. A falling busy or a core leaving reset makes both
designs raise the request on the same edge, and a core entering reset holds
the early request until the reset ends, as it holds the clean one.

The only difference at the ports is that the first access after a register
reset is acknowledged one ``reg_clk`` cycle (5 ns) sooner with the same
data. The specification gives no latency for that access, so a test of it
would check the RTL's cycle count rather than the specification. In 600
register-reset trials at the specified clocks, each with an older access in
flight, a reset of 0.1 to 30 ns and the next access raised as early as the
protocol allows, neither design returned wrong data. The mutant acknowledged
5.0 ns earlier in 510 trials and at the same time in 90.

Weakness found
--------------

With a slower core clock the clean design breaks the specification's rule
that the first access after a register reset is answered with its own data.
In the same trials at ``clk`` periods of 11 to 16 ns it answered with the
older access's data (for example the identification word ``0x4D495201``).
At 18 ns and above neither design failed in 600 trials, and the mutant fails
from about 7 ns. The protection holds only because ``clk`` is much faster
than ``reg_clk``, and the specification states no minimum ratio between the
two clocks. At the specified 1.1 GHz and 200 MHz it holds. No run was added
to the testbench for it, since it would run outside the specified clocks.

What was not done
-----------------

The trials above ran in an experimental copy of the testbench outside the
repository. The hashing and the slow-clock runs are not part of the
committed testbench.
