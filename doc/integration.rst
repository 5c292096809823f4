Lujanto-DWH integration notes
=============================

These notes are for the cluster team that places ``dwh_top``. The block's
function, ports and registers are given in the plan and in the interface
specification. Here we cover what the block needs from its surroundings and
what it hands over.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``. Nothing of it is committed.

================================ ==============================================
view                             contents
================================ ==============================================
``dwh_top.gds``                  layout, merged with the kit's cells, the
                                 tile's GDS and the SRAM abstracts
``dwh_top.lef``                  abstract: outline, pins, obstructions up to M7
                                 and the M8/M9 supply straps
``dwh_top_SS.lib``, ``_TT``,     timing views, one corner each, written in a
``_FF``                          session of its own
``dwh_top.v``, ``dwh_tile.v``    final netlists with scan
``dwh_top_SS.spef``, ``_FF``     extracted parasitics of the top; the tile's
                                 are ``dwh_tile_SS.spef`` and ``_FF``
``dwh_top.func.sdc``,            constraints by mode, in ps, as the sign-off
``dwh_top.shift.sdc``            reads them
================================ ==============================================

Every figure that includes the SRAMs rests on the kit's typical-only abstract
model of the macro and is an estimate.

Outline and keep-out
--------------------

The block is a 3:2 rectangle of 677.16 x 451.44 um. Its north-east corner
holds a keep-out of 90.45 um square for the cluster's process and thermal
monitor: it has no cells and no wires on M1 to M7, and only the block's M8
and M9 straps cross it. The monitor can take the square's M1 to M7 for
itself.

Signals route on M1 to M7. M8 and M9 carry the supply mesh. Pins sit on the
edges by interface:

========================================= ======= =========================
ports                                     edge    layers
========================================= ======= =========================
``link_*``, ``fill_*``, ``clk``,          west    M4, M6
``rst_n``, ``scan_en``
``drain_*``                               east    M4, M6, below the keep-out
``ahb_*``, ``hclk``, ``ahb_hresetn``,     south   M5, M7, east of the south
``scan_in[15]``, ``scan_out[15]``                 tile row
``scan_in[14:0]``, ``scan_out[14:0]``     north   M5, M7
========================================= ======= =========================

Power
-----

The block has one supply, VDD and VSS, and is fed from the cluster's bumps
through its M9 straps. Each rail has a bump every 40 um in x and y, the VSS
array offset by (25, 20) um from the VDD array. The IR-drop limit of 3% is
shared as 1% inside a tile and 2% at the top, with 2 mW counted for each
SRAM. The sign-off's drop figures take the bump positions as the feed
points, so a different bump map needs a new run.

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
other AHB inputs, so the fabric must release it on an ``hclk`` edge. Either
reset may be applied alone. The interface specification gives the outcome.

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
