Power ratios: activity runs too slow
====================================

The power-ratio script takes its activity from gate-level runs of the bench's
idle, half and workload runs on both levels' layout netlists (about 300,000
cells with 40 SRAM models) and reads it at TT with the levels' parasitics.

On the placed top of commit b4bae34 the idle run took about a minute for
3 us and gave 1.79 mW of standard-cell power and 5.16 mW of SRAM leakage.
The half run, in the four-state simulator with a full dump, reached 1.75 us
after 46 minutes and then advanced 0.03 us in ten minutes once compute began,
so a whole compute phase would have taken many hours. We cut the compute
windows to 2,000 cycles after a 400-cycle settle, which did not change the
rate.

A two-state run in Verilator with cell models written from the Liberty files
was tried next. Its model of the whole design reached 28 GB and was still
building after 30 minutes, and a second try with the tile kept apart reached
15 GB in Verilation alone; both were stopped to keep memory for the sign-off
run of the top. The attempt was not kept.

The window change had broken the script's check that the gate-level run
starts its phase when the RTL run did, because it compared the phase start
with the shifted window; the window file now carries both.

Neither ratio is measured. The next step is cell models that trace only
their ports, a model built once per tile, and the three runs side by side.

Record 15 replaces these runs: the activity now comes from the RTL and is
annotated on the layout netlists.
