Tile finished and signed off
============================

The tile flow first repaired hold at SS only, which left +0.1 ps of hold at
FF in sign-off. The clock-tree and routing stages now repair with the SS and
FF libraries loaded together and 10 ps of hold margin over the SDC's 8 ps,
and a finishing stage fills the rows and checks placement, the grid and the
router's DRC before the GDS merge (commit 50c7e02).

============================== =============== ===========
figure                         before          after
============================== =============== ===========
setup at SS, sign-off          +20.8 ps        +18.0 ps
hold at FF, sign-off           +0.1 ps         +9.0 ps
cells (no fill, decap, taps)   17,748          18,931
hold buffers                   \-              1,777
utilization                    68.3%           70.5%
router and DRC violations      0               0
============================== =============== ===========

A clean clone rebuilt the tile to GDS in 45 s and the full sign-off gave
SIGNOFF PASS, with IR drop 0.217% against the tile's 1%, power 6.85 mW,
clock skew 15 ps and clock slew 23.9 ps. Some lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 68 s
   PASS  drc          3 of 3 items passed, 287 s
           note: the deck ran on 36 of the die's 49 windows; --seed draws others
   PASS  rtl          6 of 6 items passed, 450 s
           note: not a full proof: 437 of 12205 compare points rest on 20000 random cycles
   SIGNOFF PASS dwh_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Unchecked: the DRC deck reads 36 of the 49 windows in one run. Seeds 2 and 3
also passed, and which windows the three runs cover together was not worked
out. The rtl check proves all but 437 of its points, which rest on random
runs (the multiplier's partial products).
