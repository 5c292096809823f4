Reset check: both benches in four states, and a probe of every reset
====================================================================

Record 21 found that the reset check saw only outputs with idle inputs: with
``gather_on_shadow`` or ``run`` left out of reset, the tile's and the top's
reset checks passed, as the unknown reached no port in 400 idle cycles.

The check now runs, after the two idle checks, each of the nine runs of the
tile's own-port bench (those listed in the tile's design file) and each of
the ten runs of the top's bench (the sign-off's bench, without the white-box
checks of ``make bench-checks``), in the simulator's four states with every
register unknown at the start. Both benches compare outputs with ``!==`` and
``$isunknown``, so an unknown output is a mismatch. A run that does not end
in ``BENCH PASS``, or a design file with no run, fails the check. On the RTL
of 686713e (unchanged) every run passes; the whole check takes 20 s at two
threads (``make reset-check THREADS=2``, commit 0f42937)::

    reset check: dwh_tile outputs known for 400 cycles after reset
    reset check: dwh_top outputs known for 600 cycles after the clear (STATUS 00000000)
    reset check: dwh_tile bench in four states, 9 runs pass
    reset check: dwh_top bench in four states, 10 runs pass

Probe of every reset
--------------------

``make reset-probe`` (``scripts/reset_probe.py``) takes each of the 205
assignments inside a reset branch (``if (!rst_n)``, ``if (reset)``, ``if
(!hresetn)``) of the RTL in turn, deletes that one line in a scratch copy,
and runs the reset check on the copy. Each row of its table says which part
failed first. A file with no reset branch, or a run that ends with no
verdict line, fails the probe (the first seen on ``rtl/dwh_top.sv``). It ran
on the RTL and benches of commit 0f42937, two copies at a time, in 22
minutes; the table it wrote is ``runs/24_reset_probe.csv``::

    module          tile idle  top idle  tile bench  top bench  none  total
    dwh_acc_bank            0         0           0         13     8     21
    dwh_ahb_regs            0         1           0          6     8     15
    dwh_cdc                 0         0           0          7     9     16
    dwh_drain               0         1           0          7    15     23
    dwh_fill                0         1           0          6     6     13
    dwh_in_bank             0         0           0          6     2      8
    dwh_link_bcast          0         0           0          6     7     13
    dwh_seq                 0         0           0         13    34     47
    dwh_sync                0         0           0          1     1      2
    dwh_tile                3         0          17          0    13     33
    dwh_tile_cmac           0         0           0          0     3      3
    dwh_tile_result         2         0           7          0     2     11
    all                     5         3          24         65   108    205

The idle checks alone found 8 of the 205; the bench runs find 89 more,
``gather_on_shadow`` and ``run`` among them. 108 are found by no part. Only
the first two reset branches of ``dwh_seq`` were read against the table:
their command registers are loaded on a command's acceptance before a phase
reads them, and their phase starts, settle counts and timer are written on
the cycles after reset or at a phase's start, so passing is the right answer
for them. The other rows found by no part were not traced one by one, so
some of them may hide a register whose unknown reaches a port only in
traffic that no bench run makes.

Planted faults
--------------

Two faults join the faults checks, each a register out of reset that the
idle checks pass and the bench runs fail:

- tile, ``run_left_unknown`` (``run`` in ``dwh_tile``): the tile's faults
  check passed 5 of 5 (``signoff run --only faults``, 56 s, on commit
  7767405 with the fault's files);
- top, ``cdc_pending_left_unknown`` (``pending`` of the command handshake in
  ``dwh_cdc``): on a scratch copy with the patch applied, seven of the top
  bench's ten runs failed and ``make reset-check`` ended with
  ``reset check: dwh_top bench in four states failed``. The top's faults
  check then passed 4 of 4 (``signoff run --only faults``, 124 s, commit
  169d469), on the sign-off's parasitics of both levels from ``make
  signoff-parasitics`` (the top's took 3,817 s) and the flat timing and
  power inputs that ``make flat-timing power`` built from them (259 s; flat
  timing SS func setup +8.1 ps and hold +21.8 ps, power ratios 1.2% and
  52.9%, as in record 23).
