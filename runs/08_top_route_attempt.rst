Top clock tree and first detailed route
=======================================

Starting from the committed placement (commit b4bae34 and the drain change
of 6ec0c60), the top was taken through the clock tree and global route, and
a detailed route was tried on the best global route (scripts of commit
13f1454).

=== ================================================ ======== ============ ======== ========= ============ =======
run change                                           stage    WNS / TNS    hold FF  overflow  router DRC   SLVT
=== ================================================ ======== ============ ======== ========= ============ =======
R1  balanced scan, RVT clock tree                    grt      -88.7 / -9.7 n  +2.2    4,007     \-           25.7%
R2  LVT clock tree, kit delay cells for hold         grt      -57.7 / -2.9 n  +7.2    2,438     \-           23.7%
R3  placement density 0.45                           grt      -73.4 / -4.5 n  +4.4    220       \-           28.8%
R4  reset synchronizer next to its port, full reroute grt     -163.2 / -9.8 n -12.7   58        \-           23.3%
R5  detailed route of R4                             route    -103.7 / -43 n  -7.6    \-        449,785      11.6%
R6  spine of 64 um                                   route    -96.6 / -3.1 n  -4.0    \-        200,400      24.4%
=== ================================================ ======== ============ ======== ========= ============ =======

The router stopped on its own in R5 ("97,000 nets met in far more places than
rounds can part"). The violations gather in the spine by the accumulator
banks, where the twelve tiles' 120-bit scatter buses converge on the scatter
selection of the four accumulator banks at the east end of both SRAM rows,
and in the strip in front of south tiles 1 and 2, where the eight 128-bit
input-bank buses meet the gather selection. Global route called only 58
gcells over capacity there, so its capacity is far above the router's.

The timing misses came from the tile legs: 64 of 96 gather legs (bank beat
register to tile input flop) and 35 of 48 scatter legs (tile output flop to
accumulator lane) missed by up to 76 ps, because the tile's port budget
leaves the top 481 ps for routes of up to 500 um. That led to the port
stages of commit 5054f1f (record 09).

The clock tree balanced the top's registers on tile paths to the tiles'
insertion delay after the tree (560 ps against 567 ps mean at SS), but the
spread grew to 120 to 150 ps after global route as clock branches detoured
round the crowded spine. The scan chains are balanced to 3,961 to 4,020
flops on the fifteen clk chains.

Unchecked: no extraction or sign-off of these layouts. The GDS merge of the
failed route showed the kit's cells twice, once from the tile's GDS, which
the next flow change must fix.
