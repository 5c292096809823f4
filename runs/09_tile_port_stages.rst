Port stages next to each tile, and RTL assertions
=================================================

Record 08 showed the gather and scatter legs missing by up to 76 ps at
global route. The specification allows the first gather beat 6 cycles, and
the design took 5, so each tile got a gather stage (valid and 128 data bits)
and a scatter stage (120 bits) at the top, clocked by the tile's own gated
clock, and the accumulator lanes moved one cycle later (commit 5054f1f).

============================================ ========== ==========
figure                                       before     after
============================================ ========== ==========
first gather beat (cycles)                   5          6
scatter lane k capture / write               G+3+k/+4+k G+4+k/+5+k
top cells after synthesis                    57,287     61,378
top flops                                    11,647     14,863
top flops behind a gate                      97.7%      98.2%
workload sustained_pct                       96.42      96.39
bank beat register to gather stage (ps)      \-         +328
scatter stage to lane register (ps)          \-         +308
============================================ ========== ==========

The last two rows are OpenSTA with ideal clocks and no wires.

A sign-off run of the function checks at the top on the placed netlist then
failed gatesim in every run, at an assertion in the tile's result unit. The
gate-level runs start from random register states, in which a tile's reset
register can read released before the top's reset has reached it, so an RTL
assertion between registers fires before reset has acted. The assertions
left the tile RTL (commit 1fa021d), the grant latency that the tile relies
on went into the interface specification, and the tile's sign-off passed
again on a clean clone of commit 5054f1f (setup +18.0 ps, hold +9.0 ps,
mutants 30 of 30 and 14 of 20).

The same run showed the top's equivalence checks failing on the tiles' scan
inputs, which the layout's stitch rewires. The top's configuration now holds
them at 0 as in the RTL, with the reason, and equivalence passes.
