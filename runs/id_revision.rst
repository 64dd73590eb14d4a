Revision field of the identification word
=========================================

The identification word ``ID`` read 0x4D495201 in releases 1.0, 1.1 and
1.2. From release 1.3 on, bits 31:8 hold the block code 0x4D4952 and bits
7:0 a revision, 0x02 in release 1.3 (the Graffias-MIR interface, section
Register map). The reference model gives the two fields as ``BLOCK_CODE``
and ``BLOCK_REVISION``. On every read of ``ID`` the top testbench checks
each field against the model's word and prints one error line for each
field that differs, with the expected and the read value. Every other read
keeps its whole-word check. This record is run id-1.

The run
-------

Both targets are in ``mk/id_revision.mk``. They were run with a build
folder outside the checkout's own:

::

    make -f mk/id_revision.mk BUILD=FOLDER id-revision id-revision-old

Each target builds ``mir_top_tb`` in Verilator 5.046 with four build jobs,
from the model and testbench of the working tree and the RTL and SRAM
models of one release, and runs ``+test=csr +seed=1``. That run reads
``ID`` at its start, writes 0 to it and reads it again. ``id-revision``
takes the RTL of release 1.3 and passes on ``BENCH PASS`` with no error
line. ``id-revision-old`` extracts ``rtl`` and ``sim`` of commit 4b82d3c
(release 1.2) with ``git archive`` into ``$(BUILD)/id_revision/r12`` and
passes only when the bench ends on ``BENCH FAIL`` with at least one
revision line and no other error.

Results
-------

======================== ======================================== ===============
RTL                      ``ID`` reads                             Bench
======================== ======================================== ===============
release 1.2 (4b82d3c)    revision 0x01 against 0x02, both reads   ``BENCH FAIL``
the RTL of release 1.3   0x4D495202, both reads                   ``BENCH PASS``
======================== ======================================== ===============

On release 1.2's RTL:

::

    test csr seed 1 period 0.909 ns
    ERROR edge 114: ID revision (bits 7:0) expected 0x02, read 0x01
    ERROR edge 559: ID revision (bits 7:0) expected 0x02, read 0x01
    BENCH FAIL

On the RTL of release 1.3:

::

    test csr seed 1 period 0.909 ns
    BENCH PASS

Both targets passed, the second because the bench failed as required
(``id-revision-old: the bench fails on release 1.2's RTL, on the revision
field only``). The two builds took 154 s and 146 s, the runs 1.4 s and
1.7 s, and the make call 5 min 3 s in all, beside a long flow build on the
same machine. The same bench and model were also built by hand, with the
options of the targets, against a second extraction of release 1.2's RTL,
and gave the same four lines.

The block code check was seen to fail once. A scratch copy of the model
with ``BLOCK_CODE`` set to 0x4D4953, built with the RTL of release 1.3,
gave:

::

    ERROR edge 114: ID block code (bits 31:8) expected 0x4d4953, read 0x4d4952
    ERROR edge 559: ID block code (bits 31:8) expected 0x4d4953, read 0x4d4952
    BENCH FAIL

The bench's twelve runs of the design and ``+test=flush_echo +seed=1``
were then run on the build of the RTL of release 1.3, and each ended on
``BENCH PASS`` with no error line. Five of them (``csr``, ``core_reset``,
``reg_reset``, ``reg_reset_ratio`` and ``flush_echo``) read ``ID``.

What was not checked
--------------------

Only RTL was simulated. The netlists of release 1.3 and its metal-only ECO
were not, and the sign-off's bench, coverage and mutants checks were not
run with the new model and testbench. ``scripts/flush_echo.sh``, which
builds the probe bench around this testbench, was not run. On release 1.0
RTL a read of ``ID`` answered with an older access's data now gives a
block code line and a revision line in place of one whole-word line, so the
lines quoted in the run record Register reset at other clock ratios are no
longer what the bench prints there. That run was not repeated.
