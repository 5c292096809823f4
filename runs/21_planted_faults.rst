Planted faults for our own checks
=================================

No layout changed in this record. The layouts, views and power runs are
those of records 14 and 15, and the RTL is that of 686713e.

Each of our own checks now has a planted fault that the sign-off's faults
check runs on a copy of the project and its build. The command must pass on
the clean copy, and on the faulted copy it must fail and print the check's
own failure line. Netlist, DEF and activity faults are planted by
``tests/faults/plant.py`` in the copy's build files, and the reset fault is
a patch to the copy's RTL. Every command names its layout files with
``make -o``, so nothing is rebuilt, and runs with two threads. The tile's
faults go into ``signoff/dwh_tile.faults.toml`` and the chip's into
``signoff/dwh_top.faults.toml``.

============================ ===== ================================================ =========================================================
fault                        level what is planted                                  line that catches it
============================ ===== ================================================ =========================================================
reset_queue_left_unknown     tile  retirement queue valid bits left out of reset    ``reset check: failed with error count 400``
scan_flop_skipped            tile  flop 499 of chain 2 bypassed on the scan path    ``scan flush: chain 2 holds 1004 flops, 1005 expected``
slvt_swapped_in              tile  all 11,863 RVT cells of the tile view to SLVT    ``FAIL dwh_tile: SLVT 71.3% of cells, above 35%``
gated_flops_on_free_clock    tile  384 flops of the link input and beat 0 gates     ``FAIL dwh_tile: 85.7% of its own flops behind a gate``
                                   moved to the gates' input clock
link_pin_on_north_edge       top   link_data[5] moved from the west edge to the     ``FAIL top.port_sides: ... misplaced: link_data[5]``
                                   north edge of the placed DEF
tile_path_past_period        top   four hold buffers in front of status_busy in     ``flat: SS dwh_top.func.sdc setup -247.6 ps``
                                   the tile view
idle_clock_gates_open        top   every clock gate and SRAM clock of the idle      ``FAIL idle standard-cell power is 38.9% of full load``
                                   window toggling with clk
============================ ===== ================================================ =========================================================

The power fault times only the idle run again. The half and full-load
figures are kept, so the faulted idle run reads 193.45 mW of cells against
497.69 mW at full load. The SRAM clock pins are opened with their gates
because the power script checks that every clock pin below a gate carries
the gate's activity, and with the gates alone it also failed on the 40 SRAM
clock pins. The delay chain adds 110 ps a cell at SS, so the path from
``u_result.send_select[1]`` to ``status_busy`` takes 911 ps against the
740.7 ps period, in each of the 12 tiles (TNS -2971.7 ps).

Times
-----

Each command was timed on a scratch copy of the working tree with the same
build files, on the shared machine. The faults check runs each command
twice, once clean and once faulted.

============================ ========= =========== ===========
fault                        plant (s) clean (s)   faulted (s)
============================ ========= =========== ===========
reset_queue_left_unknown     patch     0.2         0.1
scan_flop_skipped            0.3       0.8         0.8
slvt_swapped_in              0.3       15 to 23    18
gated_flops_on_free_clock    0.7       15 to 20    17
link_pin_on_north_edge       1.0       12.4        16.3
tile_path_past_period        0.3       84.4        25.7
idle_clock_gates_open        0.4       21.4        22.1
============================ ========= =========== ===========

The flat timing stops at its first failing run (SS func), so the faulted
command is shorter than the clean one, which times all four.

Results
-------

The tile's faults check passed all four items, in 36.5 s and again in 39 s::

    PASS  faults       4 of 4 items passed, 39 s

The chip's first passed two of three (66.4 s and again 50 s). The flat
timing fault failed on the clean copy, because the flat timing read both
levels' parasitics from ``build/signoff/dwh_tile`` and
``build/signoff/dwh_top``, and the sign-off's copies carry no file of any
sign-off folder but its report, even when a fault lists it as needed::

    ERROR faults       2 of 3 items passed, 66 s
            error tile_path_past_period: the command fails without the fault: make: *** [flow/metrics.mk:75: build/signoff/dwh_tile/parasitics/SS.spef] Error 1

Our own extraction of the views cannot stand in, since the chip fails with
it already (SS func setup -47.4 ps, FF hold -6.5 ps). Links to the sign-off
folders from ``build/metrics`` were tried next and are not carried into the
copies either. The flow now copies the sign-off's parasitics of each level
into ``build/metrics/parasitics``: the tile's after its sign-off, and the
top's from a run of the parasitics check alone ahead of its full sign-off
(``make signoff``). Flat timing reads those copies, and the fault names them
under needs. With copies of the parasitics of these layouts, the chip's
faults check passed::

    PASS  faults       3 of 3 items passed, 84 s

The flat timing script also wrote its failure message only to standard
error, which the flow discards, so a failing run showed no cause in its log.
It now writes the message to the log as well.

The run of the top's parasitics check alone took 104 minutes here, most of
it in loading timing for six mode and corner pairs while the machine was
short of memory; its extraction was written after 2 and 11 minutes.

The reset check has a blind spot. With ``gather_on_shadow`` or ``run`` left
out of reset on the scratch copy, both levels' reset checks still passed,
because with idle inputs neither unknown reaches a control output in the
400 cycles (the gather select, for one, is masked where both of its choices
are 0). Only the outputs are checked, so an unknown register that stays
inside the tile is not seen.

The full sign-off was not run with these faults included, and the faults
check ran only with ``--only faults`` (on the working tree of commit
f39a0d1 with these files added).
