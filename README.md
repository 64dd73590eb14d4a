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

The RTL, the reference model and both benches are complete, and both levels
are placed at full size with all 30 macros. Clock tree synthesis, routing,
GDS and the sign-off runs of the whole block are not done yet, so the design
is **not signed off**. Every timing figure below is an estimate from
placement with ideal clocks, and the SRAM views are typical only.

Closed:
- interface specification, plan, design review table (doc/)
- RTL of both levels, benches on RTL with 7-cycle latency, 8 triggers and
  2 mirror words per cycle
- coverage and mutants at both levels (partition 30 of 30 and 20 of 20,
  top 29 of 30 and 19 of 20)
- scan shift simulation through all 8 chains of the placed partition
- flow through placement at both levels, with scan chains stitched, within
  the -45 ps placement goal
- floorplan, withdrawn-shape and four-state reset checks in CI

Open:
- clock tree, hold repair, routing, GDS, hand-off views from a routed
  database, and every sign-off check beyond function and `--early`
- the targets that need a routed database (insertion delay, skew, IR drop,
  routing layers as drawn)
- the top's worst placed path, -2.5 ps from a skid buffer's request to
  output 1's room counter
- the block's cell count, 35% over the planned 96,000

## Targets and results

The figures come from commit 03ca0e8 (flow and RTL) with the benches of the
commit that carries this README.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.1 GHz (909 ps) at SS | partition WNS +11.2 ps, top -2.5 ps (placed, estimate) | part-3, top-2 |
| Register clock | 200 MHz, asynchronous | timed in top-2, no violation | top-2 |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none | `make check-withdrawn` |
| Macros | 30 | 30 (6 per partition, 6 at the top) | part-3, top-2 |
| Placed cells | about 96,000 | 129,304 (4 x 29,454 + 11,488) before clock tree and hold buffers | part-3, top-2 |
| Queue depth | 4 to 12 | 4 | part-3 |
| SLVT share | at most 35% | 0% partition, 0.2% top | part-3, top-2 |
| Partition utilization | 53% at start | 53.0% at start | part-3 |
| Top regions | 52% | 50.3% centre, 50.8% register corner, 13.4% over the strip | top-2 |
| Channels | at most 12 um | 10 um | top-2 |
| Pin edges | triggers south, mirrors north, register port west | as specified | `make check-floorplan` |
| Clock insertion | at most 595 ps | not yet measured (no clock tree) | |
| Clock skew | at most 100 ps | not yet measured | |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | not yet measured | |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | set in the flow, not yet routed | |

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
15 cores. Other targets: `make place-part`, `make part` (with the views for
the top), `make place-top`, `make picture`.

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
