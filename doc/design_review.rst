Lujanto-DWH design review
=========================

The plan was reviewed against the requirements before any design work. Each
fault below was shown with a concrete case, and the plan was changed as
stated. A second review of the changed plan found R13 to R16. Every testbench
run named here passes on the current RTL. The state of the other checks is
given in the README. Runs named ``+test=...`` are testbench runs. The other
checks are the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tile holds its scatter request high until the grant comes back. The
       bank is free again two cycles after granting it, finds the request
       still in the slot and grants it a second time, so the tile's next
       contribution, or a stale beat, is added to the wrong word.
     - high
     - The request is a one-cycle write into the slot, and the grant clears
       the slot. The tile requests again only after it has captured the
       grant.
     - ``+test=hazards`` (one tile as a bank's only requester, every word
       checked)
   * - R2
     - In a one-link job the sequencer sees "all links dispatched, every tile
       idle" for three cycles before the tile's busy status arrives, and ends
       compute with nothing written. With one enabled tile, a stale "shadow
       free" status lets link 2 overwrite link 1.
     - high
     - The sequencer counts the links outstanding at each tile, raised at
       dispatch and lowered by the tile's registered retire pulse, and
       dispatches only below two. Banks count grants and last-lane writes.
       Compute ends when every link is dispatched and all counts agree.
     - ``+test=hazards`` (a one-link job, a single enabled tile)
   * - R3
     - Every bank is idle, so its root clock gate is closed. A tile's
       one-cycle request arrives, but the gate enable was registered from the
       idle state, the slot gets no clock edge and the request is lost. The
       tile waits for ever.
     - high
     - The request slots are clocked whenever a request can arrive, and the
       bank's root gate enable is formed from the registered slots.
     - ``+test=hazards`` (requests after idle gaps, with a watchdog on each),
       and the first request of every phase in every run
   * - R4
     - During a core reset no tile has work, so every tile root gate stays
       closed and no tile flop sees a reset edge. A tile frozen with a result
       pending adds it into a cleared word after the reset.
     - high
     - Every clock gate of a domain is forced open while that domain's reset
       is asserted, and the core's internal reset lasts past the reset
       registers in front of the tiles.
     - ``+test=core_reset`` (reset in mid-traffic, then a full job checked),
       the four-state reset check
   * - R5
     - The AHB master writes in the first hclk cycle after the fabric reset
       ends. The slave's two-flop reset synchronizer is still releasing, so
       the address phase is dropped, yet the data phase ends OKAY.
     - high
     - ``ahb_hresetn`` is synchronous to hclk and serves directly as that
       domain's reset, timed like the AHB inputs. It is synchronized only
       into the clk domain.
     - ``+test=fabric_reset`` (a write and a read in the first cycle after
       the reset)
   * - R6
     - A core reset cuts the command handshake after the core has raised its
       acknowledge for two clk cycles, less than an hclk period. Whether the
       fabric saw it decides between an aborted job, a repeated job and a
       hung command path.
     - medium
     - The fabric cancels a pending request and sets ``ABORTED`` when it sees
       the core's reset-or-clearing level, which lasts at least 256 cycles.
       The core accepts only a request that it has seen low since its clear
       ended.
     - ``+test=core_reset`` (reset at each step of the handshake, outcome
       checked)
   * - R7
     - With a lower real equal to minus an upper real, an upper value of
       191.997 saturates to 524,287 and is negated to -524,287, while the
       exact lower value saturates to -524,288. After a second contribution
       the drained word is wrong at full scale.
     - medium
     - The 12 upper reals are rounded to 22 bits without saturation, negated
       or swapped into the lower 12, and all 24 are saturated once.
     - ``+test=formats``, the reference model's saturation cases
   * - R8
     - In a backward use a link real of -2.0 (0x8000) is negated in 16 bits
       and stays -2.0, so the conjugate is wrong by 4.0.
     - medium
     - The adjoint flips the signs of the cross products inside the
       multiply-accumulate. No stored link real is negated.
     - ``+test=formats`` (-2.0 link reals in backward uses), the reference
       model's -2.0 cases
   * - R9
     - The SRAM Liberty charges 2.69 pJ for every clocked cycle whatever its
       ``ce``. With one gate per bank an accumulator bank is clocked five
       cycles in six at half load, which puts six tiles at about 59% of
       full-load power against the limit of 58%.
     - high
     - One clock gate per SRAM macro, enabled only in its access cycles and
       registered early from the grant.
     - the power-ratio script on the ``+test=half`` and ``+test=workload``
       runs
   * - R10
     - Tiles sized at 60 um from synthesis area leave less margin than the 8
       to 24% that scan, the clock tree and repair add. At 69 um with 12 um
       channels the north row of six runs 19 um into the keep-out.
     - medium
     - Tiles are sized from the synthesized area with the growth from scan
       and repair, the channels are 6 um, and the outline is corrected from
       the first synthesis and global route. The tile came out 67.77 um. The
       top grew from 540 x 360 um to 677.16 x 451.44 um, because the
       global and detailed routes of the smaller outlines overflowed in
       front of the tiles and in the spine.
     - the floorplan check (utilization, channels, keep-out)
   * - R11
     - A compute command with 256 links and an empty tile mask never finds a
       free tile, and the phase hangs until a core reset.
     - low
     - Such a command is refused with an ERROR response.
     - ``+test=ahb``
   * - R12
     - Taking addresses modulo the bank size turns ``fwd_src`` 250 plus slice
       10 into address 4 instead of 260.
     - low
     - Input addresses wrap modulo 2,048 and output addresses modulo 1,024.
     - ``+test=random +seed=1`` and ``+seed=2`` (descriptors near the top of
       each address range), the reference model's address-wrap job
   * - R13
     - A link with both uses disabled produces no contribution and so no
       grant. The tile never pulses ``status_retired`` for it, its
       outstanding count stays at one, and compute never ends.
     - high
     - A link with no enabled use retires without a grant, in order after
       every link loaded before it.
     - ``+test=hazards`` (such a link in the middle of a job)
   * - R14
     - A fabric reset arrives while a command request is up. The reset
       returns the job registers to their reset values while the core is
       sampling them, so the phase starts with a mixture of old and reset
       values.
     - medium
     - Commands pass through transfer registers that the fabric reset does
       not clear. ``CORE_RESET`` stays set after a fabric reset until the
       core's acknowledge has been seen low, and ``CMD`` is refused while it
       is set, so the transfer registers are reloaded only after the previous
       acknowledge has returned low.
     - ``+test=fabric_reset`` (reset while a request is pending, the phase
       checked against the values written)
   * - R15
     - The plan gave no outcome for a command that conflicts with a running
       phase, such as a drain written during compute. The core could start it
       at once, drop it, or acknowledge it and do nothing.
     - medium
     - The sequencer holds such a command unacknowledged, with ``PENDING``
       set, until the running phase has ended, and then starts it.
     - ``+test=ahb`` (drain written during compute, compute written just
       after a fill)
   * - R16
     - A fill of an odd count ends with half a word in its last beat. If the
       packer keeps the spare half, the next fill's words are shifted by 128
       bits.
     - medium
     - Every fill phase starts on a new beat, and bits 255:128 of the last
       beat of an odd fill are discarded.
     - ``+test=hazards`` (two odd fills in a row), the reference model's
       odd-fill job

Noted without a fault
---------------------

- A cycle model of the plan (not a run of ours) put the sustained workload at
  about 96.5% of peak, limited by the uneven number of links per tile. The
  measured figure comes from ``+test=workload``.
- At the slow corner the gather request and return legs may each need a
  repeater stage, which uses the whole 6-cycle limit. The arbiter's grant
  register took one of the spare cycles, and global routing of the top showed
  the return leg short by up to 76 ps, so the return leg now has a register
  next to each tile and the first beat arrives after exactly 6 cycles. The
  request leg has none to spare.
- The horizontal routing at the bank boundary closes only when M6 over the
  SRAM rows is counted. The first global routes confirmed the shortage: the
  plan's 10 um gaps and 30 um spine overflowed by about 150,000, and the
  outline grew to 20 um gaps and a 40 um spine.
