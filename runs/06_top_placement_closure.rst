Top placement closure
=====================

The committed top placement of record 03 missed setup by 52.6 ps and left
an early global-route overflow of 20,536, and the top had grown from 53,700
synthesized cells to about 108,900 placed ones, with 31% SLVT.

Where the cells came from, counted on that placement:

======================================================= ========
source                                                  cells
======================================================= ========
taps and end caps of rows cut by 40 SRAMs and 12 tiles  20,091
port buffers and the scan enable tree                   686
slew and capacitance repair on 6,449 nets               14,705
timing repair, net of removals                          7,952
======================================================= ========

The repair buffers sat on tile outputs (scatter 8,491), the input banks'
gather buses (4,255), the link broadcast rows (2,726) and the fill write data
(1,340), all priced at the platform's default wire resistance, and 14,161 of
them were SLVT. We kept every net longer than 100 um to M4 to M7 and priced
it there (a layout hook), ran repair in RVT and LVT with SLVT only in a last
pass, and set the global-route adjustment per layer. Most of the remaining
overflow then lay in the 20 um strip in front of the western south tiles,
where all eight bank buses meet the gather muxes, so the gap grew to 30 um
and the spine to 42 um.

=== ===================================================== =============== ====== ========= ===== =======
run change                                                WNS / TNS (ps)  hold   overflow  SLVT  cells
=== ===================================================== =============== ====== ========= ===== =======
\-  record 03 (gap 20, spine 40)                          -52.6 / -3,742  +25.9  20,536    30.2% 76,058
A   long nets on M4-M7, repair without SLVT, GR layers    +15.7 / 0       +25.9  12,172    19.6% 71,390
B   gather crossbar fenced into the spine (reverted)      -77.1 / -1,547  +20.4  58,373    20.0% 78,757
D   gap 30, spine 40                                      +23.5 / 0       +27.5  200       20.4% 76,553
E   gap 30, spine 42                                      -7.3 / -7.3     +20.8  72        18.2% 76,486
=== ===================================================== =============== ====== ========= ===== =======

Cells leave out taps and end caps. Run A used a half-edited RTL, run B on the
RTL of commit 4197a9a. Run E was committed as b4bae34 (die 612.36 x
408.24 um). A clean rebuild of that commit, whose RTL also takes
``drain_ready`` off a clock-gate enable, placed at -18.4 ps with an overflow
of 577 and 21.0% SLVT, which is the figure the README quotes.

The first clock-tree run on E missed setup by 43.8 ps, led by ``drain_ready``
into a clock-gate enable that is clocked 146 ps early, and the first global
route after it by 119.7 ps with an overflow of 1,095. Both are open.
