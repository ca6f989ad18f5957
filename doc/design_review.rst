.. ======================================================================
.. design_review.rst       Review of the plan, with fixes and coverage
.. ======================================================================

=========================================
Skopelos-CCU Design Review
=========================================

1 Review table
==============

The plan was reviewed against the requirements before design work began.
Concrete cases were worked through it step by step and its budgets were
recomputed, and every fault that could be shown with a failing case was
fixed in the plan. Cases R1 to R24 come from that review and cases S1 to
S5 from a second review of the plan. Cases M1 to M4 are the
counterexamples that the Murphi models found (the specification, section
11). The table below keeps the result.
Bench runs are named by their plusargs, as the verification document,
section 6, lists them, and flow runs by their make target. A change of
the architecture is reviewed in the same way, and its cases are added as
rows with new IDs. Case L1 is a change of the RTL after its freeze, made
for a failure in a sign-off report.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A store allocates a line without fetching it. A load miss then
       fetches the line, and the fill, written as whole rows because the
       SRAM has no write mask, replaces the stored word with the L2's
       older copy.
     - high
     - A fill row that holds dirty words is read, merged and written. A
       buffered row of the line is written first, and the load is answered
       from the merged row.
     - ``+test=cache``: store allocation, load miss and the next release's
       mask
   * - R2
     - Only the last line of bank 3 is dirty. The walk passes it and the
       count is zero before any row reaches the drain engine, so the
       release retires with the words unwritten. Under a stream of hits
       the gap has no bound.
     - high
     - Each bank sends a walk-done token behind its last row. The release
       retires on a mask of tracker entries taken when the fourth token
       arrives.
     - ``+test=drain``: last line of bank 3, alone and under saturating
       hits, with the L2 model's check at each retirement
   * - R3
     - Clearing the dirty mask at the pick lets a store miss replace the
       picked line without an eviction, so its rows leave under the old
       address. A load miss of the picked line fetches it before its rows
       have been handed over.
     - high
     - Dirty bits are cleared row by row as the rows are read. A line is
       pinned from its pick or eviction until its last dirty row is read,
       and is neither a victim nor fetched meanwhile.
     - ``+test=cache``: picked line replaced and refetched at 12 delays,
       with and without hits, and a load of a picked line whose fill
       request follows the line's last row. ``+test=drain``: a fully dirty
       bank with one line of each set evicted, and a store swept across a
       walk's first pick
   * - R4
     - A memset stores one row per cycle into a new line. Each store reads
       the tag word before the previous allocation has written it, so the
       line is allocated twice or a stale tag word is written back.
     - high
     - One allocation path makes every tag and line-state update, with a
       set interlock. A store allocation holds the MSHR until its tag
       write.
     - ``+test=cache``: memsets and two cores storing into one new line.
       ``make model``: the pipeline model finds no request decided on a
       stale tag word and no stale tag word written
   * - R5
     - Three cores keep one bank's SRAM port busy with hits, so its row
       reader, fills and write-buffer writes wait without bound and the
       release never retires.
     - high
     - A port requester that has waited four cycles gets the next port
       cycle, and the bank holds its input for that cycle.
     - ``+test=drain``: bank 2 saturated by three cores, with a bound on
       the release's latency. ``+test=cache``: a fill waiting for the port
       under hits together with a buffered store, and together with a
       release's row reader
   * - R6
     - The write buffer shows full only after more partial stores have
       been accepted and have used the port for their reads, so a stream
       of partial stores overflows it.
     - medium
     - A store is held in cycle 3 when no entry would be free counting the
       stores ahead of it, and the port goes to the buffer.
     - ``+test=cache``: partial and full store streams to one bank
   * - R7
     - Two banks answer one core in the same cycle. The losing response
       has nowhere to wait, and a registered hold reaches its bank a cycle
       late, after the next response has replaced it.
     - medium
     - Every valid/ready crossing between levels has a two-entry skid
       buffer on its receiving side. The response buffers sit in the top,
       one for each bank.
     - ``+test=cache``: a miss answered during a hit stream to the same
       core. ``+test=random``: collisions on rows, lines and sets
   * - R8
     - ``rst_core_n`` alone in mid-drain while the router keeps its state.
       Credits are lost or doubled, a stale acknowledgment frees a new
       write's entry and retires a release early, and a stale fill is
       installed for a new miss.
     - high
     - ``rst_noc_n`` is the link reset, asserted with the router port's
       reset. A core reset alone keeps the link logic running, discards
       every answer to an earlier request and sends nothing until all have
       arrived.
     - ``+test=reset_core`` and ``+test=reset_noc``, with the router
       model's credit checks
   * - R9
     - In the ECO revision a limit of 0 to 7 words never admits an
       eight-word write, so releases and evictions of dirty lines hang.
     - medium
     - A write is also admitted whenever the count is zero. The compare of
       count plus words against the limit is made in 10 bits.
     - ``make sim-drain`` and the drain engine's sign-off bench (seeds 1
       and 2): limits 0, 7, 8, 256 and 511, limits of 8 to 21 that the
       count reaches, and a limit lowered below the count in mid-drain,
       with every cycle compared with the drain's reference model
   * - R10
     - A line installed private stays valid after the table turns its
       region shared, so an acquire leaves stale data. A marked fill whose
       region turned private is installed valid.
     - medium
     - A region-table write makes the next acquire clear every line. A
       marked MSHR installs its line invalid whatever its class.
     - ``+test=coherence``: table change with lines and a fill in flight,
       each region entry alone, and a stray half 0 of another region
       between the halves of a fill
   * - R11
     - An acknowledgment names a free entry and the word count underflows,
       or a fill names an idle MSHR.
     - medium
     - Such messages, and messages of unknown kind, are dropped with no
       change of state.
     - ``+test=drain``: stray acknowledgments. ``+test=coherence``: stray
       fill flits and kind 3. ``make model``: the message model finds no
       acknowledgment of a free entry and no fill without a waiting MSHR
   * - R12
     - Flops behind a clock gate see no edge during a synchronous reset. A
       Gray-pointer synchronizer held in reset samples a jumping pointer
       when the two domains leave reset apart.
     - medium
     - Clock gates are held open during reset. Gray-pointer synchronizers
       are reset with their source pointer.
     - ``+test=reset_min``. ``make four-state``: no control output
       unknown after reset in Icarus, from unknown registers
   * - R13
     - The staging store took no rows while it held flits, so it never
       filled. Its full flag ignored the rows in flight, and the transmit
       FIFO's room was read two cycles late.
     - medium
     - Writes to the store continue while issue is blocked, and the items
       in flight wait in the skid buffers, pairing and flit registers. A
       credit counter inside the issue decision counts the FIFO's room.
     - ``+test=drain``: acknowledgments held until the tracker and staging
       fill. ``make sim-drain``
   * - R14
     - A bank can only be mirrored, so its pins cannot face the corner
       from both arms. The south arm leaves about 127 tracks beside a bank
       for about 1,580 wires.
     - high
     - All bank pins are on the west edge on M4, and banks are placed R0
       or MX. The west-arm partitions are pushed east to leave a strip of
       at least 19 um.
     - ``make check-ccu_bank``: bank pins on the west edge.
       ``make place-skopelos_ccu``: every bank R0 or MX, channels and
       strips checked (run T5). ``make congestion-skopelos_ccu``: trial
       global route without overflow (run T5)
   * - R15
     - The CCU's own share of the acknowledgment round trip is 8 to 9
       cycles, so an L2 answering within the 32-cycle window gives about
       780 per mille, and a window closed at retirement caps the figure
       near 925.
     - high
     - The window runs from issue to the acknowledgment's arrival at the
       issue decision, with the CCU's share derived. The figure is taken
       from the first write to the last.
     - ``+test=workload``: ``drain_flit_permille``, goal 990
   * - R16
     - An eight-entry receive FIFO with a 9.6 ns credit loop carries
       0.83 flits/ns against the 0.80 that one acknowledgment per core
       cycle needs, with no room for fills.
     - medium
     - Acknowledgments have their own narrow 16-entry FIFO, and the
       specification derives both depths.
     - ``+test=workload``: release while three cores miss in every bank
   * - R17
     - The top's registers and muxes alone come to about 13,200 cells,
       above its estimate of 13,000, and the drain engine's square is
       55.8% utilized.
     - medium
     - The planned sizes are corrected from the first synthesis, with
       nothing padded or cut, and the drain engine's outline follows its
       synthesized area.
     - first synthesis and placement run P1 (``make place``)
   * - R18
     - The NoC ports leave 470 ps inside the period, not 700 ps.
     - low
     - Corrected in the plan.
     - placed timing of the top at SS: ``clk_noc`` +162.9 ps (run T5)
   * - R19
     - The four banks deliver rows for up to two flits per cycle. The first
       staging rule issued one, staged one, had no place for the rest and
       lost the cycle of each SRAM read, so a release of full lines ran at
       500 to 667 per mille.
     - high
     - Pairing forms at most one flit per cycle and holds the row readers
       back. A two-entry flit register sits ahead of the issue decision,
       only refused flits are staged, and the SRAM is read one cycle ahead
       of issue.
     - ``+test=workload``: ``drain_flit_permille``. ``+test=drain``: all
       four banks starting in the same cycle
   * - R20
     - The staging SRAM holds only the 256 data bits, so a staged flit's
       address and mask have no store.
     - medium
     - A 64-entry flop array beside the SRAM holds them, and the drain
       engine's area counts it.
     - first synthesis of ``ccu_drain`` and placement run P1, 55.9%
       utilization
   * - R21
     - A stock clock tree reaches the hardened blocks about 85 ps after
       the top's own flops, so short crossbar paths into the banks fail
       hold at FF and every path from a bank loses setup.
     - medium
     - ``clk_core`` enters at the corner's west edge. Each partition's
       clock pin is driven early by its insertion delay, and partitions
       and SRAMs hang on the register tree.
     - ``make flat-timing`` on run T10: hold -9.9 ps at FF and -23.1 ps at
       SS, so not covered; the clock arrivals flat and through the views
       agree (runs' record ``flat_T10``)
   * - R22
     - M7 over the drain engine has about 1,200 usable tracks, while the
       buses of the two west-arm banks alone need about 1,208.
     - medium
     - The two banks of each arm share one fill bus, and the west strip is
       at least 19 um wide beside the banks and 25 um beside the drain
       engine.
     - ``make congestion-skopelos_ccu``: M7 over ``u_drain`` 1% used in
       the trial global route of run T5
   * - R23
     - Each partition's IR run feeds the whole length of its supply pins,
       while the top feeds them only where its straps cross, so the drop
       between crossings is counted at neither level.
     - low
     - The top's straps are at most 10 um apart over the partitions, and
       each partition's IR run is fed at the crossing points.
     - ``make ir-ccu_bank`` and ``make ir-ccu_drain`` on placement run P1,
       as estimates
   * - R24
     - The tie cells that hold ``issue_limit`` at 256 lie outside the
       configuration decoder, in frozen placement, so removing them breaks
       the ECO's frozen check.
     - low
     - The ECO's frozen check lists them as removed, with the reason.
     - frozen check of the ECO's trial E1 on run T10's database: PASS,
       the nine tie cells listed as removed; no sign-off of a routed ECO
       revision yet
   * - R25
     - A clock gate is clocked at the root side of its subtree, 100 to
       150 ps ahead of its registers. Paths from the bank's request,
       ready and fill pins and from the drain engine's row ports to gate
       enables fail by 63 to 150 ps at SS.
     - high
     - No input port but the reset reaches a gate's enable. Entries that
       load from pins open in every cycle in which they could load, the
       queues' ready pins select the entries' next values, and the fill
       flit register opens while a fill can arrive.
     - clock tree run C1, and ``make ref-compare`` with the bench for
       unchanged ports
   * - S1
     - A release drains dirty words of a line whose fill is outstanding.
       The words are then clean, so the fill, carrying the L2's older
       copy, overwrites them.
     - high
     - The MSHR saves the line's dirty mask when the fill request is
       handed over. The fill keeps every word of that mask and every word
       that is dirty when it arrives.
     - ``+test=cache``: a drain that overtakes an outstanding fill
   * - S2
     - After a link reset an acknowledgment or fill flit that answers a
       request from before the reset arrives, frees the entry of a new
       write or fills a new miss.
     - high
     - The router port discards every answer to a request from before the
       link reset and forwards no new request until all have arrived. The
       testbench's router follows the rule.
     - ``+test=reset_noc``: answers still in the network at the reset
   * - S3
     - A word is stored again while its first write is unacknowledged. The
       NoC does not order the two writes, so the older value can reach the
       L2 last.
     - high
     - The drain engine holds a write flit while a tracker entry holds the
       same line and half. The match is computed in the flit register,
       ahead of the issue loop.
     - ``+test=drain``: a word written again while its first write is
       unacknowledged, with the first write in each tracker entry in turn.
       ``make sim-drain``: repeated half lines behind 0 to 15
       unacknowledged writes
   * - S4
     - One pool of 16 receive credits covers both receive FIFOs, so a
       burst of fills and configuration packets overflows an eight-entry
       fill and configuration FIFO.
     - high
     - The receive credit count is 16, and both receive FIFOs are 16
       deep, so one pool cannot overflow either.
     - ``+test=reset_core``: 20 configuration packets during a core
       reset, 16 of them held in the fill and configuration FIFO.
       ``+test=workload``: fills and acknowledgments at the full drain rate
   * - S5
     - A configuration packet arrives while only the core domain is in
       reset. Dropping it loses the table write, and applying it before
       the reset lets the reset clear it.
     - medium
     - The packet is kept in the ``clk_noc`` domain with its credit
       unreturned and delivered once the core reset and the FIFO
       handshake have finished. Only answers to earlier requests are
       discarded.
     - ``+test=reset_core``: a region write among 20 packets during the
       reset, with every receive credit still spent when it ends.
       ``+test=reset_min``: packets crossing while a reset falls
   * - M1
     - Found by the message model: a release drains row 2 of a line while
       the line's fill is held in the network, and a fill that keeps only
       the words dirty on its arrival writes the L2's older row back.
     - high
     - The fix of S1.
     - ``+test=cache``: the model's case drain_overtakes_fill, step by
       step, checking the row read after the fill
   * - M2
     - Found by the message model: a fill held in the network across a
       link reset reaches the CCU after it and answers the new miss of the
       same line with the value from before another cluster's write.
     - high
     - The router rules of S2.
     - ``+test=reset_noc``: the model's case link_reset_stale_fill,
       checking that both flits are discarded and that the refetch returns
       the new value
   * - M3
     - Found by the message model: a write is in the network when
       ``rst_core_n`` falls. After the reset a release with nothing dirty
       retires at once, and the earlier write can still reach the L2 after
       another cluster has relied on the release.
     - high
     - After a core reset the link's discard state reaches the fence unit
       through a synchronizer, and no release starts while it is set. It
       is set two edges before the core domain leaves reset. After a link
       reset the router port must let ``rst_noc_n`` rise only once every
       write that it took before the reset has been performed or
       discarded (router rule 5).
     - ``+test=reset_core``: the model's case release_after_reset, with
       the release judged unanswered while the write is held and answered
       only after its acknowledgment. Every release after a core reset is
       held to the same rule. ``+test=reset_noc``: the link reset variant.
       ``make model``: both resets, and both fail without the rule
   * - M4
     - Found by the message model: row 0 of a line is stored again while
       the write of its first value waits for its acknowledgment, and the
       line's eviction sends a second write of the same half, which the NoC
       may deliver first.
     - high
     - The fix of S3.
     - ``+test=drain``: the model's case same_half_twice, checking that
       the second write waits and that the L2 ends with the second value
   * - L1
     - The crossing check of the top's sign-off run T10 finds ``core_up``
       from ``u_link_reset`` in the clear of the transmit write-pointer
       synchronizers, between the two stages. Logic there shortens the
       time that a metastable first stage has to settle.
     - low
     - The synchronizers are cleared by the link reset alone, and their
       output is forced to zero behind the last stage until ``core_up``
       has been 1 for two ``clk_noc`` cycles, which gives the pointer of
       the frozen RTL in every cycle (the specification, section 8.2).
     - ``signoff run --only crossings`` on the resynthesized top: the
       write-pointer synchronizers pass. Every bench run, with
       ``+test=reset_core``, ``+test=reset_noc`` and ``+test=reset_min``
       among them, and ``make four-state``
