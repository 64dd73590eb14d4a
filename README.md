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

The picture is the routed block of clean-19, release 1.0, with the
partition's layout in its four places and the SRAMs drawn as outlines
(`make picture`, a generated file). It was not drawn again for release 1.1,
whose ECO added 35 cells in the register port's fence and moved none.

## Targets and results

Every figure of release 1.1 comes from clean-21, the `make signoff` build of
commit a6dd997 from a clean clone, which rebuilt release 1.0 from its commit
and put the register port ECO on its top: its sign-off runs, its release
sign-off runs (`signoff run --release`), flat timing and the project's
checks on its final databases. The partition is release 1.0's, byte for
byte. Release 1.0's figures (clean-19) are in doc/eco_1_1.rst where they
differ.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +19.3 ps, hold +7.3 ps, extracted, all modes and corners | clean-21, release sign-off |
| Core clock, top | 1.1 GHz | setup +13.4 ps, hold +5.6 ps (release 1.0: +12.4 and +1.4 ps), extracted, all modes and corners | clean-21, release sign-off |
| Core clock, flat | 1.1 GHz, every mode and corner | func: setup +19.3 / +124.9 / +179.3 ps, hold +14.9 / +13.6 / +5.6 ps at SS / TT / FF; shift: setup +89.6 and +390.3 ps, hold +33.3 and +9.2 ps at SS and FF | clean-21, flat timing |
| Clock slew | at most 60 ps at TT | 48.3 ps (top), 53.5 ps (partition) | clean-21, release sign-off |
| Port register skew | within 45.5 ps of the mean (5% of the period) | 32.2 ps (top), 8.1 ps (partition) | clean-21, release sign-off |
| Electrical | Liberty's slew, capacitance and fanout | met at both levels | clean-21, release sign-off |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| First access after a register reset | its own data at any clock ratio | 486 resets over `clk` 0.909 to 50 ns and `reg_clk` 5 to 50 ns, no miss | `mir_top_tb +test=reg_reset_ratio` |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none in 18 netlists and DEFs | `scripts/check_no_withdrawn.sh` on clean-21's build folders, hand-off views included |
| Macros | 30 | 30 (6 per partition, 6 at the top) | doc/macro_map.rst |
| Die area | partition at most 12,120 um2, block at most 74,600 um2 | 12,111 um2 and 74,590 um2 | clean-21, sign-off goals |
| Placed cells | about 96,000 | 4 x 33,239 + 16,472 = 149,428 with clock trees, hold buffers and tie cells | clean-21, release sign-off |
| Clock insertion | at most 595 ps from the corner pin | 472.1 ps, SS | clean-21, flat timing |
| Clock skew | at most 100 ps across the hierarchy (90 aimed at) | 80.3 ps at SS, 77.2 ps at TT | clean-21, flat timing |
| Partition clock pins | at most 250 ps, within 10 ps of each other | 223.7 to 226.0 ps at SS, 2.3 ps apart | clean-21, flat timing |
| Channels | at most 12 um | 9.98 to 10.03 um | `make check-floorplan`, clean-21 (release 1.0's placement) |
| Pin edges | triggers south, mirrors north, register port west | as specified, unchanged by the ECO (frozen check) | `make check-floorplan`, clean-21 |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | as specified | sign-off routing checks |
| SLVT share | at most 35% | 2.2% of the block (2.5% at the top) | clean-21, `make check-targets` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%, top 1.411% (VDD) and 1.483% (VSS), summed 1.861% and 1.936% | clean-21, sign-off and `make check-targets` |
| Power | for information | partition 56.0 mW (its smoke test), block 268.4 mW on the workload | clean-21, release sign-off |

## Status

**Release 1.1** is release 1.0 with the register port fix of the
Graffias-MIR interface, section Resets: after a register reset the first
access is answered with its own data at any ratio of `clk` to `reg_clk`.
It was put on release 1.0's signed-off top as an ECO (doc/eco_1_1.rst), and
the partition is release 1.0's, byte for byte. Release 1.1 is commit
a6dd997. Its `make signoff` from a clean clone (run clean-21, 2026-12-22,
2 h 44 min at 8 threads) rebuilt release 1.0 with its manifest's checksums,
put the ECO on its top, and gave **SIGNOFF PASS mir_part** (27 passed) and
**SIGNOFF PASS mir_top** (29 passed, the frozen check against release 1.0's
top and the equivalence checks against release 1.1's synthesis and RTL
among them), recorded in `runs/signoff.csv`. Every project check passed:
scan shift through all 37 chains at their new lengths, the four-state
reset check, flat timing in every mode and corner, the targets script (34
ok), the floorplan and withdrawn-shape checks, the macro map's refusal of
the withdrawn shape and the reading of the hand-off SDC, each also on its
bad input. `signoff run --release` then passed at both levels (mir_part 28
passed, mir_top 30). The clone of clean-21 started at 810dccd and was moved
forward to a6dd997 while release 1.0 was being rebuilt, before any stage of
release 1.1 ran (runs/release_1_1.rst, section Clean-21). The pending list
is empty. The top's hold at FF, release 1.0's thinnest figure at +1.4 ps,
is +5.6 ps. The commits after a6dd997 change documents and run records
only.

**Release 1.0** is commit 34b3405 (run clean-19, 2026-12-22, SIGNOFF PASS
at both levels and in `signoff run --release`). Its commit builds it with
its own make, and `make release-1.0` does that from this tree: it unpacks
commit 34b3405 into `build/release-1.0`, builds its final databases there
and checks them against the checksums of the release 1.0 hand-off
manifest (`eco/release_1.0.sha256`). Rebuilt so on this machine, both
matched (rebuild-1 in 88 min, and clean-21).

Closed in release 1.1 (records in `runs/`):
- the first register access after a register reset at any clock ratio:
  the bench run `reg_reset_ratio` fails on release 1.0's RTL (seed 3, `clk`
  14.3 ns: the identification read returned `0x0299F517`) and passes on
  release 1.1's, on the RTL and on both netlists (runs/reg_reset_ratio.rst)
- the two surviving top mutants: the settle counter's went with the code,
  and the output queue's read enable stuck at 1 is caught by the queue
  macro model's read check, which holds the property now written in the
  interface specification; mutants 30 of 30 and 20 of 20
  (runs/top_mutants.rst)
- the hand-off SDC stands alone: written per mode from the final timing
  session with the port budgets resolved, and read in sta with the sign-off
  script hidden (`make handoff-sdc`, runs/handoff_reading.rst, section
  Stand-alone SDC)
- the cause of the failing ECO routes: the detailed router keeps every wire
  of a net it was not given, so cells that grow or are added under released
  wires cannot be reached; and it stops on one scan enable pin of the
  routed top (DRT-1231) even with nothing changed (runs/release_1_1.rst)

Open:
- the ECO's route frees every signal net and keeps the untouched clock
  nets' wires. Routing only the touched nets, as planned, was tried four
  ways and stuck at 200 to 580 violations in the register port's full
  fence, so `nets_rerouted` is about 13,000 rather than a few dozen
  (runs/release_1_1.rst)
- the frozen table names the six new flops as well as the removed cells,
  because the clock tree item counts new sinks
- the slew ECO of the full flow (release 1.0's, FLOW=full) still routes only
  its changed nets and falls back to its input when the route is not clean,
  as in clean-19 and rebuild-1; release 1.1 does not run it, and it was
  not changed
- the DRT-1231 stop on `u_skid_ig1.entry1[17]/SE` is not understood beyond
  what the probe showed; a route that frees that pin's net goes past it
- two terms of the core's flush echo (`state == IDLE`, `~request_seen`)
  are not reached by any simulation: the first is covered by the busy and
  acknowledge guard, the second only matters when the two synchronizers
  resolve one edge differently (runs/reg_reset_ratio.rst)
- the hand-off SDC resolves the port budgets against the reference
  registers that sign-off picks at SS; at TT and FF sign-off picks its own,
  up to 5.9 ps apart on port paths at the top (runs/handoff_reading.rst)
- shift mode leaves many endpoints unconstrained with both the
  constraints and the hand-off SDC (1,140 in the partition, 2,597 at the
  top), not traced
- the block is 4 x 33,239 + 16,472 standard cells against the planned
  96,000; most of the difference is logic (doc/plan.rst, section Size)
- earlier items stand: the targets script's VSS figure (three digits of the
  log against sign-off's own), 36 against 32 unloaded drivers, Liberty
  VDD/VSS as plain pins, the top Liberty needs propagated clocks, capture
  mode is not timed, and the crossing exceptions name whole clocks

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
also run once on a bad input, where it must fail. It takes about 7 minutes
on 15 cores.

`make signoff` builds release 1.1 from an empty build folder: release 1.0
from its commit (`make release-1.0`, checked against its checksums), the
partition copied from it, the top's synthesis of this tree's RTL, and the
register port ECO on release 1.0's final top (`make final-top`: netlist
difference, netlist and placement, route, extraction, timing, final files
and merged GDS, each a stage in `eco/` or `flow/`). It then builds the
hand-off views, runs `signoff` on the partition and the top (recording
`runs/signoff.csv`), and the project's own checks: the floorplan and
withdrawn-shape checks, the scan shift simulation through all 37 chains,
the four-state reset check, flat timing in every mode and corner
(`make flat-timing`), the targets script (`make check-targets`), the macro
map's refusal of the withdrawn shape and the reading of the hand-off SDC
(`make handoff-sdc`), each also on its bad input. It fails at the end with
a list of what failed. It took 2 h 44 min at 8 threads in clean-21, 93 minutes
of it for release 1.0.

`FLOW=full` selects the flow that built release 1.0 from RTL at both levels
(mk/full.mk); CI runs it up to the partition's placement and the top's
synthesis. The release flow (the default, mk/release.mk) never runs the
full flow's stages.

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
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes, release-change note, release 1.1 ECO note, macro map |
| `rtl/` | Verilog: `common/`, `part/` (the partition), `top/` |
| `sim/` | behavioural models of the macros and the clock gate, for simulation |
| `model/` | reference model used by the benches |
| `tb/` | the partition and top benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `mk/` | make rules of the release flow (release 1.0 rebuilt, the ECO), the full flow and the hand-off views |
| `eco/` | the register port ECO of release 1.1: netlist difference, netlist and placement, route and timing stages, and release 1.0's checksums |
| `scripts/` | CI, floorplan, withdrawn-shape, four-state, scan shift, flat timing, targets, macro map, size and picture scripts |
| `tests/` | inputs of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the runs table and run records |
