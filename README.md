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

Both pictures are drawn from the final DEFs (`make doc/images/dwh_top.png`,
`make doc/images/dwh_tile.png`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Releases

- The RTL is release 1.1: release 1.0 with `SATURATED` (0x038, the count of
  reals that the drain clipped) and the repaired counter snapshot, which
  reports the last compute phase that has ended and holds across a core
  reset (interface specification, Registers and Saturation count). `make
  signoff` lays out both levels from it. The tile is release 1.0's, its DEF
  byte for byte; the top is laid out anew with release 1.0's flow,
  floorplan, pins and power grid (`runs/` record 26). Release 1.1 is not
  tagged (see Open).
- Release 1.0 is commit 28eec3c, tag `v1.0`; `make signoff` at that tag
  builds it (`runs/` record 23).
- The functional ECO that added `SATURATED` alone to release 1.0's routed
  top (`eco/`, `flow/eco1.mk`, `flow/eco1/`, `scripts/eco_*.py`,
  `signoff/dwh_top_eco1*.toml`; `runs/` record 25, drawn in
  [doc/images/dwh_top_eco1.png](doc/images/dwh_top_eco1.png)) runs at
  commit cbffcf8 with `make eco1`. It is outside the build and CI and does
  not carry the snapshot repair.

## Targets and results

Figures come from the layouts of commit f6927e4, built here with `make
gds-tile abstract-tile` and `make gds-top` at 8 threads and rebuilt equal at
0138c6a (the same DEFs), and from the runs
on them that `runs/` record 26 lists; release 1.0's come from its release
run (`runs/` record 23).

| target (specification) | this build (f6927e4) | release 1.0 (v1.0) | run |
|---|---|---|---|
| core clock 1.35 GHz (740.7 ps) at SS, tile | setup +18.0 ps at SS, hold +9.0 ps at FF, extracted | the same tile | tile sign-off |
| core clock at SS, top | sign-off +12.8 / +5.1 ps (setup at SS, hold at FF, both modes); flow +6.0 / +8.1 ps | sign-off +9.6 / +4.9 ps; flow +5.7 / +8.2 ps | top sign-off, slack |
| core clock, flat across both levels | setup +6.9 ps at SS, hold +5.2 ps at FF, both modes met | +8.1 / +1.9 ps | `make flat-timing` on the sign-off's extraction of both levels |
| fabric clock 400 MHz, asynchronous | crossings pass (9 of 9), the snapshot crossing with its new reason | crossings pass | top sign-off, crossings |
| uncertainty 22 ps setup, 8 ps hold; port budgets | the constraints of release 1.0, unchanged; sdc, constrained, exceptions and clocks pass | sdc, constrained, exceptions pass | top sign-off |
| SLVT at most 35% of cells | tile 8.7%, top 17.8%, chip 11.6% | 8.7%, 13.2%, 10.1% | `make slvt` on the final netlists |
| tile utilization 70% | 70.5% | the same tile | floorplan check |
| channels between tiles at most 12 um | 5.96 to 6.10 um | 6 um | floorplan check |
| static IR drop at most 3% (1% tile, 2% top) | tile 0.221% (VDD), 0.198% (VSS); top 0.72% (VDD), 0.85% (VSS) | top 0.72% (VDD), 0.85% (VSS) | tile and top sign-off, ir |
| idle standard-cell power at most 15% of full load | 1.3% (6.34 of 499.49 mW) | 1.2% | `make power` on the final netlists of both levels |
| six of twelve tiles at most 58% of full load | 52.9% (296.18 of 559.49 mW) | 52.9% | as above |
| at least 90% of flops behind clock gates | tile 95.2%, top 98.7%, chip 99.6% | the same | `make gating` on the final netlists |
| sustained workload at least 90% of peak | 96.35% (6,377 cycles against 6,144) | the same | top testbench `+test=workload` |
| gather request to first beat at most 6 cycles | 6 cycles | the same | specification, gather timing |
| full scan | top 16 chains (15 clk chains of 4,573 to 4,574 flops, one hclk chain of 306), tile 4 chains of 1,005; every chain flushed | 4,566 to 4,567 and 289 | `make scan-top`, `make scan-tile`, floorplan check |
| about 320,000 cells, 40 SRAMs | 335,188 cells (top 108,016, tile 18,931 x 12) | 336,344 | `make slvt` |
| sign-off at both levels | tile `SIGNOFF PASS` with the release bars (29 passed); top `SIGNOFF PASS` without them, with a new record (30 passed, faults 4 of 4) | both `SIGNOFF PASS` with the release bars | `runs/` record 26 |
| outline at RTL freeze | tile 4,592.8 um2, top 305,697 um2, unchanged | the same | sign-off goals |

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

Closed in this build (`runs/` record 26):

- the counter snapshot reports the last compute phase that has ended, also
  while another one runs, and a core reset neither clears the snapshot
  while the fabric may copy it nor lets the core take a new one before the
  fabric has seen the old acknowledge fall; the interface specification and
  the plan say so, with the ten further points that they left to guess;
- the bench has a run for each fault (`+test=snapshot`: a snapshot during a
  compute held open by withheld links, a compute cut by a core reset, a
  core reset at each of 35 cycles of the snapshot handshake) and a
  white-box check of the snapshot registers (`make bench-checks`); both
  fail on the RTL before the repair and pass on it, with the other 11 runs;
- the saturation run ends with drains whose last beat carries the lower
  part of the count, read at once and followed by another drain. It kills
  the two carry mutants that survived the ECO's mutant check (start of a
  drain keeping the carry, register sum leaving it out), run on the RTL as
  it stands with `make saturation-mutants` (`runs/` record 27);
- the four-state reset check (9 tile and 12 top runs), the model test, the
  scan flush of every chain, the floorplan check (38 items), SLVT share,
  flops behind gates and flat timing pass on this build;
- a partial sign-off of the top (lock, design, bench, coverage, mutants,
  size, structure, equiv) passed on the first layout of the repair, with the
  same six surviving mutants as release 1.0;
- the tile, rebuilt, equals release 1.0's and gives `SIGNOFF PASS` with the
  release bars (29 passed, faults 5 of 5, record 18 of 18);
- the top, rebuilt equal to its run 2, gives `SIGNOFF PASS` in a full run
  with `--record` (30 passed, planted faults 4 of 4, about 21,600 s at `-j 10`),
  and `runs/signoff.csv` holds its figures. It ran on the tree of 643dc13,
  before the saturation run's carry drains were added.

Closed in release 1.0 (tag `v1.0`):

- release 1.0 is commit 28eec3c, tag `v1.0`: from a clean clone, `make
  handoff` passed every check and `make signoff SIGNOFF_FLAGS=--release`
  gave `SIGNOFF PASS` at both levels (tile 29, top 31 checks passed, planted
  faults 4 of 4 and 3 of 3) with every script of ours passing and the same
  figures as release 1.0's column above (`runs/` record 23);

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

Open:

- release 1.1 is not tagged: the top's record is renewed, but no run of
  the top with the release bars against it, no `make handoff` and no
  release run from a clean clone have been made for this build;
- two registers of the saturation count, the clipped flags and the beat
  count, are not found by the reset check when their reset is left out,
  because their unknown stops the drain's clock in four-state runs; neither
  the reset check nor a record shows them loaded before use. Their two
  mutants (`flags not reset`, `beat count not reset`) also survive the
  saturation run, and we take them to be equivalent, unproved (`runs/`
  record 27). The snapshot's
  request synchronizer, acknowledge and registers have no reset by design:
  they follow the fabric's request, which a fabric reset clears, within
  three `clk` edges, and the reset check passes with them;
- a make signoff of 28eec3c took about four hours on this kind of machine
  (15 cores, 48 GB, 8 threads): 14,411 s in record 23; the wall time of each
  of the top's checks in that run was not kept;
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
| `make saturation-mutants` | the saturation count's mutants on the RTL as it stands, each against the saturation run (the two carry mutants by default) |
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
