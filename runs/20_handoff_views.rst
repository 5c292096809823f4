Hand-off views of the top
=========================

No layout changed in this record. The views are read from the final
layouts of both levels (commit a86a6ae) and, for this record, from the
full sign-off runs of those layouts (``build/signoff/dwh_top_full`` and
``dwh_tile_full``, both PASS). The flow reads the folders that ``make
signoff`` writes (``build/signoff/dwh_top`` and ``dwh_tile``). ``make
handoff`` writes them into ``build/handoff``.

What is built
-------------

================================ ============ ===============================================
view                             size (bytes) source
================================ ============ ===============================================
``dwh_top.gds``                  667,730,346  the layout flow's merged ``final.gds``
``dwh_top.lef``                  149,550      written from the database
``dwh_top.v``, ``dwh_tile.v``    14,539,903   final netlists with scan, without fill, decap
                                 2,282,810    and tap cells
``dwh_top_SS.lib``, TT, FF       1,885,960    one session a corner, sign-off parasitics of
                                 1,896,351    the corner, SDC without the driving cells
                                 1,886,052
``dwh_top_SS.spef``, FF          469,179,892  the sign-off's extraction of each level
``dwh_tile_SS.spef``, FF         27,743,924
``dwh_top.func.sdc``, shift      5,749, 4,772 self-contained, port references resolved
``dwh_top.sram_arcs.txt``        174          ports whose arcs pass through an SRAM
``power/``                       about 26 MB  SAIF, window and power report of idle, half
                                              and workload, with the ratios
================================ ============ ===============================================

The GDS check reads the copy with KLayout and finds every one of the 294
masters that the two DEFs place, each with shapes or child cells. The tile
holds 215 child cells and 177,933 shapes of its own. Only
``fakeram_256x128`` is empty, because the kit ships no layout for it.

The SRAM listing found no port whose worst path, at any corner, passes
through an SRAM, and no port that reaches one without a register between
(710 ports, 1,370 worst paths). No arc of the top's view rests on the
SRAM's typical-only model directly.

Constraints
-----------

The source SDC takes its port references from the sign-off helper
(``at_mean_arrival``). The helper was run once a mode on the final database
with the sign-off's SS parasitics, and the pin it picked is written into
the hand-off file, together with the ``set_propagated_clock`` that the
helper used to apply. Both modes picked the same pins.

===== ================================================================ =========== ==============
clock reference pin                                                    mean at SS  pin at SS (ps)
===== ================================================================ =========== ==============
clk   ``g_acc_bank[3].u_acc_bank.g_capture[3].beat[60]$_DFF_P_/CLK``   540.6       501.8 to 579.3
hclk  ``u_regs.dp_select[7]$_SDFFE_PP0P_/CLK``                         133.1       120.7 to 145.5
===== ================================================================ =========== ==============

The pin's arrival at each corner, early to late, in ps:

===== =============== =============== =============== ===============
clock SS              FF              SS, no driver   TT, no driver
===== =============== =============== =============== ===============
clk   501.8 to 579.3  310.1 to 355.5  480.9 to 553.0  365.6 to 419.0
hclk  120.7 to 145.5  75.8 to 89.4    109.2 to 129.4  84.6 to 99.1
===== =============== =============== =============== ===============

The views' sessions read the SDC without ``set_driving_cell``, which takes
about 21 to 26 ps off the reference at SS. At FF without a driver the pin
reads 301.0 to 344.2 and 70.2 to 81.9 ps.

Each hand-off SDC was read on the final netlist in a fresh session beside
the source SDC. Both give the same clocks and counts, and the hand-off file
gave no warning:

===== ========== =========== =============
mode  endpoints  constrained unconstrained
===== ========== =========== =============
func  51,138     50,986      152
shift 51,162     50,946      216
===== ========== =========== =============

Abstract
--------

The LEF and the netlist were read back in a fresh session and compared
with the pin table written from the database. Outline, pin names,
directions and shapes agree, and so do the 712 netlist ports:

    outline 677.16 x 451.44 um, keep-out (586.71, 360.99) to (677.16, 451.44), 90.45 x 90.45 um
    712 signal pins, 712 netlist ports, VDD 294 shapes, VSS 291 shapes

===== ===== =====
edge  layer pins
===== ===== =====
west  M4    455
east  M4    130
south M5    97
north M5    30
===== ===== =====

M1 to M7 are blocked over the die except the keep-out. M8 and M9 carry only
the VDD and VSS pins with their strap shapes (VDD has 204 on M9 and 90 on
M8, VSS has 291 in all).

Liberty view against flat timing
--------------------------------

Each port's worst setup and hold slack was taken from flat timing of both
levels' netlists with the hand-off parasitics and the func SDC, and from the
Liberty view in a wrapper with the same SDC. The wrapper has no clock tree,
so each reference pin is replaced by its flat arrival, added to an input's
delay and taken off an output's. The difference is the view's slack less
the flat one, and the check allows 10 ps.

============ ====== ===== ======================= =======================
group        dir    ports SS setup / hold (ps)    FF setup / hold (ps)
============ ====== ===== ======================= =======================
link         input  193   -7.6 to +0.1 / +8.2     -7.2 to +0.2 / +7.1
link_ready   output 1     -20.0 / -19.6           -12.0 / -11.6
fill         input  257   -4.8 to +0.1 / +5.3     -5.3 to +0.2 / +5.4
fill_ready   output 1     -19.9 / -19.5           -12.2 / -11.6
drain_ready  input  1     0.0 / 0.0               +0.2 / -0.2
drain        output 129   -26.5 / -26.0           -16.2 / -15.8
ahb          input  59    -10.3 / +9.2            -8.4 / +7.5
ahb          output 34    -24.8 / -24.8           -13.6 / -13.4
ahb_hresetn  input  1     +307.2 / +0.2           +307.6 / +0.2
rst_n        input  1     +471.8 / untimed        +301.4 / untimed
scan core    input  15    -3.4 / +3.4             -3.2 / +3.1
scan core    output 15    -56.2 / -56.3           -34.4 / -34.1
scan fabric  input  1     -2.8 / +2.7             -2.6 / +2.5
scan fabric  output 1     -14.5 / -14.4           -8.0 / -8.0
============ ====== ===== ======================= =======================

The largest difference is +471.8 ps on the ``rst_n`` setup at SS (flat
146.2, Liberty view 618.0), and +307.6 ps on ``ahb_hresetn`` at FF. The
check fails at both corners, with 365 ports over the limit at SS and 296 at
FF.

Inputs agree within 10.3 ps. Every output reads 8 to 56 ps worse in the
view, for setup and hold alike, which points at the clock reconvergence
credit between the launching register and the reference pin that flat
timing gives and a view without a tree can't. This is pessimistic, and the
largest share is on ``scan_out[14]``. The two reset inputs read far better
in the view. Both are bounded by ``set_max_delay -ignore_clock_latency``,
and the view's arcs already hold the tree's latency, which the bound then
no longer removes. The timing-model writer also warned that it leaves out
exceptions with ``-to``, which drops the ``ahb_hresetn`` bound to ``clk``.
The view is therefore optimistic on these two ports by 300 to 470 ps, and
integration must time them on the netlist.

Checks seen to fail
-------------------

Each check was run once on a deliberately bad input:

========== ======================================================== =======
check      bad input                                                result
========== ======================================================== =======
views      LEF with ``ahb_haddr[0]`` moved 2 um east                fails
timing     view slack of ``link_data[5]`` set to 9,999 ps           fails
sdc        hand-off summary with one constrained endpoint less      fails
gds        ``fakeram_256x128`` not allowed empty                    fails
========== ======================================================== =======

Not checked
-----------

The shift mode has no Liberty view and was not compared. The reference
pins were picked at SS alone, and the sign-off picks its own at each
corner. The reconvergence explanation of the output offsets was not
confirmed with a path report. The abstract's obstructions cover the pins on
M4 and M5, as the tile's abstract does, and were not tried in another
router. The SAIF and power reports are copies of the metrics run and were
not rebuilt.
