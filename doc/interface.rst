.. ======================================================================
.. interface.rst           Ports, link protocol and registers
.. ======================================================================

=========================================
Skopelos-CCU Interface
=========================================

1 Function
==========

Skopelos-CCU is the L1 data cache of one accelerator cluster. Four cores
reach it through request ports with a valid/ready handshake and response
ports beside them, and it reaches the L2 through one NoC port, which has a
transmit link and a receive link under credit flow control. The cache is
kept coherent by fences. An acquire invalidates all shared lines, and a
release writes all dirty words to the L2 and is answered once the L2 has
acknowledged them. Configuration packets on the receive link load a region
table, which classifies each fetched line as shared or private.

The core ports run on ``clk_core`` and the NoC ports on ``clk_noc``, and
the two clocks are asynchronous. Cycles in this document are cycles of the
clock of the port concerned. A signal is said to be 1 in a cycle when it
is 1 at the clock edge that ends the cycle.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below, with ``i`` = 0 to 3 for the cores.

.. table:: Ports

   =======================  ===  =====  ==========  ===============================================
   Port                     Dir  Width  Clock       Description
   =======================  ===  =====  ==========  ===============================================
   ``core<i>_req_valid``    in   1      clk_core    request valid
   ``core<i>_req_ready``    out  1      clk_core    the port can take a request
   ``core<i>_req_op``       in   2      clk_core    0 load, 1 store, 2 acquire, 3 release
   ``core<i>_req_id``       in   4      clk_core    request id, returned with the response
   ``core<i>_req_addr``     in   36     clk_core    byte address of the row, ignored by fences
   ``core<i>_req_wen``      in   4      clk_core    word enables of a store
   ``core<i>_req_wdata``    in   128    clk_core    store data, word 0 in bits [31:0]
   ``core<i>_rsp_valid``    out  1      clk_core    one response, for one cycle
   ``core<i>_rsp_id``       out  4      clk_core    id of the answered request
   ``core<i>_rsp_data``     out  128    clk_core    row of a load, word 0 in bits [31:0], or zero
   ``noc_tx_valid``         out  1      clk_noc     one flit, for one cycle
   ``noc_tx_kind``          out  2      clk_noc     message kind (section 4.1)
   ``noc_tx_id``            out  6      clk_noc     tracker entry of a write, bank of a fill request
   ``noc_tx_addr``          out  31     clk_noc     half-line address, byte address bits [35:5]
   ``noc_tx_mask``          out  8      clk_noc     words of a write
   ``noc_tx_data``          out  256    clk_noc     eight words, word 0 in bits [31:0]
   ``noc_tx_credit``        in   1      clk_noc     one transmit credit returned by the router
   ``noc_rx_valid``         in   1      clk_noc     one flit
   ``noc_rx_kind``          in   2      clk_noc     message kind (section 4.1)
   ``noc_rx_id``            in   6      clk_noc     tracker entry, bank or register address
   ``noc_rx_addr``          in   31     clk_noc     half-line address of a fill flit
   ``noc_rx_data``          in   256    clk_noc     eight words of a fill, or a register value
   ``noc_rx_credit``        out  1      clk_noc     one receive credit returned to the router
   ``clk_core``             in   1                  core clock
   ``clk_noc``              in   1                  NoC clock
   ``rst_core_n``           in   1      async       core reset, active low (section 7)
   ``rst_noc_n``            in   1      async       link reset, active low (section 7)
   ``scan_en``              in   1                  scan shift enable (section 8)
   ``test_mode``            in   1                  test mode (section 8)
   ``scan_in``              in   16                 scan chain inputs (section 8)
   ``scan_out``             out  16                 scan chain outputs (section 8)
   =======================  ===  =====  ==========  ===============================================

2.2 Clocks and port timing
--------------------------

The design has two functional clocks, which are asynchronous to each
other, and two modes, given below.

.. table:: Modes

   ========  ====================================  ====================================
   Mode      Clocks                                Case analysis
   ========  ====================================  ====================================
   func      ``clk_core`` 1.25 ns, ``clk_noc``     ``test_mode`` = 0, ``scan_en`` = 0
             1.00 ns
   shift     both 10 ns from the tester            ``test_mode`` = 1, ``scan_en`` = 1
   ========  ====================================  ====================================

Every input port is captured in a flop with at most one gate ahead of it,
and each output port is driven from a flop. The ports are constrained with
the external delays below, counted from the clock at the pin.

.. table:: Port budgets

   ===================================  ==============  ============  ============
   Ports                                Clock           Input delay   Output delay
   ===================================  ==============  ============  ============
   ``core<i>_*``                        clk_core        0 to 500 ps   0 to 500 ps
   ``noc_*``                            clk_noc         0 to 500 ps   0 to 500 ps
   ``scan_in[k]``, ``scan_out[k]``      chain k clock   0 to 500 ps   0 to 500 ps
   ``rst_core_n``, ``rst_noc_n``        none            asynchronous
   ===================================  ==============  ============  ============

3 Core ports
============

3.1 Handshake
-------------

A request is transferred in each cycle in which ``core<i>_req_valid`` and
``core<i>_req_ready`` are both 1. The request fields are sampled only in
such a cycle.

``core<i>_req_ready`` comes from a flop. The port holds up to two requests
that it has accepted and not yet passed on. The oldest of them leaves when
its bank takes it or, for a fence, when the fence is answered. With H(t)
the number of requests held in cycle t, R(t) the ready in cycle t and
L(t) = 1 when the oldest held request leaves in cycle t, the port sets

   R(t+1) = 1 when H(t) + R(t) - L(t) <= 1, else 0.

The rule counts a request in each cycle with ready high, whether or not
one came, so that the inputs need no logic ahead of their flops. A port
whose requests leave one per cycle accepts one request per cycle. A
request that waits for a busy bank holds back the requests behind it,
including those to other banks.

3.2 Requests
------------

The four operations are listed below.

.. table:: Operations

   ====  =======  ==================================  ====================================
   Op    Request  Fields used                         Response
   ====  =======  ==================================  ====================================
   0     load     ``addr``                            the row, once read
   1     store    ``addr``, ``wen``, ``wdata``        zero data, once performed
   2     acquire  none                                zero data, after the invalidation
   3     release  none                                zero data, after the L2's
                                                      acknowledgments
   ====  =======  ==================================  ====================================

A load or store addresses one 16-byte row. Address bits [3:0] give the
byte in the row and are not read, so requests that differ only in them
address the same row. Bits [7:6] select the bank, as the address fields
of the specification, section 2, give. A load returns the whole row and
ignores the word enables. A store writes the words whose bits of
``core<i>_req_wen`` are set, word k from bits [32k+31:32k] of
``core<i>_req_wdata``. A store with no word enabled is answered and
changes no word. A store that misses takes a line in its bank without
fetching it.

A store is answered once it has been performed in its bank. A load of
any core that is accepted in or after the cycle of that response returns
the stored words, unless a later store has changed them.

3.3 Responses
-------------

A response is given in a cycle with ``core<i>_rsp_valid`` 1. It carries
the request's id in ``core<i>_rsp_id`` and, for a load, the row in
``core<i>_rsp_data``. The data is zero for a store or a fence. Both fields
have no meaning while ``core<i>_rsp_valid`` is 0. A port
gives at most one response per cycle. The response has no ready, so the
core must take each response when it is given. Ids are returned as given
and are not checked, so a core that needs to tell its responses apart
keeps the ids of its outstanding requests distinct.

The responses of one core follow the rules below. Any other two responses
of a core may come in either order, because banks answer independently
and, within a bank, a hit can pass a miss to another set while no request
to the miss's set and no second miss is ahead of it.

* Two requests to one set of one bank (equal address bits [12:6]) are
  answered in acceptance order.
* A fence is answered after every earlier request of its core and before
  every later one.

3.4 Latency and throughput
--------------------------

The latencies below hold without contention, which means that the port
holds no earlier request, no other request reaches the bank in the same
cycles and no other response is due at the core. They are counted from
the cycle of acceptance, cycle 0, to the cycle with
``core<i>_rsp_valid`` 1.

.. table:: Latencies without contention

   ===========================  ==========================================
   Request                      Response in cycle
   ===========================  ==========================================
   load hit                     6
   store hit                    6
   acquire                      3
   load miss                    depends on the L2's answer to the fill
   release                      depends on the dirty words and on the L2
   ===========================  ==========================================

A load hits when its line is in the cache and either the line is valid or
all four words of its row are dirty. The load hit meets the requirements'
limit of seven cycles with one cycle to spare.

A bank performs one request per cycle. A steady stream of store hits to
one bank runs at one request every two cycles when the stores are partial and at
two every three cycles when all four words are enabled.

3.5 Fences
----------

An acquire or a release waits at its port until all earlier requests of
its core have been answered. It is handed to the fence unit at the
earliest in the cycle in which the last earlier response is at the core
port. Requests of the same core that are accepted after the fence wait
until the fence has been answered, so none of them is performed before it.
A fence's response carries its id and zero data.

An acquire handed over in cycle f invalidates all shared lines in the four
banks at one clock edge and is answered in cycle f+2. Every request of any
core that is accepted after the acquire's response finds those lines
invalid, so a load of a shared line then fetches it from the L2 unless all
four words of its row are dirty. Dirty words are kept through the
invalidation and through the next fill of their line. Private lines stay
valid, except that the first acquire after a region-table write
invalidates all lines (section 5.2). Acquires handed over in one cycle
share one invalidation and are answered in the same cycle. An acquire
writes nothing to the L2.

A release writes all dirty words of the four banks to the L2. It covers
the stores of its own core accepted before it and the stores of other
cores answered before the release was accepted. A store of another core
answered later may or may not be covered, and is otherwise written by the
next release. The release is answered when all writes that the CCU sent up
to the end of its walk have been acknowledged, including earlier writes
such as those of evicted lines. Writes sent after the walk, such as later
evictions, do not delay it. A release invalidates no line.

A reset clears the record of outstanding writes, and writes sent before
it can still be in the network. After a core reset a release is not
started until every answer to a request sent before the reset has
arrived at ``noc_rx`` (section 7.4), so even a release that finds nothing
dirty is answered only after the L2 has acknowledged every earlier write.
Acquires are not held. After a link reset the CCU cannot know which
writes the network still holds, and router rule 5 of section 7.5 makes
sure that none is left when ``rst_noc_n`` rises. A release after a link
reset is therefore served at once.

Releases are served one at a time, in the order in which they were
handed over, and releases handed over in one cycle in order of core
number. Acquires do not wait for releases, and an acquire of one core is
served while a release of another is in progress.

4 NoC link
==========

4.1 Transfers and messages
--------------------------

A flit is sent in each cycle with ``noc_tx_valid`` 1 and received in each
cycle with ``noc_rx_valid`` 1. Neither link has a ready, and flow control
is by credits alone (section 4.2). The other ``noc_tx_*`` ports carry the
flit in its cycle and have no meaning while ``noc_tx_valid`` is 0. The
other ``noc_rx_*`` ports are sampled only with ``noc_rx_valid`` 1.

The messages of each link are listed below. A half-line address is byte
address bits [35:5], so bit 0 of ``noc_tx_addr`` or ``noc_rx_addr`` is
the half, and word k of a flit is word 8h+k of the line, with h the half.
Bit k of ``noc_tx_mask`` belongs to word k, which is in data bits
[32k+31:32k].

.. table:: Messages

   ========  ====  ====================  ==============================  ========================================
   Link      Kind  Message               ``id``                          Other fields
   ========  ====  ====================  ==============================  ========================================
   transmit  0     write                 tracker entry (section 4.3)     ``addr`` half line, ``mask`` words
                                                                         present, ``data`` words, zero outside
                                                                         the mask
   transmit  1     fill request          bank, 0 to 3                    ``addr`` line with bit 0 zero, ``mask``
                                                                         and ``data`` zero
   receive   0     write acknowledgment  tracker entry of the write      ``addr`` and ``data`` ignored
   receive   1     fill flit             bank in [1:0], [5:2] ignored    ``addr`` half line, ``data`` words
   receive   2     configuration         register address                ``data`` [63:0] value, ``addr`` ignored
   receive   3     none                  ignored                         dropped, its credit returned
   ========  ====  ====================  ==============================  ========================================

The CCU sends kinds 0 and 1 only.

4.2 Credits
-----------

Each link has its own credits, as listed below. A credit is returned as a
one-cycle pulse, and a pulse returns one credit.

.. table:: Credits

   ========  ================  =======  ==================  ===========
   Link      After link reset  Held by  Returned on         Returned by
   ========  ================  =======  ==================  ===========
   transmit  8                 CCU      ``noc_tx_credit``   router
   receive   16                router   ``noc_rx_credit``   CCU
   ========  ================  =======  ==================  ===========

The CCU sends a flit only while it holds a transmit credit, and the router
returns one credit for each flit. A credit pulse at ``noc_tx_credit`` in
cycle n allows a flit at ``noc_tx_valid`` in cycle n+2 at the earliest.

The router sends a flit only while it holds a receive credit. The CCU
returns one credit for each flit that it receives, including a flit that
it drops. Credits leave a flop, at most one per cycle. The credit of a
dropped flit reaches ``noc_rx_credit`` two cycles after the flit at the
earliest, and the credit of any other flit after the flit has crossed to
``clk_core``. While the link is idle and the core domain is out of reset,
the router holds all 16 credits. The credits form one pool for all kinds,
and the CCU can hold 16 flits of each kind, so the router may spend them
on any mix of acknowledgments, fills and configuration packets.

The rate that the credits sustain, and the answer times within which the
router and the L2 let the drain issue one write per ``clk_core`` cycle,
are derived in the specification, section 7.3.

4.3 Writes and acknowledgments
------------------------------

The CCU sends writes for releases and for dirty lines that it evicts. A
write carries half a line, with at least one word in its mask.
``noc_tx_id`` names a tracker entry. The entry is in use from the cycle
in which its write is at ``noc_tx`` until the first acknowledgment that
names it is at ``noc_rx``, in that cycle or later. The drain engine has 16
tracker entries, numbered 0 to 15. The number is set by its parameter
``TRACKER_ENTRIES``, and every figure of 16 in this section follows it.
The L2 acknowledges a write with the write's tracker entry in
``noc_rx_id``, and may acknowledge writes in any order.

The CCU keeps the following rules for writes.

* At most 16 writes and at most 256 words are unacknowledged at any time.
* A write waits until all earlier writes of the same half-line have been
  acknowledged, so two writes of one word are never outstanding together.
* A tracker entry is used again only after its acknowledgment has
  arrived.

An acknowledgment that names an entry not in use, or an entry of 16 or
above, is dropped. A dropped acknowledgment changes no state of the CCU,
and its credit reaches ``noc_rx_credit`` two cycles after it at the
earliest (section 4.2). A second acknowledgment of one write is therefore
dropped as long as no new write has taken its entry. The router must not
send an acknowledgment again once a new write with the same entry has
been at ``noc_tx``, because the CCU cannot tell it from the new write's
own acknowledgment.

4.4 Fill requests and fills
---------------------------

A load that misses sends a fill request for its line, with its bank in
``noc_tx_id``. A bank has one fill outstanding at a time, so it sends its
next fill request only after both flits of the previous fill have arrived.
A fill request follows all writes of its line that its bank produced
before it and is sent only after all of them have been acknowledged, so
the fill reads the L2 after those writes. The drain engine decides writes
and fill requests in one order, so a fill request also waits behind an
earlier write that the tracker or a half-line hold refuses.

The L2 must answer a fill request with two fill flits, half 0 first. Flits
of fills for different banks may interleave. A bank's fill is outstanding
for each half from the cycle in which its fill request is at ``noc_tx``
until the first fill flit of that half of the line is at ``noc_rx``, in
that cycle or later. A fill flit is dropped when its bank has no fill
outstanding for the line and half of its address, as an acknowledgment
is in section 4.3. This covers a flit that arrives before its request is
at ``noc_tx`` and a second flit of one half. The router must not send a
fill flit again once its bank's next fill request for the same line has
been at ``noc_tx``.

The fill answers the waiting load and installs the line. Every word that
is dirty in the line when the fill arrives keeps its cached value, and so
do the words that were dirty when the fill request was sent, even when a
release has written them to the L2 since. The line is installed shared or
private by the region table (section 5.2). The class is looked up when the
half-0 flit is taken, so it reflects the configuration packets that
arrived at ``noc_rx`` before that flit and none that arrived after it. The
half-1 flit takes the class of the last half-0 flit of its bank. A fill
for a load that was already waiting when an acquire invalidated the banks
still answers the load, but its line is installed invalid, whatever its
class.

4.5 Rules kept by the CCU
-------------------------

Besides the rules of sections 4.2 to 4.4, the CCU does none of the
following on the link:

* send a flit of kind 2 or 3, or any answer to the L2
* send a flit while it discards answers after a core reset (section 7.4)
* keep the credit of a received flit, except that of a configuration
  packet held through a core reset (section 7.4)

5 Configuration registers
=========================

5.1 Register map
----------------

A configuration packet writes the register named by ``noc_rx_id`` with
bits [63:0] of ``noc_rx_data``. Packets take effect in their order of
arrival at ``noc_rx``, fill flits included. A packet's credit is returned
after the packet has crossed to ``clk_core``, whatever its address. The
register map is given below.

.. table:: Configuration registers

   =======  ====================  ============  =======================================================
   Address  Register              Reset         Action of a packet
   =======  ====================  ============  =======================================================
   0 to 7   region entry 0 to 7   invalid       loads the entry and marks the table written
   8        write limit           256           loads the limit in the ECO revision (section 5.3), and
                                                is dropped in the base revision
   9 to 63  none                  none          dropped
   =======  ====================  ============  =======================================================

5.2 Region entries
------------------

A region entry is loaded from the packet's data as below. Base and mask
are both taken over address bits [35:12].

.. table:: Region entry fields

   ==========  ========  ==================================================
   Data bits   Field     Reset
   ==========  ========  ==================================================
   [0]         valid     0
   [1]         shared    not reset
   [31:8]      base      not reset
   [63:40]     mask      not reset
   other       ignored
   ==========  ========  ==================================================

An address matches an entry when the entry is valid and
``((addr[35:12] ^ base) & mask)`` is zero. The lowest matching entry
gives the class, and an address that matches no entry is shared. After
reset all entries are invalid, so all lines are fetched as shared until
the table is loaded. Either reset clears the table.

A packet to any of the addresses 0 to 7, whatever its value, marks the
table written. The next acquire then invalidates all lines, private lines
included, and clears the mark, so that no line classified under the old
table outlives that acquire. An acquire whose handover falls after the
packet has been applied sees the mark. The order of an acquire against a
packet that is still crossing to ``clk_core`` is free.

5.3 Write limit (ECO revision)
------------------------------

This section holds for the ECO revision alone. The base revision drops a
packet to address 8, returns its credit and keeps the limit at 256.

The write limit L bounds the words of unacknowledged writes of section
4.3. A configuration packet to address 8 loads L from data bits [8:0],
and the other data bits are ignored. Either reset sets L to 256, the
value that the base revision fixes. A limit packet does not mark the
region table written.

A write counts as outstanding from its issue until its acknowledgment
has crossed to ``clk_core`` and been applied. The CCU issues a write only when the words
of the outstanding writes plus its own come to at most L, or when no
write is outstanding. Because a write is always issued when none is
outstanding, no limit can stop the drain. A write of more than L words
waits until every earlier write has been acknowledged and then goes out
alone, so a limit of 0 sends one write at a time. The limit never refuses
a fill request, but items are decided in one order, so a fill request
waits behind an earlier write that the limit, the tracker or a half-line
hold refuses.

An acknowledgment reaches ``noc_rx`` before it has crossed, so the rule
also holds at the ports. When a write is at ``noc_tx_valid``, the words
of the earlier writes whose acknowledgments have not yet been at
``noc_rx_valid``, plus its own, are at most the limit that admitted it,
unless there are no such writes.

The effect of a limit depends on how it compares with one write of eight
words and with the 16 tracker entries of eight words each, as listed
below. The last column gives the number of full writes outstanding
together while the L2 holds every acknowledgment.

.. table:: Write limits

   ==========  ======================================================  ===================
   Limit       Effect                                                  Full writes held
   ==========  ======================================================  ===================
   0 to 7      a write of more than L words goes alone, smaller        1
               writes together up to L words
   8 to 127    writes together up to L words                           L / 8, rounded down
   128 to 511  no write refused, the tracker alone bounds issue        16
   ==========  ======================================================  ===================

A limit packet acts on later issue decisions only. Writes already issued
stay outstanding and are sent as issued. After the limit is lowered below
the outstanding words, no write is issued until acknowledgments have
brought the words down far enough for the next write, or to none. After
it is raised, waiting writes go out from the first decision that uses the
new limit.

The limit register is loaded at the ``clk_core`` edge at which a region
entry in the packet's place would be written. With a the ``clk_core``
cycle that ends at that edge, the decisions of cycles a+1 and a+2 still
use the old limit and the decision of cycle a+3 is the first to use the
new one. The timing from the packet's arrival is given below for a packet
that finds the fill and configuration FIFO empty. Entries waiting ahead
of it in the FIFO are read first, one per cycle, and can delay it. A
synchronizer first stage that resolves late adds one ``clk_core`` cycle.

.. table:: Limit packet timing

   ==========================================  ==================================================
   Event                                       Time
   ==========================================  ==================================================
   packet at ``noc_rx_valid``                  sampled at ``clk_noc`` edge n
   limit register loaded, end of cycle a       fourth ``clk_core`` edge after ``clk_noc`` edge
                                               n+1, 4.75 to 6.00 ns after edge n
   decisions with the old limit                up to cycle a+2
   first decision with the new limit           cycle a+3
   ==========================================  ==================================================

The outcome of a limit packet that meets other events is given below.

.. table:: Limit packets that meet

   ==============================================  ==================================================
   Case                                            Outcome
   ==============================================  ==================================================
   limit packet during a drain                     writes decided up to cycle a+2 are judged against
                                                   the old limit and sent as admitted, and the
                                                   decision of cycle a+3 uses the new limit
   limit lowered below the outstanding words       outstanding writes are kept, and the next write
                                                   waits as stated above
   two limit packets                               applied in arrival order, the later one stays
   limit packet and region-table packets           applied in arrival order, one per cycle, and the
                                                   limit packet leaves the table mark unchanged
   limit packet during a core reset                kept and applied after the reset (section 7.4),
                                                   so it replaces the reset value of 256
   limit packet in the 8 ns before ``rst_core_n``  applied before the reset, which sets 256, or kept
   falls                                           and applied after it
   link reset                                      L is 256 after it, and a packet still held in the
                                                   CCU is lost
   ==============================================  ==================================================

6 Requests that meet
====================

The outcome of requests that meet on one address or resource is given
below. Where the order is free, either outcome can occur, and a testbench
must accept both.

.. table:: Meeting requests

   ==============================================  ==================================================================
   Case                                            Outcome
   ==============================================  ==================================================================
   two requests of one core to one set of one      performed and answered in acceptance order
   bank
   requests of several cores to one row            performed one at a time in the order in which the bank takes
                                                   them, and each load returns the row as left by the stores
                                                   performed before it
   stores of two cores to one word                 the value of the store performed last stays. A store answered
                                                   in or before the cycle in which the other is accepted is
                                                   performed first, and otherwise the order is free
   requests of several cores to one bank in one    taken one per cycle, in round-robin order over the cores
   cycle
   request to the set of an outstanding miss       waits until the miss has been answered, and every later request
                                                   to the bank waits behind it
   two misses in one bank                          the second waits until the first has been answered, and every
                                                   later request to the bank waits behind it
   replacement of a line with dirty words          the dirty words are sent as writes, and a fill request for the
                                                   new line follows them on ``noc_tx``
   fill request for a line with writes             sent after all writes of the line from its bank have been  
   outstanding                                     acknowledged
   store during a release                          covered by the release if performed before the walk reaches its
                                                   line, and otherwise left dirty for the next release. For a
                                                   store of another core answered after the release was accepted,
                                                   the order is free
   store of a word whose earlier write is          the new write waits until the earlier write of its half-line
   unacknowledged                                  has been acknowledged
   release that writes words of a line whose       the fill keeps those words, so loads return the stored values
   fill is outstanding                             and not the L2's older copy
   fill of a line with dirty words                 the fill keeps all dirty words
   acquire while a load waits for its fill         the fill answers the load and is installed invalid, so the next
                                                   load of the line fetches it again
   acquire and a load of another core accepted     the order is free, and the load may return the line's value from
   before the acquire's response                   before the acquire
   region-table write and a fill                   the order of arrival at ``noc_rx`` decides, and the half-1 flit
                                                   keeps the class of its half 0
   region-table write and an acquire               the acquire invalidates all lines when   its handover falls after
                                                   the packet has been applied, and the order is free before that
   acquires of several cores in one cycle          one invalidation, all answered in the same cycle
   acquires handed over in successive cycles       one invalidation each, one cycle apart
   releases of several cores                       one at a time in handover order, lower core first within a
                                                   cycle
   acquire during a release                        served at once, independent of the release
   responses of several banks to one core in one   given one per cycle, in round-robin order over the banks, and
   cycle                                           their order is free
   a bank response and a fence response at one     cannot meet, because a fence is handed over only when its core
   core                                            has nothing outstanding
   two acknowledgments of one write                the second is dropped, because its entry is not in use unless a
                                                   new write has taken it, which the router must not allow
                                                   (section 4.3)
   acknowledgment of an entry not in use           dropped
   fill flit that matches no outstanding fill      dropped, also when it arrives before its fill request is at
                                                   ``noc_tx``
   configuration packet during a core reset        kept and applied after the reset (section 7.4)
   release after a core reset, with writes from    not started until every answer to a request from before the
   before the reset unacknowledged                 reset has arrived, and then served as usual
   release after a link reset                      served at once, because no write from before the reset is left
                                                   in the network (section 7.5, rule 5)
   ==============================================  ==================================================================

7 Resets
========

7.1 Reset inputs
----------------

Both reset inputs are asynchronous and active low, and each is
synchronized inside the CCU. Each reset acts as below.

.. table:: Reset inputs

   ================  ============================================  ==========================================
   Reset             Resets                                        Link
   ================  ============================================  ==========================================
   ``rst_core_n``    the ``clk_core`` domain: cache, core ports,   keeps running, with its credits
                     fences, region table and drain engine         (section 7.4)
   ``rst_noc_n``     the whole CCU, both clock domains             reset together with the router port
                                                                   (section 7.5)
   ================  ============================================  ==========================================

Either reset loses the cache contents, including dirty words that no
release has written, and all requests in flight. A request accepted before
the reset gets no response.

7.2 Minimum lengths
-------------------

Each reset pin must stay low for at least the time below. The
specification, section 8.5, derives the lengths.

.. table:: Minimum reset lengths

   ===============  =============  ==============  ===========================
   Reset            clk_core       clk_noc         Time
   ===============  =============  ==============  ===========================
   ``rst_core_n``   8 cycles       10 cycles       10.0 ns
   ``rst_noc_n``    4 cycles       5 cycles        5.0 ns
   ===============  =============  ==============  ===========================

7.3 Ports around a reset
------------------------

The ``clk_core`` domain is in reset from the third ``clk_core`` edge after
either pin falls until the CCU has finished its reset handshake after both
pins are high. The ``clk_noc`` domain is in reset from the third
``clk_noc`` edge after ``rst_noc_n`` falls, and its last edge in reset is
the second ``clk_noc`` edge after the pin rises. Each of these edges is
one later when the first stage of a synchronizer resolves late. The table
below gives what the ports show during and after a reset.

.. table:: Ports around a reset

   ==================================  =================================================================
   Port                                Behaviour
   ==================================  =================================================================
   ``core<i>_req_ready``               0 in each cycle in which the ``clk_core`` domain is in reset and 
                                       in the first cycle after, and follows section 3.1 from the second
                                       cycle after
   ``core<i>_rsp_valid``               0 while the ``clk_core`` domain is in reset
   ``noc_tx_valid``                    0 while the ``clk_noc`` domain is in reset, and during a core
                                       reset as section 7.4 states
   ``noc_rx_credit``                   0 while the ``clk_noc`` domain is in reset
   ``noc_rx_*``, ``noc_tx_credit``     ignored while the ``clk_noc`` domain is in reset
   ==================================  =================================================================

After a core reset longer than 16 ``clk_core`` cycles (20 ns),
``core<i>_req_ready`` rises on the fourth ``clk_core`` edge after
``rst_core_n`` rises, or the fifth when its synchronizer resolves late.
After a shorter one it rises no later than the 24th ``clk_core`` edge
after ``rst_core_n`` fell. After a link reset it rises no later than the
tenth ``clk_core`` edge after ``rst_noc_n`` rises. The four core ports
leave reset in the same cycle, and a request presented in that cycle is
accepted.

7.4 Core reset alone
--------------------

A core reset alone leaves the ``clk_noc`` link logic running, so no
credit is lost or doubled, and the router and the L2 are not reset with
it. Flits waiting in the CCU when ``rst_core_n`` falls may still be sent,
the last of them before the pin may rise at the minimum length of
section 7.2. Every flit sent while ``rst_core_n`` is low therefore counts
as sent before the reset.

The CCU discards the acknowledgments and fill flits that answer requests
sent before the reset, and returns their credits. It sends no flit and
starts no release until all of those answers have arrived. An
acknowledgment or fill flit that matches no request in use or
outstanding (sections 4.3 and 4.4) is dropped and does not count as one
of them. A release
handed over in the meantime waits, with the later requests of its core
behind it. An answer that the L2 never sends
keeps the CCU from sending and from answering releases, and only a link
reset then clears it.

Configuration packets are not discarded. A packet at ``noc_rx_valid``
in a ``clk_noc`` cycle that starts after ``rst_core_n`` falls is kept,
with its credit unreturned, and applied to the region table in arrival
order once the core reset and the reset handshake have finished. Its
credit is returned then. A packet in a cycle that starts in the 8 ns
before the pin falls is either kept in the same way or applied before the
reset, which then clears it.

7.5 Link reset
--------------

``rst_noc_n`` is the link reset. It is asserted together with the reset of
the router port, and the L2 and the network keep running. A link reset
loses all flits held in the CCU. After it the CCU holds 8 transmit
credits, owes no receive credit and discards nothing, and the router port
must keep the rules below.

.. table:: Router rules after a link reset

   ===  ===========================================================================
   No.  Rule
   ===  ===========================================================================
   1    The router holds all 16 receive credits and owes the CCU no transmit credit.
   2    It discards all answers to requests sent before the link reset.
   3    It takes the flits that the CCU sends within its 8 credits, but forwards
        none until all answers to requests sent before the link reset have
        arrived at the port.
   4    It sends no flit that the CCU samples before the fourth ``clk_noc`` edge
        after ``rst_noc_n`` rises, because such a flit and its credit are lost.
   5    ``rst_noc_n`` rises only after every write that the port took from the CCU
        before the link reset has been performed at the L2 or discarded by the
        network.
   ===  ===========================================================================

Rules 2 and 3 order the CCU's new requests after the old answers, but a
release that finds nothing dirty sends no request and is answered a few
cycles after its handover. Without rule 5 a write from before the link
reset could then reach the L2 after a value that another cluster stored
on the strength of that release. Rule 5 lengthens the link reset beyond
the minimum of section 7.2 by the time that the network takes to deliver
those writes.

8 Test
======

The test pins act as below. In the ``func`` mode ``scan_en`` and
``test_mode`` are both 0.

.. table:: Test pins

   ===================================  ===============================================================
   Pin                                  Function
   ===================================  ===============================================================
   ``scan_en``                          1 shifts the scan chains and opens all clock gates through their
                                        test enable
   ``test_mode``                        1 makes each reset synchronizer pass its pin directly, so that
                                        the tester controls the resets of both domains. The reset
                                        handshake still runs, on the tester's clocks
   ``scan_in[k]``, ``scan_out[k]``      input and output of chain k. Chains 0 to 12 hold ``clk_core``
                                        flops and chains 13 to 15 ``clk_noc`` flops. ``scan_out`` is 0
                                        before scan insertion
   ===================================  ===============================================================
