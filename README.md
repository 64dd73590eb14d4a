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

The picture is the routed block of clean-19, the release build, with the
partition's layout in its four places and the SRAMs drawn as outlines
(`make picture`, a generated file).

## Targets and results

Every figure comes from clean-19, the `make signoff` build of commit
34b3405 from a clean clone (release 1.0, see Status): its release sign-off
runs (`signoff run --release`), flat timing and the project's checks on
its final databases. The partition is byte for byte that of part-8.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +19.3 ps, hold +7.3 ps, extracted, all modes and corners | clean-19, release sign-off |
| Core clock, top | 1.1 GHz | setup +12.4 ps, hold +1.4 ps, extracted, all modes and corners | clean-19, release sign-off |
| Core clock, flat | 1.1 GHz, every mode and corner | func: setup +19.3 / +124.7 / +179.7 ps, hold +14.9 / +13.6 / +1.4 ps at SS / TT / FF; shift: setup +94.7 and +392.2 ps, hold +33.3 and +9.3 ps at SS and FF | clean-19, flat timing |
| Clock slew | at most 60 ps at TT | 48.4 ps (top), 53.5 ps (partition) | clean-19, release sign-off |
| Port register skew | within 45.5 ps of the mean (5% of the period) | 31.9 ps (top), 8.1 ps (partition) | clean-19, release sign-off |
| Electrical | Liberty's slew, capacitance and fanout | met at both levels (worst slew 288.9 ps at the top against 320 ps) | clean-19, release sign-off |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none in 143 netlists and DEFs | `scripts/check_no_withdrawn.sh` on clean-19's build folder, hand-off views included |
| Macros | 30 | 30 (6 per partition, 6 at the top) | doc/macro_map.rst |
| Die area | partition at most 12,120 um2, block at most 74,600 um2 | 12,111 um2 and 74,590 um2 | clean-19, sign-off goals |
| Placed cells | about 96,000 | 4 x 33,239 + 16,455 = 149,411 with clock trees, hold buffers and tie cells; doc/plan.rst, section Size, itemizes them | clean-19, release sign-off |
| Clock insertion | at most 595 ps from the corner pin | 471.4 ps, SS | clean-19, flat timing |
| Clock skew | at most 100 ps across the hierarchy (90 aimed at) | 79.6 ps at SS, 76.5 ps at TT | clean-19, flat timing |
| Partition clock pins | at most 250 ps, within 10 ps of each other | 224.0 to 226.2 ps at SS, 2.2 ps apart | clean-19, flat timing |
| Channels | at most 12 um | 9.98 to 10.03 um | `make check-floorplan`, clean-19 |
| Pin edges | triggers south, mirrors north, register port west | as specified | `make check-floorplan`, clean-19 |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | as specified | sign-off routing checks |
| SLVT share | at most 35% | 2.2% of the block (2.5% at the top) | clean-19, `make check-targets` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%, top 1.412% (VDD) and 1.483% (VSS), summed 1.861% and 1.936% | clean-19, sign-off and `make check-targets` |
| Power | for information | partition 56.0 mW (its smoke test), block 268.4 mW on the workload | clean-19, release sign-off |

## Status

**Release 1.0** is commit 34b3405. Its `make signoff` from a clean clone
(run clean-19, 2026-12-22, 2 h 22 min at 8 threads) gave **SIGNOFF PASS
mir_part** (27 passed) and **SIGNOFF PASS mir_top** (28 passed), recorded
in `runs/signoff.csv`, and every project check passed: scan shift through
all 37 chains, the four-state reset check, flat timing in every mode and
corner, the targets script (34 ok), the floorplan and withdrawn-shape
checks and the macro map's refusal of the withdrawn shape, each also on its
bad input. `signoff run --release` then passed at both levels (mir_part 28
passed, mir_top 29). The pending list is empty. The block is signed off;
the figures above are those of that run (runs/clean_rebuild.rst, section
Clean-19).

Commit 0969208, after the release, changes one thing in the flow: when the
slew ECO's route is not clean, the timing ECO's database that it passes on
now gets the stage's own file date. In clean-19 the copy kept the older
date, so make ran the slew ECO and the final stage a second time inside the
project checks; the second final database had the same checksum as the
first, so the checks read what sign-off had judged. Clean-20, a
`make signoff` of 0969208 from a clean clone (2 h 01 min), ran each stage
once and gave the same final databases, the same `runs/signoff.csv` and
SIGNOFF PASS at both levels, with every project check and both release
runs passing. Every other commit after the release changes documents and
run records only.

How the release was reached in this last stretch:
- Clean-18 (e8e4339) stopped at the top's global route with setup at
  -77.2 ps. Its top placement did not repeat top-10's: `optimize_mirroring`
  gave two results from one database, and a weak buffer chain on the
  configuration write data to u_part3 tipped with one longer route. The
  stage's hold repair, fence legalization and reroute also left 15 slew
  misses that nothing repaired.
- Commit 34b3405 leaves the top unmirrored (0.5% of the wire length) and
  has global route repair again on the rerouted parasitics while a slew,
  capacitance or setup miss remains. Trial top-11 and clean-19 then gave
  the same databases at 6 and 8 threads.

Closed (each with its run record in `runs/`):
- SIGNOFF PASS at both levels from one clean `make signoff`, and release
  1.0 from it (clean-19)
- a repeatable build: the top's synthesis sorts the design after
  splitnets (afc1c31), and the top is not mirrored (34b3405); clean-19's
  partition and its top up to the slew ECO came out byte for byte as
  earlier runs of the same inputs, and clean-20 repeated clean-19's final
  databases
- clock slew at the top (top-5 had 103.8 ps at TT; 48.4 ps in clean-19),
  with a buffer of its own for each SRAM, and the port registers' skew
  (runs/top_clock_balance.rst)
- the partition clock pins, 224.0 to 226.2 ps and 2.2 ps apart, and skew
  across both levels 79.6 ps at SS, with the H 25 um above the partitions
  and balanced again in the ECO on routed parasitics
  (runs/top_clock_balance.rst)
- flat timing in every mode and corner, including the trigger hold in shift
  mode at FF that top-5 missed by 0.3 ps (the worst hold there is +9.3 ps
  in clean-19) and the scan input paths in functional mode, with flat
  timing failing on any miss
  (runs/flat_timing_misses.rst)
- the top's slew miss of clean-10 and the credit path's setup miss of
  clean-16, with the slew and setup ECO on the rerouted layout
  (runs/clean_rebuild.rst)
- clean-14's legalization failure in the top's ECO, at a fence's edge
  (runs/clean_rebuild.rst, section The fence edge)
- the tie net's slew at the top's reset synchronizers (clean-4), with a tie
  cell for each load
- die-area goals in the locked limits; both outlines meet them
- the top's exceptions listed by endpoint, the reset exceptions narrowed
  (runs/top_exceptions.rst)
- the merge allocator's conflicting-driver warning, fixed with an
  equivalence proof (doc/plan.rst, section RTL freeze)
- `make handoff` for both levels, and the release views read once as chip
  integration would (runs/handoff_reading.rst); macro map, routed picture,
  integration notes, release-change note and the measured size table
  (doc/plan.rst, section Size), all from clean-19

Open:
- the slew ECO's route in clean-19 did not come out clean: a pin that the
  ECO had not touched had no access point (DRT-1231), and after routing
  that net again 46 violations stood in the channel above the partitions,
  through both rounds over the signal nets in them (they also involve
  clock nets and VSS, which the rounds leave alone). The stage passed the
  timing ECO's database on, as it is written to, and its three pins near
  the limit stayed under it (worst 288.9 ps against 320 ps). So the
  repeaters of the slew ECO have still not been placed in a clean build,
  and the rounds, now run on a real route, removed no violation
- the top's hold at FF is +1.4 ps (`east_bus0[67]` into
  `u_queue0.queue_write_data[67]`), the thinnest figure of the release;
  the flow's last extraction read the same figure
- the legalization with the locks off (the fallback for a named cell that
  is neither new nor resized) has not run in a clean build
- two top mutants that no port test can catch, with the argument
  (runs/top_mutants.rst), and a weakness found on the way: with a core clock
  slower than about 18 ns the first register access after a register reset
  can return the previous access's data; the specification states no
  minimum ratio between `clk` and `reg_clk`
- the block is 4 x 33,239 + 16,455 = 149,411 standard cells against the
  planned 96,000; most of the difference is logic (doc/plan.rst, section
  Size)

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

`make signoff` rebuilds both levels from an empty build folder to GDS, ECOs
included, builds the hand-off views, runs `signoff` on the partition and the
top (recording `runs/signoff.csv`), and then the project's own checks: the
floorplan and withdrawn-shape checks, the scan shift simulation through all
37 chains, the four-state reset check, flat timing in every mode and corner
(`make flat-timing`), the targets script (`make check-targets`) and the
macro map's refusal of the withdrawn shape, each also on its bad input. It
took 2 h 22 min at 8 threads in clean-19, and fails at the end with a list
of what failed.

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
