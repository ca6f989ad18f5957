.. ======================================================================
.. clocking.rst            Clocks, resets, crossings and scan
.. ======================================================================

8.1 Clocks and modes
--------------------

The design has two functional clocks, which are asynchronous to each
other, and two modes, given in the interface document, section 2.2.

``clk_core`` clocks the partitions and every unit of section 6, and the
write side of the transmit FIFO and the read sides of both receive FIFOs.
``clk_noc`` clocks the NoC registers, the router credit counter, the
requests due for answers, the receive credit return, the read side of the transmit
FIFO and the write sides of both receive FIFOs. Each FIFO's storage is
clocked by its write side.

Large groups of data flops are clocked through ``ccu_clock_gate``, listed
below. Each gate's test enable is ``scan_en``. Each gate's enable is forced
to 1 while its domain is in reset, so that every synchronously reset flop
sees clock edges. The transmit FIFO entries are the exception. They hold
no reset, and their gates stay closed during a core reset, because the
``clk_noc`` side can still send a written flit after the ``clk_core``
domain has entered reset (section 7.5).

.. table:: Clock gates

   ===================================  ==========  =====  ======================================
   Group                                Clock       Gates  Enable
   ===================================  ==========  =====  ======================================
   port request entries                 clk_core    8      entry may be written
   port response data                   clk_core    4      response register loads
   bank request data                    clk_core    4      request register loads
   response skid entries                clk_core    8      entry loads
   transmit FIFO entries                clk_core    8      entry written
   receive entry register               clk_core    1      entry read
   fill bus data                        clk_core    2      flit for the arm
   region table entries                 clk_core    8      entry written
   NoC output register data             clk_noc     1      flit sent
   acknowledgment FIFO entries          clk_noc     16     entry written
   fill and configuration FIFO entries  clk_noc     16     entry written
   ===================================  ==========  =====  ======================================

8.2 Crossings
-------------

Only the crossing FIFOs, the reset logic and the link's discard state
cross between ``clk_core`` and ``clk_noc``. Every pointer crosses in Gray code, one flop of the
source domain for each bit, through one ``ccu_sync`` per bit. FIFO
entries are read in the destination domain only when the synchronized
write pointer shows them written. Every crossing path has a
``set_max_delay`` of one ``clk_noc`` period (1.00 ns) and
``set_false_path -hold``. The synchronizers are listed below.

.. table:: Synchronizers

   ==================================================  ========  ==========  =========================
   Instance                                            From      To          Reset with
   ==================================================  ========  ==========  =========================
   ``u_link_reset.u_reset_sync_core``                  pin       clk_core    none (reset synchronizer)
   ``u_link_reset.u_reset_sync_noc``                   pin       clk_noc     none (reset synchronizer)
   ``u_link_reset.u_reset_sync_noc_core``              pin       clk_core    none (reset synchronizer)
   ``u_link_reset.u_sync_core_up``                     clk_core  clk_noc     link reset
   ``u_link_reset.u_sync_flush_ack``                   clk_noc   clk_core    link reset
   ``u_noc_rx.u_sync_discarding``                      clk_noc   clk_core    link reset
   ``u_noc_tx.g_wptr_sync[k].u_sync_tx_wptr``          clk_core  clk_noc     link reset
   ``u_noc_tx.g_rptr_sync[k].u_sync_tx_rptr``          clk_noc   clk_core    link reset
   ``u_noc_rx.g_ack_wptr_sync[k].u_sync_ack_wptr``     clk_noc   clk_core    link reset
   ``u_noc_rx.g_ack_rptr_sync[k].u_sync_ack_rptr``     clk_core  clk_noc     link reset
   ``u_noc_rx.g_fill_wptr_sync[k].u_sync_fill_wptr``   clk_noc   clk_core    link reset
   ``u_noc_rx.g_fill_rptr_sync[k].u_sync_fill_rptr``   clk_core  clk_noc     link reset
   ==================================================  ========  ==========  =========================

Every pointer but the transmit write pointer is cleared only by the link
reset, in its own domain, and so is its synchronizer, which therefore
never samples a pointer that jumps to zero while its own flops are held.
The reset handshake keeps the ``clk_core`` domain in reset until the
synchronizers have settled after the ``clk_noc`` side clears its transmit
read pointer.

The transmit write pointer is also cleared by a reset of the ``clk_core``
domain. Its synchronizer is cleared by the link reset alone, and the
pointer that it delivers is forced to zero behind the last stage until
``core_up`` has been 1 for two ``clk_noc`` cycles. The ``clk_noc`` side
therefore reads zero while it sees that domain in reset and while the
cleared pointer passes the two stages, exactly as if the stages were
cleared with ``core_up``, and the stages stay flop to flop.

This arrangement is a change made after RTL freeze. The frozen RTL
cleared both stages with ``noc_rst_n & core_up``, which put logic from
``u_link_reset`` between the stages, and the crossing check of the top's
sign-off run T10 failed on it. The pointer read on the ``clk_noc`` side
is the same in every cycle, so the unit's ports behave as before.

8.3 Resets
----------

Both reset inputs are asynchronous and active low. Three reset
synchronizers, each two flops, bring them into the domains. All flops use
them synchronously, because the kit's scan flops have no asynchronous
reset. What each reset does at the ports is given in the interface
document, section 7.1, and the domains that it resets below.

.. table:: Reset domains

   ================  ====================================================  ===================================
   Reset             Resets                                                Leaves running
   ================  ====================================================  ===================================
   ``rst_noc_n``     both domains: the whole unit and the router port      nothing
   ``rst_core_n``    the ``clk_core`` domain: banks, drain engine, port    the ``clk_noc`` link logic, its
                     units, crossbar, fence unit, receive unit, region     credit counters and requests due,
                     table, the transmit FIFO's write side                 the receive FIFOs' pointers
   ================  ====================================================  ===================================

The edges at which each domain enters and leaves reset are given in the
interface document, section 7.3. The ``clk_core`` domain's reset, which
also drives ``rst_core_n`` of every partition, comes from one flop and
lasts at least 6 ``clk_core`` cycles.

8.4 Reset handshake
-------------------

A reset of either domain empties all three crossing FIFOs on both sides.
A link reset clears every pointer in both domains. A core reset clears
the transmit FIFO by the handshake below and leaves the receive FIFOs'
pointers in place, with their stale answers marked (section 7.5). The
``clk_noc`` side treats a link reset like a core reset that starts when
its own reset ends.

.. table:: Reset handshake

   ====  ==========  ===================================================================
   Step  Domain      Action
   ====  ==========  ===================================================================
   1     clk_core    the domain enters reset, stops reading the receive FIFOs and
                     clears the transmit write pointer
   2     clk_noc     sees the domain in reset through ``u_sync_core_up`` two or three
                     cycles later; in that cycle it clears the transmit read pointer,
                     marks the waiting answers and starts to discard (section 7.5)
   3     clk_noc     at least four cycles after it last saw the domain out of reset,
                     raises the flush acknowledgment
   4     clk_core    leaves reset at the first edge at which both pins' synchronizers
                     are high and ``u_sync_flush_ack`` shows the acknowledgment, having
                     seen it low since the reset began
   5     clk_noc     sees the domain out of reset and drops the acknowledgment
   ====  ==========  ===================================================================

While it sees the ``clk_core`` domain in reset, the ``clk_noc`` side sends
no flit and drops every answer with its credit returned. Configuration
packets keep arriving in the fill and configuration FIFO and wait there
(section 7.5).

The discard state set in step 2 reaches the fence unit as
``release_hold`` through ``u_noc_rx.u_sync_discarding``, which only the
link reset clears, so it keeps running through a core reset. The fence
unit must see it set before it can start a release, which is in its
first cycle out of reset at the earliest. Let T be the ``clk_noc``
edge at which discarding rises. The flush acknowledgment rises three
``clk_noc`` cycles later, at T + 3.00 ns, and the table below follows
both across with e1, e2 and so on the ``clk_core`` edges after T.

.. table:: Discard state against the flush acknowledgment

   ===========================================  =============================================
   Event                                        Edge
   ===========================================  =============================================
   ``release_hold`` is 1                        e2, or e3 (at most T + 3.75 ns) when the
                                                first stage resolves late
   flush acknowledgment captured                first edge after T + 3.00 ns, e3 at the
                                                earliest
   ``u_sync_flush_ack`` shows it                one edge later, e4 at the earliest
   ``clk_core`` domain leaves reset             one edge later, e5 at the earliest
   ===========================================  =============================================

``release_hold`` is therefore 1 at least two ``clk_core`` edges before
the domain leaves reset, whichever first stage resolves late. A late
acknowledgment only widens the margin. When the last answer arrives
during the reset, discarding falls before the domain leaves reset and
``release_hold`` follows two or three edges later, so a release is then
held at most that long without need.

The ports show the behaviour of the interface document, section 7.3,
during and after a reset.

8.5 Minimum reset lengths
-------------------------

A reset pin must stay low long enough for the synchronizer of every
domain that it resets to capture it, with one edge lost to a late first
stage and one edge of margin. Every flop of the top is cleared in one
cycle of its domain's reset, and the handshake keeps the ``clk_core``
domain in reset until both sides of every FIFO are clear, whatever the
pin's length. ``rst_core_n`` must also stay low until the ``clk_noc``
side has seen the reset and stopped sending, which takes at most 9 ns.
No flit is then sent and no release started after the pin rises until
every answer to a request from before the rise has arrived (section 7.5).

The minimum lengths that follow are given in the interface document,
section 7.2.

8.6 Scan and test mode
----------------------

The design is full scan with the kit's scan flops. Every chain segment
stays within one clock and one level, no chain mixes ``clk_core`` and
``clk_noc`` flops, and none ends on the first stage of a synchronizer.
Before scan insertion the partitions' ``scan_in`` pins are tied to 0.
The 16 top chains are listed below, with the lengths that
``make scan-shift-skopelos_ccu`` traced in the placed databases.

.. table:: Top scan chains

   ========  ===============================================  ============
   Chains    Contents                                         Length
   ========  ===============================================  ============
   0 to 7    one chain of one bank each, ``u_bank0`` first    2,022
   8, 9      the drain engine's two chains                    3,425
   10 to 12  the top's ``clk_core`` flops                     2,507, 2,508
   13 to 15  the top's ``clk_noc`` flops                      1,840, 1,841
   ========  ===============================================  ============

The drain engine's chains set the shift length, 3,425 cycles. The top's
flops are shared out over the six chains that no partition uses, which
keeps each of them below that length. Three chains for the drain engine
would bring the longest chain to about 2,280 flops, but they need a wider
``scan_in`` and ``scan_out`` on the partition.

The test pins act as the interface document, section 8, states. The
tester must hold ``rst_noc_n`` high for the whole shift. In test mode that
pin reaches flops of both clocks, and the top's ``clk_core`` tree arrives
about 430 ps after its ``clk_noc`` tree at SS (run T10), so one edge of
it could not meet hold in both domains. Shift-mode timing therefore takes
it as a constant, and ``make scan-shift-skopelos_ccu`` stops if it is
not high at a clock edge.
