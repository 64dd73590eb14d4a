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

The picture is the routed block of clean-26 (release 1.2), with the
partition's layout in its four places, the SRAMs drawn as outlines and the
154 spare islands marked as squares (`scripts/picture.py`, which `make
picture` runs, a generated file, from clean-26's final databases of commit
4b82d3c). The changes of releases 1.3 and 1.4, 34 spare cells and 72 nets
rerouted in all, are not visible at this scale, and the picture was not
drawn again.

## Targets and results

The table gives release 1.4. Every figure comes from clean-31
(runs/answer_fix.rst, section The layout): its recorded sign-off runs,
flat timing and the project's checks on its final databases. The
partition and the floorplan are release 1.2's.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 1.1 GHz (909 ps), SS and FF | setup +24.1 ps, hold +8.1 ps, extracted, all modes and corners | clean-31, sign-off |
| Core clock, top | 1.1 GHz | setup +26.6 ps, hold +7.6 ps, extracted, all modes and corners | clean-31, sign-off |
| Core clock, flat | 1.1 GHz, every mode and corner | func: setup +24.1 / +146.2 / +206.2 ps, hold +18.6 / +14.7 / +7.0 ps at SS / TT / FF; shift: setup +206.5 and +519.8 ps, hold +18.6 and +7.0 ps at SS and FF | clean-31, flat timing |
| Clock slew | at most 60 ps at TT | 33.1 ps (top), 51.5 ps (partition) | clean-31, sign-off |
| Port register skew | within 45.5 ps of the mean (5% of the period) | 23.1 ps (top), 8.7 ps (partition) | clean-31, sign-off |
| Electrical | Liberty's slew, capacitance and fanout | met at both levels | clean-31, sign-off |
| Trigger acceptance | 8 per cycle | 8.000 | `mir_top_tb +test=workload` |
| Mirror output | up to 2 per cycle (goal 1.99) | 2.000 | `mir_top_tb +test=workload` |
| Trigger to descriptor | at most 8 cycles | 7 in every run | `mir_part_tb`, all runs |
| First access after a register reset | its own data at any clock ratio | register resets, with the master reset at the pin: bounded proof to depth 90 passes, the short-reset run, the replay and 60,000 periodic-clock trials pass; with core resets the formal check fails (open, see Status) | `make prove-flush reset-short flush-replay reset-pairs`; `make prove-flush-core` |
| Withdrawn macro | no `fakeram_256x128` in any netlist or DEF | none in 38 netlists and DEFs | `scripts/check_no_withdrawn.sh` on clean-31's build folders, hand-off views included |
| Macros | 30 | 30 (6 per partition, 6 at the top) | doc/macro_map.rst |
| Die area | partition at most 12,120 um2, block at most 74,600 um2 | 12,111 um2 and 74,590 um2 | clean-31, sign-off goals |
| Placed cells | about 96,000 | 4 x 33,826 + 16,975 = 152,279 with clock trees, hold buffers, spares and tie cells | clean-31, `make check-targets` |
| Clock insertion | at most 595 ps from the corner pin | 476.8 ps, SS | clean-31, flat timing |
| Clock skew | at most 100 ps across the hierarchy (90 aimed at) | 85.0 ps at SS, 79.0 ps at TT | clean-31, flat timing |
| Partition clock pins | at most 250 ps, within 10 ps of each other | 224.7 to 226.3 ps at SS, 1.6 ps apart | clean-31, flat timing |
| Channels | at most 12 um | 9.98 to 10.03 um | `make check-floorplan`, clean-31 (release 1.2's placement) |
| Pin edges | triggers south, mirrors north, register port west | as specified, unchanged by the ECOs (frozen check) | `make check-floorplan`, clean-31 |
| Routing layers | partition to M6, top to M7, grid M8 and M9 | as specified; the ECOs changed only M1 to M4 and V1 to V3 | sign-off routing and frozen checks |
| SLVT share | at most 35% | 2.4% of the block (3.8% at the top) | clean-31, `make check-targets` |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | partition 0.450%, top 1.414% (VDD) and 1.486% (VSS), summed 1.864% and 1.936% | clean-31, sign-off and `make check-targets` |
| Power | for information | partition 56.1 mW (its smoke test), block 270.2 mW on the workload | clean-31, sign-off |

## Status

**Release 1.4** is built and signed off but not marked, because the
listed miss of the core resets still stands (below). It is release 1.3's
layout with one more metal-only change from spare cells on the top
(doc/eco_1_4.rst): the register port gives `csr_ack` only while `csr_req`
is still high, so that a master reset with the port at the same pin cannot
take the answer of the access it withdrew as the answer to its next one
(review row C8). The code is commit **5bd9053**, run **clean-31**: a clean
clone in which release 1.3 was rebuilt from its commit by `make
release-1.3` (20:48 to 23:15 at 8 threads, which rebuilt release 1.2
inside it; both matched their checksums), then the `make signoff` recipe
by hand: the layout at d153439 and the checks at 73094e6 and 5bd9053,
which change no input of the layout (runs/answer_fix.rst, section The
layout). `make release-1.4` rebuilds it from its commit and checks it
against `eco/release_1.4.sha256`; that target has not been run yet.

- Partition: release 1.2's, byte for byte (final DEF and netlist);
  **SIGNOFF PASS mir_part** (27 passed); setup +24.1 ps at SS, hold +8.1 ps
  at FF.
- Top: ten more spare cells (islands 8, 32, 37 and 9) and three rewired
  pins of the port's state logic, 20 nets changed and 5 neighbours routed
  again, with no cell added, removed, resized or moved
  (`eco/release_1.4_change.txt`); clean after the router's fourth pass;
  only M1 to M4 and V1 to V3 changed. Through the spares setup +2,156.9 ps
  and hold +110.3 ps (all on `reg_clk`). **SIGNOFF PASS mir_top** (29
  passed), with frozen 17 of 17 (held against release 1.3's final top),
  equiv and rtl passed against release 1.4's RTL, and the short-reset run
  in sign-off's bench on the RTL and the netlists; setup +26.6 ps at SS and
  hold +7.6 ps at FF, as releases 1.2 and 1.3; clock slew 33.1 ps, port
  register skew 23.1 ps; 270.2 mW for the block.
- The first layout of this change failed sign-off's electrical check on
  slew (0.47 ns against 0.32 ns on a net that ran 130 um from an INVx1);
  equiv, frozen and rtl passed on it. The change was rewritten so that
  every far net starts at a spare inverter or buffer, and the layout and
  the top's sign-off ran again.
- Spares left at the top: 286 (1.73% of the cell area, 76 flops); islands
  8, 32 and 37 have no free gate left.
- Flat timing, every mode and corner passed: func setup +24.1 / +146.2 /
  +206.2 ps and hold +18.6 / +14.7 / +7.0 ps at SS / TT / FF; shift setup
  +206.5 and +519.8 ps (the worst now `reg_rst_n` into the port's
  `state[0]` through the new gates), hold +18.6 and +7.0 ps; clock spread
  85.0 ps at SS.
- Every project check of the layout passed with its bad input; the
  floorplan and targets checks after the fix of 73094e6 (the copies of
  release 1.2's placed top that they read). The targets script gave 34 ok
  and 0 failed. On RTL, every check passed or failed as it must except
  `prove-flush-core`, the listed miss: `prove-flush` (cover, and register
  resets to depth 90 in 40 min) and `prove-flush-core-ratio` (depth 120 in
  31 min) passed, `prove-flush-1.3`, `prove-flush-old` and
  `prove-flush-bad` failed on `answer_own`, and `reset-short`,
  `flush-replay`, `reset-pairs` and `id-revision` passed on this tree and
  failed on the older RTL.
- `signoff run --release` was not run on release 1.4, to keep the session's
  time for the recorded runs and the checks.

The test (runs/answer_fix.rst): `mir_top_tb +test=reg_reset_short` places
a `reg_rst_n` pulse shorter than one `reg_clk` period while an older
read's answer is on its way, with the master dropping `csr_req` at the
fall and raising its next access on `LIMIT0` just after the first edge. On
release 1.3's RTL 104 of 160 trials fail (every trial with the answer at
the first or second edge); on this tree's RTL none do (`make reset-short
reset-short-old`, run short-1). The formal check's master now follows the
reset pin and is judged on `csr_ack` and `csr_rdata` at every answer it
takes; it passes to depth 90 with register resets on this tree's RTL and
fails on release 1.3's (run pin-proof-1).

Open:
- The formal check with core resets free still fails (`make
  prove-flush-core`, a listed miss in `signoff/pending`), so `make signoff`
  ends failed and release 1.4 is not marked. With at least three `clk`
  rises in every `reg_clk` cycle it finds no failure to depth 120 (`make
  prove-flush-core-ratio`), and with two it fails; the rated clocks give
  5.5. Core resets alone fail at step 69 with free clocks; with two rises
  per cycle the run found no failure through step 117 and then reached
  its four-hour time-out (run pin-proof-1), so that case is undecided.
- The proofs are bounded (k-induction undecided), and they need both
  resets together at power-on, which the interface asks for (at least 16
  periods of the slower clock). The top bench's power-on holds them for
  four `reg_clk` periods and passes.
- With a `clk` period above the `reg_clk` period, a write that a long
  register reset meets can be lost; the interface states that limit.
- A master that raised `csr_req` between the release of a short reset and
  the next `reg_clk` edge would still take the withdrawn answer (a bench
  probe gave 49 wrong reads and 57 lost writes in 160 trials); the
  interface rules such a master out, since `csr_req` changes only after a
  `reg_clk` edge except at the master's reset.
- The short-reset run covers only the rated clocks, no trigger traffic and
  no core reset, and always raises the next access on `LIMIT0`.
- The flush echo probe counts blocking cases but does not check that the
  echo stays put, and the bench's clock stretch is still cleared right
  after each toggle, so its phase sweep is weaker than it looks.
- The layout picture is still clean-26's.

**Release 1.3** (commit 4318261, run clean-30) is release 1.2's layout
with the identification word's revision, 0x02 (review row C6), and the
register port fix for the flush handshake (row C7) made from 24 spare
cells on the top (doc/eco_1_3.rst, runs/release_1_3.rst). It gave SIGNOFF
PASS at both levels in its recorded and release runs, and was not marked
because of the same listed miss. Its change on release 1.2's top
(`eco/flush_fix.json` and the revision's derived points) runs at commit
4318261, which `make release-1.3` builds and checks against
`eco/release_1.3.sha256`; clean-31 rebuilt it so and both levels matched.
Its port can answer a master reset with it at the same pin with the data
of the access that the master withdrew (review row C8), which release 1.4
mends.

**Release 1.2** (spare cell islands at both levels, a new layout of
release 1.1's RTL) is commit **4b82d3c**, run **clean-26**: `make signoff
THREADS=7` from a clean clone of that commit, started on 2026-12-23 at
14:46 and not moved forward while it ran. It gave **SIGNOFF PASS
mir_part** (28 passed) and **SIGNOFF PASS mir_top** (29 passed) in its
recorded sign-off runs, every project check passed (`make signoff: every
level signed off and every project check passed`), and `signoff run
--release` (started by hand in the same build folder, each with its own
output folder) gave SIGNOFF PASS at both levels (29 and 30 passed).
The figures below are clean-26's (runs/release_1_2.rst, section
Clean-26). Its hand-off manifest is `build/handoff/MANIFEST.txt` of that
build; its two database checksums are `eco/release_1.2.sha256`.

- Partition (byte for byte clean-23's and clean-24's final DEF and
  netlist): 29 islands, 580 spare cells, 58 spare flops, 65.5 um2 or 1.37%
  of the cell area, farthest logic cell 14.4 um from an island; setup
  +24.1 ps at SS, hold +8.1 ps at FF, clock slew 51.5 ps, port register
  skew 8.7 ps, static drop 0.450%, 33,826 placed cells, 56.1 mW.
- Top: 38 islands (4 full, one in each fence, and 34 small), 320 spare
  cells, 78 spare flops, 45.0 um2 or 1.87% of the cell area, farthest logic
  cell 28.6 um from an island (`scripts/spare_coverage.tcl`: pass at both
  levels); setup +26.6 ps at SS, hold +7.6 ps at FF, clock slew
  33.1 ps, port register skew 23.1 ps (limit 45.5), static drop 1.486%,
  16,975 placed cells and 2,403.5 um2 of cells, 270.2 mW for the block.
- Flat timing, every mode and corner passed: func setup +19.8 / +146.2 /
  +204.9 ps and hold +20.2 / +11.0 / +4.7 ps at SS / TT / FF; shift setup
  +282.4 and +513.4 ps, hold +20.2 and +4.7 ps at SS and FF. Clock spread
  across both levels 87.6 ps at SS (limit 100, 90 aimed at; clean-24:
  117.2 ps), partition clock pins 230.9 to 232.4 ps at SS, 1.5 ps apart (budget 250).
- Trial metal-only change on the top (trial-7, `make trial-top` on a copy
  of clean-26's final top): 4 nets rerouted (`u_skid_eg1.request` through
  `spare_35_inv_1` and `spare_35_inv_0`, and the tie net they left), 0
  cells moved, old wires of the touched nets on M1 to M4 and V1 to V3, 0
  violations after the first pass, 19 s of detailed route and 93 s in all;
  sign-off's frozen (16 of 16, with `base_layers`), lvs, routing and rtl
  (equivalence) passed. The partition's (trial-5, on clean-23's partition)
  stands, since clean-26's partition layout is the same.
- The pin access probe of clean-26's final top found no pin without an
  access point.

Closed for release 1.2 (records in `runs/`):
- the spare cell plan (doc/plan.rst, section Spare cells; review rows S1
  to S6) and the spares stage with its coverage script, which fails on
  the partition with the west islands removed (`make check-spares-bad`,
  in CI)
- the top's fences are sized for their members and their island, with
  edges rounded to whole sites and rows (clean-24's centre fence held
  56.6% of its rows against 52% +/- 3%)
- the timing ECO balances the top's tree again on the first route's
  parasitics against the partitions' register mean (clean-24's flat
  timing read 117.2 ps of skew and a 0.4 ps hold miss at an input port)
- the slew ECO no longer falls back: it routes again (at the top every
  signal net) and fails when the route is not clean, or passes its input
  on, database and extraction, when nothing needs repair; in clean-26 the
  first pass changed 3 cells and routed clean in 11.8 min, the second had
  nothing to repair, and the hold pass changed 41 cells and routed clean
  in 12.7 min (runs/slew_eco_route.rst)
- the top's fences stay as even as global placement left them
  (legalization with the fences off first), and the top's spares cover
  every free row at a 28.5 um reach
- every ECO stage reads the constraints again on the extracted,
  propagated tree, so that port paths are timed as sign-off times them
- the scan shift simulation of the top builds with the spare gates' open
  outputs and fails on any other Verilator warning
- the trial metal-only change routes only the touched nets and checks
  them with the router's checker (runs/spare_trial.rst)
- shift mode's unconstrained endpoints traced by class: 1,140 to 0 in the
  partition and 2,597 to 5 at the top, the 5 explained in the shift
  constraints (runs/shift_endpoints.rst, `make shift-endpoints`)
- the flush echo's two guard terms reached with late synchronizer
  resolution, and the top's mutants rerun, 30 of 30 and 20 of 20
  (runs/flush_echo.rst, runs/top_mutants.rst)
- release 1.1 rebuilt from its commit and matched its checksums
  (rebuild-2; `make release-1.1`)

Open:
- `make release-1.2` ran in rebuild-3 and again as the base of clean-28:
  each matched clean-26's final DEF and netlists (`eco/release_1.2.sha256`
  holds those since 9a279de). The partition's database file takes one of
  two values from build to build with the same views, an object order that
  the global route does not repeat; its cause inside the global route is
  not traced (runs/release_1_3.rst).
- the top's latest clock sinks are the east encapsulation SRAM and the
  spare flops of the west edge (about 489 ps at SS), which no step of the
  tree balance moves; the skew across both levels rests on them
- the slew ECO and its two later passes route every signal net again at
  the top; the partial route's cause (291 violations in dev24c) is not
  found (runs/slew_eco_route.rst)
- the block is 4 x 33,826 + 16,975 placed cells (clean-26) against the
  planned 96,000; most of the difference is logic (doc/plan.rst, section
  Size)
- earlier items stand: the targets script's VSS figure (three digits of the
  log against sign-off's own), 36 against 32 unloaded drivers, Liberty
  VDD/VSS as plain pins, the top Liberty needs propagated clocks, capture
  mode is not timed, the crossing exceptions name whole clocks, and the
  hand-off SDC resolves port budgets at SS only (runs/handoff_reading.rst)

**Release 1.1** is commit a6dd997 (run clean-21, 2026-12-22, SIGNOFF PASS
at both levels and in `signoff run --release`): release 1.0 with the
register port fix of the Graffias-MIR interface, section Resets, put on
release 1.0's signed-off top as an ECO (doc/eco_1_1.rst). `make
release-1.1` checks that commit out into `build/releases/1.1`, builds it
there with its own make (which rebuilds release 1.0 first) and checks its
final databases against the checksums of its hand-off manifest
(`eco/release_1.1.sha256`). Rebuilt so on 2026-12-22 (rebuild-2, 2 h 09
min at 6 threads), both matched.

**Release 1.0** is commit 34b3405 (run clean-19, 2026-12-22, SIGNOFF PASS
at both levels and in `signoff run --release`). `make release-1.0` builds
it the same way into `build/releases/1.0` and checks it against
`eco/release_1.0.sha256`; both databases matched in rebuild-1, clean-21
and rebuild-2.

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
the flush echo probe with late synchronizer resolution, the spare coverage
of the placed partition, the floorplan check and the withdrawn-shape check.
Each project check is also run once on a bad input, where it must fail. It
takes about 9 minutes on 15 cores.

`make signoff` builds release 1.4 from an empty build folder. It first
rebuilds release 1.3 from its commit (`make base`, the same as `make
release-1.3`, which rebuilds release 1.2 inside its own folder first) and
checks it against its checksums, copies its partition as it is, and makes
release 1.4's change on its final top (mk/release.mk): the logic
difference of the two syntheses (`eco/derive_change.py`), which leaves
every changed point to the change on named spares (`eco/answer_fix.json`),
the route of the touched nets only with the router's checker, in passes
that route again the nets of its markers, extraction and the timing of the
paths through the used spares (`eco/timing.tcl`). It then builds the
hand-off views, runs `signoff` on the partition and the top (recording
`runs/signoff.csv`), and the project's own checks: the floorplan and
withdrawn-shape checks, the scan shift simulation through all 37 chains,
the four-state reset check, flat timing in every mode and corner (`make
flat-timing`), the targets script (`make check-targets`), the macro map's
refusal of the withdrawn shape, the reading of the hand-off SDC (`make
handoff-sdc`), the spare islands' coverage, area and hookup (`make
check-spares`), the shift mode's unconstrained endpoints (`make
shift-endpoints`), the `ID` read on the RTL of releases 1.2 and 1.4 (`make
id-revision-old id-revision`), the bounded formal check of the flush and
echo with register resets (`make prove-flush`, also on the RTL of releases
1.2 and 1.3 and on a copy without the drain), the same check with core
resets (`make prove-flush-core`, a listed miss), the counterexample's
replay in the top bench (`make flush-replay`), the periodic-clock reset
probe (`make reset-pairs`) and the short register reset in the top bench
(`make reset-short`, also on release 1.3's RTL), each also on its bad
input, and the ECO's own bad inputs (`make eco-logic-bad eco-hand-bad`). It
fails at the end with a list of what failed, so at this commit it fails on
the listed miss of the core resets.

Release 1.3's change on release 1.2's top (`eco/flush_fix.json`, with the
revision's points derived and mapped by `eco/spare_map.py`) is no longer
part of this build. It runs at commit 4318261, which `make release-1.3`
checks out and builds.

`make signoff FLOW=full` runs release 1.2's flow instead, every stage of
both levels from RTL (mk/full.mk): synthesis, floorplan and grid, global
placement, the spare islands, the scan stitch, placement, clock tree,
global and detailed route, extraction, the timing ECO and, at the top, the
slew ECO and its two later passes, then the final files and merged GDS.
Clean-26 took 3 h 25 min at 7 threads that way. `make ci` uses this flow.

`make release-1.0` to `make release-1.3`
rebuild each release from its commit and check it against its
checksums (release 1.3's rebuilds release 1.2 inside its folder first);
`make release-1.4` does the same for release 1.4, which rebuilds release
1.3. `make trial-part`
and `make trial-top` make the trial metal-only change on the final
databases (runs/spare_trial.rst); they are not part of `make signoff`.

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
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes, release-change note, release 1.1, 1.3 and 1.4 ECO notes, macro map, layout picture |
| `rtl/` | Verilog: `common/`, `part/` (the partition), `top/` |
| `sim/` | behavioural models of the macros and the clock gate, for simulation |
| `model/` | reference model used by the benches |
| `tb/` | the partition and top benches, and the register reset probe |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `mk/` | make rules of the release 1.4 flow, the full flow, the hand-off views, the releases, the trial change, the formal check, the replay, the reset probe and the short-reset run |
| `eco/` | checksums and manifests of the releases, the change reports of releases 1.3 and 1.4, the metal-only change's scripts (logic difference, spare mapping, patch and route, timing), the changes on named spares of release 1.4 (`answer_fix.json`) and of release 1.3 (`flush_fix.json`, used only at its commit), and the trial change |
| `formal/` | SymbiYosys check of the register port's flush and echo |
| `scripts/` | CI, floorplan, withdrawn-shape, four-state, scan shift, flush echo, flat timing, targets, spare coverage, shift endpoints, pin access probe, macro map, size and picture scripts |
| `tests/` | inputs of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for `signoff` |
| `runs/` | the runs table and run records |
