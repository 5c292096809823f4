Lujanto-DWH interface
=====================

Lujanto-DWH is driven by a host that fills the input banks with spinors over
the fill port, starts jobs through AHB-Lite registers, streams gauge links
while a compute phase runs and reads the results on the drain port. This
document gives everything that can be seen at the ports and registers of
``dwh_top`` and at the ports of the hardened tile ``dwh_tile``. The number
formats and the arithmetic are given in the plan, section "Number formats".

Top-level ports
---------------

Every output is driven from a flip-flop, and every input is captured in a
flip-flop next to its pin, except the clocks, ``rst_n`` and ``scan_en``.
``drain_ready`` is the one stream input that still acts in the cycle it
arrives, because the drain port sends a beat every cycle while it is held
high. It reaches only the drain output stage next to its pins: the
``drain_valid`` flop, three skid flags and the enable of the clock gate in
front of the ``drain_data`` flops.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``; it may stop between
       AHB transfers, the core's phases run on, and the handshakes and
       ``STATUS`` resume where they stood when it restarts
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, synchronous to ``hclk``
   * - ``link_valid``, ``link_ready``, ``link_data``
     - in, out, in
     - 1, 1, 192
     - clk
     - link stream, two beats a link
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - spinor fill port
   * - ``drain_valid``, ``drain_ready``, ``drain_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - result drain port, three beats a site-slice
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - hclk
     - AHB-Lite slave (``ahb_haddr`` 12 bits, ``ahb_hwdata`` and
       ``ahb_hrdata`` 32 bits)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains 0 to 15

A transfer on a valid/ready port happens on a rising edge of ``clk`` at which
both valid and ready are high. A sender may not withdraw valid or change data
before the transfer. No port accepts a transfer while the logic behind it is
in reset or clearing: ``link_ready``, ``fill_ready`` and ``drain_valid`` are
low then.

Data layouts
------------

Complex values are 32 bits, real part in bits 15:0 and imaginary part in bits
31:16. A site-slice is 12 complex values, index ``3*spin + colour``.

Input word
   A site-slice of 384 bits, complex value ``i`` in bits ``32*i+31:32*i``.
   Input address ``A`` (11 bits) selects bank ``A[2:0]`` and word
   ``A[10:3]``. Lane ``j`` of the bank holds bits ``128*j+127:128*j``.

Fill beats
   A fill phase of ``n`` site-slices takes ``ceil(3n/2)`` beats. Words are
   packed end to end, least significant bits first: word 0 is beat 0 and bits
   127:0 of beat 1, word 1 is bits 255:128 of beat 1 and beat 2, and so on.
   Every fill phase starts on a new beat. When ``n`` is odd, bits 255:128 of
   the last beat are discarded. Word ``i`` is written to input address
   ``(FILL_BASE + i) mod 2048``.

Link beats
   Beat 0 holds link elements 0 to 5 (element ``3*row + column``, 32 bits
   each). Beat 1 holds elements 6 to 8 in bits 95:0 and the descriptor in bits
   191:96. Link reals have 14 fraction bits.

Descriptor (bits of beat 1)

   ========= ======= ==================================================
   bits      field   meaning
   ========= ======= ==================================================
   97:96     mu      direction 0 to 3 (x, y, z, t)
   98        fwd_en  forward use enabled
   109:99    fwd_src input address of slice 0, forward use
   119:110   fwd_dst output address of slice 0, forward use
   120       bwd_en  backward use enabled
   131:121   bwd_src input address of slice 0, backward use
   141:132   bwd_dst output address of slice 0, backward use
   191:142   \-      reserved, ignored
   ========= ======= ==================================================

   The forward use adds ``(1 - gamma_mu) U psi(fwd_src + s)`` to
   ``out(fwd_dst + s)`` and the backward use adds
   ``(1 + gamma_mu) U^dagger psi(bwd_src + s)`` to ``out(bwd_dst + s)``, for
   ``s = 0 .. Ls-1``. Input addresses wrap modulo 2,048 and output addresses
   modulo 1,024. A link with both uses disabled is accepted and retired with
   no effect.

Accumulator word
   Output address ``B`` (10 bits) selects bank ``B[1:0]`` and word
   ``B[9:2]``. Lane ``k`` holds spin ``k``: colour ``c`` real in bits
   ``40*c+19:40*c`` and imaginary in bits ``40*c+39:40*c+20``, 20 bits each
   with 12 fraction bits. Bits 127:120 are zero.

Drain beats
   Each site-slice leaves as three beats in input-word layout: beat ``j``
   holds complex values ``4j`` to ``4j+3``, each real saturated from 20 to 16
   bits. Word ``i`` of the phase is read from output address
   ``(DRAIN_BASE + i) mod 1024``, and is zero after it has been read.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are accepted. ``ahb_hprot`` and
``ahb_hburst`` are ignored, so a burst is a sequence of single accesses. An
OKAY response takes no wait state, except a write of ``SLICES`` or ``CMD``,
which takes one because its outcome depends on the write data. An ERROR
response takes two cycles, the first with ``ahb_hreadyout`` low, and the
register file is left unchanged. Where the refusal of a ``SLICES`` or ``CMD``
write depends on its data (a value out of range, a compute with an empty
mask), the ERROR response follows the wait state, so the transfer takes three
cycles. A refusal known from the address phase (size, ``PENDING``,
``CORE_RESET``) takes the usual two.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44574801
     - block identifier
   * - 0x004
     - ``CMD``
     - WO
     - \-
     - [1:0] command: 0 clear, 1 fill, 2 compute, 3 drain
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000002
     - see below
   * - 0x010
     - ``FILL_BASE``
     - RW
     - 0
     - [10:0] input address of the first word
   * - 0x014
     - ``FILL_COUNT``
     - RW
     - 0
     - [11:0] site-slices to fill, 0 to 2,048
   * - 0x018
     - ``LINK_COUNT``
     - RW
     - 0
     - [15:0] links in the compute phase
   * - 0x01C
     - ``TILE_MASK``
     - RW
     - 0xFFF
     - [11:0] enabled tiles, bit ``t`` for tile ``t``
   * - 0x020
     - ``SLICES``
     - RW
     - 16
     - [4:0] fifth-dimension slices Ls, 8 to 16
   * - 0x024
     - ``DRAIN_BASE``
     - RW
     - 0
     - [9:0] output address of the first word
   * - 0x028
     - ``DRAIN_COUNT``
     - RW
     - 0
     - [10:0] site-slices to drain, 0 to 1,024
   * - 0x02C
     - ``SNAP``
     - WO
     - \-
     - any write takes a snapshot of the counters; a write while
       ``SNAP_PENDING`` is set is accepted, and ``SNAP_PENDING`` clears only
       once a snapshot taken after that write has returned
   * - 0x030
     - ``CYCLES``
     - RO
     - 0
     - core cycles of the last compute phase that has ended, at the last
       snapshot: the rising edges of ``clk`` from the one that transfers the
       first link beat at the port through the one at which the last
       accumulator lane is written, both included
   * - 0x034
     - ``CONTRIB``
     - RO
     - 0
     - contributions written by the last compute phase that has ended, at
       the last snapshot
   * - 0x038
     - ``SATURATED``
     - RO
     - 0
     - [15:0] reals that the drain port sent saturated since the start of
       the current or last drain phase, at the last snapshot (release 1.1)

Counts above the stated ranges (``FILL_COUNT`` up to 4,095, ``DRAIN_COUNT``
up to 2,047) are not refused and follow the address wrap. A snapshot reports
the last compute phase that has ended, also while another one runs. After a
core reset alone a snapshot reports 0 in ``CYCLES`` and ``CONTRIB`` until a
compute phase has ended, and a compute that the reset cut has not ended.
``CYCLES`` is 0 after a compute phase that wrote nothing. A snapshot that a
core reset cuts still returns, during the reset or after it, with the values
taken either before the reset or after it in all three counters, never a
mixture. If ``hclk`` is stopped through the reset, it returns once ``hclk``
runs again.

Saturation count
~~~~~~~~~~~~~~~~

``SATURATED`` is new in release 1.1. A real is sent saturated when its
accumulator value lies above 32,767 or below -32,768 in units of 2^-12, so
that the drain clips it to 0x7FFF or 0x8000. A value of exactly 32,767 or
-32,768 fits and does not count. The core counts the clipped reals of each
beat as the drain produces the beat, which is at most two beats ahead of the
port, and clears the count when a drain phase starts, also one with a count
of zero. Once the phase has ended, the count equals the reals that the port
sent saturated, and it holds until the next drain starts. A write to
``SNAP`` copies it together with ``CYCLES`` and ``CONTRIB``, and
``SATURATED`` reads that copy. The largest drain that the registers accept,
2,047 site-slices or 49,128 reals, fits in 16 bits. A larger count would
wrap modulo 65,536. Because a drain zeroes each word that it reads, a drain
of more than 1,024 site-slices reads zeros after its first 1,024, so one
drain clips at most 24,576 reals and bit 15 always reads 0.

For example, a drain of one site-slice whose 24 reals hold one value of
0x08000 (above 32,767) and one of 0xF7FFF (below -32,768) returns 2 after the
phase has ended and a snapshot has returned. Cases where requests meet:

- A snapshot taken while a drain runs counts every beat that the port
  transferred up to the last ``clk`` edge before the first one after the
  ``SNAP`` request rises, and at most the two beats after those. The request
  rises at the ``hclk`` edge after the one that ends the ``SNAP`` write, and
  the core takes the snapshot at the third ``clk`` edge after it.
- A drain written while another drain runs waits with ``PENDING`` set. Until
  it starts, snapshots report the running drain, and after the running drain
  has ended, its final count. The count starts again from 0 when the waiting
  drain starts.
- A core reset alone clears the count. ``SATURATED`` keeps the value of the
  last snapshot until the next one returns. A snapshot taken after the reset
  reports 0 unless a drain has run since.
- A fabric reset alone sets ``SATURATED`` to 0 from the first ``hclk`` cycle
  after ``ahb_hresetn`` rises. The core's count is kept, and the next
  snapshot returns it.

Reads of ``CMD`` and ``SNAP`` return 0. A write to a read-only register, an
access to an address not in the table, a write of ``SLICES`` outside 8 to 16
and any access that is not a 32-bit aligned one get an ERROR response.
Bits not named in a field read 0 and are ignored on writes.

``STATUS`` fields, each a level synchronized from the core unless stated:

====== ============ ==========================================================
bit    name         meaning
====== ============ ==========================================================
0      PENDING      a command has been written and the core has not yet
                    completed its handshake (fabric side)
1      CORE_RESET   the core is in reset or in the clear that follows it
2      ABORTED      a core reset cut the last command (fabric side), cleared
                    by the next accepted ``CMD`` write or a fabric reset
3      FILL         a fill phase runs
4      COMPUTE      a compute phase runs
5      DRAIN        a drain phase runs
6      CLEAR        a clear phase runs, also the clear that follows a core
                    reset, together with ``CORE_RESET``
8      SNAP_PENDING a snapshot has been asked for and has not yet returned
                    (fabric side)
====== ============ ==========================================================

Commands
--------

A write to ``CMD`` copies the command and all job registers into transfer
registers and raises a request to the core. The job registers can be written
again at once; the running command keeps the values it was given. The write
gets an ERROR response, and nothing is started, when

- ``CORE_RESET`` is set,
- ``PENDING`` is set, or
- the command is compute, ``LINK_COUNT`` is not zero and ``TILE_MASK`` is
  zero.

The core acknowledges a request only when no phase that conflicts with it is
running. It then samples the transfer registers and starts the phase in the
same cycle. A conflicting command waits, with ``PENDING`` set, until the
running phase has ended. The sequencer makes this check itself, so a command
that reaches the core while the fabric's status still lags is also held. A
fill that waits behind a running fill starts once that fill has written its
last word, and its ``fill_ready`` rises at the fifth rising edge of ``clk``
after the edge that transferred the earlier fill's last beat.

======== ==================== =================================================
command  conflicts with       phase
======== ==================== =================================================
clear    every phase          zeroes every accumulator word (256 cycles)
fill     clear, fill, compute accepts ``ceil(3n/2)`` fill beats and writes
                              ``n`` words from ``FILL_BASE``
compute  every phase          accepts ``LINK_COUNT`` links, dispatches each to
                              the next enabled tile with room, and ends when
                              every contribution has been written
drain    clear, compute,      reads ``n`` words from ``DRAIN_BASE``, sends
         drain                them, and clears each after reading it
======== ==================== =================================================

A fill and a drain may run together, because they use different banks. A
phase with a count of zero ends at once. Links sent beyond ``LINK_COUNT``,
and fill beats outside a fill phase, are not accepted.

Results where requests meet
---------------------------

- Two tiles that request one input bank in the same cycle are both served.
  The bank's round-robin arbiter decides the order, which is free.
- Two contributions to one accumulator word, from one tile or from several,
  are both added. The second reads the first one's result. Accumulation wraps
  at 20 bits, so the order, which is free, does not change the result.
- Fill and drain at the same time touch different memories and do not
  interact.
- Compute reads the input banks that fill writes and writes the accumulators
  that drain reads, and never runs with either.
- A command that conflicts with a running phase waits for it (above).

Resets
------

``rst_n`` takes effect at the third rising edge of ``clk`` after it falls
(the synchronizer asserts at once, then the stretched reset and the register
in front of each unit). Until that edge the ports work as before, and a
transfer accepted in that window is lost with the rest of the job. A core
reset alone aborts the running phases, empties the tiles and banks, holds
every stream port not ready and, once released, runs a clear of 256 cycles.
Accumulator contents are lost, and the input words that a cut fill was
writing are unknown, so the host fills again before the next compute. Every
other input word keeps its value. The
fabric side sees ``CORE_RESET`` and, if a command was pending or a phase was
running, drops the request and sets ``ABORTED``. The core drops its
``CORE_RESET`` level at the 279th rising edge of ``clk`` after ``rst_n``
rises, and the level reaches the fabric through two ``hclk`` flops. If
``hclk`` ran during the clear, every ``STATUS`` read whose address phase
ends at or before the second rising edge of ``hclk`` after that ``clk`` edge
still returns ``CORE_RESET`` set. After the clear the core accepts only a
request that it has seen low, so a request left from before the reset never
starts a phase. If ``hclk`` is stopped for the whole core reset and clear, the
fabric never sees ``CORE_RESET``: the command stays ``PENDING``, is never
started, and every ``CMD`` write gets ERROR until a fabric reset clears it.

A fabric reset (``ahb_hresetn`` low) alone returns every register, including
``STATUS`` bits 0, 2 and 8, to its reset value. A phase already running
completes. The transfer registers are not reset, so a command that the core
samples while the fabric is in reset still gets the values it was written
with. A request that was raised before the reset may or may not be accepted,
and ``PENDING`` does not say which. After the reset, the fabric raises no new
request until the core's acknowledge of the old one has returned low.
``STATUS`` reads 0x2 for a transfer whose address phase ends at the first or
second rising edge of ``hclk`` after ``ahb_hresetn`` rises, and a ``CMD``
write then gets an ERROR response. From the third, its phase bits show the
core's phases again, and ``CORE_RESET`` clears once the fabric has seen the
acknowledge of any earlier request low. Every other AHB transfer in the first cycle after
``ahb_hresetn`` rises is served.

Tile ports
----------

``dwh_tile`` registers every input straight into a flip-flop and drives every
output straight from one. The top owns nearly the whole cycle on every tile
path.

====================== === ===== ==============================================
port                   dir width function
====================== === ===== ==============================================
``clk``                in  1     tile clock, from the tile's root gate
``rst_n``              in  1     synchronous reset, active low
``cfg_index``          in  4     tile number 0 to 11, tied at the top
``cfg_slices``         in  5     Ls, 8 to 16, stable while a compute runs
``link_valid``         in  1     a link beat for this tile
``link_last``          in  1     0 for beat 0, 1 for beat 1
``link_data``          in  192   link beat, shared by all tiles
``gather_req``         out 1     spinor request, one cycle
``gather_addr``        out 11    input address of the request
``gather_valid``       in  1     a spinor beat for this tile
``gather_data``        in  128   spinor beat
``scatter_req``        out 1     contribution request, one cycle
``scatter_addr``       out 10    output address of the request
``scatter_grant``      in  1     the request has been granted, one cycle
``scatter_data``       out 120   contribution beats, spin 0 to 3
``status_retired``     out 1     the oldest link has retired, one cycle
``status_busy``        out 1     the tile holds a link or a contribution
``scan_en``            in  1     scan shift enable
``scan_in``            in  4     scan chains 0 to 3
``scan_out``           out 4     scan chains 0 to 3
====================== === ===== ==============================================

Link load
   The sequencer sends beat 0 with ``link_last`` low and beat 1 with
   ``link_last`` high, in that order, beat 1 in a later cycle than beat 0,
   not necessarily the next. The tile
   takes the link into its shadow registers on beat 1. The sequencer sends a
   link only to a tile that holds fewer than two links, counting a link from
   its beat 1 until its ``status_retired`` pulse.

Gather
   The tile pulses ``gather_req`` with ``gather_addr``. The bank
   ``gather_addr[2:0]`` stores the request in the tile's slot, and the three
   beats of the word (lanes 0, 1, 2) arrive with ``gather_valid`` in three
   consecutive cycles, the first at least four cycles after the request. The
   top drives ``gather_valid`` and ``gather_data`` from a register stage on
   the tile's clock, and without contention the first beat arrives six
   cycles after the request. The tile's next request leaves no earlier than
   the edge after the one at which its input flop captured the first beat of
   the previous one.

Scatter
   The tile pulses ``scatter_req`` with ``scatter_addr``. The bank
   ``scatter_addr[1:0]`` stores the request and later pulses
   ``scatter_grant``. If the tile's input flip-flop captures the grant at edge
   ``E``, the tile launches beat ``k`` (spin ``k``, accumulator lane layout)
   on ``scatter_data`` at edge ``E+1+k``, for ``k = 0 .. 3``. The top
   captures it one edge later in a register stage on the tile's clock, so
   the tile's clock must run up to edge ``E+5``. The tile's next request
   leaves no earlier than edge ``E+1``, the edge after the one at which its
   input flop captured the grant. The grant never reaches the
   tile's input flop earlier than the third edge after the request leaves the
   tile (bank slot, grant register, input flop), and the tile relies on that.

Retirement
   ``status_retired`` pulses once for each link, in the order the links were
   loaded, once the grant of the link's last contribution has been captured.
   A link with no enabled use retires without a grant, after every link
   loaded before it.
