Flat timing: the scan input and the trigger hold
================================================

Flat timing of part-8 and top-5 missed on two paths that the top's own
sign-off run passed:

::

    func SS    setup_path 1 -13.8 scan_in[28] u_part3/cfg_rdata[19]$_SDFF_PN0_/SI clk
    shift FF   hold -0.3 ps trig_ig0_valid -> u_part0 ig_valid register

Scan input in functional mode
-----------------------------

The first question was whether the case analysis reaches the scan mux. It does.
In the flat session, with the top's functional constraints:

::

    u_part3/cfg_rdata[19]$_SDFF_PN0_/SE 0
    u_part3/scan_en X

The enable pin of the flop is at 0, and the path is still timed, because
the library's setup and hold checks at ``SI`` of the scan flop carry no
condition on ``SE``, so OpenSTA has nothing to disable. The partition's own
run and its timing view time these paths too (the view has setup and hold
arcs on every ``scan_in`` bit, as the reading of the hand-off views found).
The path fails only in flat timing because of where its budget starts:

::

     454.9  454.9   clock network delay (propagated)       reference register
     303.0  757.9 v input external delay
      15.1  773.0 v scan_in[28] (in)
      34.0  807.1 v wire653/Y (BUFx12f_ASAP7_75t_R)
      66.3  873.4 v place2452/Y (BUFx6f_ASAP7_75t_L)
     278.4 1151.8 v u_part3/hold5213/Y (BUFx2_ASAP7_75t_R)
     ...
     392.0 1301.0   clock network delay (propagated)       capture flop in u_part3
             -13.8   slack (VIOLATED)

The input delay counts from the reference register, here a top register at
455 ps, while the capturing flop sits in u_part3, whose clock pin was at
248.5 ps, and the partition's hold buffers on its scan input (added for
shift mode at FF) take about 400 ps at SS.

The fix names these paths. In functional mode scan enable is held at 0, so
no flop takes its scan input, and ``constraints/mir_top_func.sdc`` now gives
every path from the 37 ``scan_in`` ports a second cycle for setup
(``set_multicycle_path -setup 2``, with ``-hold 1`` so that the hold check
stays where it was) with that reason. A full false path was tried first and
stopped the top's global placement, since it left the partitions' scan
input pins as unconstrained endpoints in ``check_setup``, and the sign-off
wants a clocked port to keep its hold check. The exception holds only while
every such path ends at a flop's scan input whose enable is held at 0, so
the flat timing script proves it in functional mode before it times
anything: it walks the timing graph forward from each ``scan_in`` port
through wires and combinational arcs and requires every endpoint to be an
``SI`` pin whose cell's ``SE`` is at logic 0 under the case analysis. On
part-8 and top-5, with the false path of the first try:

::

    flat_timing: scan_input_endpoints 37 every one a scan input with its enable at 0
    flat_timing: setup_wns_ps 14.7

With the scan enable's case analysis taken out of the constraints the proof
must fail, which ``make flat-timing-bad`` requires (clean-2's line is given
under Result).

Shift mode still times the same paths from the same ports with its own
budget, and passes.

Trigger hold and the port reference
-----------------------------------

Port budgets count from ``at_mean_arrival``, the register nearest the mean
clock arrival over the registers that the session sees. The top's own run
sees the partitions as timing views, so its mean covers the top's registers
only (456.5 ps at SS on top-5). Flat timing sees every register of both
levels, 89% of them in the partitions, and found 428.0 ps. At FF the two
differed by 10.7 ps, and a trigger input into u_part0, whose hold the top's
run met with the later reference, missed by 0.3 ps in flat timing.

The two references agree when the two levels' registers have the same mean
arrival, which is what the new clock tree stage aims at (the run record
Clock slew and balance across the hierarchy, step 5). The reference is then
stated once, in the integration notes: the mean clock arrival over the
block's registers, which the top's own run and flat timing both measure
within a few picoseconds. The hold repair of the top (tree stage, global
route and the ECO) works against the top's own reference, and with the
means equal the flat run sees the same budget.

Result
------

Flat timing of part-8 and top-5 with the constraints and scripts of commit
fda1de6, one mode and corner a session:

====== ====== =========== ==========
Mode   Corner Setup (ps)  Hold (ps)
====== ====== =========== ==========
func   SS     +14.7       +20.7
func   TT     +152.8      +11.8
func   FF     +211.4      +0.5
shift  SS     +188.0      +29.5
shift  FF     +469.0      -0.3
====== ====== =========== ==========

The scan input path is closed on top-5 (``scan_input_endpoints 37``). The
trigger hold miss stays, since top-5 still has the old tree, and it is in
``signoff/pending`` until a routed top with the balanced tree is measured.
With the scan enable's case analysis taken out of the constraints the run
stops as it must:

::

    flat_timing: FAIL, 37 of 37 endpoints behind the scan inputs are no scan input held by its enable, first u_reg_port.core_write_data[31]$_DFFE_PN_/SI

These runs also showed that the script reported a miss without failing:
the shift run at FF listed ``hold_violations 1`` and exited 0, so
``make flat-timing`` and ``make signoff`` would have passed with it. The
script now ends with a verdict and fails on any setup or hold miss, after
writing its reports, and ``make flat-timing`` runs every mode and corner
before it fails. Run again on top-5:

::

    flat_timing: FAIL, 0 setup and 1 hold violations in shift at FF

On the rebuilt tree
-------------------

Clean-4 (commit 3e1eef5) is the first routed top with the clock tree stage
that brings both levels' register means together. Its ``make signoff`` ran
flat timing on its final netlists and SPEF:

====== ====== =========== ========== ==================================
Mode   Corner Setup (ps)  Hold (ps)  Port reference, mean over clk (ps)
====== ====== =========== ========== ==================================
func   SS     +4.6        +23.4      439.1
func   TT     +108.0      +12.9      344.5
func   FF     +165.1      +2.3       293.3
shift  SS     +133.8      +33.3      440.8
shift  FF     +399.6      +6.2       296.8
====== ====== =========== ========== ==================================

Every mode and corner passes there, the trigger hold in shift mode at FF
with +6.2 ps where top-5 had -0.3 ps. The partition clock pins of that
build still came late and apart (270.7 to 297.5 ps at SS) and the clock
spread over both levels was 107.1 ps, which the run record Clock slew and
balance across the hierarchy takes up.

Clean-10 (commit 6b30f09), with the partition branch balanced again in the
ECO on routed parasitics, passes too, with more hold margin at FF:

====== ====== =========== ========== ==================================
Mode   Corner Setup (ps)  Hold (ps)  Port reference, mean over clk (ps)
====== ====== =========== ========== ==================================
func   SS     +19.3       +22.5      389.6
func   TT     +138.3      +13.9      306.3
func   FF     +194.5      +7.8       261.6
shift  SS     +161.8      +33.3      389.2
shift  FF     +457.5      +10.3      263.4
====== ====== =========== ========== ==================================
