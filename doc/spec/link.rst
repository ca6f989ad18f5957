.. ======================================================================
.. link.rst                NoC interface, crossing FIFOs and credits
.. ======================================================================

7.1 Transmit path
-----------------

Each flit from ``u_drain`` is written into the transmit FIFO in the cycle
in which ``tx_valid`` is 1. The FIFO has eight entries of 303 bits, held
in ``clk_core`` flops. ``u_drain`` counts its free entries itself
(section 3.2), so the FIFO has no full signal. The ``clk_noc`` side loads
the oldest entry into the NoC output register in a cycle in which the FIFO
is not empty, a router credit is available and sending is not held
(section 7.5). The output register drives ``noc_tx_*`` as the interface
document, section 4.1, states.

The router credit counter is on the ``clk_noc`` side and counts the
transmit credits of the interface document, section 4.2. It falls by one
for each flit sent and rises by one for each pulse on ``noc_tx_credit``.
The input is registered, so a credit at the port in cycle n allows a flit
to be chosen in cycle n+1.

``tx_credit_return`` tells ``u_drain`` how many entries the ``clk_noc``
side has read since the previous cycle, as seen through the read-pointer
synchronizer. It comes from a flop and is 0, 1 or 2, because at most two
``clk_noc`` edges fall in one ``clk_core`` cycle.

7.2 Receive path
----------------

Every flit with ``noc_rx_valid`` 1 is captured in the receive register.
In the next ``clk_noc`` cycle it is sorted by kind as below.

.. table:: Receive sorting

   ====  ====================  ==============================================
   Kind  Message               Destination
   ====  ====================  ==============================================
   0     write acknowledgment  acknowledgment FIFO, 16 entries of ``id``, when
                               its tracker entry is due, and dropped otherwise
   1     fill flit             fill and configuration FIFO, 16 entries, when
                               its bank's half is due for its line, and
                               dropped otherwise
   2     configuration         fill and configuration FIFO
   3     none                  dropped, its credit returned
   ====  ====================  ==============================================

The ``clk_noc`` side keeps the requests that are due, from the flit at
the NoC output register. It holds one due bit for each of the 64 values
of ``id``, so that the set fits every tracker size, and an entry at or
above ``TRACKER_ENTRIES`` is never due. A write makes its tracker entry due, and a fill
request makes both halves of its bank due and loads the bank's line
address. The requests at the output register in a cycle are due for the
answer sorted in the next cycle, which reached ``noc_rx`` in the same
cycle as they reached ``noc_tx``. An answer that is sorted clears what it
matches, so a repeated answer finds nothing due and is dropped. A flit
that is dropped has its credit returned and changes nothing else. A
matching acknowledgment or fill flit is also dropped, after it has
cleared its match, while the link discards answers (section 7.5).
Configuration packets are never dropped at the link.

The ``clk_core`` side reads each FIFO at one entry per cycle. An
acknowledgment read at the end of a cycle is at ``u_drain``, with
``ack_valid`` 1 and ``ack_id`` from the acknowledgment register, in the
next cycle. The fill and configuration FIFO is read into the receive
unit's entry register (section 6.5).

Receive credits are returned as the interface document, section 4.2,
states. The credit of a dropped flit is due in its sorting cycle. The
credit of a FIFO entry is due when the ``clk_core`` side has read the
entry and the read-pointer synchronizer shows the read on the ``clk_noc``
side. Due credits leave the credit output register one per cycle, from the
cycle after they fall due.

7.3 Depths and credit round trips
---------------------------------

A change passes a two-flop synchronizer in the wait for the next
destination edge, at most one destination period, plus one more period.
A first stage that resolves late adds one period. The figures below count
the wait at its longest and no late stage.

The transmit FIFO's credit loop runs from ``tx_valid`` of a flit to
``tx_credit_return`` for its entry. The entry is written at the end of
the ``tx_valid`` cycle, the write-pointer synchronizer and the read into
the output register take at most 3.00 ns, and the read-pointer
synchronizer and the ``tx_credit_return`` register take two or three
``clk_core`` edges after that. ``tx_credit_return`` therefore counts the
entry 5 or 6 ``clk_core`` cycles after ``tx_valid``, within the 6 cycles
that section 5 allows for one flit per cycle with eight credits. A late
first stage can add a cycle and cost one issue cycle. The router's own
eight credits sustain the same rate while each credit reaches
``noc_tx_credit`` within 8 ns of its flit at ``noc_tx_valid``, because
the credit input and output registers take the other 2 ns of the 10 ns
loop.

The receive credit loop runs from a flit at the port to its credit at
the port. It takes the receive register and the sorting cycle (2.00 ns),
the write-pointer synchronizer (2.50 ns), the read into the
acknowledgment or entry register (1.25 ns), the read-pointer synchronizer
(2.00 ns) and the credit register (1.00 ns), 8.75 ns in all. One
acknowledgment per ``clk_core`` cycle is 0.8 flits per ns, which 16
credits sustain while the whole loop stays within 20 ns. The router and
the L2 therefore have 11.25 ns from a credit at ``noc_rx_credit`` to the
flit that it allows at ``noc_rx_valid``, or 9 ns with two late first
stages. At the full link rate of one flit per ns they have 7.25 ns.

One pool of 16 credits covers both receive FIFOs, and every flit in
either FIFO holds one credit, so each FIFO needs 16 entries never to
overflow. Each is read at 0.8 flits per ns, so a sustained stream of one
kind faster than that is held back by the credits alone.

The CCU's own share of a write's round trip, from ``tx_valid`` at
``u_drain`` to ``ack_valid`` at ``u_drain``, is at most 10.00 ns, or 8
``clk_core`` cycles. It takes the issue cycle (1.25 ns), the transmit
synchronizer and output register (3.00 ns), and from the acknowledgment at
``noc_rx_valid`` the receive register, the sorting cycle, the
synchronizer and the acknowledgment register (5.75 ns). Late first stages
add up to 2.25 ns. With 16 tracker entries, section 5 sustains one flit
per cycle when ``ack_valid`` comes at most 13 cycles after ``tx_valid``,
so the router and the L2 may take 6.25 ns from a write at
``noc_tx_valid`` to its acknowledgment at ``noc_rx_valid``, or 4.00 ns
when the synchronizers' first stages resolve late.

7.4 Link timing
---------------

Every NoC port meets a register of the ``clk_noc`` domain, as below.

.. table:: NoC port registers

   ====================  ===  =============================================
   Port                  Dir  Register
   ====================  ===  =============================================
   ``noc_tx_*``          out  NoC output register, loaded from the FIFO
   ``noc_tx_credit``     in   credit input register
   ``noc_rx_*``          in   receive register
   ``noc_rx_credit``     out  credit output register
   ====================  ===  =============================================

7.5 Link resets and discarded answers
-------------------------------------

The link reset and the rules that the router port keeps after it are
given in the interface document, section 7.5, and what the ports show
during a core reset alone in section 7.4 of that document. This section
describes how the CCU keeps those rules.

A core reset alone leaves the ``clk_noc`` link logic and the pointers of
all three FIFOs running. The answers that the link still expects are the
tracker entries and fill halves that are due (section 7.2). Only an
answer that matches one of them clears it, so a stray or repeated answer
does not shorten the wait. When the ``clk_noc`` side sees the
``clk_core`` domain enter reset (section 8.4) with an answer due, it
starts to discard, and it discards until none is due. It also drops every answer while
it sees the ``clk_core`` domain in reset. While it discards or sees the
domain in reset it sends nothing, and flits that ``u_drain`` writes after
the reset wait in the transmit FIFO.

The discard state also holds releases. It crosses to ``clk_core`` through
``u_noc_rx.u_sync_discarding`` as ``release_hold``, and the fence unit
starts no release while it is 1 (section 6.4). A release that finds
nothing dirty therefore cannot be answered while a write from before the
reset is unacknowledged. A link reset clears the requests that are due,
because the router port is reset with it, and writes from before a link reset are
covered by router rule 5 of the interface document, section 7.5.

In the cycle in which it sees the reset, the ``clk_noc`` side empties the
transmit FIFO and marks every acknowledgment and fill flit waiting in the
receive FIFOs. A marked entry is dropped when the ``clk_core`` side reads
it after the reset, and its credit is returned then. Flits in the transmit
FIFO when the reset starts may still be sent before the ``clk_noc`` side
sees it, and their answers are discarded like the others. The time that
the ``clk_noc`` side takes to see the reset sets the minimum length of
``rst_core_n`` (section 8.5).

A configuration packet that arrives while the ``clk_noc`` side sees the
reset, or while it discards, is written into the fill and configuration
FIFO like any other. It is read by the ``clk_core`` side in arrival order
once the core reset and the reset handshake have finished, and its credit
is returned then. A packet that crosses before the reset is written into
the region table, which the reset then clears. A link reset clears every
pointer and so loses every flit in the three FIFOs.
