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

![One tile after routing, its pins on the north edge](doc/images/dwh_tile.png)

The ECO of release 1.1 in progress (`runs/` record 25), is drawn in
[doc/images/dwh_top_eco1.png](doc/images/dwh_top_eco1.png).

Both pictures are drawn from the final DEFs (`make doc/images/dwh_tile.png`
for the tile).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the release run of release 1.0: `make handoff` and then
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 28eec3c
(tag `v1.0`, RTL of 686713e, frozen there), with an empty build folder, on
8 threads (`runs/` record 23). Both levels gave `SIGNOFF PASS` and every
script of ours passed; each figure equals that of the earlier clean run of
f39a0d1 (record 17), whose layouts the rebuild repeats byte for byte. Rows
that name another run come from it.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.35 GHz (740.7 ps) at SS, tile | setup +18.0 ps at SS, hold +9.0 ps at FF, extracted | tile sign-off, SIGNOFF PASS |
| core clock at SS, top | setup +9.6 ps at SS, hold +4.9 ps at FF, in both modes, extracted | top sign-off, slack; flow's final report +5.7 / +8.2 ps |
| core clock, flat across both levels | setup +8.1 ps at SS, hold +1.9 ps at FF, both modes met | `make flat-timing` on the sign-off's parasitics of both levels |
| fabric clock 400 MHz, asynchronous | crossings bounded by `set_max_delay` with reasons; the crossings check passes | top sign-off, crossings |
| uncertainty 22 ps setup, 8 ps hold; port budgets | in the SDC of both levels and modes; sdc, constrained and exceptions pass | tile sign-off; early sign-off of the top in CI |
| SLVT at most 35% of cells | tile 8.7%, top 13.2%, chip 10.1% | `make slvt` on the final netlists |
| tile utilization 70% | 70.5% | finished tile, floorplan check |
| channels between tiles at most 12 um | 6 um | floorplan check |
| static IR drop at most 3% (1% tile, 2% top) | tile 0.217%; top 0.72% (VDD), 0.85% (VSS) | tile and top sign-off, ir |
| idle standard-cell power at most 15% of full load | 1.2% (6.0 of 497.7 mW at TT), an estimate from RTL activity | `make power` on the final netlists of both levels |
| six of twelve tiles at most 58% of full load | 52.9% (295.3 of 557.9 mW at TT), an estimate from RTL activity and the typical-only SRAM model | as above |
| at least 90% of flops behind clock gates | tile 95.2%, top 98.7%, chip 99.6% | `make gating` on the final netlists |
| sustained workload at least 90% of peak | 96.35% (6,377 cycles against 6,144) | top testbench `+test=workload`, sign-off bench check |
| gather request to first beat at most 6 cycles | 6 cycles | specification, gather timing |
| full scan | tile 4 chains of 1,005 flops; top 16 chains (15 clk chains of 4,566 to 4,567 flops, one hclk chain of 289); every chain flushed on the final netlists | floorplan check, `make scan-tile`, `make scan-top` |
| about 320,000 cells, 40 SRAMs | 336,344 cells after layout (top 109,172, tile 18,931 x 12) | `make slvt` |
| sign-off at both levels | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed, drc on the 626 windows that the deck reads) | this run; the tile again with its own bench and planted faults from 47006cc (28 passed, `runs/` record 19) |
| outline at RTL freeze | tile 4,592.8 um2 (goal 4,593), top 305,697 um2 (goal 305,700) | sign-off goals |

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

- release 1.0 is commit 28eec3c, tag `v1.0`: from a clean clone, `make
  handoff` passed every check and `make signoff SIGNOFF_FLAGS=--release`
  gave `SIGNOFF PASS` at both levels (tile 29, top 31 checks passed, planted
  faults 4 of 4 and 3 of 3) with every script of ours passing and the same
  figures as the table below (`runs/` record 23); the commits after it
  change only documentation, records, the tile picture and the script that
  counts the drc windows;

- the RTL is frozen at commit 686713e (see the specification, section RTL
  freeze); CI runs coverage from then on;
- one `make signoff` from a clean clone of f39a0d1 rebuilds both levels and
  gives `SIGNOFF PASS` at both (tile 28, top 30 checks passed, `runs/`
  record 17), with the outline goals of the specification's limits, setup
  +9.6 ps at SS and hold +4.9 ps at FF in both modes at the top, no slew or
  capacitance violation, static drop 0.72% on VDD and 0.85% on VSS against
  2%, and no drc violation in the 626 of 3,128 windows that the deck reads;
  every script of ours passes in the same run (scan flush, reset check,
  flat timing, SLVT share, gating, floorplan and scan targets, power ratios);
- the tile has a bench on its own ports and passes its full sign-off with
  it and with the planted faults (28 passed, from 47006cc, `runs/` record
  19): 100% of lines and branches, 30 of 30 mutants of all and 17 of 20 of
  control; the top's bench (ten runs, 99.8% of lines and branches, 93.3% of
  all and 80% of control) judges the top;
- each of our own checks has a planted fault that the sign-off's faults
  check catches, at the tile (reset check, scan flush, SLVT, gating) and at
  the top (floorplan, flat timing, power ratios, reset check), run alone
  (`runs/` records 21 and 24; the faults checks passed 5 of 5 and 4 of 4
  with the reset check's faults added);
- `make handoff` builds the top's views into `build/handoff` and checks the
  SDC, the LEF against the netlist, the GDS and the Liberty views against
  flat timing at SS and FF (`runs/` records 20 and 22,
  `doc/integration.rst`): the views read at most 9.2 ps better than flat
  timing and within 10.3 ps of it without clock reconvergence credit, and
  the two reset inputs, whose latency-free bounds no Liberty arc can hold,
  are timed on the netlist;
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

Release 1.1 (in progress, `runs/` record 25):

- `SATURATED` (0x038), the count of reals that the drain clipped, is
  specified in the interface specification (Saturation count) and the plan
  (Drain), and made as patches in `eco/` to a copy of the sources; the
  released RTL, bench and rules are unchanged, and release 1.0 rebuilt here
  from 6d7680f with the records' figures (record 25 holds the DEFs' hashes);
- with the patches applied, all 11 runs of the top's bench pass (the new
  `+test=saturation` among them), and `make eco1-mutants` kills 31 of the 34
  mutants of the new lines; three are listed as equivalent with their
  reasons, and the two carry mutants below survive;
- `make eco1` makes the ECO as a scripted stage on release 1.0's final
  database (changed points proved by the equivalence checker, cones copied,
  dead gates removed, new cells placed with every start cell fixed, new
  flops stitched and clocked from their own clock gates, 275 spares with
  their ties, incremental route, fill) and writes GDS;
- the tile's drc draws (default and seeds 1 to 4) read all 49 of its windows
  with no violation (sign-off excerpts).

Open for release 1.1:

- ECO run 15 (record 25) meets setup at SS with the release's own +5.7 ps
  and holds +4.5 ps at FF in the stage's extraction, with no router
  violation, and `make eco1-proof` proves its netlist, spares left out,
  equal to the patched synthesis. Its hold is below release 1.0's +8.2 ps
  in the same extraction, and the sign-off's slack and flat timing have not
  read it. Earlier runs that failed, and why, are in record 25 (a false
  function match of the cone copy failed the sign-off's equiv on run 9 and
  the proof on runs 13 and 14);
- on run 12 a partial sign-off passed lock, design, size, structure,
  placement, equiv and frozen (with the generated list), and our scan
  flush, reset check, bench checks, SLVT share, gating and floorplan check
  passed; on run 15 the scan flush and the reset check pass, and the rest
  has not been repeated;
- the full sign-off of `dwh_top_eco1` and the tile beside it, `make
  eco1-checks`, `make eco1-handoff` and the release run from a clean clone
  have not run, so release 1.1 is not tagged;
- the sign-off configuration of the ECO has no goals on its size (cells
  added, nets rerouted) yet;
- two mutants of the new logic survive: the start of a drain keeping the
  registered carry, and the fabric side's sum leaving the carry out. Both
  need a drain whose last beat carries the lower part past 15 and no stall
  after it, which no run makes yet;
- two of the new registers, the clipped flags and the beat count, are not
  found by the reset check when their reset is left out, because their
  unknown stops the drain's clock in four-state runs; neither the reset
  check nor the record shows them loaded before use;
- a make signoff of 28eec3c takes about four hours on this kind of machine
  (15 cores, 48 GB, 8 threads): 14,411 s in record 23, of which the top's
  sign-off alone took 204 minutes in record 17; the wall time of each of the
  top's checks in the release run was not kept.

Open:

- six mutants survive at the top and three in the tile, in the sign-off's
  draw, and no port-level test is known that could catch them. Five change
  only power: a clock gate's enable held open, or left shut in reset, for
  registers that are cleared or written before they are read (top 22, 90,
  92 and 105, tile 90). One changes the accumulator banks' grant order,
  which the interface leaves free (top 19). Three change registers whose
  values reach no port, or only a value that the specification leaves open:
  the core's fill base loaded on a refused command and reloaded before use
  (top 95), and in the tile the step column while idle, seen only on
  `scatter_data` outside a beat (93), and the second multiplier stage's
  valid in reset, cleared again before any field reads it (99). `make
  bench-checks` adds white-box checks of the clock gates in reset, the
  transfer registers, idle multiplier operands and a tile's busy status in
  reset, but the sign-off's mutant runs take no check that reaches inside
  the design;
- the reset check runs both levels' benches in four states after the idle
  checks. Leaving out each of the RTL's 205 reset assignments in turn
  (`make reset-probe`), the idle checks find 8 and the bench runs 89 more;
  108 are found by none, and only some of those were traced to a load
  before use, so a register whose unknown reaches a port only in traffic
  that no bench makes may remain (`runs/` record 24). The release run of
  28eec3c ran the reset check before the bench runs were added;
- the sign-off's drc reads a sample of 626 of the top's 3,128 windows a
  draw. The default draw and seeds 101 to 107 read 1,707 windows together
  (54.6% of the die) and found no violation of a rule beyond the stock ones
  (`runs/` record 18, sign-off excerpts); the other 45.4% has no rule check
  yet. Each further draw adds fewer new windows (77 for seed 107);
- the tile's rtl check rests 437 of its 12,205 compare points on 20,000
  random cycles rather than a proof (record 23).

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
| `make scan-tile`, `make scan-top`, `make reset-check` | scan flush through every chain; four-state reset check (idle outputs, then both benches from unknown registers) |
| `make reset-probe` | each reset assignment left out in turn, the reset check run on each copy (about 25 minutes) |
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
