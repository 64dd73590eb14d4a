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

The picture is the routed block of runs top-5 and part-8, with the
partition's layout in its four places and the SRAMs drawn as outlines
(`make picture`, a generated file).

## Targets and results

The figures come from commit 39e9d33's runs part-8 and top-5 (full
`signoff` runs, also in `runs/signoff.csv`), and from flat timing of the
same databases with the constraints and scripts of commit fda1de6.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +19.3 ps, hold +7.3 ps, extracted, all modes and corners | part-8, sign-off |
| Core clock, top | 1.1 GHz | setup +14.7 ps, hold +2.9 ps, extracted, all modes and corners | top-5, sign-off |
| Core clock, flat | 1.1 GHz, every mode and corner | func: setup +14.7 / +152.8 / +211.4 ps, hold +20.7 / +11.8 / +0.5 ps at SS / TT / FF; shift: setup +188.0 and +469.0 ps, hold +29.5 ps at SS and **-0.3 ps at FF** (open) | part-8 and top-5, flat timing |
| Clock slew | at most 60 ps at TT | **103.8 ps** on 12 register clock pins (open); 43.3 ps with the new tree on placement parasitics | top-5 sign-off; clean-3 tree stage |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none | `make check-withdrawn` |
| Macros | 30 | 30 (6 per partition, 6 at the top) | doc/macro_map.rst |
| Die area | partition at most 12,120 um2, block at most 74,600 um2 | 12,111 um2 and 74,590 um2 | part-8, top-5, sign-off goals |
| Placed cells | about 96,000 | 4 x 33,237 + 18,410 = 151,358 with clock trees and hold buffers | part-8, top-5, `scripts/size_report.tcl` |
| Clock insertion | at most 595 ps from the corner pin | 528.0 ps, SS | part-8 and top-5, flat timing |
| Clock skew | at most 100 ps across the hierarchy (90 aimed at) | 96.9 ps, SS | part-8 and top-5, flat timing |
| Partition clock pins | at most 250 ps, within 10 ps of each other | u_part2 246.3 ps, u_part3 248.5 ps; **u_part0 283.7 ps and u_part1 264.1 ps** (open); 236.0 to 236.2 ps with the new tree on placement parasitics | top-5 flat timing; clean-3 tree stage |
| SLVT share | at most 35% | 2.2% of the block | part-8, top-5, `make check-targets` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%, top 1.411% (VDD) and 1.483% (VSS), summed 1.861% and 1.936% | part-8, top-5, sign-off |
| Channels | at most 12 um | 9.98 to 10.03 um | `make check-floorplan` |
| Pin edges | triggers south, mirrors north, register port west | as specified | `make check-floorplan` |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | as specified | sign-off routing checks |
| Power | for information | partition 56.0 mW (its smoke test), block 268.6 mW on the workload | part-8, top-5, sign-off |

## Status

The block is **not signed off**. The partition's full `signoff` run gives
**SIGNOFF PASS mir_part** (part-7, repeated as part-8, and rebuilt byte for
byte by `make signoff` in clean-1). The top's latest full run (top-5) gives
**SIGNOFF FAIL mir_top**, 28 checks passed and clocks failed (register clock
slew at TT). The clock tree stage that addresses it, and balances the two
levels, is committed (fda1de6) but has not been through routing and
sign-off: the clean `make signoff` of that commit (clean-3) was at the top's
detailed route when this session's time ran out. Every timing figure rests
on typical-only SRAM views and is an estimate.

Release 1.0 has not been made. `signoff run --release` has not been run at
either level.

Closed since top-5 (each with its run record in `runs/`):
- die-area goals added to the locked limits; both outlines meet them
  (12,111 um2 against 12,120, 74,590 um2 against 74,600, part-8 and top-5)
- `make signoff` from a clean clone (clean-1, commit 9a7fe83): both levels
  to GDS, the partition byte for byte as part-8, the top routed with no
  violations but not the same as top-5, since the top's synthesis numbers
  its internal nets differently from run to run (runs/clean_rebuild.rst)
- the clock tree stage: partition clock pins off the tree and on an H of
  their own (236.0 to 236.2 ps, within 0.3 ps of each other, where top-5 had
  246 to 284 ps), a buffer for each SRAM, delay buffers on early leaves (top
  registers 425 to 461 ps instead of a 78 ps spread), and the two levels'
  register means aimed at each other; worst clock pin slew at TT 43.3 ps
  against 60, all at the tree stage of clean-2 and clean-3 on placement
  parasitics (runs/top_clock_balance.rst)
- flat timing's scan input miss: functional mode gives the scan inputs a
  second setup cycle, and flat timing proves that each of their 37 paths
  ends at a scan input with its enable at 0; func at SS now passes on
  top-5 (+14.7 ps) (runs/flat_timing_misses.rst)
- flat timing now fails a run on any setup or hold miss; it did not before,
  so `make signoff` could have passed with a flat miss
- the top's exceptions listed by endpoint, the reset exceptions narrowed to
  the synchronizers' reset pins (runs/top_exceptions.rst)
- the conflicting-driver warning in the merge allocator, fixed with an
  equivalence proof (doc/plan.rst, section RTL freeze)
- `make handoff` for both levels, read once as chip integration would
  (runs/handoff_reading.rst); macro map (doc/macro_map.rst, `make
  macro-map`); routed picture; integration notes and release-change note
  with top-5's figures; measured size table in doc/plan.rst, section Size

Open (each miss stands in `signoff/pending`):
- a clean `make signoff` of the current commit to the end, with SIGNOFF PASS
  at both levels; clean-3 was stopped at the top's detailed route
- the top's clock slew at TT (top-5: 12 pins up to 103.8 ps against 60) until
  the new tree is signed off
- the partition clock pins of top-5 (u_part0 283.7 ps, u_part1 264.1 ps
  against 250), and skew across both levels 96.9 ps against the 90 ps aimed
  at, until the new tree is routed and measured
- flat timing in shift mode at FF misses hold by 0.3 ps on `trig_ig0_valid`
  into u_part0 on top-5; the new tree brings the two levels' register means
  together so that both timing sessions count the budget from the same
  latency, which is not yet measured on a routed top
- the tree stage balances on placement parasitics with the clock wires
  estimated on M7. One reading of clean-3's global route (its guides read
  back, SS) put the partition pins at 152 ps against 236 ps and the top
  registers about 65 ps earlier than the stage saw, so the partitions'
  registers may end up some 20 ps early against the top's after routing
- two top mutants that no port test can catch, with the argument
  (runs/top_mutants.rst), and a weakness found on the way: with a core clock
  slower than about 18 ns the first register access after a register reset
  can return the previous access's data; the specification states no
  minimum ratio between `clk` and `reg_clk`
- the top's synthesis is not repeatable bit for bit (same circuit, other
  internal net numbers), so no top figure carries over from one build to
  the next
- the block is 151,358 standard cells against the planned 96,000; most of
  the difference is logic (doc/plan.rst, section Size)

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
takes about three hours at 8 threads, and fails at the end with a list of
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
