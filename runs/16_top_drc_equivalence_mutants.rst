Top drc, equivalence hints and cycle-exact bench checks
=======================================================

No layout changed in this record. The layouts are those of commit a86a6ae
(record 14), with the RTL of 686713e.

Design rule check of the top
----------------------------

The sign-off's drc check had not run on the repaired top. Run alone
(``--only drc``, 11 cores), it took 45 minutes and judged no violation:

    FAIL  drc          3 of 4 items passed, 2681 s
            fail pending/*: nothing fails under the pending row dwh_top:drc: remove the row
            note: the deck ran on 626 of the die's 3128 windows; --seed draws others
            note: 720716 markers lie in 16 rules that stock blocks break too, and are not judged

The GDS holds every wire, via, pin and cell of the database. The only
failure was the stale pending row, which is removed. The deck reads a
sample of a fifth of the die, so the other windows are unchecked. On the
layout of d3c0be3, before the route closed, the same check had found 124,
92, 62 and 8 metal spacing markers on M4 to M7 and 121 via spacing markers
on V4 to V6. An earlier try of drc beside another sign-off run had run the
machine out of memory. Alone, its main process held about 12 GB.

Equivalence of the top
----------------------

CI failed on commit 7b2c893: the top's equivalence ended undecided after
506 s with its 600 s budget. The same job on the same final netlist had
proved in 28 s once, and three runs here (budgets of 600 and 1800 s, one
with the resets named) also ended undecided after 500 to 790 s, with no
compare point matched. Pairing the registers one to one is refused with
``golden_x: dont_care``, and restricting the search to moved registers
found no relation.

The tile's check takes its synthesis stages as hints. The top's stages
name the tile without defining it, and the checker reads no such stage.
With the black boxes' stubs appended to a copy of each stage, the top's
final netlist proves in 44 s on 8 threads (10,255 points and 9,640 box pins
compared), and the synthesized netlist in 48 s.

=================== ============ ===================== ==========
job                 budget (s)   verdict               time (s)
=================== ============ ===================== ==========
no hints, CI        600          undecided             506
no hints            600          undecided             505
no hints            1800         undecided             791
no hints, reset     900          undecided             704
stages as hints     600          equivalent            44
=================== ============ ===================== ==========

Mutants
-------

The bench now checks two latencies that the interface states exactly: the
end of the clear after a core reset, as seen in ``STATUS.CORE_RESET``, and
the rise of ``fill_ready`` for a fill that waits behind another. It varies
the reset hold so that the end of the clear falls at each hclk phase, and
holds the first of two odd fills so that the second really waits. Each
check was seen to fail on a copy of the RTL with the mutant switched in and
to pass on the RTL, and a bench copy expecting 280 edges or 6 edges fails on
the RTL.

Sign-off's bench, coverage and mutants (``--only``, 4 cores):

========= ============ ============ =============== ============================
level     all          control      coverage        survivors
========= ============ ============ =============== ============================
top, old  86.7%        80%          99.8% / 99.8%   13 15 19 22 90 92 95 105
top, new  93.3%        80%          99.83% / 99.78% 19 22 90 92 95 105
tile, old 100%         70%          100% / 100%     90 93 97 99 100 105
tile, new 100%         80%          100% / 100%     90 93 99 100
========= ============ ============ =============== ============================

The survivors that are left change only power, an order that the
interface leaves free, or registers whose values reach no port; the README
lists each. The sustained rate stays at 96.35% (6,377 cycles).

Full sign-off of the top
------------------------

With the drc row removed, a full run of the sign-off command on the layout
of a86a6ae, from a checkout of commit 4745f1b, passed every check in 204
minutes on 8 cores:

    PASS  drc          3 of 3 items passed, 3785 s
    PASS  slack        42 of 42 items passed, 6874 s
    PASS  ir           2 of 2 items passed, 10592 s
    PASS  routing      6 of 6 items passed, 12233 s
    SIGNOFF PASS dwh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +9.6 ps at SS and hold +4.9 ps at FF, as in the run of record 14.
The machine's memory in use peaked at about 40 GB of 47, during the timing
and routing checks, with drc running inside the same run. The figures are
in ``runs/signoff.csv``. That checkout has the bench from before the
cycle-exact checks, so its mutant figures are the old ones (86.7% and 80%).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit c510130, with an empty HOME and a
build folder of its own, passed in 26 minutes. It rebuilt both layouts to
the same results (top setup +5.7 ps at SS, hold +8.2 ps at FF, no router
violation), and the top's equivalence with hints proved in 30 s. The
function checks gave 93.3% and 80% of mutants at the top and 100% and 80%
in the tile.

Power ratios on the repaired layouts
------------------------------------

``make power`` on the final layouts of a86a6ae, with the bench of 8bde4f9,
took 2.4 minutes on 8 threads and gave the same ratios as record 15 within
0.1 mW: idle cells 6.02 of 497.69 mW (1.2%, limit 15%), six tiles 295.34 of
557.93 mW (52.9%, limit 58%, an estimate on the SRAM's typical-only model).
Every register, clock gate and SRAM pin was annotated.
