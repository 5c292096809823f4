Lujanto-DWH integration notes
=============================

These notes are for the cluster team that places ``dwh_top``. The block's
function, ports and registers are given in the plan and in the interface
specification. Here we cover what the block needs from its surroundings and
what it hands over.

Hand-off views
--------------

``make handoff`` builds the views in about 70 minutes, most of it the
sign-off's extraction of the top, and ``make signoff`` rebuilds both levels
and signs them off in about four hours (14,411 s in the release run of 1.0
on a machine of 15 cores and 48 GB, at 8 threads). Release 1.1 adds
``SATURATED`` at 0x038 and repairs the counter snapshot, with the top laid
out anew and the tile unchanged; its views are not built yet.

``make handoff`` builds every view from the final layouts and the sign-off's
extraction of each level (its parasitics check, run alone on the final
layout) into ``build/handoff``, and checks them against the layout. Nothing
of it is committed.

================================ ==============================================
view                             contents and how it is made
================================ ==============================================
``dwh_top.gds``                  the layout flow's GDS, merged with the kit's
                                 cells and the tile's GDS; the SRAMs are empty
                                 abstracts, since the kit has no layout for
                                 them
``dwh_top.lef``                  abstract written from the database: outline,
                                 pins, obstructions on M1 to M7 outside the
                                 keep-out, and the M8/M9 straps as VDD and VSS
                                 pins
``dwh_top.v``, ``dwh_tile.v``    final netlists with scan, without fill, tap
                                 and decap cells
``dwh_top_SS.spef``, ``_FF``,    the sign-off's extraction of each level at
``dwh_tile_SS.spef``, ``_FF``    each corner
``dwh_top_SS.lib``, ``_TT``,     timing views with the clock tree's latency,
``_FF``                          one session a corner, from the sign-off's
                                 parasitics and an SDC without the driving
                                 cells
``dwh_top.func.sdc``,            constraints by mode, in ps and fF, with the
``dwh_top.shift.sdc``            port references resolved, so that each file
                                 reads nothing outside itself
``power/``                       activity (SAIF), window and power report of
                                 the idle, half and full-load runs, and the
                                 ratios
================================ ==============================================

The views were checked once on the layouts of commit a86a6ae (``runs/``
record 20). The SDC of each mode reads on the final netlist with no warning
and gives the same clocks, endpoints and unconstrained endpoints as the
project's own SDC (func 51,138 endpoints, 152 unconstrained). The LEF and
the netlist read back agree with the database in outline, pins, directions
and shapes (712 signal pins). Every master that the layout places has
layout in the GDS, except the SRAMs.

No port's worst path in the Liberty views passes through an SRAM, so no arc
of the views rests directly on the SRAM's typical-only model. Timing inside
the block still does, and every figure that includes the SRAMs is an
estimate.

Each port's worst setup and hold slack through the Liberty view is compared
at SS and FF with flat timing of both levels' netlists and SPEF under the
same SDC, once as the sign-off times it and once without clock
reconvergence pessimism removal (CRPR), a credit that a view without a
clock tree cannot hold. ``make handoff`` fails if the view reads more than
10 ps better than flat timing on any port, or differs from flat timing
without CRPR by more than 15 ps either way. On the layouts of record 20 and
the first run of this check (record 22):

- The view is never optimistic by more than 9.2 ps (hold on AHB inputs at
  SS). Outputs read 8 to 56 ps worse in the view than in flat timing; that
  is the CRPR credit between the launching register and the reference pin,
  which the view leaves out, and the largest is 56.3 ps on ``scan_out[14]``
  hold at SS. Without CRPR the view agrees with flat timing within 10.3 ps
  (``ahb_hwdata[13]`` setup at SS, pessimistic).
- ``rst_n`` and ``ahb_hresetn`` are not represented by the view. Their
  bounds are ``set_max_delay -ignore_clock_latency`` from the port, and the
  view's arcs already hold the clock tree's latency, so the view reads them
  471.8 ps (``rst_n``, SS) and 307.6 ps (``ahb_hresetn``, FF) better than
  flat timing. The check finds such ports in the SDC and lists them apart.
  Time ``rst_n`` and ``ahb_hresetn`` on the netlist and SPEF with the
  hand-off SDC, never on the Liberty view. In flat timing their bounds hold
  by 146.2 ps (``rst_n``) and 315.4 ps (``ahb_hresetn``) at SS.

The shift mode has no Liberty view.

Outline and keep-out
--------------------

The block is a 3:2 rectangle of 677.16 x 451.44 um. Its north-east corner
holds a keep-out of 90.45 um square for the cluster's process and thermal
monitor: it has no cells and no wires on M1 to M7, and only the block's M8
and M9 straps cross it. The monitor can take the square's M1 to M7 for
itself.

Signals route on M1 to M7. M8 and M9 carry the supply mesh. Pins sit on the
edges by interface:

========================================= ======= ======= =====
ports                                     edge    layer   pins
========================================= ======= ======= =====
``link_*``, ``fill_*``, ``clk``,          west    M4      455
``rst_n``, ``scan_en``
``drain_*``                               east    M4      130
``ahb_*``, ``hclk``, ``ahb_hresetn``,     south   M5      97
``scan_in[15]``, ``scan_out[15]``
``scan_in[14:0]``, ``scan_out[14:0]``     north   M5      30
========================================= ======= ======= =====

The drain pins sit below the keep-out, and the south pins east of the south
tile row.

Power
-----

The block has one supply, VDD and VSS, and is fed from the cluster's bumps
through its M9 straps. Each rail has a bump every 40 um in x and y, the VSS
array offset by (25, 20) um from the VDD array. The IR-drop limit of 3% is
shared as 1% inside a tile and 2% at the top, with 2 mW counted for each
SRAM. The sign-off's drop figures take the bump positions as the feed
points, so a different bump map needs a new run. On the layouts of a86a6ae
the drop was 0.217% inside a tile and 0.72% (VDD) and 0.85% (VSS) at the
top.

The power figures are at TT, from the testbench's RTL activity renamed onto
the final netlists of both levels with their extracted parasitics. The
activity is in ``power/`` with the window of each run:

========= ================ ============ ======== ======== ========
workload  window (ns)      tiles active cells    SRAMs    total
                                        (mW)     (mW)     (mW)
========= ================ ============ ======== ======== ========
idle      250.9 to 3250.9  none         6.02     5.16     11.18
half      1453.6 to        six          262.54   32.80    295.34
          10660.9
full load 1453.6 to 6185.9 twelve       497.69   60.24    557.93
========= ================ ============ ======== ======== ========

Idle draws 1.2% of the full load's standard-cell power and six tiles 52.9%
of its total. Every figure is an estimate: glitches are left out, since the
activity has no cell delays, and the SRAMs' power comes from the kit's
abstract model of the macro, with 5.16 mW of leakage in all.

Clocks and resets
-----------------

``clk`` runs at 1.35 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. Both are timed with 22 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation, 10% on the typical-only SRAMs. In shift mode both run
at 100 MHz.

``rst_n`` is asynchronous and is synchronized inside the block. It takes
effect at the third rising edge of ``clk`` after it falls, and after its
release the block clears every accumulator word (256 cycles) before it takes
a command. ``ahb_hresetn`` is synchronous to ``hclk`` and is timed like the
other AHB inputs, so the fabric must release it on an ``hclk`` edge.

Either reset may be applied alone. ``rst_n`` alone aborts the running
phases, empties the tiles and banks, holds every stream port not ready and,
once released, runs the clear. Accumulator contents are lost, so the host
fills again before the next compute, while the AHB registers keep their
values and serve accesses; a pending or running command is dropped and
``STATUS.ABORTED`` set. ``ahb_hresetn`` alone returns every register to its
reset value and lets a phase already running complete. For a few ``hclk``
cycles after it rises, ``STATUS`` reads ``CORE_RESET`` set and a ``CMD``
write gets an ERROR response. The interface specification, section Resets,
gives the exact cycles.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, so
the cluster times its side up to the budget and the block its own. Every
port is characterized with a BUFx2 driver and a 4 fF load.

============================= ======= ======================================
interface                     clock   budget, in and out
============================= ======= ======================================
link stream                   clk     296 ps
fill port                     clk     370 ps
drain port                    clk     333 ps
AHB-Lite                      hclk    1.25 ns
scan                          both    25% of the period, in both modes
============================= ======= ======================================

``fill_valid`` and ``fill_data`` go straight into flops at the pin.
``drain_ready`` steers the drain's output flops directly, so its budget is
the tightest of the block's own paths.

Test
----

The block has 16 scan chains. Chain 15 holds the ``hclk`` flops, and chains 0
to 14 take the tiles' four chains each and the top's ``clk`` flops. The
chains use SDFH flops, which have only an inverting output, so a chain
inverts at every stage: a pattern comes out complemented after an odd number
of flops. ``scan_en`` opens every clock gate and holds every SRAM's chip
enable off. The SRAMs have no test access of their own.

To shift, hold ``scan_en`` high and run both clocks at up to 100 MHz.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``. The chains are
4,566 or 4,567 flops long (chain 15 holds 289), so a full load takes 4,567
``clk`` cycles. Every chain was flushed in simulation on the final netlists
of both levels.

What was not checked
--------------------

The sign-off's rule check reads a sample of windows of 10 um on the top, a
fifth of the die a draw, and the SRAMs are black boxes there. The share of
the die that the draws read together is given in the README. The SRAMs have
a typical-only timing and power model, so every figure that includes them
is an estimate. The Liberty views do not represent the two reset inputs,
read pessimistic on outputs by the CRPR credit, and were compared in the
func mode only, as above. The GDS holds no SRAM
layout.

