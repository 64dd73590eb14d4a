# Graffias-MIR

Graffias-MIR is the mirror session copy generator of a switch ASIC. It takes
one mirror trigger per direction per cycle from each of four packet
pipelines, samples each trigger against its session's threshold with an
LFSR, polices the sampled ones with a per-session token bucket, and sends
truncated copy descriptors to the packet buffer on two 112-bit mirror
outputs with credit flow control. It is built for ASAP7 at 1.1 GHz in the SS
corner (0.63 V, 100 C) as four hardened partitions `mir_part`, one per
pipeline, under the top `mir_top`, with 30 SRAM macros.

![Routed block: the four partitions with their own layouts along the south edge, each with its six SRAMs, and the strip above them with the four output queue macros at its centre and an encapsulation macro at each end](doc/layout.png)

The picture is the routed block of clean-16b (clean-16's partition, and
its top continued with commit 51d63ca, see Status), with the partition's
layout in its four places and the SRAMs drawn as outlines (`make picture`,
a generated file).

## Targets and results

The partition's figures come from clean-16, the clean `make signoff` build
of commit c4a070d (its release sign-off run; the partition is byte for byte
that of part-8 and clean-10). The top's and the flat figures come from
clean-16b: clean-16's routed top continued with the slew and setup ECO of
commit 51d63ca, then its sign-off run (not recording), flat timing and the
project's checks on its final databases. Clean-16b is not a clean build
(see Status). `runs/signoff.csv` still holds clean-4's record.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +19.3 ps, hold +7.3 ps, extracted, all modes and corners | clean-16, release sign-off |
| Core clock, top | 1.1 GHz | setup +27.9 ps, hold +5.4 ps, extracted, all modes and corners | clean-16b, sign-off |
| Core clock, flat | 1.1 GHz, every mode and corner | func: setup +4.7 / +131.3 / +209.1 ps, hold +23.7 / +13.3 / +5.4 ps at SS / TT / FF; shift: setup +217.7 and +500.3 ps, hold +28.2 and +7.2 ps at SS and FF | clean-16b, flat timing |
| Clock slew | at most 60 ps at TT | 31.7 ps (top), 53.5 ps (partition) | clean-16b and clean-16, sign-off |
| Port register skew | within 45.5 ps of the mean (5% of the period) | 29.9 ps (top), 8.1 ps (partition) | clean-16b and clean-16, sign-off |
| Electrical | Liberty's slew, capacitance and fanout | met at both levels (the top also in clean-16 before the setup repair) | clean-16b and clean-16, sign-off |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none in 143 netlists and DEFs | `scripts/check_no_withdrawn.sh` on clean-16's build folder, hand-off views included |
| Macros | 30 | 30 (6 per partition, 6 at the top) | doc/macro_map.rst |
| Die area | partition at most 12,120 um2, block at most 74,600 um2 | 12,111 um2 and 74,590 um2 | clean-16 and clean-16b, sign-off goals |
| Placed cells | about 96,000 | 4 x 33,239 + 17,532 = 150,488 with clock trees and hold buffers; doc/plan.rst, section Size, itemizes clean-10 (148,553 without its tie cells) | clean-16b, `make check-targets` |
| Clock insertion | at most 595 ps from the corner pin | 464.0 ps, SS | clean-16b, flat timing |
| Clock skew | at most 100 ps across the hierarchy (90 aimed at) | 73.3 ps at SS, 53.9 ps at TT | clean-16b, flat timing |
| Partition clock pins | at most 250 ps, within 10 ps of each other | 212.4 to 217.9 ps at SS, 5.5 ps apart | clean-16b, flat timing |
| Channels | at most 12 um | 9.98 to 10.03 um | `make check-floorplan`, clean-16 |
| Pin edges | triggers south, mirrors north, register port west | as specified | `make check-floorplan`, clean-16 and clean-16b |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | as specified | sign-off routing checks |
| SLVT share | at most 35% | 2.2% of the block | clean-16b, `make check-targets` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%, top 1.411% (VDD) and 1.483% (VSS), summed 1.861% and 1.936% | clean-16 and clean-16b, sign-off and `make check-targets` |
| Power | for information | partition 56.0 mW (its smoke test), block 268.4 mW on the workload | clean-16 and clean-16b, sign-off |

## Status

The block is **not signed off**, and release 1.0 has not been made. No
`make signoff` of the current flow (commit afc1c31) has run from a clean
checkout.

The last clean build, clean-16 (commit c4a070d, `make signoff` in 3 h 11
min), gave **SIGNOFF PASS mir_part** (27 passed; its release run passed as
well) and **SIGNOFF FAIL mir_top** on setup alone: -41.9 ps at SS on the
credit path from `mirror1_credit` to `u_queue1.outstanding[7]`, which the
timing ECO had repaired on the first route's parasitics and the reroute of
every signal net made slow again. The other top failure was the pending
row for the electrical check, under which nothing failed any more: the
slew ECO closed clean-10's slew miss in a clean build. Flat timing failed
on the same path (-23.2 ps, func mode at SS); the other project checks
passed.

Commit 51d63ca adds a setup repair on the rerouted layout's extracted
parasitics to the top's slew ECO. Clean-16's routed top continued with it
(clean-16b, not a clean build) gave setup +27.9 ps and hold +5.4 ps, and
its sign-off run passed every check but the record of figures, which that
run was not asked to write (28 passed; runs/clean_rebuild.rst, sections
Clean-16 and Clean-16b). The targets table above comes from clean-16's
partition and clean-16b's top. The pending list is empty.

Commit f9323e3 lets the ECOs' detailed route go on where it used to stop
the build: it restarts after a pin without access point (DRT-1231), and
routes the signal nets of violations left at the end again, twice at most.
The restart was seen on a real route; the rounds only with the router
stubbed (runs/clean_rebuild.rst, section Routing the ECO to the end).

Clean-14's legalization failure in the top's ECO (DPL-0017 on a locked
flop) is found and fixed in c4a070d: a repair buffer that joined output
1's fence reached 0.085 um over its edge; new and resized fence members
are now moved inside their fence first (runs/clean_rebuild.rst, section
The fence edge). Clean-16 met the same case twice and legalized with
every unchanged cell locked.

Commit afc1c31 makes the top's synthesis repeatable (it was not: each
clean build met a new top layout). Its netlist differs from clean-16's and
has not been through a clean build; run top-10 took it as far as the
ECO's route (runs/clean_rebuild.rst, section A repeatable top netlist).

Closed (each with its run record in `runs/`):
- clock slew at the top (top-5 had 103.8 ps at TT), with a buffer of its
  own for each SRAM, and the port registers' skew, with the untouched clock
  wires kept through the ECO's reroute (runs/top_clock_balance.rst,
  runs/clean_rebuild.rst)
- the partition clock pins, 224.4 to 229.9 ps and 5.5 ps apart, and skew
  across both levels 60.8 ps in clean-10 (212.4 to 217.9 ps and 73.3 ps in
  clean-16b), with the H 25 um above the partitions and balanced again in
  the ECO on routed parasitics (runs/top_clock_balance.rst)
- flat timing in every mode and corner, including the trigger hold in shift
  mode at FF (+10.3 ps where top-5 had -0.3 ps), with the two levels'
  register means aimed at each other (runs/flat_timing_misses.rst); it
  failed in clean-16 on the top's credit path and passed in clean-16b
- the top's slew miss of clean-10, with the slew ECO on the rerouted
  layout: no electrical violation in clean-16, a clean build, nor in
  clean-16b (runs/clean_rebuild.rst)
- clean-14's legalization failure in the top's ECO, at a fence's edge
  (runs/clean_rebuild.rst, section The fence edge)
- the tie net's slew at the top's reset synchronizers (clean-4), with a tie
  cell for each load
- flat timing's scan input miss in functional mode, and flat timing now
  failing on any miss (runs/flat_timing_misses.rst)
- die-area goals in the locked limits; both outlines meet them
- the top's exceptions listed by endpoint, the reset exceptions narrowed
  (runs/top_exceptions.rst)
- the merge allocator's conflicting-driver warning, fixed with an
  equivalence proof (doc/plan.rst, section RTL freeze)
- `make handoff` for both levels, read once as chip integration would
  (runs/handoff_reading.rst); macro map; routed picture; integration and
  release-change notes; measured size table (doc/plan.rst, section Size);
  the integration notes and the size table carry clean-10's figures

Open:
- SIGNOFF PASS at both levels from one clean `make signoff`, and with it
  release 1.0: the setup repair of 51d63ca has run only on clean-16's
  routed top (clean-16b); `runs/signoff.csv` still holds clean-4's record
- the legalization with the locks off (the fallback for a named cell that
  is neither new nor resized) has not run in a clean build; on clean-14b
  its incremental global route of 2,430 nets had not finished after 20
  minutes on one thread
- the ECO route's rounds for violations left at the end have run only
  with the router stubbed
- the slew ECO's repeaters have not met a net with pins over the limit in
  a clean build: on clean-16 the pins they served were under it (302 ps
  and below against 320 ps), and on eco-11's database such a route stuck at
  141 violations (since then such a route passes the timing ECO's database
  on)
- two top mutants that no port test can catch, with the argument
  (runs/top_mutants.rst), and a weakness found on the way: with a core clock
  slower than about 18 ns the first register access after a register reset
  can return the previous access's data; the specification states no
  minimum ratio between `clk` and `reg_clk`
- the top's synthesis was not repeatable bit for bit (other internal net
  numbers in u_cfg, u_queue0 and u_queue1 each run), so each clean build
  met a new top layout (clean-14's DPL-0017, clean-16's setup miss). Since
  afc1c31 it sorts the design after splitnets and repeats (seven runs, one
  netlist); that netlist (9,988 cells against clean-16's 10,057) was laid
  out once, on clean-16's partition views, as far as the ECO's route (run
  top-10: setup +10.2 ps at global route, first route clean, +14.9 ps on
  its extracted parasitics), and has no final database or verdict yet
- the block is 4 x 33,239 + 17,532 = 150,488 standard cells (clean-16b)
  against the planned 96,000; most of the difference is logic (doc/plan.rst,
  section Size, itemizes clean-10)
- doc/integration.rst and doc/plan.rst (Size) carry clean-10's figures;
  they were not generated again from clean-16 or clean-16b (the macro map
  and the picture were, from clean-16 and clean-16b)

## Tools

The project needs, all installed on the build machine: the `signoff`
command, which is the project's sign-off (only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), GNU make, Python 3, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building, testing and hand-off

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of `signoff` at both levels (lock, design,
bench, coverage, mutants), the flow of the partition through placement,
the top's synthesis, `signoff run --early` at both levels, the Icarus
four-state reset check, the scan shift simulation of the placed partition,
the floorplan check and the withdrawn-shape check. Each project check is
also run once on a bad input, where it must fail. It takes about 11 minutes
on 15 cores.

`make signoff` rebuilds both levels from an empty build folder to GDS, ECOs
included, builds the hand-off views, runs `signoff` on the partition and the
top (recording `runs/signoff.csv`), and then the project's own checks: the
floorplan and withdrawn-shape checks, the scan shift simulation through all
37 chains, the four-state reset check, flat timing in every mode and corner
(`make flat-timing`), the targets script (`make check-targets`) and the
macro map's refusal of the withdrawn shape, each also on its bad input. It
takes three to four hours at 8 threads, and fails at the end with a list of
what failed.

`make handoff` writes, for both levels, GDS (the top's with the partitions
merged in), LEF abstract, Liberty at SS, TT and FF (one corner a session,
from an SDC without `set_driving_cell`), the final netlist, SPEF and SDC per
mode under `build/handoff/`, with a manifest of files, checksums and the
commit. The integration notes (doc/integration.rst) say which view serves
what. Other targets: `make final-part`, `make views`, `make final-top`,
`make macro-map` (doc/macro_map.rst from both final DEFs), `make picture`.
Each stage is redone only when the content of its inputs changes.

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes, release-change note, macro map |
| `rtl/` | Verilog: `common/`, `part/` (the partition), `top/` |
| `sim/` | behavioural models of the macros and the clock gate, for simulation |
| `model/` | reference model used by the benches |
| `tb/` | the partition and top benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `mk/` | make rules of the hand-off views |
| `scripts/` | CI, floorplan, withdrawn-shape, four-state, scan shift, flat timing, targets, macro map, size and picture scripts |
| `tests/` | inputs of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the runs table and run records |
