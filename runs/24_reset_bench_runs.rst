Reset check: the tile's own-port bench in four states
=====================================================

Record 21 found that the reset check saw only outputs with idle inputs: with
``gather_on_shadow`` or ``run`` left out of reset, the tile's and the top's
reset checks passed, as the unknown reached no port in 400 idle cycles.

The check now also runs each of the nine runs of the tile's own-port bench
(those listed in the tile's design file) in the simulator's four states, with
every register unknown at the start. The bench compares each output with
``!==`` and ``$isunknown``, so an unknown output is a mismatch. A run that
does not end in ``BENCH PASS``, or a design file with no run, fails the
check. On the RTL of 686713e (unchanged) all nine pass, in about 3 s
together (``make reset-check THREADS=2``).

Scratch copies of the RTL, each with one register taken out of reset, gave
(commit 8098a52, tile runs ``+test=...``, top runs of the top's bench in
four states)::

    register left out of reset   idle checks   tile bench, four states     top bench, workload
    dwh_tile gather_on_shadow    pass          7 of 7 runs fail            not run
    dwh_tile run                 pass          3 of 3 runs fail            fails (watchdog)
    dwh_seq  tile_mask           pass          not run                     passes
    dwh_seq  drain_settle        pass          not run                     passes
    dwh_seq  link_start          pass          not run                     passes

The three top registers are loaded before they are read (on a command's
acceptance, at a phase's start, or on the first cycle after reset), so their
unknowns never reach a port and passing is the right answer; they were not
traced further than that run.

The planted fault ``run_left_unknown`` (``run`` out of reset) joins the
tile's faults check, which passed 5 of 5 (``signoff run --only faults``,
56 s, commit 7767405 with the fault's files).

What the check still leaves out: at the top it runs only the idle check. The
top's bench in four states runs in ``make bench-checks``, whose white-box
checks the sign-off's mutant runs do not take, and it is not part of the
reset check. A register whose unknown reaches a port only in traffic that no
bench run makes is not found.
