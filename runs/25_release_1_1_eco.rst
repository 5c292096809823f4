Release 1.1: the SATURATED register as a functional ECO
=======================================================

Release 1.1 adds ``SATURATED`` (interface specification, Saturation count)
as a change to release 1.0's routed top, not as a new layout. The RTL,
model and bench changes are patches in ``eco/``, applied to a copy of the
sources in ``build/dwh_top_eco1/src``, so ``make signoff`` still builds
release 1.0 from the released files. The tile does not change.

Release 1.0 rebuilt here
------------------------

This machine started with no build folder. ``make gds-tile abstract-tile``
and ``make gds-top`` at 8 threads rebuilt both levels from commit 6d7680f in
38 minutes (beside a synthesis and two equivalence runs). The flow's final
report gives the figures of the records, and the DEFs hash to::

    d76cfce96a1e1a3ecd4d96cd3ed6e1345b872238544cf2dd1a7cd3ae38f48d9a  build/dwh_top/final.def
    a9e9aaece1a678191548e37a76654ebc199c858feb6d18a24e16e5500666e12d  build/dwh_tile/final.def

    cells 109172, setup_ss_worst_slack_ps 5.7, hold_ff_worst_slack_ps 8.2,
    router_violations 0

The earlier records kept no hash, so "byte for byte" with the release run of
record 23 rests on those runs' own comparison; these two hashes are what the
release run of 1.1 compares against.

How the ECO is made
-------------------

1. ``scripts/eco_sources.py`` copies ``rtl/``, ``tb/``, ``model/`` and
   ``design.json`` and applies the three patches.
2. The patched RTL is synthesized with the release's synthesis script.
3. ``tools/eco_points.py`` pairs the patched netlist with release 1.0's final
   netlist register by register. Registers that only the patch has are new.
   Each compare point that differs is held constant on both sides and the
   search runs again, until a full run proves the rest equal. On the final
   patch it finds 63 new registers and 20 changed pins: the D pins of
   ``ahb_hrdata[15:0]``, ``ahb_hresp``, ``ahb_hreadyout`` and
   ``dp_error_first`` (0x038 is now mapped) and the enable of the read
   clock gate, in four rounds and 44 s.
4. ``scripts/eco_cones.py`` walks back from each of those pins and from each
   new register's D to registers, blocks and ports, and stops early where
   the layout already has a net of the same function. Functions are compared
   by simulating both netlists over 4,096 random patterns on the shared
   edge; a net that is nearly constant under random patterns is never
   matched, and the equivalence checks of the result are what proves the
   matches. Without this step the copy took 842 cells and tapped the banks'
   ``drain_data`` registers directly, 30 um from the drain.
5. ``flow/eco1/eco.tcl`` copies the cones into release 1.0's final database,
   removes the gates left without a load, places the new cells with every
   start cell fixed, stitches the new flops, clocks them, adds the spares,
   repairs the new logic, routes incrementally, puts back the fill and
   writes the database and DEF. ``make eco1`` then writes GDS and the
   picture.

Runs of the ECO stage
---------------------

Each run below is a full ``make eco1-layout`` from release 1.0's final
database, about 15 minutes at 8 threads.

=== ======================================================= ======== ======== ==========
run change                                                  setup SS hold FF  result
=== ======================================================= ======== ======== ==========
1   cones copied whole, count at the port, 16-bit adder     -321.2   -4.4     bank flops driving 35 fF across the die
2   cones stop at layout nets of the same function          -205.6   +1.0     16-bit adder of 16 levels
3   count split, registered carry, corrected when read      -360.8   +2.9     correction is an 8-bit incrementer into the snapshot
4   correction moved to the fabric side, post-route repair  \-       \-       repair moved start cells; fill put back over them; stopped
5   repair before the route with start cells held           \-       \-       hold repair on estimates added 4,845 buffers; stopped
6   count at production, no hold repair before the route    -48.1    +5.4     repair buffered the core reset's tree; a release path 48 ps late
7   start nets held too; cone inputs on the nearest copy    -64.8    +7.5     the new gates load the core reset's branch
8   new loads on a start net split behind one new buffer    -99.5    +7.2     the branch's own wire (47 fF) stays
9   new flops at their clock neighbour, gates spread        -132.8   +7.7     the same branch; functional checks below
10  inverted copies of a register's net taken as well       -133.2   +7.7     run in a second folder, not kept
11  the gate in front of a new flop placed by the flop      \-       \-       stopped at placement (-281.0 ps on estimates)
12  layout nets of the old cones never reused               -157.5   +8.2     proved equal to the patched synthesis
13  snapshot copy cleared through its gate (patch f17eb66)  +5.7     +4.3     not equal: a false copy of the drain's reset
14  register copies only through the tree's buffers         +5.7     +4.3     not equal: a false match of a plain net
15  patterns biased to ones and zeros as well               +5.7     +4.5     proved equal to the patched synthesis
=== ======================================================= ======== ======== ==========

Runs 1 to 6 ran with scripts that were not yet committed, on top of commit
8e1e71f; their changes are in commits 6e22d87 and 1c5b609.

Before the ECO, release 1.0's final database reads setup +5.7 ps at SS and
hold +8.2 ps at FF in the stage's own extraction.

The first three runs show the same cause: the cones come from a synthesis
that met no timing of its own (its worst slack is -120 ps, and the release
relies on the layout's repairs after placement), so a copied cone carries
weak cells and deep logic. The count was therefore restructured in the patch
(specification, Drain): the clipped flags of a beat are registered as it is
produced, counted the next cycle and added the cycle after into a 4-bit
lower part whose carry is registered, and the 17 bits are summed on the
fabric side when read. Counting at production keeps ``drain_ready``, whose
port budget left the output stage's own paths with a few ps, out of the
count; a snapshot taken while a drain runs may therefore count up to two
beats that the port has not sent yet, which the specification states and
the bench checks as a range.

Repair after the route (the release's repair hook) repairs the whole top:
on run 4 it added 755 ties behind the spares' shared ties and moved start
cells by up to 0.1 um, so it is off for the ECO (``ECO1_REPAIR_ROUNDS``
= 0), the spares have a tie each, and the repair runs before the route with
the start cells, and from run 7 the start nets, held.

What runs 7 to 9 show
---------------------

From run 7 on, the late paths all end at the snapshot copy of the count in
the crossing, ``u_cdc.snap_saturated``, and start at the core reset
register ``ctl_rst_n``. The copy is reset like ``CYCLES`` and ``CONTRIB``
(the bench shows that a core reset between the two copies of a snapshot
must leave all three at 0), so its D is the count gated by the core reset,
and the new gates hang on a branch of the reset's buffer tree that arrives
at about 1,040 ps of the 1,280 ps required. Splitting the new loads behind
one buffer and moving the flops and their gates next to the existing
snapshot flops have not brought the branch's own wire (47 to 53 fF, 212 to
236 ps of slew) back. The path is open::

    ctl_rst_n$_DFF_P_/QN -> ... rebuffer190648/Y (4 loads, 52.9 fF, 236 ps slew)
      -> eco1_split_48/Y -> eco1_109073/Y (AND2x2) -> u_cdc.snap_saturated[4]/D
    slack -132.8 ps at SS (run 9)

Checks on the database of run 9
-------------------------------

A partial sign-off (lock, design, size, structure, frozen, placement,
crossings, equiv; sign-off excerpts) passed six groups and failed two:

- equiv: 52 registers' next states differ from the patched synthesis
  (``fabric_saturated``, all of ``ahb_hrdata``, ``ahb_hresp``,
  ``ahb_hreadyout``, ``dp_error_first``). The changed-point script on the
  ECO's netlist gave the cause: a net of the release's old read-path cone
  (``_028271_``, the decode in front of the refused-address logic) had
  matched a net of the new cone on all 4,096 random patterns, although the
  two differ at 0x038, a pattern that random addresses almost never reach.
  The cone script now never reuses a net of the old cones in front of the
  changed pins (395 nets), so the read path is copied whole again (542
  cells in place of 367). Run 12 is the first with this rule.
- frozen: the check names each removed gate and each flop added to a clock
  tree. The except list is now written by ``make eco1-frozen`` from the
  stage's own record, into ``signoff/dwh_top_eco1.frozen.toml``. Removed
  fill is not reported.

Our own equivalence run on the same netlist (``make eco1-check-equiv-top``)
ended undecided after 1,800 s, which counts as a failure.

The mutation check of the new lines (``make eco1-mutants``, four states)
killed 31 of 34 mutants; ``start keeps the carry`` and ``read sum misses
the carry`` survive, and three are listed as equivalent in the script with
their reasons. Two-state runs of four of the survivors of an earlier draw
killed ``sent count not reset`` only.

Not run yet: the full sign-off of ``dwh_top_eco1`` and of the tile beside
it, ``make eco1-checks`` (scan flush, reset check, flat timing, SLVT,
gating, floorplan, power), ``make eco1-handoff`` and the release run from a
clean clone.

Run 12
------

With the old cones' nets barred from reuse, the stage copied 542 cells,
added 63 scan flops and 550 spare and tie cells, removed 100 gates and
touched about 1,000 nets. Its netlist, with the spares left out, is proved
equal to the patched synthesis register by register by
``tools/eco_points.py`` (two eqcheck runs, exit 0, 0 points differ, scan
enable held low). Timing is still open: setup -157.5 ps at SS on the same
snapshot-copy paths, hold +8.2 ps at FF, no router violation.
``make eco1-frozen`` wrote the frozen check's list from this run: 63 new
flops in four groups, 550 spares and ties, 100 removed gates.

Our checks on run 12's database, run one by one with ``make
eco1-check-NAME`` (the checks of ``make eco1-checks`` that need no sign-off
parasitics):

=================== ===========================================================
check               result
=================== ===========================================================
scan flush          all 16 chains pass; chain 11 holds 4,612 flops (46 new),
                    the hclk chain 306 (17 new); spares are in no chain
reset check         idle checks pass; tile bench 9 runs and top bench 11 runs
                    pass in four states
bench checks        11 of 11 runs pass with the white-box checks bound in
SLVT share          top 13.1%, tile 8.7%, chip 10.1% (limit 35%)
flops behind gates  top 98.6%, tile 95.2%, chip 99.6% (at least 90%)
floorplan check     38 passed, 0 failed, on the ECO's final DEF
=================== ===========================================================

A partial sign-off of run 12 (lock, design, size, structure, equiv,
placement, frozen) passed all seven, equiv 6 of 6 and frozen 7 of 7 with the
generated list (100 placement changes and 78 clock-tree changes allowed,
none other found). Flat timing, power, the hand-off views, the planted faults and
the full sign-off need the sign-off's parasitics of the ECO (about an hour)
and have not run.

Resets of the new registers
---------------------------

The reset probe of record 24 found 108 reset assignments that no check
catches. Each new register of release 1.1 is either caught by the reset
check when its reset is left out, or loaded before its first use:

================================= ============================================
register                          without its reset
================================= ============================================
``saturated_low``, ``_high``,     caught: a snapshot before any drain reads an
``_carry`` (drain)                unknown in the four-state core_reset run
                                  (mutation check; planted fault
                                  ``saturated_low_left_unknown``)
``fabric_saturated`` (crossing)   caught: SATURATED reads unknown right after
                                  reset in the fabric_reset run
``made_clipped``, ``made_count``  loaded before use: the drain's control clock
(drain)                           runs after reset only from a start pulse,
                                  whose edge clears both, and their values
                                  reach the count only on later edges
``snap_saturated`` (crossing)     has no reset: its clock gate is open while
                                  the core reset is low, and its D, the
                                  drain's count, reads 0 then, so it loads 0
                                  at the first edge of every core reset
================================= ============================================

The last two rows rest on the argument given, not on a run that
removes the reset; the mutation check lists the two start-branch clears as
equivalent for the same reason.

Runs 13 and 14
--------------

With the crossing's copy of the count cleared through its open gate (the
drain's count reads 0 in reset), the reset's late branch no longer reaches
the copy, and run 13 met setup at SS with the release's own +5.7 ps, hold
+4.3 ps at FF, no router violation, in the stage's extraction. Its netlist
was not equal to the patched synthesis: ``make eco1-proof`` (the
changed-point script with the spares left out and ``--expect-equal``) failed
on the 17 bits of the snapshot copy and one bit of the count. The cone
script had offered, as a copy of the drain's reset register, a net that
matched it on every random pattern but also depends on ``send_left``, whose
eleven bits are all ones on almost no random pattern. Copies of a register's
output are now taken only along its own buffers and inverters. Run 14 is the
first with this rule.

Run 14 kept the timing of run 13 and failed the proof on 13 bits of the
snapshot copy with the same witness (``send_left`` all ones): the false
match was a plain reused net, not a register copy. Random patterns hit an
eleven-bit all-ones condition about twice in 4,096. The signatures now take
4,096 even patterns, 4,096 with each input bit 1 with probability 31/32 and
4,096 with 1/32, and the near-constant rule reads the even third only. The
cone script then drops that net (``_070444_``) and reuses a branch of the
reset tree in its place. Run 15 is the first with these patterns.

Run 15
------

The stage copied 530 cells (56 layout nets reused), added 63 scan flops and
550 spare and tie cells, removed 100 gates and touched 1,351 nets. In the
stage's extraction setup is +5.7 ps at SS, the release's own worst path,
hold +4.5 ps at FF, no router violation. ``make eco1-proof`` proved its
netlist, spares left out, equal to the patched synthesis at every point
(exit 0, 0 points differ). ``make eco1-frozen`` wrote the list for it (63
new flops, 550 spares and ties, 100 removed gates).

On run 15 the scan flush passes through all 16 chains and the reset check
passes (idle checks, tile bench 9 runs, top bench 11 runs, four states).
Not run on run 15 before this record was written: the sign-off (the partial
run of lock to equiv was started), SLVT, gating and the floorplan check (started), flat
timing, power, the hand-off views and the release run from a clean clone.
The hold figure is below release 1.0's +8.2 ps in the same extraction; the
sign-off's slack and flat timing have not read it.

CI of commit 6c71c00 (``.ci/run`` on a clean clone, empty HOME) passed in
3,946 s, beside ECO runs.
