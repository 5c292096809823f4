Tile's first layout
===================

The tile (RTL at commit 2cd674b, 4,020 flops) was taken through floorplan,
power grid, placement, clock tree and routing with the committed scripts
(``make route-tile``).

The side was sized from the first synthesis. Each DFFHQNx1 grows by
0.073 um2 when it becomes SDFHx1, and tree, port buffers and repair add about
15%, so at 70% the core needs (2,408 + 0.073 x 3,812) x 1.15 / 0.70 =
4,413 um2, a 66.4 um square. With pin and edge rows the die is 67.77 um.

======== ========= ========= ========== =========== ======
stage    WNS (ps)  TNS (ps)  hold (ps)  util. (%)   DRC
======== ========= ========= ========== =========== ======
place    -4.2      -4.2      +18.0      65.4        \-
cts      +14.6     0         +12.7      68.0        \-
route    +13.7     0         +20.5      68.3        0
======== ========= ========= ========== =========== ======

The worst paths after placement are in the multiplier's first and second
stages (``op_*`` to ``m1_*``, ``m1_conj`` to ``m2_re``) and from
``gather_data_q`` through the projection. Port paths keep more than 70 ps.
The clock tree has 259 to 269 ps of insertion and 9.8 ps of skew.

What went unchecked: hold was repaired at SS only, so fast-corner hold waits
for the finishing stage.
