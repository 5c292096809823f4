Rule check draws over the top
=============================

The sign-off's drc reads a fifth of the top's 3,128 windows of 10 um in a
draw, and ``--seed`` draws others. Draws of the check alone (``--only drc``,
each with its own ``--out``) run on the final top layout of a86a6ae, whose
DEF the clean rebuild of record 17 repeats byte for byte.

The first two draws (seeds 101 and 102, three cores each) ran beside the
clean ``make signoff``. Each held 12 to 17 GB while it read the GDS, and
with the top's sign-off the machine ran out of memory. The kernel ended both
draws (exit 137, after 36 and 128 minutes), as they had been set to go
first, and the sign-off went on. Draws now run only with no sign-off of the
top beside them.

Draws alone
-----------

Seed 101 ran again with 7 cores beside CI, in 57 minutes, and seed 102
with 8 cores alone, in 59 minutes. Neither found a violation::

    PASS  drc          3 of 3 items passed, 3397 s
            note: the deck ran on 626 of the die's 3128 windows; --seed draws others
            note: 723927 markers lie in 14 rules that stock blocks break too, and are not judged

The windows that the draws read together are counted by
``scripts/drc_windows.py``. A window's GDS carries no coordinates, and a
sparse one (a channel beside the SRAMs) can't be placed on the grid from its
shapes, so each window is named by its content: the shape count and extent
of every layer. A draw whose windows are not all distinct fails the script,
as does a folder with no window or no drc figures (seen once on a folder
holding one window twice).

==================== ======= ============ ========== =============
draw                 windows not read     violations stock markers
                             before
==================== ======= ============ ========== =============
default (record 17)  626     626          0          720,716
seed 101             626     272          0          723,927
seed 102             626     212          0          714,112
seed 103             626     166          0          708,721
together             1,276 of 3,128 (40.8%)
==================== ======= ============ ========== =============

The draws overlap far more than independent fifths would (354 windows in
common between the first two, against about 125), so each further draw adds
less than a fifth. Three draws read 35.5% of the die; at the rate of the
last one, covering most of the rest would take many more hours of draws,
and two of the four further draws planned are done.

Seed 103 was started beside seed 102 and stopped after 20 minutes, with 12
windows read, because it could not end before the machine had to be free.

Seed 103 ran again in full later, with 7 cores beside the clean rebuild of
the layouts (record 23), in 66 minutes, on the same final layout (the
rebuilt DEF equals it byte for byte). It found no violation::

    PASS  drc          3 of 3 items passed, 3929 s
            note: the deck ran on 626 of the die's 3128 windows; --seed draws others
            note: 708721 markers lie in 16 rules that stock blocks break too, and are not judged

With it, four draws have read 1,276 windows, 40.8% of the die. Seed 103
added only 166 windows that no draw had read before.

Seed 104, and the earlier draws' windows cut again
--------------------------------------------------

On a new machine, commit 394a7e2 rebuilt both levels to GDS (``make gds-tile
abstract-tile`` and ``make gds-top``, 8 threads, 22 minutes). The flow's
final report gives the figures of the earlier rebuilds (setup +5.7 ps at SS,
hold +8.2 ps at FF, no router violation), and the window count below shows
that the same layout was drawn.

Seed 104 ran with 7 cores, beside the default draw run again with 7 cores;
each held about 12 GB, and the two together at most 31 GB of 47. Neither
found a violation::

    seed 104   PASS  drc   3 of 3 items passed, 3281 s
                 note: the deck ran on 626 of the die's 3128 windows; --seed draws others
                 note: 712445 markers lie in 14 rules that stock blocks break too, and are not judged
    default    PASS  drc   3 of 3 items passed, 3392 s
                 note: 720716 markers lie in 16 rules that stock blocks break too, and are not judged

The default draw gave the same 720,716 stock markers as in record 17. The
earlier draws' folders were on the old machine, so the windows of seeds 101,
102 and 103 were cut again: each draw was started with its seed, its 626
window files were kept once the deck had started on the first of them (13 to
15 minutes), and the run was then stopped. ``scripts/drc_windows.py --cut``
counts such folders into the union without a verdict; their verdicts are
those above. The cut windows give each draw the same count of windows not
read before as in the table above, draw for draw, so the seeds draw the same
windows on this machine and layout::

    dwh_top_drc (seed default): 626 windows, 626 not read before, violations 0, stock markers 720716
    cut_s101: 626 windows cut, 272 not read before; deck not run in this folder
    cut_s102: 626 windows cut, 212 not read before; deck not run in this folder
    cut_s103: 626 windows cut, 166 not read before; deck not run in this folder
    dwh_top_drc_s104 (seed 104): 626 windows, 140 not read before, violations 0, stock markers 712445
    union: 1416 of 3128 windows (45.3%), grid 68 x 46

With seed 104 the five draws have read 1,416 windows, 45.3% of the die, with
no violation. Each further draw adds fewer windows (272, 212, 166, 140), about
0.8 of the one before.

Seeds 105, 106 and 107
----------------------

Three more draws ran on the same layout, with 7 cores each, one at a time
beside other work (the cut of the earlier windows, CI of commit 8098a52,
which passed in 2,532 s, the reset probe, and the sign-off's parasitics
checks of record 24). None found a violation::

    seed 105   PASS  drc   3 of 3 items passed, 3619 s   721511 stock markers in 14 rules
    seed 106   PASS  drc   3 of 3 items passed, 4032 s   706315 stock markers in 13 rules
    seed 107   PASS  drc   3 of 3 items passed, 3845 s   728432 stock markers in 13 rules

``scripts/drc_windows.py`` over all eight draws::

    dwh_top_drc (seed default): 626 windows, 626 not read before, violations 0
    cut_s101: 626 windows cut, 272 not read before; deck not run in this folder
    cut_s102: 626 windows cut, 212 not read before; deck not run in this folder
    cut_s103: 626 windows cut, 166 not read before; deck not run in this folder
    dwh_top_drc_s104 (seed 104): 626 windows, 140 not read before, violations 0
    dwh_top_drc_s105 (seed 105): 626 windows, 113 not read before, violations 0
    dwh_top_drc_s106 (seed 106): 626 windows, 101 not read before, violations 0
    dwh_top_drc_s107 (seed 107): 626 windows, 77 not read before, violations 0
    union: 1707 of 3128 windows (54.6%), grid 68 x 46

Eight draws have read 1,707 windows, 54.6% of the die, with no violation of
a rule beyond the stock ones. The command's lines are in the sign-off
excerpts (drc draws). The other 1,421 windows have had no rule check. The
new windows a draw adds keep falling (77 for seed 107), so reading most of
the rest by draws would take many more hours.

CI of the commit that recorded these draws (e9793df), on a clean clone with an
empty home folder, passed in 1,802 s with no other run beside it.
