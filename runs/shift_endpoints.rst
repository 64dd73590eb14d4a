Unconstrained endpoints in scan shift mode
==========================================

In scan shift mode both levels hold ``test_mode`` and scan enable at 1, and
``clk`` (with ``reg_clk`` for chain 36 of the top) shifts the chains at
100 MHz. The flops behind the clock gates shift like every other flop,
because an ICG with its SE pin at 1 passes its clock whatever its enable.
On clean-21 (release 1.1) ``check_setup`` still left 1,140 endpoints of the
partition and 2,597 of the top unconstrained in shift mode. The counts were
the same with constraints/ and with the hand-off SDC written from the final
databases.

Cause
-----

The kit's ``ICGx1_ASAP7_75t_L`` has three CLK to GCLK arcs. One has no
condition and carries both edges. The other two carry only the falling edge,
under ``ENA+(!ENA*SE)`` and ``!ENA*!SE``. Once case analysis holds SE at 1, the
first condition is constant true, and sta 3.1.0 then disables the arc without
a condition. ``report_edges`` on ``u_eg.u_queue.u_output_gate.u_icg`` of the
partition gives:

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 19.86:21.88
      v -> v 19.99:22.01
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 20.17:22.21
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 19.99:22.01

Only the falling edge of ``clk`` gets through, so every rising-edge flop
behind one of the 10 gates of the partition or the 22 gates of the top has no
rising clock. Such a flop is no capture point, and the paths that it
launches have no arrival. The flat timing of clean-21 in shift mode shows the
same thing as 5,976 register clock pins without an arrival. Setting the
gates' ENA to 1 as well does not help, because it also makes the condition
true.

Fix
---

The shift SDC of each level now sets the case analysis on the SE pins of the
scan flops (every ``SDF*`` cell, found with ``get_cells -hierarchical`` so
that flat timing of the top reaches the partitions' flops too) and no longer
on the ``scan_en`` port. The scan flops see exactly the value they saw
before. The gates' SE pins are left to the timer, which then keeps all three
arcs as in functional mode, and their clock gating checks are timed from
``scan_en`` with its 303 ps budget. At the top the partitions' ``scan_en``
pins are timed the same way. The functional SDC is not changed, because
there SE is held at 0, which leaves the first condition open.

One class is left at the top. The D pins of ``part_reset_n[0]`` to ``[3]``
and ``u_cfg.active`` see only ``rst_n`` in shift, through the test-mode reset
bypass. ``rst_n`` has no input delay, so these pins get no hold check, while
the 909 ps bound of the bypass covers their setup side (slack +136.7 ps to
+649.6 ps at SS). Shift never captures a D pin, and the top's SDC says so in
its reset bypass section. Removing the bypass's hold cut does not change the
count.

Counts
------

``scripts/shift_endpoints.tcl`` reads a level as the hand-off check does
(hand-off netlist and SPEF, the partition's Liberty view at the top, SS),
lists ``check_setup -verbose -unconstrained_endpoints`` and puts every
endpoint in one class. It fails on an endpoint that fits no class, on an
unparsed line and on a missing input. The classes are:

===================== ===========================================================
Class                 Endpoint
===================== ===========================================================
gated_capture         D or SI of a scan flop whose clock has no rising edge behind
                      a gate with SE at 1
gated_launch          D or SI of a clocked scan flop that is fed only from such
                      flops (the chain leaving a gated group)
gated_macro_input     macro input pin fed only from such flops
gated_output          output port other than ``scan_out``, fed only from such flops
gated_scan_out        ``scan_out`` port, fed only from such flops
bypass_reset_data     D of a clocked scan flop fed only from ``rst_n`` or
                      ``reg_rst_n``
===================== ===========================================================

Counts on clean-21 at SS, with the shift SDC of release 1.1 (before) and of
this change (after). The hand-off SDC gave the same counts as constraints/
at both levels, before and after (the after hand-off SDC was written by
``flow/handoff.tcl`` from the final databases of clean-21 into a separate
folder).

========= ===================== ====== ===== ==============================
Level     Class                 Before After Handling
========= ===================== ====== ===== ==============================
partition gated_capture         814    0     timed
partition gated_launch          131    0     timed
partition gated_output          190    0     timed
partition gated_scan_out        5      0     timed
partition total                 1,140  0
top       gated_capture         1,844  0     timed
top       gated_launch          330    0     timed
top       gated_macro_input     192    0     timed
top       gated_output          224    0     timed
top       gated_scan_out        2      0     timed
top       bypass_reset_data     5      5     commented, D not captured in
                                             shift
top       total                 2,597  5
========= ===================== ====== ===== ==============================

``check_setup`` also lists ``rst_n`` and ``reg_rst_n`` without an input delay at
the top, as before. The flow allows both.

Timing of the newly timed paths
-------------------------------

Worst slack in sta on the hand-off netlist and SPEF with constraints/, and
flat timing of the top with the partitions' netlists (``scripts/flat_timing.tcl``):

============= ====== ============== ============= ============= ============
Session       Corner Setup before   Setup after   Hold before   Hold after
                     (ps)           (ps)          (ps)          (ps)
============= ====== ============== ============= ============= ============
partition     SS     +9110.34       +8844.22      +27.72        +19.86
partition     FF     +9405.58       +9103.47      +8.23         +7.30
top           SS     +89.62         +89.62        +35.72        +22.97
top           FF     +390.34        +390.34       +9.21         +5.61
flat          SS     +89.6          +89.6         +33.3         +14.9
flat          FF     +390.3         +390.3        +9.2          +5.6
============= ====== ============== ============= ============= ============

There is no setup or hold violation. In flat timing at both corners every register
clock pin now has an arrival (26,119 sinks of ``clk`` against 20,143), and
the worst hold of the top moves to a flop behind a gate:

::

    flat_timing: hold_worst_ps top 14.9 u_skid_eg1.entry1[89]$_DFF_P_/D
    flat_timing: arrival_missing 0
    flat_timing: PASS, shift at SS

Bad inputs
----------

With ``CLASSES`` set to every class but ``gated_capture``, the script on the
partition's old shift SDC stops with
``FAIL, 814 of 1140 unconstrained endpoints in no class, first
desc_eg_data[0]$_DFF_P_/SI`` and exit status 1. With an SDC that does not
exist it stops with ``FAIL, no file`` and exit status 1.

Hand-off check
--------------

``scripts/read_handoff_sdc.sh`` was run in shift mode at both levels on the
new hand-off files, with the final databases of clean-21:

::

    read_handoff_sdc: mir_part shift SS agrees with constraints/ at all 12448 endpoints and in check_setup
    read_handoff_sdc: mir_top shift SS agrees with constraints/ at all 7519 endpoints and in check_setup

Its ``check_setup`` items are 0 in the partition and 7 at the top (the two
reset ports and the five D pins above). The hand-off SDC grows, because
``write_sdc`` writes one case analysis for each SE pin. The partition's goes
from 168,812 to 554,642 bytes and the top's from 413,037 to 609,638 bytes.

Sign-off on the new constraints
-------------------------------

``signoff run --only sdc,exceptions,constrained,slack,crossings`` at both
levels, on clean-21's final databases with the new shift constraints,
passed every item:

::

    mir_part  PASS slack 36 of 36, exceptions 3 of 3, constrained 19 of 19, sdc 22 of 22, crossings 2 of 2
              timed_endpoints=24816 exceptions=4 excepted_endpoints=0
    mir_top   PASS slack 42 of 42, exceptions, constrained 19 of 19, sdc 23 of 23, crossings 7 of 7
              timed_endpoints=14906 exceptions=24 excepted_endpoints=964

The check is repeated on every build by ``make shift-endpoints`` (both
levels, on the hand-off netlist and SPEF, where only the reset bypass's D
pins may stand) and ``make shift-endpoints-bad`` (the partition's shift
constraints with scan enable held at the port again, which must bring back
the 1,140 endpoints as unclassified).

Not checked
-----------

The functional mode, the TT corner and the bad inputs of ``make
handoff-sdc-bad`` were not run again on clean-21 with the new constraints.
