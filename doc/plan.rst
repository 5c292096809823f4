Lujanto-DWH plan
================

Lujanto-DWH applies the 4D hopping term of the Möbius domain-wall operator to
one cluster's sub-lattice. For every output site ``x`` and fifth-dimension
slice ``s`` it forms

.. code-block:: text

   out(x,s) = sum over mu of  (1 - gamma_mu) U_mu(x) psi(x+mu, s)
                            + (1 + gamma_mu) U_mu(x-mu)^dagger psi(x-mu, s)

The term is the same on every slice, so each gauge link is fetched once and
applied to all ``Ls`` slices of its site (8 to 16, set per job). The
fifth-dimension terms run elsewhere on the chip.

The engine is one top level, ``dwh_top``, and twelve placements of one
hardened logic tile, ``dwh_tile``, on ASAP7 at 1.35 GHz. A job has three
phases seen by the host. The host fills the input banks with spinors over the
fill port, streams the links while a compute phase runs, and reads the results
on the drain port. Each link goes to one tile, which applies it to every slice
of its site and returns one contribution per slice and enabled use to the
accumulator banks. The host computes all addressing, so the engine knows
nothing about the lattice and a halo site is just a link with one use
disabled. Accumulators keep their contents across compute phases until they
are drained, which lets the host split a sub-lattice whose neighbours do not
fit the input banks into several fill and compute phases.

The ports, the registers and the tile protocol are given in the interface
specification.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - fraction bits
     - rule
   * - spinor real (fill port, input banks)
     - 16
     - 12
     - two's complement, range -8.0 to 7.99976
   * - link real
     - 16
     - 14
     - two's complement, range -2.0 to 1.99994
   * - half-spinor real
     - 17
     - 12
     - exact sum or difference of two spinor reals
   * - colour sum
     - 36
     - 26
     - exact, three complex products for each output colour
   * - rounded upper real
     - 22
     - 12
     - colour sum rounded to nearest-even, not saturated
   * - contribution real
     - 20
     - 12
     - saturated once from 22 bits
   * - accumulator real
     - 20
     - 12
     - wraps modulo 2^20
   * - drain real
     - 16
     - 12
     - accumulator real saturated

Gamma matrices
~~~~~~~~~~~~~~

We use the DeGrand-Rossi chiral basis. With 2x2 blocks,
``gamma_mu = [[0, B_mu], [B_mu^dagger, 0]]`` and

.. code-block:: text

   B_x = [[0, i], [i, 0]]     B_y = [[0, -1], [1, 0]]
   B_z = [[i, 0], [0, -i]]    B_t = [[1, 0], [0, 1]]

so ``gamma_5 = diag(1, 1, -1, -1)``. Spins 0 and 1 are the upper spins and
spins 2 and 3 the lower ones. ``mu`` is 0 to 3 for x, y, z and t.

Projection and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``B_mu`` is unitary with one entry of 1, -1, i or -i in each row. For a
spinor split into upper and lower halves ``(u, l)`` the forward projector
gives ``(1 - gamma_mu) psi = (h, -B_mu^dagger h)`` with ``h = u - B_mu l``,
and the backward projector gives ``(1 + gamma_mu) psi = (h, +B_mu^dagger h)``
with ``h = u + B_mu l``. The colour matrix commutes with the spin matrices, so
the tile projects first, multiplies the two rows of ``h`` by the link, and
rebuilds the lower spins from the products ``chi_0`` and ``chi_1``.

.. list-table:: Forward use. The backward use changes the sign of every
   lower-spin term in the half-spinor and of every reconstructed spin.
   :header-rows: 1

   * - mu
     - ``h_0``
     - ``h_1``
     - spin 2
     - spin 3
   * - 0 (x)
     - ``psi_0 - i psi_3``
     - ``psi_1 - i psi_2``
     - ``i chi_1``
     - ``i chi_0``
   * - 1 (y)
     - ``psi_0 + psi_3``
     - ``psi_1 - psi_2``
     - ``-chi_1``
     - ``chi_0``
   * - 2 (z)
     - ``psi_0 - i psi_2``
     - ``psi_1 + i psi_3``
     - ``i chi_0``
     - ``-i chi_1``
   * - 3 (t)
     - ``psi_0 - psi_2``
     - ``psi_1 - psi_3``
     - ``-chi_0``
     - ``-chi_1``

Multiplying by ``i`` moves the imaginary part into the real part with its sign
changed, ``i (a + ib) = -b + ia``. Every half-spinor real is therefore the sum
or difference of two spinor reals and needs 17 bits, and every lower real is
an upper real, negated or not.

Products
~~~~~~~~

For each half-spinor row ``k`` and output colour ``i`` the tile forms
``chi_k(i) = sum over j of U(i,j) h_k(j)`` in the forward use and
``chi_k(i) = sum over j of conj(U(j,i)) h_k(j)`` in the backward use. Products
and sums are exact. A 16 by 17-bit product has 26 fraction bits, and the three
complex products of a colour sum fit 36 bits.

The adjoint is taken inside the multiply-accumulate. The forward real part is
``Ur hr - Ui hi`` and the imaginary part ``Ur hi + Ui hr``. The backward use
reads the transposed element and flips the signs of the cross products, giving
``Ur hr + Ui hi`` and ``Ur hi - Ui hr``. A stored link real is never negated,
because -2.0 (0x8000) has no positive counterpart in 16 bits and would come
back as -2.0, wrong by 4.0.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 12 upper reals (two spins, three colours, real and imaginary) is
rounded once from 26 to 12 fraction bits, to nearest with ties to even, and
kept in 22 bits without saturation. The 12 lower reals are copies of these,
negated or swapped as the table says. All 24 reals are then saturated once to
20 bits (-524,288 to 524,287). Rounding to nearest-even is symmetric, so this
gives exactly the value of rounding and saturating each exact real on its own,
which is the definition that verification uses.

The order matters at full scale. An upper real of exactly 191.997 rounds to
786,420 and saturates to 524,287. Its negated image, -786,420, saturates to
-524,288. Saturating the upper real first and negating it afterwards would give
-524,287. In the same way an upper real of exactly -128.0 rounds to -524,288,
which fits, while its negated image saturates to 524,287.

Examples of the rounding step, in units of 2^-12: 2.5 becomes 2, 3.5 becomes 4,
-2.5 becomes -2 and 2.5001 becomes 3.

Accumulation and drain
~~~~~~~~~~~~~~~~~~~~~~

A contribution is the 24 saturated reals of one use of one link on one slice.
Each is added to its accumulator real modulo 2^20, so the order in which
contributions reach an accumulator word does not change the result. The drain
saturates each 20-bit accumulator real to 16 bits.

Data layout
-----------

The bit positions are those of the interface specification, section Data
layouts. In short:

- A site-slice is 12 complex values, index ``3*spin + colour``, real part in
  the low 16 bits of each 32-bit value.
- An input word holds one site-slice in 384 bits, three 128-bit lanes. Input
  address ``A`` (11 bits) selects bank ``A[2:0]`` and word ``A[10:3]``, so
  consecutive addresses fall in consecutive banks.
- An accumulator word holds one output site-slice in four 128-bit lanes, lane
  ``k`` holding spin ``k`` as three colours of two 20-bit reals (bits 127:120
  zero). Output address ``B`` (10 bits) selects bank ``B[1:0]`` and word
  ``B[9:2]``.
- A link arrives as two 192-bit beats. Beat 0 holds elements 0 to 5 (element
  ``3*row + column``). Beat 1 holds elements 6 to 8 in bits 95:0 and the
  descriptor in bits 191:96.

.. list-table:: Link descriptor, bit positions in beat 1
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 97:96
     - ``mu``
     - direction, 0 to 3
   * - 98
     - ``fwd_en``
     - forward use enabled
   * - 109:99
     - ``fwd_src``
     - input address of slice 0, forward use
   * - 119:110
     - ``fwd_dst``
     - output address of slice 0, forward use
   * - 120
     - ``bwd_en``
     - backward use enabled
   * - 131:121
     - ``bwd_src``
     - input address of slice 0, backward use
   * - 141:132
     - ``bwd_dst``
     - output address of slice 0, backward use
   * - 191:142
     - reserved
     - ignored

The forward use adds ``(1 - gamma_mu) U psi(fwd_src + s)`` to
``out(fwd_dst + s)`` and the backward use adds
``(1 + gamma_mu) U^dagger psi(bwd_src + s)`` to ``out(bwd_dst + s)``, for
``s = 0 .. Ls-1``. Input addresses wrap modulo 2,048 and output addresses
modulo 1,024, so ``fwd_src = 2,040`` with ``Ls = 16`` reads addresses 2,040
to 2,047 and then 0 to 7, and ``fwd_src = 250`` reads 250 to 265. A link with
both uses disabled is accepted and retires with no effect.

For the lattice workload (section Throughput) we number the sites of an
``X x Y x Z x T`` lattice with x fastest, ``n = x + X*(y + Y*(z + Z*t))``, and
put slice ``s`` of site ``n`` at both input and output address ``n*Ls + s``.
Link ``U_mu(n)`` is sent as link ``4n + mu`` with ``fwd_src = (n+mu)*Ls``,
``fwd_dst = n*Ls``, ``bwd_src = n*Ls`` and ``bwd_dst = (n+mu)*Ls``, where
``n+mu`` is the periodic neighbour.

Units and pipeline
------------------

The core clock ``clk`` runs everything except the AHB-Lite slave and its
register file, which run on ``hclk``.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``dwh_ahb_regs``
     - top, hclk
     - AHB-Lite slave, job registers, status, counters
   * - ``dwh_cdc``
     - top
     - transfer registers, command and snapshot handshakes, status levels
   * - ``dwh_seq``
     - top
     - phases, conflict checks, link dispatch, end of compute, counters
   * - ``dwh_link_bcast``
     - top
     - link port registers, broadcast to the tiles
   * - ``dwh_fill``
     - top
     - packs 256-bit fill beats into 384-bit input words
   * - ``dwh_in_bank`` x8
     - top
     - twelve request slots, round-robin arbiter, three SRAM lanes, beat
       register
   * - ``dwh_gather_xbar``
     - top
     - per-tile 8:1 selection of bank beats
   * - ``dwh_acc_bank`` x4
     - top
     - twelve request slots, arbiter and grant, four read-modify-write lanes,
       drain read and clear
   * - ``dwh_scatter_xbar``
     - top
     - per-bank 12:1 selection of tile beats
   * - ``dwh_port_stage`` x24
     - top
     - one register next to each tile on its gather return and its scatter
       data, clocked by the tile's gated clock
   * - ``dwh_drain``
     - top
     - reads, saturates and sends three 128-bit beats per site-slice
   * - ``dwh_tile`` x12
     - tile
     - link registers, slice loop, projection, CMAC units, rounding,
       reconstruction, result buffer
   * - ``dwh_sram_256x128``, ``dwh_clock_gate``, ``dwh_sync``,
       ``dwh_reset_sync``
     - both
     - wrappers for ``fakeram_256x128``, the ICG cell and the synchronizers

Every SRAM is a single-port ``fakeram_256x128`` (read latency one cycle,
output unknown after a cycle without ``ce``). Eight input banks of three lanes
take 24 macros and four accumulator banks of four lanes take 16.

Tile
~~~~

A tile holds an active link and a shadow link, each with its descriptor, in
flops. The sequencer loads the next link into the shadow on its beat 1 while
the active one runs. The shadow becomes active when the active link is done,
and the tile gathers ahead across that change, so in the steady state it costs
no cycles. A link with both uses disabled still holds one of the tile's two
link places until it retires, after every link loaded before it, so the tile
can neither load nor gather for the next link until then, and the tile's
work has a gap. The tile runs the forward use over all slices, then the backward
use, skipping a disabled use. Its slice order is rotated by its own index. It
starts at slice ``cfg_index mod Ls`` and wraps, so tiles that start together
address different banks.

For each slice the tile requests the source word, projects it into the two
half-spinor rows once all three beats are in, and feeds the CMAC units. The
parameter ``CMAC_UNITS`` (default 2, range 1 to 2) sets the units per tile.
Each unit does one complex multiply-accumulate a cycle, and a contribution
needs 18 (two rows times a 3x3 link), so it takes 9 cycles with two units and
18 with one. With two units, unit ``k`` works on row ``k`` and both read the
same link element in the same cycle. A multiplier is pipelined over two
stages, and each colour sum accumulates over three cycles. The sums are
rounded, reconstructed and saturated, and the contribution waits in a
three-entry result buffer, so the units keep working while two contributions
wait for their accumulator banks.

The tile retires links in the order they were loaded. A link retires once
the grant of its last contribution has been captured, and a link with both
uses disabled retires without a grant, after every link loaded before it.
Each retirement is one cycle of ``status_retired`` high, so two retirements
take two cycles.

Gather path
~~~~~~~~~~~

A tile issues a request (``gather_req`` and an 11-bit address) from a flop.
The addressed input bank registers it in the tile's slot. The bank's arbiter
picks one of the twelve slots round robin and registers its one-hot grant,
which steers the winner's word address into lane 0 in the next cycle. Lanes 1
and 2 read the same word in the two cycles after. Each lane's output is
registered at the bank as one beat and put on the bank's 128-bit bus with a
one-hot destination, kept in four copies so that each copy selects 32 bits.
The gather crossbar selects the beat for each tile, and the tile's gather
stage registers it (valid and 128 data bits) beside the tile. The tile then
registers it again at its pin.

.. list-table:: Gather timing without contention, request launched at edge 0
   :header-rows: 1

   * - edge
     - event
   * - 0
     - tile request flop
   * - 1
     - bank slot
   * - 2
     - arbiter's one-hot grant register
   * - 3
     - address mux into lane 0, SRAM read
   * - 4
     - lane 0 beat register, lane 1 read
   * - 5
     - gather stage captures beat 0, lane 2 read
   * - 6
     - tile input flop captures beat 0
   * - 7, 8
     - beats 1 and 2 at the tile

The first beat arrives 6 cycles after the request, which is the
specification's limit. The plan first had 4, with the arbiter steering the
address straight from the slots, but that path missed timing at placement, so
the grant is registered. The gather stage came after global routing of the
top. The bank's beat register is up to about 500 um from the tile, and the
tile's input budget leaves the top only 481 ps of the cycle at a tile pin, so
those paths missed by up to 74 ps at the slow corner. With the stage placed
in the gap in front of the tile, the long route ends at the stage and gets a
whole cycle, and the wire from the stage to the tile pin is short. The
stages are ``g_tile[t].u_gather_stage`` (``t`` = 0 to 11), so a layout
script can find them by name.

The stage is part of the tile's port and runs on the tile's gated clock. A
tile requests only while it holds a link, and its gate stays open while it
does, so every beat finds the stage clocked. The stage has no reset. It loads
the idle crossbar's zero valid in every cycle without a beat, including the
cycles of the core reset, so it never holds a beat while the gate is closed.

A bank starts a new word every three cycles, since its bus carries one beat
a cycle. A tile issues its next request only after the first beat of the
previous one has arrived, so it never receives from two banks at once and its
slot is always free when written. The tile requests the next slice while it
computes the current one, so at 9 cycles of work per word the gather latency
is hidden.

Scatter path
~~~~~~~~~~~~

A tile with a contribution ready pulses ``scatter_req`` with the 10-bit output
address, which bank ``scatter_addr[1:0]`` writes into the tile's slot. The
bank grants one slot every two cycles, clears the slot on the grant, and
registers the grant back to the tile. The tile requests again only after it
has captured the grant, so a slot is never granted twice. The tile sends its
four beats at a fixed latency after the grant, each beat passes the tile's
scatter stage beside the tile, and the bank schedules its lanes from the
grant.

.. list-table:: Scatter timing, bank grant flop at edge G
   :header-rows: 1

   * - edge
     - event
   * - G
     - bank grant flop
   * - G+1
     - tile captures the grant (edge ``E`` of the interface specification)
   * - G+2+k
     - tile launches beat ``k`` (spin ``k``), for k = 0 to 3
   * - G+3+k
     - scatter stage captures beat ``k``
   * - G+4+k
     - scatter relay captures beat ``k``
   * - G+5+k
     - lane ``k`` captures beat ``k`` and reads the old word
   * - G+6+k
     - lane ``k`` registers the read data
   * - G+7+k
     - lane ``k`` registers the sum
   * - G+8+k
     - lane ``k`` writes the sum

The SRAM's read data, the 20-bit adders and the SRAM's write data each have
a cycle of their own. In the first layout of the top, with the read, the add
and the write in two consecutive cycles, the path from the macro's output
through the adder to its input missed setup by 218 ps at the slow corner in
the crowded spine. A bank takes at most one contribution every two cycles,
and never grants three cycles after a grant, so the reads and writes of a
lane keep to alternate cycles: a grant at G+2 reads at G+7+k, between the
earlier contribution's two register cycles, and writes at G+10+k; a grant at
G+4 or later reads after the earlier write. A contribution granted at G+2 to
the same word as the one granted at G reads the word before it is written,
so the lane takes the registered sum of the earlier one in place of the read
data (the bypass), and the second contribution always adds to the first one's
result. A grant held back by one cycle, when the slot fills three cycles
after the last grant, costs the workload about two cycles in 6,374.

The scatter relay (``g_tile[t].u_scatter_relay``, 120 bits on the tile's
gated clock) follows the scatter stage. It is not fenced beside the tile,
so the placer puts it on the way to the banks. With one cycle from the
stage to the lane registers, the beats of tile 0 at the west end missed
setup by 83.2 ps at SS at the eastern accumulator banks after routing
(158.6 ps in flat timing). The relay moves the lane schedule one cycle later
and keeps the tile's root gate open one cycle longer after its last grant.

The scatter stage (``g_tile[t].u_scatter_stage``, 120 bits) was added for the
same reason as the gather stage. The paths from the tiles' ``scatter_data``
flops through the scatter crossbar to the lane registers missed by up to
76 ps after global routing. The bank keeps the grant, the word address and
the lane selects for two cycles before lane 0 (``stage_valid``,
``stage_word`` and ``stage_select``), one for the tile's grant flop and one
for the stage, so the lane schedule is one cycle later than the plan's first
one. A register stage added later on the grant or beat legs moves the lane
schedule by the same amount.

The stage runs on the tile's gated clock, which must still run at G+6, when
the stage captures beat 3. A tile reports busy while it holds the
contribution, and the root gate stays open for nine cycles after the tile's
last work, one more than before the scatter relay. In the testbench runs every gate that closed still let at least
nine edges through after the last edge that a port stage needed.

Sequencer
~~~~~~~~~

Commands come from the register file through the transfer registers and the
command handshake (section Resets). When the synchronized request arrives and
no conflicting phase runs, the sequencer samples the transfer registers, raises
the acknowledge and starts the phase in the same cycle. A command that
conflicts with a running phase is held. The sequencer does not acknowledge it,
``PENDING`` stays set, and the phase starts once the running one has ended.
The sequencer makes this check itself, so a command that arrives while the
fabric's status still lags is held as well.

.. list-table::
   :header-rows: 1

   * - command
     - conflicts with
     - phase
   * - clear
     - every phase
     - zeroes all 1,024 accumulator words, four banks in parallel, 256 cycles
   * - fill
     - clear, fill, compute
     - accepts ``ceil(3n/2)`` fill beats and writes ``n`` words from
       ``FILL_BASE``
   * - compute
     - every phase
     - accepts ``LINK_COUNT`` links, dispatches them, ends when every
       contribution has been written
   * - drain
     - clear, compute, drain
     - reads ``n`` words from ``DRAIN_BASE``, sends them and clears them

A fill and a drain may run together because they use different banks. A phase
with a count of zero ends at once. Counts above the registers' stated ranges
are not refused, and such a phase simply follows the address wrap. A fill of
more than 2,048 words overwrites its own first words, and a drain of more than
1,024 words reads the zeros it has left behind.

In a compute phase the sequencer dispatches each link to the next enabled
tile, in index order after the last tile used, that holds fewer than two
links. It keeps its own count of links outstanding at each tile. A count is
raised when the sequencer chooses that tile for a link and lowered for every
cycle of that tile's ``status_retired``. It never relies on tile status that
lags its own dispatch. Each accumulator bank counts its grants and its
last-lane writes. Compute ends when all ``LINK_COUNT`` links have been
dispatched, every tile count is zero and every bank's two counts are equal.
A tile count reaches zero only after the grant of the link's last
contribution, which the bank has already counted, so the end cannot come
before a granted contribution is written.

``link_ready`` is high only during a compute phase while links remain and a
tile is free. Links beyond ``LINK_COUNT`` are not accepted. ``CYCLES`` counts
the rising edges of ``clk`` from the one that transfers the first link beat
through the one at which the last accumulator lane is written, both included,
and is zero if the phase writes nothing. ``CONTRIB`` counts the contributions
written, one per last-lane write. When the phase ends, both counts are copied
into the counts of the last compute phase that has ended. A core reset clears
those, and a compute that a reset cuts never ends. A snapshot copies them,
with the saturation count, into the fabric's registers through the crossing's
snapshot handshake. No core reset clears that handshake's acknowledge, its
request synchronizer or the core's copy, and the core takes no snapshot while
its reset is low. The copy therefore holds from the acknowledge until the
fabric has seen the acknowledge fall, and a snapshot that a reset cuts
returns the values of before the reset or of after it, never a mixture.

Fill
~~~~

``dwh_fill`` packs beats end to end, least significant bits first. Word 0 is
beat 0 and bits 127:0 of beat 1, word 1 is bits 255:128 of beat 1 and beat 2,
and so on. It writes a word to all three lanes of its bank in one cycle, word
``i`` at input address ``(FILL_BASE + i) mod 2048``. Every fill phase starts on
a new beat. When ``n`` is odd the last beat carries half a word, and its bits
255:128 are discarded. The next fill starts on a fresh beat in any case, so
two odd fills in a row take ``ceil(3n/2)`` beats each.

Drain
~~~~~

``dwh_drain`` reads accumulator word ``(DRAIN_BASE + i) mod 1024``, saturates
its 24 reals to 16 bits and sends them as three beats in input-word layout.
Beat ``j`` holds complex values ``4j`` to ``4j+3``, so each beat mixes two
accumulator lanes. The bank writes zero to the word in the cycle after reading
it, so a word is read once and then free for the next compute.

The drain counts the saturated reals for ``SATURATED`` (release 1.1). When the drain
produces a beat, the eight clipped flags of its reals are loaded into
``made_clipped``. The next cycle counts them, 0 to 8, and the one after adds
the count to a 4-bit lower part, whose carry is registered and then
increments a 12-bit upper part. The count leaves the core as the 17 bits
{upper, carry, lower}, and the fabric side sums them when ``SATURATED`` is
read, where a read has a whole ``hclk`` cycle. Counting at production keeps
``drain_ready`` out of the count, whose port budget leaves no room for it,
at the price of a count that leads the port by the beats in the skid and
output registers while a drain runs. The last beat is produced at least
two cycles before ``busy`` falls, so its count lands while the drain's
control clock still runs. The count sits beside ``CYCLES`` and
``CONTRIB`` in the snapshot path: the core's copy loads on the same snapshot
handshake, and the fabric's copy on the same acknowledge, so the three
registers always come from one snapshot.

Throughput
----------

A contribution is 18 complex multiply-accumulates and an output site-slice
needs 8 of them (4 directions, 2 uses), 144 operations in all. Twelve tiles of
two units do 24 a cycle, so peak is one output site-slice every 6 cycles, or
every 12 with one unit. The memories are not the limit at peak:

- Input banks. Each contribution reads one word of 3 beats. Twelve tiles read
  12 words every 9 cycles, 4 beats a cycle over 8 banks that carry one beat a
  cycle each, so the banks are busy 50% of cycles.
- Accumulator banks. Twelve tiles write 12 contributions every 9 cycles over 4
  banks that take one every 2 cycles, 67% of their capacity.
- Link port. A link at ``Ls = 16`` keeps its tile busy for 2 x 16 x 9 = 288
  cycles and takes 2 beats, so twelve tiles need 24 beats in 288 cycles, 8% of
  the port (16% at ``Ls = 8``).

The sustained rate is measured over the compute phase, as peak cycles over
``CYCLES``. Peak cycles are the contributions times 9 over the enabled tiles
(times 18 with one unit).

The workload is the full hopping term of a periodic 4x4x2x2 lattice at
``Ls = 16``, with the site numbering of section Data layout: 64 sites, 1,024
output site-slices, 256 links each with both uses, and 8,192 contributions.
The link stream is always valid and the drain always ready. Peak is
8,192 x 9 / 12 = 6,144 cycles, and the target of 90% means ``CYCLES`` of at
most 6,826. Round-robin dispatch gives four tiles 22 links and eight tiles 21,
so the busiest tile needs 22 x 32 x 9 = 6,336 cycles and the rate cannot
exceed 97.0%. A cycle model of this plan, made when it was reviewed, gave
about 96.5%, the rest being the start of the phase and the pipeline drain. The
measured figure comes from the bench's workload run and is recorded with the
runs.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 740.7 ps (1.35 GHz at SS, 0.63 V, 100 C)
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - ``dwh_ahb_regs`` and the fabric half of ``dwh_cdc``

Uncertainty is 22 ps for setup and 8 ps for hold. OCV derates are 5% early
and late on cells and nets. The SRAM macros come with a typical view only, so
their arcs are derated by a further 10%.

.. list-table:: Port budgets, counted from the mean clock arrival at the port
   registers
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - link stream
     - clk
     - 296 ps
     - 296 ps
   * - fill port
     - clk
     - 370 ps
     - 370 ps
   * - drain port
     - clk
     - 333 ps
     - 333 ps
   * - AHB-Lite, ``ahb_hresetn``
     - hclk
     - 1.25 ns
     - 1.25 ns
   * - scan
     - shift clock
     - 25% of the period
     - 25% of the period

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

The tile's inputs go straight into flops and its outputs come straight from
flops. Its timing view gives the top 65% of the period (481 ps) on both sides
of every tile port, and the tile keeps the rest for the wire between its edge
and the flop. The top's registers on tile paths are balanced to the tile's
insertion delay from that view. Flat timing across the hierarchy checks the
real paths at both corners.

Only synchronizer inputs, the transfer registers and the counter snapshot
cross between ``clk`` and ``hclk``. Those paths are bounded to one core
period rather than cut, so a job field always settles before the request that
samples it has passed the two synchronizer stages. ``rst_n`` is asynchronous and is bounded the same way
into its synchronizer.

Resets
~~~~~~

``rst_n`` asserts asynchronously and is released through ``dwh_reset_sync``
on ``clk``. Every other flop with a reset resets synchronously, so apart from
the two synchronizer flops every flop is a plain D flop that scan can
replace. The core's internal reset is held for
several cycles after the synchronizer releases it, long enough to pass the
reset registers in front of the tiles and the tiles' own input flops. While a
domain's reset is asserted, every clock gate in that domain that clocks reset
flops is forced open, so every such flop sees reset edges. The gates of the
link broadcast and the command transfer registers clock only flops without a
reset and stay closed in reset.

A core reset alone:

- aborts every running phase, empties the tiles and banks, and holds
  ``link_ready`` and ``fill_ready`` low and ``drain_valid`` low,
- then runs a clear of 256 cycles, so accumulator contents are lost. Input
  words written by a fill that the reset cut are unknown, and the host refills
  before the next compute,
- is seen by the fabric as ``CORE_RESET`` (reset or clear). If a command was
  pending or a phase was running, the fabric drops the request and sets
  ``ABORTED``, which stays set until the next accepted command or a fabric
  reset. A command written while ``CORE_RESET`` is set gets ERROR.

After the clear the core accepts only a request that it has seen low, so a
request left from before the reset never starts a phase, whichever step of
the handshake the reset cut.

``ahb_hresetn`` is deasserted by the fabric on an hclk edge, so it serves
directly as the hclk domain's synchronous reset and is timed like the other
AHB inputs. A synchronizer there would drop the transfer in the first cycle
after the reset. It reaches the core only as a synchronized level. A fabric
reset alone:

- returns every register to its reset value, including ``STATUS`` bits 0, 2
  and 8, and lets a running phase complete,
- drops a raised request. The core may or may not have sampled it already, and
  ``PENDING`` does not say which,
- leaves the transfer registers unchanged, so a core that samples them while
  the fabric is in reset still gets the values that were written,
- serves an AHB transfer in the first cycle after ``ahb_hresetn`` rises.

Commands pass through transfer registers in the hclk domain. A write to
``CMD`` copies the command and all job registers into them and raises the
request, and the host may rewrite the job registers at once. ``PENDING`` stays
set until the fabric has seen the acknowledge return low, and ``CMD`` is
refused while it is set, so the transfer registers are never reloaded while
the core may sample them. They have no reset, so a fabric reset cannot change
them either. After a fabric reset ``PENDING`` is clear but the old acknowledge
may still be high. The synchronizers that bring the core's reset level and
acknowledge into hclk therefore reset to 1. ``STATUS`` reads 0x2 right after
the reset, and ``CORE_RESET`` stays set until the acknowledge of any earlier
request has been seen low. A ``CMD`` write in that window gets ERROR like any
command during ``CORE_RESET``, and the other registers are served normally
from the first cycle.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - ``clk`` 740.7 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - both 10 ns (100 MHz)

In shift mode every clock gate is held open through its SE pin and every SRAM
``ce`` is held off.

Partitions
----------

``dwh_tile`` is hardened once and placed twelve times, with ``cfg_index`` tied
to the placement's number at the top. Everything else is flat in ``dwh_top``.
The first estimate was 24,000 cells per tile and 35,000 at the top, about
320,000 in all with 40 SRAMs. The specification's cell limits (48,000 a tile,
70,000 at the top) are ceilings at twice each level's estimate, set so that
synthesis settings alone cannot trip them; they are not the planned size.

The planned size is what synthesis and layout give. With two CMAC units a tile
synthesizes to about 15,600 cells (2,490 um2, close to the 2,500 um2 that the
estimate implied, so the cells are simply larger on average) and holds about
18,900 after layout (18,931: scan flops, clock tree, port buffers and repair).
One unit gave 12,800 cells a tile in a trial, so ``CMAC_UNITS`` stays at 2,
the value nearest the estimate. The top synthesizes to about 72,000 cells
(71,745 in the sign-off's count) and holds about 109,000 after layout
(109,124), 336,296 in all with the twelve tiles.

The top is twice its estimate because, beyond the sequencer, fill, drain
and accumulation banks, it holds the logic that joins twelve tiles to the
banks at 1.35 GHz: the crossbar selects of the gather and scatter
paths, the port stages that register every tile's buses on both sides of the
channel, the clock-gating enable registers of the gated banks, and the
scatter relay register of each tile. Layout adds repair buffers on the long
buses, hold cells and the taps of rows cut by macros. No function was cut and
nothing was padded to reach either figure. Both levels are well inside what
one sign-off run handles.

Floorplan
---------

Tile
~~~~

The tile is sized from its synthesis. Synthesis gives A of cell area and F
flops. Each DFFHQNx1 grows by 0.073 um2 when it becomes SDFHx1, and the clock
tree, port buffers and repair add about 15% on this kit, so at 70%
utilization the core needs (A + 0.073 F) x 1.15 / 0.70. The first synthesis
(A = 2,408 um2, F = 3,812) gives 4,413 um2, a square of 66.4 um. The core
keeps 0.54 um on the east and west edges, one row on the south and four rows
on the north for the pins, so the die is 67.77 um (251 rows of 0.27 um) with
a core of 4,430 um2. The routed tile fills 70.5% of it. The plan's first
figure of 69.12 um came from the cell estimate, and a side of 60 um sized
from synthesis area alone would have left no room for the growth.

All 489 signal and clock pins sit on one edge, the north edge in the tile's
own frame, on the vertical layers M3 and M5. West to east they are grouped as
``link_``, ``cfg_``, ``status_``, then ``rst_n``, ``clk`` and ``scan_en``,
then ``scan_``, ``gather_`` and ``scatter_``. The edge has about 470 M3 and
350 M5 tracks, so the pins take about 60% of them. The tile routes on M1 to
M6, with its supply pins on M6.

Top
~~~

The top is a 3:2 rectangle, routing signals up to M7 with M8 and M9 for power.
A keep-out of H/5 on a side sits at the north-east corner for the cluster's
process and thermal monitor. It takes no cells and no signal wires, and only
the M8 and M9 grid crosses it.

Height. From south to north the die holds a tile row, a gap in front of its
pin edge, the lower SRAM row, the spine, the upper SRAM row, another gap and
the north tile row, inside a core margin of four rows:

   H = 2 (T + gap + S) + spine + 2 x 1.08 um

with the tile side T = 67.77 um and the SRAM height S = 84 um. The plan
started from 10 um gaps and a 30 um spine (about 540 x 360 um), but the first
global routes overflowed by about 150,000, nearly all horizontally in the
spine and in front of the south tiles, where all eight 128-bit bank buses run
to the tiles' gather muxes. With 30 um gaps and a 42 um spine (612.36 x
408.24 um) the top placed and routed globally, but the first detailed route
stopped with about 450,000 violations in the same two places. With 40 um gaps
and a 64 um spine H is 449.70 um, rounded up to 451.44 um (eight-row steps),
and W = 1.5 H = 677.16 um. The keep-out is then 90.45 um on a side. The run
records give the steps.

Width. Tiles have no pins on their sides, so the channels between them need
only spacing and power, and we make them 6 um against the limit of 12. A row
of six tiles is then 6 x 67.77 + 5 x 6 = 436.62 um. Centred, it runs from
120.27 to 556.89 um, 29.82 um short of the keep-out. With 12 um channels it
would end 24 um further east, inside the keep-out.

.. list-table:: Bands of the top, south to north
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - south tile row
     - 67.77
     - tiles 0 to 5, west to east, as drawn, so their pins face north. The
       register file and the AHB-Lite pins sit east of the row
   * - gap
     - 40
     - tile pin escapes, gather muxes, the tiles' port stages, repeaters
   * - lower SRAM row
     - 84
     - input banks 4 to 7, then accumulator banks 2 and 3, west to east
   * - spine
     - 65.74
     - gather and scatter selection, link broadcast registers, sequencer,
       core clock spine
   * - upper SRAM row
     - 84
     - input banks 0 to 3, then accumulator banks 0 and 1
   * - gap
     - 40
     - tile pin escapes, gather muxes, the tiles' port stages, repeaters
   * - north tile row
     - 67.77
     - tiles 6 to 11, mirrored (MX) so their pins face south, ending west of
       the keep-out

SRAM rows. The macros are 16.72 x 84 um with their pins on the west edge on
M4. They stand upright, R0 or MY and never rotated, in pairs whose pin edges
face a shared channel that holds the slots, arbiter, lane registers and
adders of the banks on either side. Each row holds 20 macros in 10 pairs,
each pair a mirrored macro (MY, pins east), the channel and an upright one
(R0, pins west). Pairs stand 2 um apart back to back, which leaves pair
channels of 30.26 um. The three lanes of an input bank span one and a half
pairs, and the bank's slots and arbiter sit in the channel of its lane 0. Hold
buffers for SRAM inputs go on the flop side in the channel, not at the macro
pins, because the read-modify-write and arbiter paths have little to spare.
The read-modify-write lanes (read data register, 20-bit adders and sum
register) stay inside their channel.

Input banks lie west because fill enters there, accumulator banks lie east
because drain leaves there, and tiles span the width because every tile
reaches every bank.

Routing at the bank boundary. The boundary between input and accumulator banks
lies at about x = 322 um, so tiles 0 to 3 of each row lie west of it and tile 4
straddles it. The horizontal wires crossing it are:

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - 8 gather buses (128 data, valid, destination tile)
     - 1,064
   * - scatter of 8 to 10 western tiles (request, address, grant, 120 data)
     - 1,060 to 1,320
   * - link broadcast (192 data, last, 12 valids)
     - 205
   * - gather requests of the eastern tiles
     - 25 to 50
   * - total
     - 2,350 to 2,640

The horizontal layers are M2, M4 and M6. They give 25.9, 20.8 and 15.6
tracks per um (M2 has seven tracks in each 0.27 um row), 62.4 in all. The
plan's 30 um spine gave about 1,870 tracks, too few on its own. Over the SRAM
rows the macros block M1 to M4, and M6 gives 2 x 84 x 15.6 = 2,625 tracks.
On that count the plan's outline had about 5,700 tracks for 2,350 to 2,640
wires, yet its first global routes overflowed, because the wires do not spread
evenly: the gather buses fan out to the tiles' muxes in front of the western
tiles, and repeaters crowd the spine. The built outline gives the spine
65.74 x 62.4 = 4,100 tracks and each gap 40 x 62.4 = 2,500, about 11,700 in
all, and nets longer than 100 um are kept to M4 to M7. Even so, 1,742
router violations are left in front of south tiles 1 and 2 and in the spine
by the accumulator banks, which the README lists as open. Vertically, each
tile's wires cross its SRAM row on M5 and M7, which give about 2,500 tracks
across a tile's width.

.. list-table:: Pin sides of the top
   :header-rows: 1

   * - ports
     - edge
     - layers
     - place
   * - ``link_*``, ``fill_*``, ``clk``, ``rst_n``
     - west
     - M4, M6
     - ``clk`` at the middle channel, data beside its input registers
   * - ``drain_*``
     - east
     - M4, M6
     - below the keep-out, beside the accumulator banks and ``dwh_drain``
   * - ``ahb_*``, ``hclk``
     - south
     - M5, M7
     - east of the south tile row
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - north
     - M5, M7
     - in chain order, where the stitch ends each chain
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - M5, M7
     - beside the hclk registers

Clock tree
~~~~~~~~~~

The core clock tree runs along the middle channel from the west pin. Each
tile's clock passes a root clock gate at the top, placed in the strip next to
the tile. SRAM clock pins are taken off the macro tree and hung on the register
tree after it is built, so that they see the same insertion delay as the
registers around them. The hclk tree serves only the south-east corner.

Power grid
----------

The static IR drop limit of 3% of the supply per rail is shared between the
levels, because their drops add: 1% inside a tile and 2% at the top. Each SRAM
counts as 2 mW, 80 mW for all forty.

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - use
   * - tile
     - M1, M2
     - rails on every row
   * - tile
     - M5, M6
     - vertical and horizontal straps, supply pins on M6
   * - top
     - M1, M2
     - rails in the channels and corners that hold the top's cells
   * - top
     - M5, M6
     - straps over the SRAM pairs, down to the macros' M4 power pins
   * - top
     - M8, M9
     - mesh over the whole block, fed at the cluster's bump positions,
       through M7 to the tiles' M6 pins

Strap pitch and width come from the first static IR analysis at each level.

Clock gating and power
----------------------

There are four kinds of clock gate:

- A root gate per tile, enabled while the tile is unmasked and holds or awaits
  a link or reports busy, and for a few cycles after.
- A root gate per bank, enabled while the bank has an access in flight. Its
  enable is formed from the registered request slots. The slots themselves are
  clocked whenever a request can arrive, so the request that wakes a bank is
  never lost.
- A gate per SRAM macro, enabled only in that macro's read and write cycles,
  which are known at least two cycles ahead from the grant or the phase
  schedule. The macro's Liberty charges 2.69 pJ for every clocked cycle
  whatever its ``ce``, so without these gates the accumulator macros would
  stay clocked at half load and the six-tile target would be missed.
- Fine gates on register groups, from their load enables.

Enables and the operand hold on the multipliers come from the valid and stall
signals of the previous stage. They are registered one cycle early and
duplicated per group, so no enable is a long combinational fan-out in the
cycle it acts. Multiplier operands are registers on a gated clock, so an idle
multiplier's inputs do not move. Every gate in front of reset flops is forced open
while its domain is in reset, and every gate opens in shift mode through its
SE pin.

The targets are at least 90% of flops behind a gate, idle standard-cell power
at most 15% of full-load standard-cell power, and total power with six of
twelve tiles enabled at most 58% of full-load total power, all at TT from the
bench's idle, half and workload runs. SRAM power comes from the typical-only
abstract model, so every figure that includes it is an estimate.

Scan
----

Scan is full muxed-D with ASAP7's SDFH flops, which have only a QN output, so
every flop in a chain inverts the data it passes on. The expected value at
``scan_out`` therefore depends on the parity of the chain's length. The tile
has four chains. The top combines the tiles' 48 chains with its own flops
into 16 chains:

- Chains 0 to 14 hold the clk domain, three or four tile chains each plus the
  top's clk flops, balanced so that their lengths are as close as the top's
  flop count allows.
- Chain 15 holds the hclk domain, the register file and the fabric half of
  ``dwh_cdc``. It is shorter than the others because no chain crosses a clock
  domain.

No chain ends on a synchronizer's first stage. Clock gates take their SE pin
from ``scan_en``, and SRAM ``ce`` is held off during shift.

Verification
------------

The reference model (``model/dwh_model.py``) was written from this
specification before the RTL. It follows the tile's datapath in integers and
checks every intermediate width. The cases in ``tests/cases`` are computed
independently, with exact rationals and full 4x4 gamma matrices, and the
model must match them bit for bit. They cover every direction and both uses,
-2.0 link reals in backward uses, saturating values, rounding ties,
accumulator wrap, address wrap, odd fills and disabled uses.

The self-checking testbench is written from this specification by someone
other than the RTL's author. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=workload``
     - the workload of section Throughput, all twelve tiles, every drained
       word checked. Prints ``FIGURE sustained_pct`` and ``FIGURE cycles``
   * - ``+test=half``
     - the same job with ``TILE_MASK = 0x03F``, activity for the half-load
       power ratio
   * - ``+test=idle``
     - reset, the clear, then clocks with no job, activity for the idle ratio
   * - ``+test=random +seed=1``, ``+seed=2``
     - random jobs (``Ls`` 8 to 16, masks, descriptors near the top of each
       address range, random values) with random back-pressure on every
       stream
   * - ``+test=formats``
     - saturating values, -2.0 link reals in backward uses, upper and lower
       reals that saturate to opposite bounds, accumulator wrap, drain
       saturation
   * - ``+test=core_reset``
     - core reset in fill, compute and drain and at each step of the command
       handshake, then a full job. An access on every port in the first cycle
       after the reset and after its clear
   * - ``+test=fabric_reset``
     - fabric reset in mid-compute, while a request is pending, and an AHB
       write and read in the first hclk cycle after it
   * - ``+test=ahb``
     - reset values, access rules, every ERROR case, held conflicting
       commands, fill and drain overlapping, counter snapshot
   * - ``+test=hazards``
     - one tile as a bank's only requester, a one-link job, a single enabled
       tile, requests after idle gaps with a watchdog, a link with both uses
       disabled, two odd fills in a row, zero counts

The project's own checks add the power-ratio script, the floorplan check
(utilization, channels, keep-out, pin sides, macro orientation, routing
layers, chains), the scan shift simulation through every chain, flat timing
across the hierarchy, and the four-state reset check, a short simulation in
which no control output is unknown after reset, followed at the tile by every
run of its own-port bench from unknown registers. Their figures, the cell
counts and the measured sustained rate are recorded with the runs.

RTL freeze
----------

The RTL is frozen at commit 686713e, the first with the scatter relay. An
RTL change after the freeze needs a reason from a report, a review finding or a failing test, and
CI runs the coverage check as well as the bench and mutants. The outline at
the freeze:

.. list-table::
   :header-rows: 1

   * - level
     - outline
   * - ``dwh_tile``
     - 67.77 x 67.77 um (4,592.8 um2), core 4,430 um2
   * - ``dwh_top``
     - 677.16 x 451.44 um (305,697 um2), with the keep-out of 90.45 x
       90.45 um at the north-east corner

Release 1.1
-----------

Release 1.1 adds ``SATURATED`` (section Drain, and the interface
specification, Saturation count), and makes the counter snapshot report the
last compute phase that has ended and hold across a core reset (section
Sequencer). Both changes are in the RTL, and ``make signoff`` lays out the
top anew with release 1.0's flow, floorplan, pins, outline and power grid;
the tile is unchanged. Release 1.0 is built from its tag.

A functional ECO on release 1.0's routed top, which added ``SATURATED``
alone, is kept in the tree with its patches and scripts (``eco/``,
``flow/eco1.mk``, ``flow/eco1/``). It runs at the commit that the README
names and is not part of the build or of CI, since the snapshot repair
needs new registers in the snapshot path and the top is laid out anew.
