Repair on the routed top
========================

The route of the top with the scatter relay (record 13) left three setup
misses and a hold miss, and the last sign-off had found 67 repair buffers'
inputs just over the slew limit. Commit 084543c adds a repair stage
(``eco-top``) between the detailed route and the finish, on the routed
database. The RTL is that of 686713e, and the tile and the top up to the
route came out the same as in record 13 (same cell counts and slacks).

The worst path of the route ended in a hold cell that the earlier repair had
left driving a long wire at 332 ps of slew, behind a clock 79 ps later at
the input bank than at the tile's gather stage:

    -33.2  g_in_bank[7].u_in_bank.beat_data[115]  ->  g_tile[8].u_gather_stage.q[115]

Repair rounds on extracted wires, each routed and extracted again, mended
that and every other setup and hold miss in one round but one. The
``fill_ready`` output stayed at -16.6 ps in two tries, the second one with
the rounds told to take any gain. Its register sits by the sequencer, 430 um
from its port, behind a clock that arrives 95 ps after the mean arrival that
the output budget counts from, while its own input had 165 ps to spare. The
stage now first moves that register's clock pin from its leaf buffer to the
net that drives the leaf buffers of the same gated clock, then repairs.

===================== ===================== ========== ========= =====
try                   setup SS WNS / TNS    hold FF    cells     DRC
===================== ===================== ========== ========= =====
route (no repair)     -33.2 / -127.7        -7.0       109,112   0
repair, 3 rounds      -16.6 / -16.6         +3.3       +24       0
same, any gain        -16.6 / -16.6         +3.3       +24       0
clock pin moved first +6.5 / 0              +3.2       +12       0
===================== ===================== ========== ========= =====

The stage took 12 minutes on 8 threads, and the finish and GDS 1.5 minutes.

Sign-off of that layout (commit 084543c, all checks but drc; the run was
stopped in its last timing audits, before clocks, sdc, constrained,
exceptions and levels reported) passed slack in both modes at both corners,
setup +9.6 ps at SS and hold +2.0 ps at FF, and parasitics, lvs, placement,
grid, crossings, gatesim, equiv, rtl, bench, coverage and mutants. It failed
electrical on 45 pins of the scan enable tree, up to 375.6 ps against the
320 ps slew limit:

    fail slew/func/SS: 45 pins over; worst max_cap159141/A 0.3756 ns (at most 0.32)

Case analysis holds ``scan_en`` at 0 in func and at 1 in shift, and the
layout tool's timer computes no slew on a constant net, so no repair ever
saw the enable tree: the flow read 98 ps on that pin where the sign-off's
timer, on the same parasitics, reads 376 ps. Freed of its case analysis
(with a false path from the port, so that nothing new is timed), the flow's
own report finds the same 45 pins. Commit a86a6ae frees the enable for the
repair stage's session and reports the tree's limits in the finish.

Flat timing with the sign-off's parasitics, in place of our own extraction
of the views, read setup +3.4 ps at SS and hold -1.1 ps at FF on the
fill_data[119] input, where the flow's report gives +4.5 ps. The repair now
aims hold 8 ps past zero instead of 3.

===================== ===================== ========== ========= ===== ========
try                   setup SS WNS / TNS    hold FF    cells     DRC   enable
                                                                       tree
===================== ===================== ========== ========= ===== ========
084543c (hold 3 ps)   +6.5 / 0              +3.2       +12       0     45 pins
a86a6ae (hold 8 ps,   +5.7 / 0              +8.2       +60       0     0
enable freed)
===================== ===================== ========== ========= ===== ========
The final report has no slew, capacitance or fanout violation (5% slew
margin in the repair), SLVT is 13.2% at the top and 10.1% over the chip,
and 98.7% of the top's flops (99.6% of the chip's) sit behind clock gates.

Flat timing across both levels (`make flat-timing`) reads the same layout
worse than the top's own timing, which takes the tile from its Liberty view:

======== ======= ============================ =========================
corner   mode    setup WNS / TNS (ps)         hold WNS / TNS (ps)
======== ======= ============================ =========================
SS       func    -50.5 / -767                 +17.4
SS       shift   met                          met
FF       func    +101.3                       -11.2 / -666
FF       shift   met (+7,070.8)               -11.2 / -666
======== ======= ============================ =========================

The worst flat setup path, tile 1's relay to a lane capture of accumulator
bank 1, meets by 23.4 ps in the top's own timing. Flat timing gives the
relay's clock 27 ps more latency below the tile root gate, whose net also
drives the tile's clock pin, and its wires 20 to 30 ps more delay on the
long legs. The flat views are extracted with coupling capacitance kept in
the SPEF, the flow's timing without. Flat hold misses inside tile 1's
scatter leg, from the tile's result register to the top's scatter stage.

Flat timing on the layout of a86a6ae, now with the sign-off's parasitics of
both levels at each corner (`make flat-timing`, FLAT_PARASITICS = signoff):

======== ======= ============================ =========================
corner   mode    setup WNS (ps)               hold WNS (ps)
======== ======= ============================ =========================
SS       func    +8.1                         +21.8
SS       shift   +6,677.0                     +21.8
FF       func    +117.8                       +1.9
FF       shift   +7,072.3                     +1.9
======== ======= ============================ =========================

The worst flat hold path is the drain_ready input (+1.9 ps). The reader
warns that the tile's SPEF holds several entries for some nets and sums
them.


Sign-off of the layout of a86a6ae, every check but drc, took 186 minutes
on 8 cores and ended SIGNOFF PARTIAL with 28 checks passed and none failed:
setup +9.6 ps at SS and hold +4.9 ps at FF in both modes, no slew violation,
static drop 0.72% on VDD and 0.85% on VSS, and routing, clocks, sdc,
constrained, exceptions and levels passing for the first time at the top.
The routing check's strip reports hold about 800 markers of end-of-line,
width and spacing rules, which it does not count against the layout. drc was
not run on this layout.
