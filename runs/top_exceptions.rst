Timing exceptions of the top
============================

The top has two asynchronous clocks, ``clk`` and ``reg_clk``, and two reset
pins that assert asynchronously. Its constraints bound the paths between the
clocks and from the reset pins with ``set_max_delay 909 -ignore_clock_latency``
and cut their hold checks with ``set_false_path -hold``, in both modes. This
record lists what each of those exceptions covers on run top-5 (the routed
database of commit 39e9d33's flow), compares every group of endpoints with
the RTL, and narrows the one exception that covered paths that are no
crossing.

The full sign-off run of top-5 gave these figures:

::

    "exceptions": 20,
    "excepted_endpoints": 886,

The sign-off counts every exception of the SDC, so the 20 are the 12 path
exceptions (six in each mode) and the 8 case analyses. For each path
exception it counts the endpoints of a min and max search with that
exception's own ``-from``, ``-to`` and ``-through``, so a hold cut shows the
same figure as the bound beside it.

How the endpoints were found
----------------------------

::

    sta 3.1.0 -threads 4 (2 each when two sessions ran together)
    read_liberty (the sign-off timing script's SS list: ASAP7 RVT, LVT and SLVT,
                  the macro views and mir_part_ss.lib)
    read_verilog build/mir_top/6_final.v; link_design mir_top
    read_spef build/mir_top/6_final.spef
    source constraints/mir_top_MODE.sdc   (path exceptions held back)
    set_max_delay ...                      (every bound replayed)
    sta::find_timing_paths -path_delay max|min -group_path_count 10000000
        -endpoint_path_count 100000 -unique_paths_to_endpoint FROM TO THROUGH

The SDC was read with its path exceptions held back and the bounds then
put back, as the sign-off audit does, so that each search sees every path that
its exception could reach. Each bound was searched on the max side and each
hold cut on the min side. Every distinct pair of startpoint and
endpoint was kept. As a check on the path search, a structural fan-out
(``get_fanout -endpoints_only -flat``) from every ``reg_clk`` register output
and every input timed on ``reg_clk`` reaches exactly the same 50 data pins of
``clk`` registers, and from the ``clk`` side the same 35 of ``reg_clk``
registers. That fan-out was run in func mode only. The shift lists from the
path search are identical to func.

Crossings from reg_clk to clk
-----------------------------

``set_max_delay -from [get_clocks reg_clk] -to [get_clocks clk]`` and its hold
cut, in both modes. Every endpoint has exactly one startpoint on ``reg_clk``,
and it is the register that the RTL connects to it.

======================== ========= ========================================= ========================================== ======
Group                    Endpoints Example endpoint                          Reason                                     Result
======================== ========= ========================================= ========================================== ======
synchronizer first stage 1         ``u_cfg.u_request_sync.stage1$_DFF_P_/D`` request level into a two-flop synchronizer kept
held direction           1         ``u_cfg.cfg_write$_DFFE_PP_/D``           held while the request is high             kept
held address             16        ``u_cfg.cfg_addr[0]$_DFFE_PP_/D``         held while the request is high             kept
held write data          32        ``u_cfg.cfg_wdata[18]$_DFFE_PP_/D``       held while the request is high             kept
anything else            0
======================== ========= ========================================= ========================================== ======

The address is captured in 13 ``cfg_addr`` flops and in
``access_address[15:13]``. The held fields are the core side's capture
registers, loaded once the synchronized request is seen.

Crossings from clk to reg_clk
-----------------------------

``set_max_delay -from [get_clocks clk] -to [get_clocks reg_clk]`` and its hold
cut, in both modes. Again each endpoint has one startpoint, the one in the
RTL.

========================= ========= ============================================== ========================================== ======
Group                     Endpoints Example endpoint                               Reason                                     Result
========================= ========= ============================================== ========================================== ======
synchronizer first stages 3         ``u_reg_port.u_core_sync.stage1[0]$_DFF_P_/D`` status levels into a two-flop synchronizer kept
held read data            32        ``u_reg_port.csr_rdata[18]$_DFFE_PP_/D``       held until the request falls               kept
anything else             0
========================= ========= ============================================== ========================================== ======

The 85 crossings are the 85 non-reset entries of the sign-off's crossings
check, and none is a direct path between unsynchronized registers. Both
exceptions stay as they were.

Reset pins
----------

``set_max_delay -from [get_ports {rst_n reg_rst_n}]`` and its hold cut had no
``-to``, so they covered everything that the pins reach.

===== ============================ ========= ============================================= ====================================== =============
Mode  Group                        Endpoints Example endpoint                              Reason                                 Result
===== ============================ ========= ============================================= ====================================== =============
func  reset synchronizers          4         ``u_core_reset.sync[0]$_DFF_PN0_/RESETN``     asynchronous assert                    kept
func  bypass mux input             2         ``u_core_reset._8_/A1``                       none, ``test_mode`` = 0 stops the path dropped
shift reset synchronizers          4         ``u_register_reset.sync[1]$_DFF_PN0_/RESETN`` asynchronous assert                    kept
shift bypass to synchronous resets 263       ``u_skid_ig0.request$_SDFF_PN0_/D``           no crossing, see below                 own exception
===== ============================ ========= ============================================= ====================================== =============

In test mode ``mir_reset_sync`` passes the pin straight to ``core_reset_n``
and ``register_reset_n``, so in shift the reset pins reach the synchronous
reset logic of the whole top. That is 255 data pins on ``clk`` (among them
the four ``part_reset_n`` flops and ``u_cfg.active``) and 8 in
``u_reg_port`` on ``reg_clk``. These paths are no crossing, and the old
exception covered them only because it had no ``-to``. Every one of the 263
endpoints is the D pin of an SDFH scan flop whose SE pin is 1 under the
shift case analysis, so shift never captures there. The worst shift setup path of the sign-off
(``rst_n`` to ``u_skid_ig0.request``, +188.0 ps at SS) is one of them.

The reset exception now names the four reset pins of the two synchronizers'
first flops (``-to [get_pins {u_core_reset.sync*/RESETN
u_register_reset.sync*/RESETN}]``) in both modes. In shift the bypass gets
an exception of its own, ``-through`` the drivers of ``core_reset_n`` and
``register_reset_n``, with its reason. It keeps a bound because the pins
have no input delay, so without one the 263 paths would not be timed at all.
The nets' drivers are named in place of the nets because ``set_max_delay
-through [get_nets ...]`` followed by ``report_checks`` crashed sta 3.1.0.

The hold cuts on the reset pins cut nothing in either mode. A min search
from the pins with the cuts held back finds no path, because the pins have
no input delay. They stay as the pair that the sign-off's rule asks of an
asynchronous input.

After the change
----------------

The same sta script on the changed SDC finds the four reset pins under the
narrowed exception in each mode, 263 bypass endpoints under the new one in
shift, and unchanged crossing lists. Between the clocks every max path is
bounded by ``set_max_delay`` and no min path is left, so no designed
crossing is timed as a single-cycle path:

==================== ==== ======= ======= =========
From, to             Side Bounded Clocked Hold left
==================== ==== ======= ======= =========
``reg_clk``, ``clk`` max  50      0       0
``clk``, ``reg_clk`` max  35      0       0
==================== ==== ======= ======= =========

The sign-off run on top-5 with the changed SDC:

::

    signoff run signoff/mir_top.toml --only sdc,timing,crossings -j 4 --out /var/cache/graffias-mir/h_exc/so_top

    PASS  crossings    7 of 7 items passed, 94 s
    PASS  slack        42 of 42 items passed, 141 s
    OPEN  clocks       14 of 16 items passed, 259 s
    PASS  constrained  19 of 19 items passed, 259 s
    PASS  exceptions   3 of 3 items passed, 259 s
    PASS  sdc          23 of 23 items passed, 259 s
    figures: period_ns=0.909 setup_slack_ns=0.014693 hold_slack_ns=0.002862 timed_endpoints=14868 exceptions=22 excepted_endpoints=882 max_delays_ns=0.909
    SIGNOFF PARTIAL mir_top (not signed off): 8 passed; open: clocks; not run: lock, design, ...

``clocks`` is the clock slew at TT that is open since top-5. Parasitics,
electrical and corners passed as well.

=========================== ==================== ====================
Figure                      top-5, full run      top-5, changed SDC
=========================== ==================== ====================
exceptions                  20                   22
excepted endpoints          886                  882
excepted endpoints, func    182                  178
excepted endpoints, shift   704                  704
reset exceptions, func      6 + 6                4 + 4
reset exceptions, shift     267 + 267            4 + 4, 263 + 263
timed endpoints             14,870               14,868
setup slack, SS             +14.7 ps             +14.7 ps
hold slack, FF              +2.9 ps              +2.9 ps
=========================== ==================== ====================

The two timed endpoints that went are the bypass mux inputs in func
(``u_core_reset._8_/A1`` and ``u_register_reset._8_/A1``), as a comparison
of the audit's endpoint lists shows. The shift lists are unchanged.

Scan inputs in functional mode
------------------------------

After this record the functional constraints gained one more exception, a
multicycle path of two cycles for setup (and the hold check where it was)
from the 37 ``scan_in`` ports, because scan enable is held at 0 in that mode
and the scan flops' checks at ``SI`` carry no condition on the enable. It
covers the first flop of each chain (37 endpoints, 32 of them inside the
partitions, which the top's own run sees as the partitions' ``scan_in``
pins). Flat timing proves in every functional run that each path from a
scan input ends at a scan input whose enable is held at 0 (the run record
Flat timing: the scan input and the trigger hold). The full sign-off run of
clean-2 counts it with the rest.

Not checked
-----------

- The endpoint lists come from sta at SS only. The sign-off run timed all
  three corners.
- Capture in test mode (``test_mode`` = 1, ``scan_en`` = 0) is no mode of the
  sign-off. There the bypass paths would carry data, and the reset pins would
  need a port budget against their clock instead of a bound. That is outside
  the exception lines and was not changed.
- The crossing exceptions still name whole clocks. They cover only the
  designed crossings today, but a new direct path between the domains would
  fall under them without notice except through the ``excepted_endpoints``
  figure.
- ``runs/signoff.csv`` held 20 exceptions and 886 excepted endpoints for the
  top when this record was made. The clean build's sign-off runs with
  ``--record`` and writes the row again.
- The stability of the held fields while their request is synchronized is
  left to the bench, as the crossings check notes.
