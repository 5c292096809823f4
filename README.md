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

Figures come from commit a86a6ae (RTL of 686713e, frozen there), built from a
clean build folder with the committed scripts on 8 threads, unless a row
names another run. Both levels pass the sign-off command in full
(`SIGNOFF PASS`); the top's run took 204 minutes on 8 cores.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.35 GHz (740.7 ps) at SS, tile | setup +18.0 ps at SS, hold +9.0 ps at FF, extracted | tile sign-off, SIGNOFF PASS |
| core clock at SS, top | setup +9.6 ps at SS, hold +4.9 ps at FF, in both modes, extracted | top sign-off of a86a6ae, slack passes; flow's final report +5.7 / +8.2 ps |
| core clock, flat across both levels | setup +8.1 ps at SS, hold +1.9 ps at FF, both modes met | `make flat-timing` on the sign-off's parasitics of both levels, `runs/` record 14 |
| fabric clock 400 MHz, asynchronous | crossings bounded by `set_max_delay` with reasons; the crossings check passes | top sign-off, crossings |
| uncertainty 22 ps setup, 8 ps hold; port budgets | in the SDC of both levels and modes; sdc, constrained and exceptions pass | tile sign-off; early sign-off of the top in CI |
| SLVT at most 35% of cells | tile 8.7%, top 13.2%, chip 10.1% | `make slvt` on the final netlists |
| tile utilization 70% | 70.5% | finished tile, floorplan check |
| channels between tiles at most 12 um | 6 um | floorplan check |
| static IR drop at most 3% (1% tile, 2% top) | tile 0.217%; top 0.72% (VDD), 0.85% (VSS) | tile sign-off; top sign-off of a86a6ae, ir |
| idle standard-cell power at most 15% of full load | 1.2% (6.0 of 497.7 mW at TT), an estimate from RTL activity | `make power` on the final netlists of both levels of a86a6ae with the bench of 8bde4f9, `runs/` records 15 and 16 |
| six of twelve tiles at most 58% of full load | 52.9% (295.3 of 557.9 mW at TT), an estimate from RTL activity and the typical-only SRAM model | as above |
| at least 90% of flops behind clock gates | tile 95.2%, top 98.7%, chip 99.6% | `make gating` on the final netlists |
| sustained workload at least 90% of peak | 96.35% (6,377 cycles against 6,144) | testbench `+test=workload`, sign-off bench check |
| gather request to first beat at most 6 cycles | 6 cycles | specification, gather timing |
| full scan | tile 4 chains of 1,005 flops; top 16 chains (15 clk chains of 4,566 to 4,567 flops, one hclk chain of 289); every chain flushed on the final netlists | floorplan check, `make scan-tile`, `make scan-top` |
| about 320,000 cells, 40 SRAMs | 336,344 cells after layout (top 109,172, tile 18,931 x 12) | `make slvt` |
| sign-off at both levels | tile SIGNOFF PASS; top SIGNOFF PASS (29 passed, drc on the 626 windows that the deck reads), on the layout of a86a6ae | full runs recorded in `runs/signoff.csv`, `signoff/excerpts/` |

The outline at the RTL freeze (commit 686713e) is a tile of 67.77 x 67.77 um
and a top die of 677.16 x 451.44 um (305,697 um2), with a keep-out of
90.45 um on a side at its north-east corner. The sign-off report lines are
in `signoff/excerpts/`, and every run that decided something has a record in
`runs/`.

## Status

The repository holds the specification, the reference model, the full RTL at
its planned size (12 tiles with two CMAC units each, 40 SRAMs), the
testbench, constraints for both levels and modes, and the layout flow of both
levels to GDS, with a repair stage on the routed top.

Closed:

- the RTL is frozen at commit 686713e (see the specification, section RTL
  freeze); CI runs coverage from then on;
- the tile is laid out to GDS from committed scripts and passes the full
  sign-off (`SIGNOFF PASS`, 26 checks passed, from a checkout of commit
  efddf6b with the current bench, recorded in `runs/signoff.csv`);
- the top passes the full sign-off on the layout of a86a6ae (`SIGNOFF PASS`,
  29 checks passed, from a checkout of commit 4745f1b, `runs/` record 16):
  setup +9.6 ps at SS, hold +4.9 ps at FF in both modes, no slew or
  capacitance violation, static drop 0.72% on VDD and 0.85% on VSS against
  2%, and no drc violation in the 626 of 3,128 windows that the deck reads
  (720,716 markers in 16 rules that stock blocks break too are not judged);
- the testbench's ten runs, coverage (99.8% of lines, 99.8% of branches) and
  mutants pass at both levels: 93.3% of all and 80% of control at the top,
  100% and 80% in the tile, against 85% and 70% (sign-off's bench, coverage
  and mutants on commit 2b59c5a);
- the top is routed to GDS from committed scripts with no router violation,
  and a scripted repair stage on the routed database (`make eco-top`,
  `runs/` record 14) closes setup and hold in the flow's timing and mends the
  scan enable tree's slew;
- the power ratios are measured, as estimates, from the bench's RTL activity
  annotated on the final netlists of both levels (`runs/` record 15);
- the scan flush passes through every chain of both levels' final netlists,
  the four-state reset check passes, and the final netlists of both levels
  are proved equal to their RTL (the top's with the synthesis stages as
  hints, 44 s; see `tools/`);
- CI routes both levels, repairs the top and holds the results to
  `signoff/pending`.

Open:

- six mutants survive at the top and four in the tile, in the sign-off's
  draw, and no port-level test is known that could catch them. Five change
  only power: a clock gate's enable held open, or left shut in reset, for
  registers that are cleared or written before they are read (top 22, 90,
  92 and 105, tile 90). One changes the accumulator banks' grant order,
  which the interface leaves free (top 19). Four change registers whose
  values reach no port: the core's fill base loaded on a refused command and
  reloaded before use (top 95), and in the tile the step column while idle
  (93), the second multiplier stage's valid in reset (99) and the first
  beat's register reloading every cycle (100). The tile's sign-off bench
  runs the tile inside the top, where the row data never changes between a
  tile's first and second beat, so mutant 100 would need a stand-alone tile
  bench, which the sign-off does not run. `make bench-checks` adds
  white-box checks of the clock gates in reset, the transfer registers, idle
  multiplier operands and a tile's busy status in reset, but the sign-off's
  mutant runs take no check that reaches inside the design;
- the sign-off's drc reads a sample of 626 of the top's 3,128 windows, so
  four fifths of the die have no rule check yet (`--seed` draws others).

## Building and testing

The test command, which CI runs from `.ci/run` on a clean clone, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench,
coverage, mutants) at both levels, lays out both levels to their final
databases (the top through its repair stage), and then runs the floorplan
check, the early sign-off on each placed database and the equivalence of the
last netlists with the RTL. `make signoff` rebuilds both levels to GDS, runs
the sign-off command on each and then our own checks and target scripts.

Other entry points:

| target | what it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make route-tile`, `make gds-tile`, `make abstract-tile` | tile layout, GDS and views for the top |
| `make place-top`, `make cts-top`, `make grt-top`, `make route-top` | top layout stages |
| `make eco-top`, `make gds-top` | repair on the routed top, finish and GDS |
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
