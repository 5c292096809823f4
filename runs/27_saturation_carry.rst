Saturation run: drains that end on a carry of the lower count
=============================================================

Two mutants of the saturation count survived the ECO's mutant check at
cbffcf8 (record 25): ``start keeps the carry``, where the start of a drain
no longer clears ``saturated_carry``, and ``read sum misses the carry``,
where the register file's sum leaves out bit 4 of the count. The drain adds
each beat's clipped reals into a four-bit lower part and keeps the carry out
of it in a register of its own, which is folded into the upper part at the
next control clock edge. Both mutants show only when a drain ends on a beat
that carries and the port takes that beat at once, because ``busy`` then
falls before the carry is folded, and the snapshot and the next drain's
start see it apart. No run of the bench made that.

The saturation run (``+test=saturation``) now ends with such drains. Inputs
88 to 95 go to outputs 400 to 407 through one identity link. Outputs 400 and
401 clip 8, 8, 8, 7, 0 and 8 reals in their six beats, so the last beat
finds the lower part at 15 and adds 8 to it (39 in all). The drain runs with the
port always ready, its ``SATURATED`` is read by a snapshot at once, and a
one-word drain follows. Outputs 403 and 404 repeat the carry, and a drain of
no words follows, which must read 0. Every expected count comes from the
bench's accumulator model, and the run fails if its words do not make the
last beat carry. That guard was seen to fail once on a copy of the bench
with one word zeroed.

The mutant check now also runs on the RTL as it stands (``make
saturation-mutants``, ``scripts/eco_mutants.py --current``), and only a
``BENCH FAIL`` counts as a kill. A crash, a time-out or a run with no
verdict leaves the mutant not run, and the check fails.

===================================== =========================================
run (commit 771f703, seed 1)          result
===================================== =========================================
saturation run, RTL as it stands      ``BENCH PASS``
the same in four states               ``BENCH PASS``
the same with the white-box checks    ``BENCH PASS``
start keeps the carry                 killed: reads 0x17 after the drain, expected 7
read sum misses the carry             killed: reads 0x1C2 at a mid-drain snapshot
both mutants, old bench               ``start keeps the carry`` survives, exit 1
both mutants, seeds 1 to 5            killed every time
every mutant that applies (30 + 2)    30 killed, 2 survive, exit 2
===================================== =========================================

``make saturation-mutants`` takes about 5 s at three jobs::

    start keeps the carry      killed   +test=saturation  BENCH FAIL 2218.430 ns: SATURATED reads 00000017 after the drain, expected 7
    read sum misses the carry  killed   +test=saturation  BENCH FAIL 1188.430 ns: SATURATED reads 000001c2 at a snapshot after 26 of 48 words ...
    2 killed, 0 survived, 0 not run

Weaknesses and what was not run:

- The kill rests on internal timing that no port shows: ``busy`` falling
  before the carry is folded. Should that change, the run still passes and
  only this mutant check notices.
- ``read sum misses the carry`` is killed first by an earlier mid-drain
  snapshot at seed 1. That snapshot catches it at seeds 1, 2, 3, 6 and 8
  only. The new phase catches it at every seed tried (1 to 5).
- With the full list, ``flags not reset`` and ``beat count not reset``
  survive. A drain's start clears both registers, and the drain's clock
  does not run between the end of reset and that start, so we take them to
  be equivalent. That is not proved, and the default list leaves them out.
- ``count not cleared in reset`` is not run on this RTL, because its text
  is the ECO's alone.
