Top routed to GDS, dirty
========================

With the port stages of record 09 every tile leg met, but the congestion of
record 08 remained. We tried moving the accumulator banks into the middle of
each SRAM row, so that the scatter buses of western and eastern tiles would
arrive from both sides. That pulled both crossbars into the middle of the die
and doubled the router's forecast, so the banks stay at the east end. Wider
gaps and spine with a lower placement density did what the bank order could
not (scripts of commit d3c0be3).

==== ================================================== ======== ================ ======== ========= ============= ======= =====
run  change                                             stage    WNS / TNS (ps)   hold FF  overflow  forecast/DRC  cells   SLVT
==== ================================================== ======== ================ ======== ========= ============= ======= =====
r1   accumulators mid-row, density 0.45                 place    -449.6 / -41,610 \-       45,362    1,660,699     85,681  16.5%
r3   accumulators east, gap 30, spine 42, density 0.35  place    -933.5 / -113 k  \-       54        620,063       80,372  14.7%
fin  accumulators east, gap 40, spine 64, density 0.35  place    -807.2 / -153 k  \-       74        0             82,354  27.7%
fin                                                     cts      -209.2 / -27 k   +1.7     \-        \-            91,221  20.6%
fin                                                     grt      -223.3 / -172 k  -3.9     130       \-            101,529 20.3%
fin                                                     route    -228.8 / -160 k  -6.9     \-        1,742         101,529 20.3%
==== ================================================== ======== ================ ======== ========= ============= ======= =====

The forecast is a detailed route of a copy right after placement. It said
the final floorplan would route, but the clock tree and the repairs at
global route then added about 19,000 cells in the same two places. The
router's passes went 429,784, 224,614, 124,263, 76,978, 51,670, 3,368, 1,989
and 1,821 before it stalled, and the finish counted 1,742: 1,165 in front of
south tiles 1 and 2 on the gather selection's repair buffers, 558 in the
spine by the accumulator banks. By type they are shorts on M4 to M6,
end-of-line spacing on M4 to M6 and cut spacing on V3 to V5.

Setup misses inside the accumulator banks: the capture beat and the SRAM's
read data to its write data (the read-modify-write that the plan keeps in one
cycle) down to -228.8 ps, and the bank reset into its clock gate. These banks
sit in the most crowded spine, so their wires detour. Hold misses by 6.9 ps
at FF on SRAM write data.

The GDS merge now keeps one copy of every kit cell that both levels use (the
first copy of a cell wins); before, 205 of them came out with every shape
twice. The SRAMs have no layout in the kit and stay black boxes.

What this leaves to decide: the read-modify-write of the accumulator lanes
cannot hold one cycle in a crowded spine. A pipelined add with a bypass for a
second contribution to the same word, or accumulator banks given channels of
their own, are the candidates. Both change the floorplan or the RTL that the
sign-off has seen.
