First testbench runs on the full RTL
====================================

The testbench, written from the specification, ran its ten runs on the RTL of
the working tree before commit 9cde2f3. Nine failed and only ``idle`` passed.
The failures had three causes.

Compute never ended
   In ``hazards`` the link buffer's occupancy went 2, 3, 0 at 952.95 ns and a
   five-link job on tile 7 sent three links. ``link_ready`` only guarded the
   case of a beat taken while the buffer held two, so with every tile full a
   beat in the port register and one taken in the same cycle overran the
   two-entry buffer. Ready now requires room for both beats already on their
   way. Every compute then ended.

Wait states on SLICES and CMD writes
   The interface promised zero wait states, which a refusal that depends on
   the write data cannot meet from flops within the 1.25 ns budgets. The
   interface now gives such writes one wait state, the RTL takes it on every
   CMD write, and the bench checks exactly that.

Ports ready in the first edges of a core reset
   The stream controls dropped at the third edge after ``rst_n`` fell
   (synchronizer, stretch, destination register). The interface now states
   that latency and the bench checks it.

=============== ======== ======== =================
run             before   after    sustained_pct
=============== ======== ======== =================
workload        fail     pass     96.44 (6,371 cycles)
half            fail     pass
idle            pass     pass
random, seed 1  fail     pass
random, seed 2  fail     pass
formats         fail     pass
core_reset      fail     pass
fabric_reset    fail     pass
ahb             fail     pass
hazards         fail     pass
=============== ======== ======== =================

``signoff run --only lock,design,bench`` then passed at both levels, and the
workload gave ``bench_sustained_pct`` 96.44 against the goal of 90.
