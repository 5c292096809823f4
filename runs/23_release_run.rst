Release run: make handoff and make signoff with the release bars
================================================================

A fresh clone of main with an empty build folder (``build`` a link to an
empty folder) rebuilt both levels to GDS at commit 5f8f626 (``make gds-tile
abstract-tile`` and ``make gds-top``, 8 threads, 30 minutes). It was then
fast-forwarded to commit 28eec3c, whose changes touch only the hand-off
check, the make rules of the sign-off's parasitics runs, documentation and
records; no layout stage reran, since their content stamps were unchanged.
From there it ran ``make handoff THREADS=8`` and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. Both rebuilt DEFs are identical, byte for byte,
to those of record 17.

make handoff
------------

Passed in 68 minutes (exit status 0). The top's parasitics check alone took
63 minutes (3,780 s, most of it in six single-threaded timing sessions after
the SPEF was written at 5 minutes), the tile's 48 s. Every hand-off check
passed: the GDS holds every placed master's layout, the LEF and netlist
agree with the database, both SDCs read cleanly on the netlist, and the
Liberty views meet both bars at SS and FF with the figures of record 22
(largest optimism +9.2 ps, largest model error -10.3 ps at SS, CRPR credit
up to 56.3 ps on ``scan_out[14]``; ``rst_n`` and ``ahb_hresetn`` listed as
not represented). The power ratios were measured again on the way: idle
1.2% (limit 15%), six tiles 52.9% (limit 58%, an estimate).

Tile sign-off, release bars
---------------------------

::

    SIGNOFF PASS dwh_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The planted faults passed (4 of 4, 26 s), as did the own-port bench (12
runs, 99.56% sustained), coverage, and mutants (survivors 90, 93 and 99 of
control, as in record 19). The rtl check noted that 437 of 12,205 compare
points of the tile rest on 20,000 random cycles rather than a proof.

Top sign-off, release bars
--------------------------

::

    SIGNOFF PASS dwh_top: 31 passed; not applicable: frozen, antenna, rebuilt

It took 14,411 s of ``make signoff`` (tile and top runs and our checks), with
the planted faults 3 of 3, the outline goals 2 of 2 and the record check 21
of 21 (every main figure equal to ``runs/signoff.csv``: setup +9.6 ps at SS,
hold +4.9 ps at FF). ``make signoff`` ended with exit status 0, and every
script of ours passed in it: floorplan and scan targets (38 items), scan
flush of all 4 tile and 16 top chains, the four-state reset check, both
equivalences (top 10,255 points, 46 s), the bench checks (10 runs), SLVT
share (tile 8.7%, top 13.2%, chip 10.1%), flops behind gates (95.2%, 98.7%,
99.6%), power ratios (idle 1.2%, six tiles 52.9%) and flat timing (SS func
setup +8.1 ps, hold +21.8 ps; FF hold +1.9 ps).

Release 1.0 is commit 28eec3c, tagged ``v1.0``.

drc draws beside it
-------------------

The draw of seed 104 was started twice beside this run and ended out of
memory both times (after 47 minutes beside the tile's sign-off and the
top's parasitics check, and after 36 minutes beside the top's sign-off),
as it was set to go first. It has not run to the end.
