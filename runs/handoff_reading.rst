Reading the hand-off views (clean-19)
=====================================

``make handoff`` collects the views that chip integration takes of both
levels under ``build/handoff``, from the final databases of the build, and
writes ``build/handoff/MANIFEST.txt``. The release views are those of
clean-19, a clean clone built with ``make signoff``. Its manifest gives
commit ``34b3405``, with no ``-dirty`` mark, and these final databases:

::

    database mir_part/6_final.odb sha256 f73533c5e31ed3c68910a086bc6d9a8de3685e7e1479138aba84de724298f822
    database mir_top/6_final.odb sha256 78e2398d7a09b408e02fed8cda3c215c15a561fc59bf3f7b0e57bbef9c732c72

Every one of the 18 files matched its checksum in the manifest before the
views were read. The views were read as they are, and none was rebuilt.
Both levels of clean-19 passed sign-off. Clean-19's log does not time the
hand-off target on its own, so no build time is given here.

What was built
--------------

========== ========================================= ===============================================
View       ``mir_part``                              ``mir_top``
========== ========================================= ===============================================
GDS        final GDS, copied                         final GDS, copied (it already holds the
                                                     partitions' layout, merged in by the final stage)
LEF        the flow's ``6_final.lef``, copied        ``flow/handoff.tcl``, ``write_abstract_lef``
Liberty    the flow's views, copied                  ``flow/handoff.tcl``, one corner a session
Verilog    final netlist, copied                     final netlist, copied
SPEF       final SPEF, copied                        final SPEF, copied
SDC        ``func`` and ``shift`` from constraints/  ``func`` and ``shift`` from constraints/
========== ========================================= ===============================================

The partition's LEF and Liberty views are those that ``flow/abstract.tcl``
wrote from clean-19's routed partition, and the top was timed and signed off
with the same Liberty views. The top's Liberty views are written from the
functional SDC with its ``set_driving_cell`` line left out (a copy made
under ``build/handoff/run``), because ``write_timing_model`` would count the
clock port's driver into every arc. There is one SPEF per level for SS, TT
and FF, because the ASAP7 platform has a single set of extraction rules and
the flow extracts once.

LEF in OpenROAD
---------------

The top's LEF was read with the ASAP7 technology LEF, and the pins were
sorted by the die edge that each pin's box touches:

::

    read_lef $tech_lef
    read_lef build/handoff/mir_top/mir_top.lef
    lef: mir_top 380.000 x 196.290 um, 865 terms
    lef: VSS GROUND 422 shapes on M7 M8 M9
    lef: VDD POWER 422 shapes on M7 M8 M9
    lef: 863 signal pins

The pin edges are those of the floorplan table in the Graffias-MIR plan
(section Floorplan), and the counts follow from the Graffias-MIR interface
(section Top-level ports):

======== ========================================================== ======== ========
Edge     Pins                                                       Expected LEF
======== ========================================================== ======== ========
south    triggers, 8 streams of 59 bits                             472      472
north    mirror outputs and credits (228), ``clk``                  229      229
west     register port (83), ``reg_clk``, resets, test ports (76)   162      162
east     none                                                       0        0
======== ========================================================== ======== ========

``clk`` sits on the north edge at x = 2.03 um, the northwest corner. The
triggers of pipelines 0 to 3 run west to east and each group lies under its
partition (x = 27.04 to 71.05, 121.02 to 165.04, 215.00 to 259.02 and
309.04 to 353.05 um, with the partitions at x = 7.056, 101.040, 195.024 and
289.056 um in the GDS). The west pins lie between y = 89.3 and 148.0 um,
below the strip. The mirror pins of output 0 span x = 130.2 to 183.8 um and
those of output 1 x = 196.2 to 249.8 um. The supply pins are the full-height
M9 straps and their ends at the die edge on M7 to M9. Every layer from M1
to M9, and the six implant layers, is obstructed over the whole die.

The partition's LEF (84 by 144.18 um) has its 118 trigger pins on the south
edge and the other 298 on the north edge, ``clk`` at x = 42.01 um (the
centre), with its supply pins on M6 (27 shapes each). M1 to M6 and the
implant layers are obstructed from x = 1.08 to 82.89 um over the full
height.

Liberty in sta
--------------

A wrapper that instantiates the level and passes every port through was
generated from the hand-off netlist's port list. Each corner was read in a
session of its own:

::

    read_liberty build/handoff/mir_top/mir_top_ss.lib
    read_verilog mir_top_wrapper.v
    link_design mir_top_wrapper
    create_clock -name clk -period 909 [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]

Every port that the Liberty cell gives an arc received a zero port delay
against the clock of that arc, and ``find_timing_paths`` then had to find a
path from each input or to each output:

::

    liberty: mir_top ss 863 ports, 861 with an arc, 859 data ports timed through their arc
    liberty: without an arc: scan_en test_mode
    liberty: mir_part ss 416 ports, 412 with an arc, 411 data ports timed through their arc
    liberty: without an arc: {desc_eg_data[93]} {desc_ig_data[93]} scan_en test_mode

============ ====== ===== ======== ================ ===================================================
Level        Corner Ports With arc Timed through it Without an arc
============ ====== ===== ======== ================ ===================================================
``mir_top``  SS     863   861      859              ``scan_en``, ``test_mode``
``mir_top``  TT     863   861      859              ``scan_en``, ``test_mode``
``mir_top``  FF     863   861      859              ``scan_en``, ``test_mode``
``mir_part`` SS     416   412      411              ``scan_en``, ``test_mode``, ``desc_<dir>_data[93]``
``mir_part`` TT     416   412      411              the same
``mir_part`` FF     416   412      411              the same
============ ====== ===== ======== ================ ===================================================

No port with an arc was left without a path. The two clock pins carry the
arcs of the others and are not counted as timed. The views are of the
functional mode, where case analysis holds ``scan_en`` and ``test_mode`` at
0, so they have no arc. The direction bit of each partition descriptor is
tied inside the partition, and the top's SDC sets it by case analysis. The
``scan_in`` bits keep setup and hold arcs in the functional views. The
shift mode has no Liberty view, and its timing is read from the netlist and
its SDC.

Each view carries its own corner. Figures of the top's arcs, with clocks
propagated and zero load:

=================================================== ======== ======== ========
Arc                                                 SS (ps)  TT (ps)  FF (ps)
=================================================== ======== ======== ========
``trig_ig0_valid`` setup, from the clock pin edge   -194.7   -174.9   -163.9
``trig_ig0_valid`` hold                             229.2    198.9    186.8
``clk`` to ``mirror0_valid``, max                   653.8    491.8    403.3
``clk`` to ``mirror0_valid``, min                   651.3    491.4    402.0
``reg_clk`` to ``csr_ack``, max                     301.5    232.2    192.0
``clk`` clock tree path, min and max                324.0    248.1    207.3
                                                    406.7    325.8    282.9
=================================================== ======== ======== ========

With ideal clocks, sta takes the clock tree path off the arcs, and at SS
``mirror0_valid`` then reads 247.1 ps late and 327.2 ps early, the early
arrival after the late one. The view holds one minimum and one maximum
insertion for ``clk`` (324.0 and 406.7 ps), while in the netlist session
below the top's registers are reached from 346.5 to 471.4 ps and the
partitions' clock pins from 199.1 to 226.0 ps. Subtracting one pair cannot
give each output the latency of its own register, so integration must time
the top's views with propagated clocks, under which the arcs keep their
full clock-to-output. The partition's view holds 157.1 and 195.2 ps at SS.

Netlist and SDC in sta
----------------------

Each level's netlist was linked against the ASAP7 cells at SS (LVT, RVT and
SLVT), its macros' Liberty views and, for the top, the hand-off SS view of
the partition. Each mode's SDC and the SPEF were then read:

::

    read_verilog build/handoff/mir_top/mir_top.v
    link_design mir_top
    set ::clock_tree_built 1
    read_sdc build/handoff/mir_top/mir_top_func.sdc
    read_spef build/handoff/mir_top/mir_top.spef
    report_parasitic_annotation -report_unannotated

Linking and every SDC read gave no warning. Each session printed the kit's
30 warnings STA-1212 about its SIMPLE libraries and nothing else, so no
object of either mode's SDC went unmatched. The netlists, LEFs and Liberty
views of both levels hold the same port names (863 at the top, 416 in the
partition). The Liberty views list ``VDD`` and ``VSS`` as well, as plain
input pins.

================ =============== ============== ============== ================
Session          Unannotated     Worst setup    Worst hold     Clock latency
                 drivers         (ps, SS)       (ps, SS)       of ``clk`` (ps)
================ =============== ============== ============== ================
top, ``func``    32              +19.5          +22.9          346.5 to 471.4
top, ``shift``   32              +94.7          +35.0
part, ``func``   1               +19.3          +19.9          189.2 to 250.3
part, ``shift``  1               +9110.3        +31.4
================ =============== ============== ============== ================

The 32 drivers at the top are ``rdata_out[48]`` to ``rdata_out[63]`` of
``u_oq0_hi`` and ``u_oq1_hi``, whose nets have no load, because a 112-bit
mirror word uses 48 bits of the high macro. The one in the partition is
``test_mode_input_buffer2591``, a buffer whose output net has no load. The
setup figure of the top is at SS only and lies above the +12.4 ps of
clean-19's sign-off run of the top. The sign-off command extracts its own
parasitics, and the difference was not traced.

At the top, ``report_clock_latency`` gives ``west_bus1[83]`` (346.5 ps) and
``u_queue0.queue_read_address[4]`` (471.4 ps) as the ends of the range. It
leaves out the partitions' clock pins, which the clock paths of
``report_checks`` reach at 199.1 to 226.0 ps through the ``clkbuf_part_*``
branch. In the partition's wrapper the same command does list the
partition's clock pin, and why it skips them at the top was not traced.

Note that the hand-off SDC files source the sign-off command's
``sdc.tcl`` for their port budgets. Read without ``::clock_tree_built`` set
and without propagated clocks, the budgets count from the clock edge at the
port instead of from the mean arrival at the port registers.

GDS in KLayout
--------------

::

    gds: mir_top top cells ['mir_top'], 150 cells, bbox 0.000 0.000 380.000 196.290
    gds: mir_top empty cells ['fakeram7_256x32', 'fakeram_256x64', 'fakeregfile_128x64', 'fakeregfile_64x64']
    gds: mir_part in the top: 4 placements, bbox 0.000 0.000 84.000 144.180, 331693 shapes in the cell itself, 514160 child instances
    gds: mir_part.gds cell shapes 331693 child instances 514160

The top's GDS has one top cell of the LEF's size, and its ``mir_part`` cell
is placed four times, unrotated, at y = 5 um and the x positions given
above. It has the same 331,693 shapes and 514,160 cell instances as the
partition's own GDS. The memory cells are empty, because the kit's macros
ship no layout, so integration must merge the memories' layout or treat
them as black boxes.

Against the earlier reading
---------------------------

The earlier reading was of the views of part-8 and top-5, built from commit
``9a7fe83-dirty``, whose top SDC files were uncommitted working copies.
Clean-19's partition database has the same checksum as part-8's, so its
LEF, Liberty views, netlist and SDC files are byte for byte the same. Its
GDS differs only in the date stamps of the library and structure headers,
and its SPEF only in the ``*DATE`` line. Every figure of the partition
above is unchanged.

The top's LEF and shift SDC are also unchanged, and with them every pin
figure. The functional SDC now adds two cycles of setup, with hold kept, on
the paths from ``scan_in``. The top itself is a new layout:

============================================= ================ ================
Figure                                        top-5            clean-19
============================================= ================ ================
``clk`` clock tree path in the SS view (ps)   199.6 and 471.8  324.0 and 406.7
``trig_ig0_valid`` setup and hold, SS (ps)    -282.5, 319.6    -194.7, 229.2
``clk`` to ``mirror0_valid``, SS max (ps)     684.5            653.8
``reg_clk`` to ``csr_ack``, SS max (ps)       304.7            301.5
Instances in the top's netlist                18,422           16,465
Worst setup, ``func`` and ``shift`` (ps)      +10.8, +188.0    +19.5, +94.7
Worst hold, ``func`` and ``shift`` (ps)       +21.1, +35.3     +22.9, +35.0
``clk`` latency range, ``func`` (ps)          234.8 to 528.0   346.5 to 471.4
Cells in the top's GDS                        153              150
============================================= ================ ================

The earliest and latest clock pins have moved as well. Top-5's range ran
from ``u_part1/clk`` to the macro of ``u_encap1``, and clean-19's runs
between two of the top's own registers. The three cells fewer in the GDS
are a different set of standard cells in use.

Failed and unchecked
--------------------

Every session of this reading ran to its end without an error. A trial of
``get_property`` on a pin's arrival in sta crashed the tool, and the clock
pins' arrivals were read from ``report_checks`` instead.

Not checked in this reading: DRC and LVS of the hand-off GDS (the files are
byte copies of the final GDS, by checksum), the Liberty views against flat
timing, and the netlist sessions at TT and FF. The clock tree path values of
the top's views were not traced to the registers that set them. The runs of
the hand-off rules on bad inputs (a missing SPEF, an SDC line that names a
missing port, a ``set_driving_cell`` that runs on to the next line, a tree
without git history) belong to the earlier reading and were not repeated on
the rules of ``34b3405``. A second ``make handoff`` on an unchanged tree was
not run, because clean-19's tree is not written to.

Stand-alone SDC
---------------

Up to now the hand-off SDC files were copies of constraints/, which source
the sign-off command's ``sdc.tcl`` to resolve the port budgets, so chip
integration could not read them without that script. ``make handoff`` now
writes each level's ``func`` and ``shift`` SDC from a timing session of
its own (``flow/handoff.tcl``, views ``sdc_func`` and ``sdc_shift``). The
session reads the final database, the SS libraries (at the top also the
partition's SS view), the final SPEF and then the mode's SDC from
constraints/ with ``::clock_tree_built`` set. The script then picks each
budget's reference register on the final parasitics, as sign-off does, and
``write_sdc -no_timestamp`` writes the constraints as the timer holds them,
with the clocks propagated.

This reading was made on release 1.0's final databases. Their checksums are
the ones at the head of this record, and the hand-off was written from a
working tree on commit ``0194d87`` with these changes, so its manifest says
``0194d87-dirty``.

What write_sdc writes
~~~~~~~~~~~~~~~~~~~~~

Every kind of constraint in constraints/ came through. Port by port, the
files hold one line for each driver, load and port delay:

============================= ============ ============ =========== ============
Lines                         part, func   part, shift  top, func   top, shift
============================= ============ ============ =========== ============
``create_clock``              1            1            2           2
``set_propagated_clock``      1            1            2           2
``set_case_analysis``         2            2            10          10
``set_timing_derate``         6            6            6           6
``set_driving_cell``          181          181          567         567
``set_load``                  235          235          820         820
``set_input_delay``           360          360          1,126       1,126
``set_output_delay``          470          470          592         592
``set_max_delay``                                       3           4
``set_false_path``                                      3           4
``set_multicycle_path``                                 2
Total lines                   1,272        1,272        3,245       3,179
============================= ============ ============ =========== ============

Clock periods and uncertainties are as written in constraints/. The cell
and net derates of 0.95 and 1.05 come out as one ``set_timing_derate``
each way, and the 0.90 and 1.10 of the macros by library cell. Every port
delay carries ``-add_delay`` and ``-reference_pin``, and none needs
``-clock_fall``, because the budgets count from the rising edge. The
exceptions keep ``-ignore_clock_latency``, and the reset bypass of shift
mode is written ``-through`` the drivers' output pins, as constraints/ names
them.

Two things needed care:

- ``write_sdc`` writes no ``set_units``, and a reader takes its units from
  the first library it loads. The view checks that the session times in ps
  and fF and puts ``set_units -time ps -capacitance fF`` on the first line,
  so that OpenSTA warns when its libraries use other units. Read back with
  the ASAP7 libraries, ``report_units`` gave 1ps and 1fF and the line gave
  no warning.
- The default of four decimals in ps is ample, because every value in the
  files is a whole number of ps or fF or a derate with two decimals.
  ``-digits 6`` only added zeros.

The reference registers are the following, at SS on the final SPEF:

======== ======= ============ ===========================================
Level    Mode    Clock        Reference register
======== ======= ============ ===========================================
part     func    ``clk``      ``u_eg.s4_length[4]$_DFF_P_``
part     shift   ``clk``      ``u_ig.s5_loop_hit$_DFF_P_``
top      func    ``clk``      ``u_queue0.buffer[29]$_DFF_P_``
top      shift   ``clk``      ``u_queue1.queue_write_address[5]$_SDFF_PN0_``
top      both    ``reg_clk``  ``u_reg_port.csr_rdata[23]$_DFFE_PP_``
======== ======= ============ ===========================================

The two modes pick different registers, because case analysis changes which
registers count towards the mean. Read back in sta and written again, each
file came out the same apart from the order of the macro derate lines.

How it was read
~~~~~~~~~~~~~~~

``scripts/read_handoff_sdc.sh LEVEL MODE`` (``make handoff-sdc`` for both
levels and modes) runs sta in a private mount namespace (``unshare
--map-root-user --mount``),
with an empty folder bind-mounted over ``/opt/signoff``, and stops unless
``/opt/signoff/sdc.tcl`` is then missing. In it, sta reads the SS libraries
of the cells and macros (at the top also ``mir_part_ss.lib`` of the
hand-off), the hand-off netlist, the SPEF and the SDC, in that order. The
kit's 30 warnings STA-1212 are suppressed, and any other warning or error
stops the script. It then reports units, clocks, ``check_setup -verbose``,
the three worst setup and hold paths of each group and the slack at every
endpoint. As a second check, the same sessions were run under ``strace``
with ``/opt/signoff`` in reach. None of the hand-off SDC sessions touched a
file under it, while a session of constraints/ opened ``sdc.tcl``.

The script then reads constraints/ with the sign-off script in reach, in
openroad from the final database, which is how sign-off reads them. Slack
at every endpoint must agree to 0.01 ps, and the ``check_setup`` items must
be the same. At 2 threads, ``make handoff-sdc`` and ``make
handoff-sdc-bad`` took 3 min 2 s together. A second ``make handoff``,
after a change to ``flow/handoff.tcl``, wrote the top's LEF and Liberty
views and the four SDC files again and gave the same manifest.

Results at SS, where constraints/ gave the same figures at every endpoint:

======== ======= ======== ========= ========= ========== ========= ===========
Level    Mode    Warnings Endpoints Differing Setup (ps) Hold (ps) check_setup
                                                                   items
======== ======= ======== ========= ========= ========== ========= ===========
part     func    0        12,405    0         +19.34     +19.86    0
part     shift   0        12,405    0         +9110.34   +27.71    1,140
top      func    0        7,472     0         +12.44     +22.93    2
top      shift   0        7,472     0         +94.66     +34.96    2,599
======== ======= ======== ========= ========= ========== ========= ===========

The worst setup slack of both levels is sign-off's own (0.019337 ns and
0.012438 ns at SS in the release's sign-off figures). The earlier reading above gave the top +19.5
ps and left the difference open. It read constraints/ in sta before the
SPEF, so the script picked its reference registers without parasitics.
Read that way again, constraints/ gives +19.48 ps at the top and +31.36 ps
of hold in the partition's shift mode (+31.4 ps above). The flow's final
stage, with SS and FF loaded together, also picks another register and
reports +19.5 ps.

The top's worst setup path starts at ``mirror1_credit``, so it depends on
the reference register. In the hand-off session the 455 ps budget counts
from that register's clock arrival:

::

    0.97  426.24 ^ u_queue0.buffer[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  455.00  881.24 ^ input external delay
   19.23  900.47 ^ mirror1_credit (in)
         1203.25   data arrival time
           12.44   slack (MET)

The two ``check_setup`` items of the top's functional mode are ``rst_n``
and ``reg_rst_n`` without an input delay, which the flow allows because the
resets are bounded by ``set_max_delay``. In shift mode both SDC versions
leave many endpoints unconstrained (1,140 in the partition and 2,597 at the
top, beside the two resets), among them the partition's ``scan_out[0]``,
``[1]``, ``[5]``, ``[6]`` and ``[7]``. The last flop of chain 0 is clocked
through the output clock gate of ``u_ig.u_queue``, whose scan enable is
held at 1, and why sta finds no path to these ports in shift mode was not
traced.

Bad inputs
~~~~~~~~~~

``make handoff-sdc-bad`` runs the script on three SDC files for the
partition's functional mode, and each must fail with its own message:

=================================== ==================================================================
Input                               Result
=================================== ==================================================================
constraints/ itself                 ``couldn't read file "/opt/signoff/sdc.tcl"`` at line 40, as an
                                    error while reading
hand-off SDC with a                 ``Warning 366 ... port 'no_such_port' not found``
``set_load`` on a missing port
hand-off SDC without                reads cleanly, then ``627 of 12405 endpoints differ``, hold
``-reference_pin``                  -169.66 ps against +19.86 ps
=================================== ==================================================================

The last case shows why the endpoints are compared and not only the worst
slack. Without the reference registers the worst setup slack stays at
+19.34 ps, because the worst setup path is internal. An ``unshare`` that
fails also stops the script, with a FAIL line.

Weaknesses
~~~~~~~~~~

The reference register is chosen at SS. At TT and FF sign-off picks its
own, one corner a session, and the hand-off SDC then times the port paths
differently from sign-off. This was measured with ``CORNER=TT`` and
``CORNER=FF``, which the script also takes:

======== ======= ============== ================= ================================
Level    Mode    Endpoints that Largest           Worst hold at FF (ps),
                 differ, TT, FF difference (ps),  hand-off and constraints/
                                TT, FF
======== ======= ============== ================= ================================
part     func    627, 627       0.74, 1.21        +8.41, +7.29
part     shift   238, 238       0.25, 0.32        +8.39, +8.07
top      func    877, 877       3.75, 5.89        +1.36, +1.36
top      shift   642, 640       1.98, 1.42        +9.35, +9.35
======== ======= ============== ================= ================================

So at FF the partition's worst hold is 1.1 ps better through the hand-off
SDC than sign-off's +7.29 ps (0.007291 ns in the release's figures), and
some of the top's port paths move by up to 5.9 ps either way. A hand-off
SDC for each corner would remove this, but the manifest lists one file for
each mode, so it was not done.

Read in sta with the sign-off script in reach, constraints/ does not give
sign-off's budgets either. In sta the script cannot tell the macros' clock
pins from the registers' (6 of the partition's, 6 of the top's ``clk``
sinks), so its mean, and with it the reference register, moves. Against
the hand-off SDC, 627 endpoints of the partition's functional mode then
differ by up to 1.69 ps, and at the top the worst setup slack reads +12.70
ps instead of +12.44 ps. This is why the script compares against openroad.

Not checked in this section: the hand-off SDC in any tool other than
OpenSTA and OpenROAD, and the full ``make signoff`` with the two new checks
in it. The hand-off SDC files were read at SS only by ``make handoff-sdc``,
and at TT and FF only for the table above.
