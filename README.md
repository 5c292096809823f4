# Lujanto-DWH

Lujanto-DWH is the domain-wall Dirac hopping engine of a lattice QCD
accelerator cluster. It applies the 4D hopping term of the Möbius domain-wall
operator to a sub-lattice, fetching each gauge link once and applying it to
every fifth-dimension slice of its site. The block is one top level,
`dwh_top`, with twelve placements of one hardened logic tile, `dwh_tile`, and
forty 256x128 SRAMs, on ASAP7 at 1.35 GHz. A host fills the input banks over
a 256-bit fill port, streams links on a 192-bit port, runs jobs through
AHB-Lite registers and drains the results on a 128-bit port.

![Top level after routing](doc/images/dwh_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from commit 686713e (RTL with the scatter relay, scripts of
5af2ae8), built with the committed scripts on 8 threads, unless a row names
another run. The tile's layout and
sign-off are the same at that commit as at 1f390b7, where its sign-off ran.
The sign-off of the top ran on the layout before commit a152784 pipelined the
accumulator lanes, in a history of this repository that was not kept
(commits d3c0be3 and 5054f1f; a rebuild of 42a67dd gave the same placement, tree and global-route figures as d3c0be3), and has
not run on the current layout. The design is not signed off: the top routes
with violations and misses timing, as the status below says.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.35 GHz (740.7 ps) at SS, tile | setup +18.0 ps at SS, hold +9.0 ps at FF, extracted | tile sign-off of 1f390b7, SIGNOFF PASS |
| core clock at SS, top | setup -33.2 ps (TNS -0.13 ns) on gather beats to far tiles, hold -7.0 ps at FF on scan shift paths between tiles' port stages | flow's final report of 686713e, `runs/` record 13 |
| core clock, flat across both levels | setup -65.6 ps at SS in func (met in shift), hold -24.8 ps at FF on the same scan shift paths | `make flat-timing` on 686713e |
| core clock at SS, top, before the lanes were pipelined | setup -217.7 ps (1,812 of 39,241 endpoints) inside the accumulator banks, hold -5.6 ps at FF | top sign-off of d3c0be3, slack |
| fabric clock 400 MHz, asynchronous | crossings bounded by `set_max_delay` with reasons; the crossings check passes | top sign-off, crossings |
| uncertainty 22 ps setup, 8 ps hold; port budgets | in the SDC of both levels and modes; sdc, constrained and exceptions pass | early sign-off, both levels |
| SLVT at most 35% of cells | tile 8.7%, top 13.2%, chip 10.1% | `make slvt` on the routed netlists of 686713e |
| tile utilization 70% | 70.5% | finished tile, floorplan check |
| channels between tiles at most 12 um | 6 um | floorplan check |
| static IR drop at most 3% (1% tile, 2% top) | tile 0.217%; top not yet measured by the sign-off | tile sign-off |
| idle standard-cell power at most 15% of full load | 1.2% (6.0 of 497.7 mW at TT), an estimate from RTL activity | `make power` on the final netlists of both levels, `runs/` record 15 |
| six of twelve tiles at most 58% of full load | 52.9% (295.4 of 557.9 mW at TT), an estimate from RTL activity and the typical-only SRAM model | as above |
| at least 90% of flops behind clock gates | tile 95.2%, top 98.7%, chip 99.6% | `make gating` on the routed netlists of 686713e |
| sustained workload at least 90% of peak | 96.35% (6,377 cycles against 6,144) | testbench `+test=workload`, sign-off bench check of 686713e |
| gather request to first beat at most 6 cycles | 6 cycles | specification, gather timing |
| full scan | tile 4 chains of 1,005 flops; top 16 chains, the 15 clk chains 3,961 to 4,020 flops; every chain flushed | floorplan check, `make scan-tile`, `make scan-top` |
| about 320,000 cells, 40 SRAMs | 336,284 cells after layout (top 109,112, tile 18,931 x 12) | `make slvt` on 686713e |
| sign-off at both levels | tile SIGNOFF PASS; top not signed off: on the clean route of 5af2ae8, lvs and parasitics pass, slack (setup -72.8 ps, hold -1.7 ps) and electrical (67 slew pins) are open, and routing, clocks, sdc, constrained, exceptions and levels had not reported; drc failed on d3c0be3; not yet run on 686713e | tile: 1f390b7; top: `signoff/excerpts/dwh_top.txt` |

The tile's sign-off report lines are in `signoff/excerpts/`, and every run
that decided something has a record in `runs/`.

## Status

The repository holds the specification, the reference model, the full RTL at
its planned size (12 tiles with two CMAC units each, 40 SRAMs), the
testbench, constraints for both levels and modes, and the layout flow of both
levels to GDS.

Closed:

- the tile is laid out to GDS from committed scripts and passes the full
  sign-off (`SIGNOFF PASS`, recorded in `runs/signoff.csv`);
- the testbench's ten runs, coverage (99.8% of lines, 99.8% of branches) and
  mutants (86.7% of all, 80% of control) pass at the top on commit 686713e;
  gate-level simulation and equivalence with the synthesized netlist and
  with the RTL passed on d3c0be3;
- the accumulator lanes' read-modify-write is pipelined with a bypass
  (commit a152784), which removed every setup miss inside the accumulator
  banks (`runs/` record 12);
- the top's detailed route stops after a pass count, so it repeats at a
  fixed thread count, and with 40 passes the top routes with no violation
  (commit 5af2ae8);
- flat timing across both levels runs on the routed layout;
- a scatter relay register per tile (commit 686713e) removed the scatter
  legs' setup misses, and the top routes clean with -33.2 ps of setup
  (`runs/` record 13);
- the top is routed to GDS from committed scripts, with balanced scan chains,
  port stages next to every tile, and the floorplan check passing;
- CI routes both levels and holds the results to `signoff/pending`;
- the power ratios are measured, as estimates, from the bench's RTL activity
  annotated on the final netlists of both levels (`runs/` record 15).

Open, each listed in `signoff/pending` with its figure and cause:

- the top misses setup by 33.2 ps on gather beats to far tiles, an input
  bank's fill flag and the fill_ready output (65.6 ps in flat timing), and
  hold by 7.0 ps at FF on scan shift paths between neighbouring tiles' port
  stages (24.8 ps flat); these are for an ECO on the routed database;
- eight mutants survive at the top (reset synchronizer stage held high,
  fill start held low, one arbiter priority term, a tile's busy status in
  reset, a bank's slot-gate reset term inverted, two CMAC and result gate
  reset terms, and the fabric's command commit held high) and need better
  tests;
- our own equivalence check of the top's layout netlists ends undecided,
  while the sign-off's equivalence and rtl checks proved those of d3c0be3;
- the sign-off of the clean route of 5af2ae8 passed lvs and parasitics and
  left slack and electrical open; it had not finished routing, clocks, sdc,
  constrained, exceptions and levels when the session's time ran out, and
  the layout with the scatter relay (686713e) has not been through it;
- the top's first full sign-off run passed lock, size, design, structure,
  bench, coverage, equiv, gatesim, placement, grid, crossings, power, corners
  and macros (mutants and rtl passed on a rerun), and failed drc, electrical,
  parasitics and slack; it hit its own two-hour time-out before routing, lvs,
  ir, clocks, sdc, constrained, exceptions and levels reported
  (`signoff/excerpts/dwh_top.txt`);
- the RTL is not frozen: the top has not yet been signed off with the
  pipelined lanes and the scatter relay.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean clone, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench,
mutants) at both levels, lays out the tile to routing and the top as far as
its flow goes, and then runs the floorplan check, the early sign-off on each
placed database and the equivalence of the last netlists with the RTL.

Other entry points:

| target | what it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make route-tile`, `make gds-tile`, `make abstract-tile` | tile layout, GDS and views for the top |
| `make place-top`, `make cts-top` | top layout stages |
| `make equiv-tile`, `make equiv-top` | equivalence of the last netlists with the RTL |
| `make scan-tile`, `make scan-top`, `make reset-check` | scan flush through every chain, four-state reset check |
| `make bench-checks` | every run of the top's bench with the white-box checks of `tb/dwh_tb_checks.sv` bound into the RTL (clock gates open in reset, reset synchronizer, transfer registers, multiplier operands, tile busy in reset) |
| `make slvt`, `make gating`, `make power`, `make flat-timing` | our own target scripts |
| `make check-floorplan` | floorplan and scan rules on both levels |
| `make model-test` | reference model against its independently computed cases |

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), as well as OpenROAD,
Verilator, KLayout and Python 3.11. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `tb/` | the self-checking testbench, unit benches, scan and reset benches, our SRAM and clock-gate models |
| `model/`, `tests/` | the bit-exact reference model and its independently computed cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, make includes for CI and our checks |
| `scripts/` | our own target scripts and the floorplan check |
| `signoff/` | sign-off configurations, the specification's limits, pending misses and report excerpts |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything specific to the tools in use |
| `doc/` | specification, interface, review table and integration notes |
