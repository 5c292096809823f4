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
