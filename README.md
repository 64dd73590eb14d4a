# Graffias-MIR

Graffias-MIR is the mirror session copy generator of a switch ASIC. It takes
one mirror trigger per direction per cycle from each of four packet
pipelines, samples each trigger against its session's threshold with an
LFSR, polices the sampled ones with a per-session token bucket, and sends
truncated copy descriptors to the packet buffer on two 112-bit mirror
outputs with credit flow control. It is built for ASAP7 at 1.1 GHz in the SS
corner (0.63 V, 100 C) as four hardened partitions `mir_part`, one per
pipeline, under the top `mir_top`, with 30 SRAM macros.

![Placed top: the four partitions as abstracts along the south edge, the strip above with the skid buffers along its foot, the four output queue macros and their fenced channels at the centre, an encapsulation macro at each end, and the register corner beside the west one](doc/layout.png)

The picture is the placed top of run top-5 (`make picture`, a generated file).

## Status

The RTL, the reference model and both benches are complete, and the RTL is
frozen at commit 257d08f. Both levels are placed, clock-tree synthesized,
routed and streamed to GDS. The partition's full `signoff` run gives
**SIGNOFF PASS mir_part** (run part-7, reproduced as part-8). The top's full
run (top-5) gives **SIGNOFF FAIL mir_top**, with 28 checks passed and one
failed (clocks: 12 register clock pins see up to 103.8 ps of slew at the
typical corner against 60 ps). The block as a whole is **not signed off**.
The SRAM views are typical only, so every timing figure rests on typical
macro models and is an estimate.

Closed:
- interface specification, plan, design review table (doc/)
- RTL of both levels, benches on RTL with 7-cycle latency, 8 triggers and
  2 mirror words per cycle, also from random and all-ones starting states
- coverage and mutants at both levels, in CI (partition lines 99.8% and
  branches 99.5%, mutants 30 of 30; top lines 100%, branches 99.7%, mutants
  29 of 30)
- RTL freeze (doc/plan.rst, section RTL freeze)
- both levels through placement, clock tree, routing, ECO, GDS and views;
  scan chains stitched at both levels (8 per partition, 4 on `clk` and 1 on
  `reg_clk` at the top)
- partition sign-off: SIGNOFF PASS, 0.450% static drop against its 0.5%
  share (runs/partition_ir.rst)
- the top's global route, after the encapsulation macros moved to the ends
  of the strip (design review C4, runs/top_route.rst)
- scan shift simulation through every chain of the block (37), the
  four-state reset check, flat timing across both levels, the targets
  script, the floorplan and withdrawn-shape checks

Open (each miss stands in `signoff/pending`):
- the top's clock slew: 12 of its 3,033 register clock pins see up to
  103.8 ps at the typical corner against 60 ps (sign-off check clocks). The
  worst (`u_queue0.write_pointer[6]`) shares its leaf buffer with the four
  clock pins of output 0's queue macros, about 100 fF; a buffer of their
  own for the macro clock pins is the next change
- the clock pins of u_part0 and u_part1 at 283.7 ps and 264.1 ps from the
  corner pin against the plan's 250 ps budget; insertion (528.0 ps) and
  skew across both levels (97.0 ps) are within their limits
- flat timing in func mode misses setup by 13.8 ps on one path, from
  `scan_in[28]` to the first flop of a chain in u_part3, which only shift
  mode uses (scan enable is held at 0 in func), and in shift mode at FF it
  misses hold by 0.3 ps on a trigger input of u_part0, whose port budget
  flat timing counts from a partition register instead of the top's port
  registers
- `make signoff` has not been run end to end from a clean checkout. The
  partition's stages ran under make, the top's stages of top-5 ran the same
  stage scripts one at a time, and make finds both up to date
- the block's cell count, about 55% over the planned 96,000

## Targets and results

The figures come from commit 39e9d33. The partition's are from its full
`signoff` run on part-8 (the same netlist and layout as part-7, also in
`runs/signoff.csv`), the top's from its full `signoff` run on top-5, and the
figures across both levels from the flat timing and the targets script
(`make check-targets`) on the final netlists and parasitics of part-8 and
top-5.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +19.3 ps, hold +7.3 ps, extracted, all modes and corners | part-8, sign-off |
| Core clock, top | 1.1 GHz | setup +14.7 ps, hold +2.9 ps, extracted, all modes and corners | top-5, sign-off |
| Core clock, flat | 1.1 GHz | func at SS: setup -13.8 ps on one scan input path that only shift mode uses, +14.7 ps otherwise, hold +20.7 ps; func at FF: hold +0.5 ps; shift at FF: hold -0.3 ps on a trigger input (open items above) | part-8 and top-5, flat timing |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none | `make check-withdrawn` |
| Macros | 30 | 30 (6 per partition, 6 at the top) | part-8, top-5 |
| Placed cells | about 96,000 | 4 x 33,239 + 18,412 = 151,368 with clock trees and hold buffers | part-8, top-5 |
| Queue depth | 4 to 12 | 4 | part-3 |
| Clock insertion | at most 595 ps from the corner pin | 528.0 ps at the latest pin (the east encapsulation macro), SS | flat timing |
| Clock skew | at most 100 ps across the hierarchy | 97.0 ps (431.0 to 528.0 ps over 26,116 register and macro clock pins), SS | flat timing |
| Partition clock pins | at most 250 ps (plan) | u_part2 246.3 ps, u_part3 248.5 ps; u_part0 283.7 ps and u_part1 264.1 ps are over | flat timing |
| SLVT share | at most 35% | 2.2% of the block (3,282 of 151,368 cells), 2.2% of the partition, 2.1% of the top | `make check-targets` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%, top 1.411% (VDD) and 1.486% (VSS), summed 1.861% and 1.936% | part-8, top-5, sign-off |
| Partition utilization | 53% at start | 53.0% at start, 70.1% of the core after routing | part-3, part-8 |
| Top regions | 52% | placed: 53.5% and 53.9% (output channels), 53.6% (allocator), 51.4% (register corner), 13.0% over the strip | top-5 |
| Channels | at most 12 um | 9.98 to 10.03 um | `make check-floorplan` |
| Pin edges | triggers south, mirrors north, register port west | as specified | `make check-floorplan` |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | as specified | sign-off routing checks |
| Power | for information | partition 56.0 mW, block 268.6 mW on the workload | part-8, top-5, sign-off |

## Running

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), Yosys, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make, Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of `signoff` at both levels (lock, design,
bench, coverage, mutants), the flow of the partition through placement,
the top's synthesis, `signoff run --early` at both levels, the Icarus
four-state reset check, the scan shift simulation of the placed partition,
the floorplan check and the withdrawn-shape check. Each project check is
also run once on a bad input, where it must fail. It takes about 20 minutes on
15 cores. Other targets: `make place-part`, `make final-part`, `make views`
(the partition's hand-off views), `make place-top`, `make final-top`,
`make flat-timing` (both levels' final netlists and parasitics in one
timing run, per mode and corner), `make check-targets` (the targets that
`signoff` does not measure), `make signoff` (every level from a clean
build, then `signoff`, the scan shift simulation of both levels and the
project's checks, hours), `make picture`. Each stage is redone only when
the content of its inputs changes.

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes, release-change note |
| `rtl/` | Verilog: `common/`, `part/` (the partition), `top/` |
| `sim/` | behavioural models of the macros and the clock gate, for simulation |
| `model/` | reference model used by the benches |
| `tb/` | the partition and top benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | CI, floorplan, withdrawn-shape, four-state, scan shift, flat timing and targets checks |
| `tests/` | inputs of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the runs table and run records |
