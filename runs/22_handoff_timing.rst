Hand-off views: Liberty view against flat timing, like for like
===============================================================

No layout changed in this record. The views, netlists and parasitics are
those of record 20 (layouts of commit a86a6ae, equal to those of f39a0d1).

Record 20 left the port timing check of ``make handoff`` failing at both
corners: outputs read 8 to 56 ps worse through the top's Liberty view than
in flat timing, and the two reset inputs 300 to 470 ps better.

Cause of the output offsets
---------------------------

Flat timing was run again on the same netlists, SPEF and hand-off SDC with
clock reconvergence pessimism removal (CRPR) switched off
(``sta_crpr_enabled 0``, set in a wrapper session ahead of
``scripts/handoff_port_timing.tcl``, before the switch ``TIMING_CRPR`` was
added to it). Against that run the outputs agree with the view within
6.8 ps at SS and 3.9 ps at FF, so the offsets are the CRPR credit between
the launching register and the reference pin, which a view without a clock
tree cannot hold. The credit is 14 to 56 ps at SS and 8 to 34 ps at FF, the
largest on ``scan_out[14]``. The view is pessimistic there, which is safe
for integration.

The reset inputs
----------------

``rst_n`` and ``ahb_hresetn`` are bounded by ``set_max_delay
-ignore_clock_latency`` from the port. The view's arcs already hold the
clock tree's latency, which such a bound cannot take off again, and the
timing-model writer drops exceptions with ``-to``. No Liberty arc can carry
that bound, so the view does not represent these two ports. Their flat
slack against the bound is +146.2 ps (``rst_n``) and +315.4 ps
(``ahb_hresetn``) at SS, +379.3 and +504.6 ps at FF.

The check now
-------------

``make handoff`` times flat twice at each corner (with and without CRPR)
and ``scripts/handoff_compare_timing.py`` applies two bars to every port
that the view represents:

- optimism: the view may read at most 10 ps better than flat timing with
  CRPR, so that integration accepts no path that fails;
- model error: the view may differ from flat timing without CRPR by at most
  15 ps either way, 2% of the 740.7 ps period. The earlier single bar of
  10 ps is no longer used; the largest model error read here is 10.3 ps.

Ports whose only bound is a latency-free ``set_max_delay`` from the port are
found in the SDC (not named by hand) and listed apart with both slacks.

On the files of record 20, with a ``crpr`` header line added by hand to the
two earlier flat files so that the new script reads them:

===== ================================= ================================ ==========================
corner largest optimism (view - flat)   largest model error (no CRPR)    largest pessimism
===== ================================= ================================ ==========================
SS    +9.2 ps, AHB input hold           -10.3 ps, ``ahb_hwdata[13]``     -56.3 ps, ``scan_out[14]``
                                        setup                            hold
FF    +7.5 ps, AHB input hold           -8.4 ps, ``ahb_hwdata[13]``      -34.4 ps, ``scan_out[14]``
                                        setup                            setup
===== ================================= ================================ ==========================

Both corners pass. Three bad inputs were each seen to fail the new check:
the view's setup slack of ``link_data[5]`` set to 9,999 ps (fails both
bars), the SDC with ``rst_n``'s bound removed (the port is then judged and
fails both bars), and the run without CRPR replaced by the run with it
(refused by its header).

The ``handoff-timing`` row leaves ``signoff/pending``. The whole of ``make
handoff`` runs again from a clean clone in the release run.

Other changes
-------------

The hand-off views and flat timing now read the sign-off's extraction from
runs of each level's parasitics check alone (``make signoff-parasitics``,
``build/signoff/dwh_tile_parasitics`` and ``dwh_top_parasitics``), which
make runs once a layout. ``make handoff`` can then come before the full
sign-off runs, and ``make signoff`` reuses the same extraction.
``SIGNOFF_FLAGS`` passes options such as ``--release`` to both full runs.
