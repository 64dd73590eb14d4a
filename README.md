# Graffias-MIR

Graffias-MIR is the mirror session copy generator of a switch ASIC. It takes
one mirror trigger per direction per cycle from each of four packet
pipelines, samples each trigger against its session's threshold with an
LFSR, polices the sampled ones with a per-session token bucket, and sends
truncated copy descriptors to the packet buffer on two 112-bit mirror
outputs with credit flow control. It is built for ASAP7 at 1.1 GHz in the SS
corner (0.63 V, 100 C) as four hardened partitions `mir_part`, one per
pipeline, under the top `mir_top`, with 30 SRAM macros.

![Placed top: the four partitions as abstracts along the south edge, the strip above with the skid buffers, the centre cluster with its six macros, and the register corner at the west end](doc/layout.png)

The picture is the placed top of run top-2 (`make picture`, a generated file).

## Status

The RTL, the reference model and both benches are complete. The partition
is placed, clock-tree synthesized, routed and streamed to GDS (run part-7),
and its full `signoff` run gives **SIGNOFF PASS mir_part** (29 checks
passed, the rest not applicable). The top has its clock tree (run top-3)
but stops at global route with 12,649 overflow over the centre cluster, so
it has no route, GDS or full sign-off run. The block as a whole is **not
signed off**. The SRAM views are typical only, so every timing figure rests
on typical macro models and is an estimate.

Closed:
- interface specification, plan, design review table (doc/)
- RTL of both levels, benches on RTL with 7-cycle latency, 8 triggers and
  2 mirror words per cycle, also from random and all-ones starting states
- coverage and mutants at both levels (partition 30 of 30 and 20 of 20,
  top 29 of 30 and 19 of 20)
- flow through placement at both levels within the -45 ps placement goal,
  and through routing, GDS and hand-off views for the partition
- partition sign-off: SIGNOFF PASS, with 0.450% static drop against its
  0.5% share after the M5 straps were made denser (runs/partition_ir.rst)
- scan shift simulation through all 8 chains of the placed partition, the
  four-state reset check, the floorplan and withdrawn-shape checks, all in CI

Open (each miss stands in `signoff/pending`):
- top global route overflow (design review R13 in practice), then the top's
  route, GDS, IR drop, hand-off views and full sign-off run
- clock skew across both levels, about 153 ps against 100 ps, and two
  partition clock pins at 252 to 254 ps against their 250 ps budget
  (estimates from run top-3 on the views of part-6; flat timing across the
  hierarchy not run)
- the top's worst path after its clock tree, -6.7 ps from a skid buffer's
  request through the allocator to an output's room counter
- `make signoff` end to end, flat timing, and RTL freeze
- the block's cell count, about 55% over the planned 96,000

## Targets and results

The figures come from commit 17ef6d7. Partition sign-off figures are from
its full `signoff` run on run part-7 (also in `runs/signoff.csv`); the top's
are from run top-3, made with the views of part-6.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +19.3 ps, hold +7.3 ps, extracted, all modes and corners | part-7, sign-off |
| Core clock, top | 1.1 GHz | setup -6.7 ps, hold -1.1 ps after the clock tree (estimate) | top-3 |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none | `make check-withdrawn` |
| Macros | 30 | 30 (6 per partition, 6 at the top) | part-7, top-3 |
| Placed cells | about 96,000 | 4 x 33,239 + 16,154 = 149,110 with clock trees and hold buffers | part-7, top-3 |
| Queue depth | 4 to 12 | 4 | part-3 |
| Clock insertion | at most 595 ps from the corner pin | 240 to 254 ps to the partition pins, 129 to 212 ps inside (mean, FF to SS), top registers 444 to 547 ps (estimate) | top-3, part-7 |
| Clock skew | at most 100 ps across the hierarchy | 26.5 ps inside the partition; about 153 ps across levels (estimate) | part-7, top-3 |
| SLVT share | at most 35% | 2.1% of the partition (686 of 33,119 cells, the clock tree buffers) | part-5 |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%; top not run | part-7 |
| Partition utilization | 53% at start | 53.0% at start, 70.1% of the core after routing | part-3, part-7 |
| Top regions | 52% | 50.3% centre, 50.8% register corner, 13.4% over the strip | top-2 |
| Channels | at most 12 um | 10 um | top-2 |
| Pin edges | triggers south, mirrors north, register port west | as specified | `make check-floorplan` |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | partition routed to M6, power pins on M6; top not routed | part-7 |
| Partition power | for information | 56.0 mW on the workload | part-7, sign-off |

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
`make signoff` (every level from a clean build, then `signoff` and the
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
| `scripts/` | CI, floorplan, withdrawn-shape and four-state checks |
| `tests/` | inputs of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the runs table and run records |
