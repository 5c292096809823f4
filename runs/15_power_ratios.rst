Power ratios from RTL activity
==============================

The gate-level runs of record 11 never finished, so ``make power`` now takes
its activity from the RTL, as is usual for a block of this size. Each of the
bench's idle, half and workload runs is simulated twice: whole, which must
pass and gives the FIGURE times of its window, and again up to the window's
end, dumping the window's switching activity as SAIF. The script renames that
activity onto both levels' netlists and the timer propagates it through the
combinational logic before it reports power at TT.

Renaming:

- registers keep their RTL names through synthesis and layout, escaped and
  flattened, as in ``\g_tile[0].u_gather_stage.q[5]$_DFF_P_``: the suffix
  goes, dots outside brackets become levels, and the QN pin takes the
  register's activity with high and low time swapped, since the SDFH flops
  store the complement;
- cells of the tile netlist sit under ``g_tile[i].u_tile/`` and take the RTL
  names under ``dut/g_tile[i]/u_tile/``;
- clock gates (``...u_icg``) take their GCLK from the bench's gate model,
  the 40 SRAMs every pin from the macro model, and the top's inputs their
  ports.

The dump includes unpacked arrays (the tile's tag pipeline, 144 flops), so
every register is found. Both levels are the final layouts of RTL 686713e:
the tile's ``final.def`` and the top's, with the repair stage on the routed
top of commit 084543c (record 14), each extracted at TT by
``make metrics-views``.

========= =================== ========== =========== =====================================
run       window (ns)         clk cycles hclk cycles tile root clocks on (% of cycles)
========= =================== ========== =========== =====================================
idle      250.9 to 3,250.9    4,054      1,200       none
half      1,453.6 to 10,660.9 12,442     3,682       tiles 0-3 99.8, 4-5 97.5, 6-11 none
workload  1,453.6 to 6,185.9  6,395      1,892       tiles 0-3 99.6, 4-11 95.1
========= =================== ========== =========== =====================================

The compute windows run from the first gather beat to the end of the job.
The bench's clock period is 740 ps once rounded to its 1 ps precision, so
the window holds a few more cycles than the SDC's 740.7 ps would give. In
every run all 68,787 registers (20,547 at the top, 48,240 in the tiles),
all 630 clock gates (150 and 480), all 10,680 SRAM pins and 529 of the 531
inputs were annotated, as the timer counts them. The other two are ``clk``
and ``hclk``, on which the timer keeps the clocks' own activity (1.350 GHz
for ``clk``, against 1.351 GHz in the dump). The script fails when a kind
of pin falls under 90%.

Gated clocks
------------

Without the gate outputs annotated, the timer derives each gated clock from
its enable: an off gate gives zero all the way down, but a sparse fine gate
gets too much (one in tile 2 at 1.40e7 transitions a second, against
9.34e6 in the RTL), which put the half run's clock tree at 24.8 mW and its
sequential power at 55.9 mW instead of 23.4 and 54.0 (on the routed top
before its repair stage). With GCLK annotated, the timer script walks the clock
net below every gate, through buffers, inverters and the tile's clock port,
down to the next gate, register or SRAM, and checks that each of the 83,127
pins it reaches carries the gate's activity. None differs in any run. In the half run 36,848 of them sit below
gates that are off, tiles 6 to 11 among them, and all of these carry none:
those tiles' clock trees draw only leakage.

Results
-------

========= ========== ======== ========= ======= ========== ======== ========
run       cells (mW) internal switching leakage clock tree SRAM     total
========= ========== ======== ========= ======= ========== ======== ========
idle      6.02       2.69     2.54      0.79    3.54       5.16     11.18
half      262.55     143.63   118.28    0.63    23.36      32.80    295.35
workload  497.70     270.90   226.27    0.52    38.17      60.24    557.94
========= ========== ======== ========= ======= ========== ======== ========

The clock tree is part of the cells' figure. SRAM power is 5.16 mW of
leakage in every run, plus 26.67 mW (half) and 51.72 mW (workload) internal.

- idle standard-cell power: 1.2% of full load (limit 15%);
- total power with six tiles: 52.9% of full load (limit 58%).

Both are estimates: the activity comes from the RTL, and the SRAM figures
from the macro's abstract, typical-only model. ``make power`` took 159 to
207 s on 4 threads: the level views 23 s, and for each run 1 to 5 s of
simulation, about 40 s of renaming (1.2 GB) and 13 to 22 s in the timer
(1.9 GB).

A window file without ``begin_ps`` and ``end_ps`` stops the activity run
(``...idle.window: no begin_ps and end_ps``), and so does the renaming step
(``power_ratios: ...nobounds.window: no run, begin_ps and end_ps``). Activity
read at the wrong scope fails with ``under 90% of the netlists' pins found
in the RTL activity under dwh_tb/dut/g_tile[0]/u_tile: registers 0.0% (0 of
68787), clock_gates 0.0% (0 of 630), sram_pins 0.0% (0 of 10680), inputs
37.7% (200 of 531)``, and a missing run's power or an annotation under the
floor fails the ratio step.

Limits of the method:

- the timer propagates activity through the logic statistically, without
  glitches, so combinational power is likely low against a gate-level run;
- registers that the RTL never resets stay unknown until written: 67% of
  register time in the idle window, 31% in half and 4% in workload. They
  count as not toggling, which is what they do, but their state is taken as
  low, which touches only the state-dependent leakage;
- the SRAM model's read data goes unknown after a cycle without chip enable,
  so those edges are not counted on ``rd_out``.

Not run: other corners, the sign-off command's own power check on this
layout, and a gate-level run to calibrate the combinational figures.
