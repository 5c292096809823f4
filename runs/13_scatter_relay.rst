Scatter relay
=============

After record 12 the top routed clean, but the scatter beats of the western
tiles missed setup at the eastern accumulator banks, one cycle from the
scatter stage beside the tile, through the scatter crossbar, to the lane
capture registers across the die.

    -83.2  g_tile[0].u_scatter_stage.q[54]  ->  g_acc_bank[3].u_acc_bank.g_capture[3].beat[54]

Commit 686713e adds a second 120-bit register per tile (``u_scatter_relay``),
not fenced beside the tile, and moves the lane schedule one cycle later. The
flow's scripts are those of 5af2ae8. Both builds ran on 8 threads.

===== ================ ======== ================ ======== ========= ======= =====
run   RTL              stage    WNS / TNS (ps)   hold FF  overflow  cells   SLVT
                                                          / DRC
===== ================ ======== ================ ======== ========= ======= =====
p40   5af2ae8          cts      -53.9            +6.4     \-        96,193  \-
p40                    grt      -70.4            -1.0     126       101,556 17.7%
p40                    final    -83.2 / -4,147   -1.2     0         101,556 17.7%
relay 686713e          cts      -70.4            +1.1     \-        102,545 \-
relay                  grt      -32.4            +3.8     249       109,112 \-
relay                  final    -33.2 / -128     -7.0     0         109,112 13.2%
===== ================ ======== ================ ======== ========= ======= =====

No scatter path is left among the misses. The worst setup paths now are
input bank beats to the gather stages of far tiles (-33.2 ps, tile 8 from
input bank 7), an input bank's fill flag into its macros (-19.3 ps) and the
fill_ready output against its budget (-16.9 ps). Hold misses by 7.0 ps at FF
on scan shift paths from a gather stage to the next tile's scatter relay.
The route reached zero violations at pass 11 of 40 and took less time than
the route of p40, though global routing overflowed more (249 against 126).

Flat timing across both levels (`make flat-timing`):

======== ======= ============================ =========================
corner   mode    setup WNS / TNS (ps)         hold WNS / TNS (ps)
======== ======= ============================ =========================
SS       func    -65.6 / -955                 +10.0
SS       shift   met (+6,671.5)               +10.0
FF       func    +79.7                        -24.8 / -495
FF       shift   met                          -24.8 / -495
======== ======= ============================ =========================

Flat setup misses on gather beats to far tiles (-65.6 ps) and on the relay
to lane capture legs of tile 1 (-47.4 ps). Flat hold misses on the same
scan shift paths as the flow's report, from one tile's gather stage to the
next tile's relay, which sit on two tile root gates (-24.8 ps), and on the
fill_data input port (-12.2 ps). SLVT (top 13.2%, chip 10.1%) and gated
flops (top 98.7%, chip 99.6%) pass, and so does the floorplan check (38 of
38).

Not run on this layout: the sign-off command, the scan flush and the power
ratios.
