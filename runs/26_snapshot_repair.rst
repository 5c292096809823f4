Counter snapshot repair, and release 1.1 laid out anew
======================================================

Two faults of the counter snapshot stood in the design as delivered (release
1.0's RTL with the release 1.1 patches of ``eco/``):

- a snapshot taken while a compute ran reported that compute, where the
  interface specification (Registers) says it reports the last compute
  phase that has ended;
- a core reset cleared the core's snapshot acknowledge and the snapshot
  registers at one ``clk`` edge, while the fabric, which still saw the
  acknowledge high through its two synchronizer stages, could copy them; and
  after the reset the core could take a new snapshot for a request that the
  fabric had already been acknowledged for. Either way the fabric could copy
  a mixture of old bits and new ones.

The repair adds registers to the snapshot path (the counts of the last
ended compute, 64 flops behind their own clock gate), so it is laid out
anew with release 1.0's flow rather than as a functional ECO. The release
1.1 patches are applied to ``rtl/``, ``model/``, ``tb/`` and ``design.json``
in the same commit; the ECO of ``SATURATED`` alone (record 25) stays in the
tree, outside the build, and runs at cbffcf8.

The repair (commit 69060c1)
---------------------------

- ``dwh_seq`` copies the running cycle and contribution counts into the
  counts of the last ended compute on ``compute_done``, when the phase
  ends; the core reset clears them.
- ``dwh_cdc``: the snapshot request has a synchronizer of its own with no
  reset; ``snap_ack`` has no reset, rises with a snapshot and falls only once
  the request is seen low; no snapshot is taken while the core reset is low;
  the snapshot registers (cycles, contributions, saturation count) have no
  reset and load only as the acknowledge rises.
- ``dwh_drain`` no longer forces its count to 0 in reset, since no snapshot
  loads in reset.

Bench (run here, simulator at 2 threads)
----------------------------------------

``tb/dwh_tb.sv`` compares every snapshot with the last compute phase that
has ended (0 after a core reset until one ends). The new run
``+test=snapshot`` makes the case of the fault: 32 site-slices filled,
compute A of three identity links (48 contributions), compute B that sends
its first link and withholds the other two, and ``SNAP`` 300 cycles later;
then a compute cut by a core reset, and a core reset at each of the 35
cycles after a ``SNAP`` write. ``dwh_snapshot_check`` in
``tb/dwh_tb_checks.sv`` (``make bench-checks``) reports any snapshot bit that
changes at a ``clk`` edge before which the fabric's request was high and the
acknowledge was high at the core or in either synchronizer stage. The core
reset sweep of ``+test=core_reset`` now expects the values of before or
after the reset, and both outcomes to occur.

On the RTL before the repair (cbffcf8 with ``eco/rtl.patch``), with the new
bench and the white-box checks:

- ``+test=snapshot`` failed: ``CONTRIB reads 16 at a snapshot during compute
  B, expected 48 of compute A``, ``CYCLES reads 176 ..., expected 182``, and
  five reports of ``snapshot changed from 000000160000000200000 to
  000000000000000000000 while the fabric may copy it``;
- ``+test=core_reset`` failed: the white-box check fired at offsets 7, 9 and
  11, where the fabric returned all three registers as 0 during the reset.

On 69060c1: all 12 runs pass with the white-box checks (``make
bench-checks``), the four-state reset check passes (9 tile and 12 top runs),
and ``make model-test`` passes. In ``+test=snapshot`` 29 of the 35 resets
returned the values of before the reset and 6 those of after.

A partial sign-off of the top on the first layout (``--only lock, design,
bench, coverage, mutants, size, structure, equiv``) passed each of them; the
mutants check has the same six survivors as release 1.0 (19, 22, 90, 92, 95,
105).

Layouts
-------

The tile's sources are unchanged. ``make gds-tile abstract-tile`` at 8
threads rebuilt it in 20 minutes, and its final DEF hashes to release 1.0's
(``a9e9aaec...``, record 25). Its sign-off with the release bars passed:
``SIGNOFF PASS dwh_tile: 29 passed`` (faults 5 of 5, record 18 of 18).

Top, run 1 (69060c1), ``make gds-top`` at 8 threads, 22 minutes: 107,665
cells, setup +7.6 ps at SS, hold +8.1 ps at FF in the flow, no router
violation. Flat timing (``make flat-timing``) on the sign-off's extraction
then read FF hold -7.4 ps (TNS -97.0 ps) on 69 inputs: 50 ``fill_data``, 18
``link_data`` and ``scan_in[0]``. The input budgets count from the register
nearest the mean clock arrival. Flat timing picks it among the tiles'
registers as well, 10.2 ps earlier at FF (322.9 against 333.1 ps) than the
top picks alone, and the port registers are clocked 35 to 45 ps after it.
The top alone, at FF in a session of its own with the same parasitics, read
these paths at +2.8 ps, 5 ps below the flow's two-corner session. The full
sign-off started on this layout was stopped after 12 minutes, since its
faults check runs flat timing on a clean copy.

Top, run 2 (f6927e4): the routed repair sees the 466 stream and scan inputs'
minimum delay 15 ps earlier and restores the SDC's value for its reports.
The repair stage and finish took 13 minutes: 761 cells added by the repair
(410 in run 1), 108,016 cells, setup +6.0 ps at SS, hold +8.1 ps at FF in
the flow, no router violation. The top alone at FF reads +8.1 ps in a
session of its own. Flat timing on the sign-off's parasitics: SS setup +6.9
ps and hold +7.8 ps, FF hold +5.2 ps, in both modes. The final DEF hashes
to ``544340163db6...``.

The sign-off's extraction of each top layout came from a run of its
parasitics check alone, stopped once both SPEF files had been written (3
minutes), to leave memory for the full run, whose own parasitics check
extracts again.

On run 2: scan flush of all 16 chains (15 of 4,573 to 4,574 flops, one of
306), the floorplan check (38 passed), SLVT share and flops behind clock
gates pass.

Rebuild at 0138c6a and sign-off
-------------------------------

The build folder of the runs above was lost with its machine, so both
levels were rebuilt from the committed sources at 0138c6a (8 threads): the
tile's final DEF hashes to ``a9e9aaec...`` again and the top's to
``544340163db6...``, equal to run 2. On these layouts:

- tile sign-off with the release bars (``make signoff-tile
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``): ``SIGNOFF PASS dwh_tile: 29
  passed`` in 825 s (faults 5 of 5, record 18 of 18), setup +18.0 ps,
  hold +9.0 ps;
- ``make power``: idle cells 1.3% of the workload's (6.34 of 499.49 mW),
  half of the tiles 52.9% of full load (296.18 of 559.49 mW), PASS;
- ``make flat-timing``: SS hold +7.8 ps, FF hold +5.2 ps, setup met in
  both modes, as on run 2.

The first full top sign-off (``--record -j 8``) was killed by the kernel
out of memory after its macros check, 56 minutes in: make had started the
parasitics check alone beside it again, because the SPEF files of the
stopped earlier run had been deleted with it, and the two peaked above the
machine's 47 GB. The full run was started again alone.

The second full top sign-off (``signoff run signoff/dwh_top.toml --record
-j 8``, alone) passed every check that it reached. The times are those that
the command printed, counted from its start:

============ ========== ==========
check        passed     at (s)
============ ========== ==========
lock         2 of 2     0
size         2 of 2     229
design       14 of 14   233
structure    7 of 7     237
bench        16 of 16   362
equiv        6 of 6     444
coverage     3 of 3     444
rtl          6 of 6     536
gatesim      24 of 24   1,050
placement    4 of 4     1,462
mutants      2 of 2     1,536
crossings    9 of 9     1,696
grid         7 of 7     2,196
lvs          7 of 7     3,382
drc          3 of 3     7,499
electrical   13 of 13   9,977
parasitics   3 of 3     9,991
slack        42 of 42   9,996
corners      11 of 11   9,996
power        4 of 4     11,066
macros       11 of 11   13,116
exceptions   3 of 3     16,034
constrained  19 of 19   16,035
clocks       16 of 16   16,035
sdc          21 of 21   16,036
ir           2 of 2     17,169
============ ========== ==========

Its timing reports read func setup +12.8 ps at SS and hold +5.1 ps at FF
(shift hold +7.9 ps at SS and +5.1 ps at FF), and its static drop 0.72% on
VDD and 0.85% on VSS. The mutants check kept the six survivors of release
1.0. After 17,169 s it was still in its routing check, which ran one part
of the die at a time (the tenth part after 4.8 hours), and the levels,
goals, faults and record checks had not run when the work stopped. The top
of this build is therefore not signed off, and ``runs/signoff.csv`` keeps
release 1.0's record. This run took far longer than release 1.0's full run
(drc 7,499 s against about 3,800 s), and the cause was not found.


A third full run (``signoff run signoff/dwh_top.toml --record -j 10``,
alone, from the tree of 643dc13) ended in::

    SIGNOFF PASS dwh_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

with these checks, the times counted from its start (levels, goals and
faults from the end of routing):

============ ========== ==========
check        passed     at (s)
============ ========== ==========
lock         2 of 2     0
size         2 of 2     189
design       14 of 14   190
structure    7 of 7     204
bench        16 of 16   310
coverage     3 of 3     383
equiv        6 of 6     395
rtl          6 of 6     483
gatesim      24 of 24   997
crossings    9 of 9     1,037
mutants      2 of 2     1,163
placement    4 of 4     1,678
lvs          7 of 7     5,968
grid         7 of 7     6,551
drc          3 of 3     7,379
electrical   13 of 13   9,692
parasitics   3 of 3     9,703
slack        42 of 42   9,707
corners      11 of 11   9,707
macros       11 of 11   9,883
power        4 of 4     10,893
exceptions   3 of 3     16,556
constrained  19 of 19   16,556
clocks       16 of 16   16,556
sdc          21 of 21   16,558
ir           2 of 2     17,868
routing      6 of 6     21,422
levels       1 of 1     0
goals        2 of 2     0
faults       4 of 4     194
============ ========== ==========

Its record check wrote 19 figures to ``runs/signoff.csv`` and compared none,
as ``--record`` does: setup +12.8 ps at SS and hold +5.1 ps at FF, 3.154 m
of signal wire, 72,174 synthesized cells. The routing check found no
violation, open or short on 116,829 signal nets, and drc read 626 of the
3,128 windows with no violation. Static drop is 0.72% on VDD and 0.85% on
VSS. The mutants check kept the six survivors of release 1.0, and the
planted faults passed 4 of 4. The run took about 21,600 s. For most of its
last three hours the command ran one tool at a time while the routing
check's parts waited, and each of those parts took about three minutes
once started. The top of this build is signed off without the release bars.
