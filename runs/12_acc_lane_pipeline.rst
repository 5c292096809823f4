Accumulator lanes pipelined, route bounded by passes
====================================================

The routed top of record 10 missed setup by up to 229 ps in the accumulator
banks, on the path from a macro's read data through the 20-bit adders to its
write data. The plan kept that read-modify-write in one cycle, and in the
crowded spine its wires detoured. Commit a152784 gives the read data, the sum
and the write a cycle each, holds back a grant that would come three cycles
after another, and adds a bypass for a contribution that reads a word before
the one ahead of it has written it. The ten bench runs pass, and the
function checks of the sign-off pass on that commit (design, bench, coverage
99.8% of lines and 99.8% of branches, mutants 86.7% of all and 85% of
control). The workload takes 6,376 cycles instead of 6,374.

The route is now stopped after a pass count (20) instead of a wall time, so
it repeats at a fixed thread count. Both builds below ran on 8 threads from
the same scripts, the first with the RTL of 42a67dd, the second with a152784.

==== ===================================== ======== ================= ======== ========== ======= =====
run  RTL                                   stage    WNS / TNS (ps)    hold FF  overflow / cells    SLVT
                                                                               DRC
==== ===================================== ======== ================= ======== ========== ======= =====
b    single-cycle read-modify-write        cts      -209.2 / -27 k    +1.7     \-         91,221  20.6%
b                                          grt      -223.3 / -172 k   -3.9     130        101,529 20.3%
b                                          final    -229.6 / -162 k   -6.9     743        101,529 20.3%
p    pipelined lanes with bypass           cts      -53.9             +6.4     \-         96,193  \-
p                                          grt      -70.4             -1.0     126        101,556 17.7%
p                                          final    -95.1 / -4.9 k    -1.1     2,607      101,556 17.7%
p40  as p, route of 40 passes              final    -83.2 / -4.1 k    -1.2     0          101,556 17.7%
==== ===================================== ======== ================= ======== ========== ======= =====

Every miss inside the accumulator banks is gone. What is left at SS are the
long legs across the die: tile 0's scatter stage to the lane capture
registers of the eastern accumulator banks (-95.1 ps), the link broadcast to
tiles 5 and 11 at the east end of each row, and input bank beats to the
gather stages of the farthest tiles (-60 ps at global route).

The route did not settle in 20 passes with the larger spine. Its count fell
to 243 at pass 16 and then swung between 259 and 2,649, where the last pass
left it, and the finish counted 2,607. The 3,840 new lane registers sit in
the spine, which was already the most crowded part of the die. A route of
40 passes on the same global route went 360, 560, 919, 293, 339, 170, 10, 2
and 1 after pass 20 and reached zero at pass 31, so commit 5af2ae8 makes 40
passes the default (run p40, 38 minutes for the route on 8 threads).

With the top routed clean, extraction no longer stops on shorts, and flat
timing across both levels (`make flat-timing`, every tile instance by path,
parasitics extracted at TT) ran for the first time:

======== ======= ============================ =========================
corner   mode    setup WNS / TNS (ps)         hold WNS / TNS (ps)
======== ======= ============================ =========================
SS       func    -158.6 / -23,687             +16.6
SS       shift   met (+6,773.8)               +16.6
FF       func    +43.4                        -12.0 / -101.8
FF       shift   met (+7,109.3)               -12.0 / -101.8
======== ======= ============================ =========================

Flat setup misses on the same scatter legs as the top's own report, by more
(-158.6 against -83.2 ps). Flat hold misses on the link input port into the
link broadcast's port register (-12.0 ps on ``link_data[61]``) and on scan
shift paths between neighbouring accumulator banks (-7.3 ps). The SLVT share
(top 17.7%, chip 11.5%) and gated flops (top 98.6%, chip 99.6%) pass on the
routed netlists.

Not run on the pipelined layout: the power ratios and the scan flush.
