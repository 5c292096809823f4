Clean make signoff
==================

``make signoff`` ran once from a fresh clone of commit f39a0d1 with an empty
build folder, on 8 threads and with 8 cores for each sign-off run (no
``--record``). It rebuilt both levels to GDS, the top's repair stage
included, ran the sign-off of the tile and then of the top, and then our own
checks. It took 269 minutes and ended with exit status 0::

    SIGNOFF PASS dwh_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dwh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuilt DEFs of both levels are identical to those of commit a86a6ae
(record 14), byte for byte, so the flow repeats at a fixed thread count. The
GDS files differ only in their time stamps. The record check compared every
main figure with ``runs/signoff.csv`` and passed at both levels (18 and 21
items), and the new outline goals passed (tile 4,592.8 um2 against 4,593,
top 305,697 um2 against 305,700).

The top's sign-off took 205 minutes of the run. For most of an hour of it
the machine was out of memory, because two runs of the drc check alone ran
beside it (record 18); the kernel ended those two and the sign-off went on.

Our own checks all passed on the rebuilt layouts:

=============================== =============================================
check                           result
=============================== =============================================
floorplan and scan targets      every item passes: tile 70.5% utilization,
                                channels 5.96 to 6.10 um, 16 top chains of
                                4,566 to 4,567 flops and one of 289
scan flush                      every chain of both final netlists
four-state reset check          both levels' outputs known after reset
flat timing, SS                 func setup +8.1 ps, hold +21.8 ps; shift
                                setup +6,677 ps
flat timing, FF                 func hold +1.9 ps, setup +117.8 ps; shift
                                hold +1.9 ps
equivalence                     both final netlists equal to the RTL (top
                                10,255 points in 28 s)
SLVT share                      tile 8.7%, top 13.2%, chip 10.1% (limit 35%)
flops behind clock gates        tile 95.2%, top 98.7%, chip 99.6% (limit 90%)
power ratios                    idle 1.2% (limit 15%), six tiles 52.9%
                                (limit 58%, an estimate)
=============================== =============================================

========================= ============= ============= =============
figure                    record 16     this run      change
========================= ============= ============= =============
top setup slack at SS     +9.6 ps       +9.6 ps       none
top hold slack at FF      +4.9 ps       +4.9 ps       none
tile setup / hold         +18.0 / +9.0  +18.0 / +9.0  none
top power (sign-off, TT)  258.43 mW     258.43 mW     none
flat hold at FF           +1.9 ps       +1.9 ps       none
========================= ============= ============= =============

The hold margins are those of the repair stage's target, unchanged. This run
predates the tile's own-port bench and the planted faults, so its tile bench
is the top's and its faults check had nothing to judge; the tile passed its
full sign-off again with the new bench and faults afterwards (28 passed,
commit 47006cc). The top's faults were judged only in a run of that check
alone (record 21).

CI
--

``.ci/run`` on a clean clone of 5690a56 (the tile's own bench, the planted
faults and the hand-off scripts in place), with an empty ``HOME``, passed in
35 minutes beside a drc draw. Its first try, on 54a679d, stopped at once:
our design-file check still expected the tile's bench to bring the rest of
the RTL, and now takes a bench on the tile's own ports.
