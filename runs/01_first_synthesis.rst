First synthesis of both levels
==============================

Synthesis of the tile RTL at commit 2cd674b and of the top RTL at commit
9cde2f3 (``make synth-tile``, ``make synth-top``), at SS with all three
flavours and registers kept for the sign-off's rtl check.

===================== ============== ============== ==============
figure                tile, first    tile, latest   top, first
===================== ============== ============== ==============
cells                 15,327         15,571         53,744
flops                 3,812          4,020          10,115
clock gates           39             40             97
flops behind a gate   95.5%          95.2%          71.3%
SLVT share            2.7%           2.7%           1.9%
area (um2)            2,408          2,487          63,043
===================== ============== ============== ==============

The top's area includes the 40 SRAMs (56,180 um2).

Sizing parameter
----------------

The plan estimated 24,000 cells a tile and 35,000 at the top, about 320,000
in all. With two CMAC units the tile synthesizes to 15,571 cells (2,487 um2,
close to the planned 2,500 um2, so our cells are simply larger on average) and
the synthesized design totals 12 x 15,571 + 53,744 = 240,600 cells. One unit
gave 12,800 cells in a trial, which moves further from the estimate, so
``CMAC_UNITS`` stays at 2, the top of its range. After placement the top
holds about 108,900 cells (repair buffers on the long buses) and the routed
tile 17,748, which brings the placed design to about 321,900 cells. The plan
gives the corrected sizes.

SLVT
----

With the synthesis tool's default leakage price a trial tile came out 54%
SLVT, over the limit of 35%. Pricing the leaky flavour higher (the synthesis
settings in the tools README) brought the tile to 2.7% with no loss of
estimated slack, and the script now fails above 35%.

Not checked here: timing after placement, which the layout records give.
