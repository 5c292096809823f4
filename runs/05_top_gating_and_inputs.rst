Top RTL: clock gating, stream inputs and crossbar selects
=========================================================

Our gated-flop script on the first top netlist (commit 9cde2f3) found 71.2%
of the top's 10,122 flops behind a clock gate, against the target of 90%.
The ungated ones were the fill unit (939), the drain (188), each accumulator
bank (about 122) and input bank (about 118), which are the request slots held
on the free clock for review finding R3, and the sequencer (119). The placed
top's worst paths started at ``drain_ready`` and ``fill_valid``, which fed
counters and a 130-flop load enable before any register, then ran from the
input bank's arbiter into the lane 0 address.

Fixes (commit 4197a9a):

- The slots of each bank sit behind a gate enabled from a register that is
  set one cycle after the command is taken, well before any request can
  arrive, and cleared after the phase ends, so R3 still holds.
- Fill and drain flops sit behind gates enabled by their activity, with the
  scan enable on the gates' test pin.
- ``fill_valid`` and ``fill_data`` go into pin flops, and ``fill_ready`` is a
  flop computed from the beats still owed. The drain builds its beats into a
  skid register, so ``drain_ready`` drives only the valid flop, three flags
  and one gate enable.
- The arbiter's one-hot grant is registered before the lane 0 address mux,
  which moves the first gather beat from 4 to 5 cycles (limit 6). Crossbar
  selects are one-hot flops in copies of 32 and 30 bits.

================================ ========== ==========
figure (top, synthesis)          before     after
================================ ========== ==========
cells                            53,816     57,360
flops                            10,122     11,647
flops behind a gate              71.2%      97.7%
worst slack, ideal clocks (ps)   -478.7     -69.8
total negative slack (ps)        -37,587    -2,657
workload sustained_pct           96.44      96.42
================================ ========== ==========

The remaining negative slack at synthesis is reset and start fan-out in fill
and drain, which placement buffers. Placement had not been rerun on this RTL
when the record was written.
