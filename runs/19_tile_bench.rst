Tile bench on its own ports
===========================

The tile's sign-off bench used to be the top's, with the tile judged as
``dut.g_tile[0].u_tile``. Inside the top a tile never sees some patterns at
its ports (link beat 0 and beat 1 always arrive in consecutive cycles, for
one), so four of the tile's mutants survived: 90, 93, 99 and 100. The tile
now has a self-checking bench of its own, ``tb/tile/dwh_tile_tb.sv``,
written from the interface specification and the plan's arithmetic, with a
reference built from the 4x4 gamma matrices that matches the 42 exact cases
of the model's tests. The top's bench keeps judging the top.

Its nine runs cover link descriptors with every enable pair (a link with no
use retires in order without a grant), link beats held up to 8 cycles apart
with other data between, gather data that differs on every lane, scatter
grants from back to back to 30 cycles late, resets of 1 to 20 cycles in
every phase with a beat in the first cycle after release, ``cfg_index``
against every ``Ls``, saturation and rounding ties, two random runs, and a
workload that is tile 0's share of the full-load job at the top's rates.
Every scatter beat, address and order is checked, and so is the retirement
and busy timing within the window that the specification gives.

Full sign-off of the tile from the checkout of 47006cc (``-j 4``,
``--record``), 10 minutes::

    PASS  bench        12 of 12 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  faults       4 of 4 items passed, 24 s
    SIGNOFF PASS dwh_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

==================== ================= =================
figure               top's bench       own bench
==================== ================= =================
lines, branches      99.8%, 99.8%      100%, 100%
mutants, all         30 of 30          30 of 30
mutants, control     16 of 20          17 of 20
survivors            90, 93, 99, 100   90, 93, 99
sustained            96.35%            99.56%
power at TT          6.871 mW          6.890 mW
==================== ================= =================

Mutant 100 (link beat 0's register reloading every cycle) is caught. The
three left were run against the unmutated tile in lockstep under the new
bench, every output compared each cycle, 40 runs each:

- 90 keeps a result field's clock gate shut in reset. No output differs: the
  field is always written before a legal read, so it changes only power.
- 93 lets the step column advance while idle. Only ``scatter_data`` differs,
  inside long resets and before the next grant, where the specification
  defines no value and the unmutated tile shows registers without a reset.
- 99 leaves the second multiplier stage's valid set through a reset. No
  output differs: the colour sum that it adds to is restarted before any
  field reads it.

The sustained figure is the tile's own, without the top's phase start and
drain, so it does not compare with the top's. The tile's power now comes
from the new workload run, whose link, gather and grant rates model the
top's; a change to the top's job needs the same change here. Mutant 14 is
caught only by the bench's throughput bound (9 cycles a contribution plus
60), whose margin is the bench's own, not a figure of the specification.
