Top floorplan: gap and spine
============================

The plan drew the top as 540 x 360 um with 10 um between each tile row and
its SRAM row and a 30 um spine. The first placements of the top netlist
(RTL at commit 9cde2f3) with the real tile abstract overflowed global routing
almost entirely in the horizontal direction, in the spine and in front of the
south tiles, where the gather and scatter buses of all twelve tiles and the
link bus cross the boundary between input and accumulator banks.

================== ================ ========= ==========
gap / spine (um)   die (um)         WNS (ps)  overflow
================== ================ ========= ==========
10 / 30            534.6 x 356.4    -189      151,672
20 / 30            563.8 x 375.8    -122      78,282
16 / 36            563.8 x 375.8    -395      36,720
14 / 50            576.7 x 384.5    -137      21,702
20 / 40            580.0 x 386.6    -49       17,875
20 / 50            596.2 x 397.4    -52       11,943
================== ================ ========= ==========

We took 20 / 40, which keeps the 3:2 outline at 580.0 x 386.6 um. Its
committed run placed at WNS -52.6 ps, TNS -3,742 ps and hold +25.9 ps, with
an early global-route overflow of 20,536. Both still miss: the worst paths
start at ``drain_ready`` and ``fill_valid``, which feed logic before any flop,
and the overflow needs the long buses on the upper layers. The RTL and the
placement are being reworked for both.
