.. ======================================================================
.. verification.rst        Testbench and test plan of Skopelos-CCU
.. ======================================================================

=========================================
Skopelos-CCU Verification
=========================================

1 Testbench
===========

The top-level testbench ``ccu_tb`` drives ``skopelos_ccu`` only at its
ports and checks it against the specification. Four core drivers issue
requests, a router and L2 model terminates the NoC link, and scoreboards
judge every response, every flit and every credit. The reference model
``ccu_ref`` runs beside the design on the same inputs, and its port trace
must equal the design's in every cycle. The design stands once, as
``dut``. The bench reaches nothing inside it, overrides no parameter,
uses no DPI and writes no file, so the same runs serve RTL, gate-level and
mutant simulation.

The components are listed below.

.. table:: Testbench files

   =======================  ==================  ==================================================
   File                     Module or package   Contents
   =======================  ==================  ==================================================
   ``tb/ccu_tb.sv``         ``ccu_tb``          clocks, resets, ``dut``, test sequences, figures
   ``tb/ccu_tb_pkg.sv``     ``ccu_tb_pkg``      scoreboard, L2 memory, region table model,
                                                command queues, traffic profiles
   ``tb/ccu_tb_core.sv``    ``ccu_tb_core``     one core driver and response checker
   ``tb/ccu_tb_noc.sv``     ``ccu_tb_noc``      router port, network and L2
   ``tb/ccu_tb_check.sv``   ``ccu_tb_check``    port rules during and after reset
   ``tb/ccu_drain_tb.sv``   ``ccu_drain_tb``    unit testbench of ``ccu_drain``
   ``model/ref/*.sv``       ``ccu_ref``         reference model, compared in every run
   ``mk/sim.mk``                                ``make sim``, ``make sim-tracker32`` and
                                                ``make sim-drain``
   =======================  ==================  ==================================================

``clk_core`` takes its period from ``+period_ns``. ``clk_noc`` runs at
1.00 ns from a phase of 0.3137 ns, so the two clocks never share an edge.
Each run draws its traffic from its own generator, seeded by ``+seed``,
so a run repeats whatever seed the simulator is given.

The outputs of ``dut`` and ``ccu_ref`` are compared at every edge of
their clock once four ``clk_core`` cycles of the power-on reset have
passed, and through every later reset. The first difference fails the run with the
port, the clock, the cycle and both values. The outputs and the
condition under which each is compared are listed below.

.. table:: Outputs compared with the reference model

   ===============================================  ========  ================================
   Outputs                                          Clock     Compared
   ===============================================  ========  ================================
   ``core<i>_req_ready``, ``core<i>_rsp_valid``     clk_core  always
   ``core<i>_rsp_id``, ``core<i>_rsp_data``         clk_core  while ``core<i>_rsp_valid`` is 1
   ``noc_tx_valid``, ``noc_rx_credit``              clk_noc   always
   ``noc_tx_kind``, ``noc_tx_id``, ``noc_tx_addr``  clk_noc   while ``noc_tx_valid`` is 1
   ``noc_tx_mask``, ``noc_tx_data``                 clk_noc   while ``noc_tx_valid`` is 1
   ``scan_out``                                               never
   ===============================================  ========  ================================

The interface leaves a payload undefined while its valid is 0, so the
comparison ignores it then. ``scan_out`` is 0 in the RTL, but once the
chains are inserted it shows the last flop of each chain, which the
model does not follow.

2 Core drivers
==============

Each driver takes commands from its queue, chooses a free 4-bit id and
holds ``valid`` until the request is accepted. Responses are matched by
id and may arrive in any order. A core sends nothing after a fence until
the fence is answered. With a request kept presented through a reset, the
driver has an access waiting in the first cycle after the reset ends.

The driver checks the following at its port.

* Every response names an id in flight. A request not answered within
  20,000 cycles fails the run.
* Store and fence responses carry zero data.
* Two requests of the core to one set of one bank are answered in
  acceptance order.
* A fence is answered only after every earlier request of its core.
* An acquire accepted at an idle port is answered three cycles later, and
  an uncontended load or store hit six cycles later.

3 Scoreboard
============

The four cores share one cache, so the scoreboard keeps one history for
every 32-bit word. Each store records its value, its acceptance time and
its answer time. A load of a word may return the value of any store that
is not certainly overwritten before the load was accepted. A store is
certainly ahead of a load when it was answered before the load was
accepted, or when it came from the same core earlier, because one core's
requests reach a bank in order. Racing stores of two cores to one word are
therefore both accepted until one of them is answered.

A word with no store in the current reset epoch is judged against the L2.
The load must return a value that the L2 held at some time between the
word's earliest allowed copy and the load's answer. That earliest time is
the start of the epoch, moved forward by an acquire answered before the
load was accepted when the word's line is shared, or by any acquire that
clears every line after a region table write. A reset of either domain
loses the cache, so it starts a new epoch.

The L2 keeps two views of every word: the value written and the value
whose acknowledgment has reached the CCU. When a release is answered,
every word stored before the release was accepted must hold, in the
acknowledged view, a value that the store history allows, and every write
that the router took before the release was accepted must have been
acknowledged. This is the retirement check of R2. Writes taken before a
core reset stay in that check after the reset, so a release answered
before their acknowledgments fails the run (case M3).

Another cluster's writes are applied to the L2 directly, to lines that
the cores only load. The region table model follows the configuration
packets that the router delivers, and a line counts as certainly shared
only while no table write is still settling.

4 Router and L2 model
=====================

The router takes every flit at ``noc_tx``, holds it in its port buffer
and forwards it into the network, returning a transmit credit a set
number of cycles later. The L2 applies a write by its word mask and
answers with an acknowledgment, and answers a fill request with two fill
flits, half 0 first. Request and answer latencies are drawn for each
message, so acknowledgments return out of order. Answers, injected
packets and held messages are sent on ``noc_rx`` within the 16 receive
credits, one per cycle. Tests can hold acknowledgments, fills or
forwarding, stall either direction at random and inject configuration
packets, packets of kind 3, stray acknowledgments and stray fill flits.

The link reset is modelled by the router rules of the interface
document, section 7.5. The router port is reset with ``rst_noc_n``: it
drops its port buffer and queued answers, holds 16 receive credits and
owes no transmit credit. The network is not reset. Every answer to a
request from before the reset is discarded on arrival, and no new request
is forwarded until all of them have arrived. The first flit after the
reset is sampled on the fourth ``clk_noc`` edge after ``rst_noc_n``
rises, the earliest that rule 4 allows. Writes that the port forwarded
before the reset are performed at the L2 in the first ``clk_noc`` cycle
of the reset, which keeps rule 5, and the model fails a run in which it
performs such a write after the reset. The reset runs fail when no
answer was in flight across a reset, since the rule would then go
unexercised.

The router checks the following rules.

.. table:: Link checks

   =========  ====================================================================
   Interface  Rule
   =========  ====================================================================
   4.2        a flit only within the transmit credits, a credit in cycle n
              counting from cycle n+2
   4.2        no receive credit beyond the 16 given, and all 16 back when the
              link is idle
   4.1, 4.3   a write has a mask, no data outside it and an entry below
              ``TRACKER_ENTRIES`` that is not in use, and at most
              ``TRACKER_ENTRIES`` writes and 256 words are unacknowledged
   4.3        no second write of a half line while the first is unacknowledged
   4.1, 4.4   a fill request has no mask, data or half bit, names its bank,
              and comes only with no write of its line outstanding and no fill
              of its bank being answered
   7.4        no flit later than 9 ns after ``rst_core_n`` falls, and after the
              pin rises no request until every answer then due has arrived
   7.4        every receive credit still spent when a core reset ends in which
              more configuration packets were sent than the CCU has credits
   =========  ====================================================================

With forwarding held, the CCU must stop at exactly eight flits. This
credit probe runs after every reset test and shows that no transmit
credit was lost or doubled.

5 Port checks around reset
==========================

``ccu_tb_check`` watches the ports through every reset. The rules below
come from the interface document, section 7.3. Outputs are sampled at ``clk_core`` or
``clk_noc`` edges. Output flops of the ``clk_noc`` domain clear one edge
after its synchronizer, so they are judged from the fourth ``clk_noc``
edge after ``rst_noc_n`` falls.

.. table:: Reset checks

   =================================  ==========================================================
   Ports                              Rule
   =================================  ==========================================================
   ``core<i>_req_ready``,             0 from the fourth ``clk_core`` edge after a reset pin
   ``core<i>_rsp_valid``              falls, while it stays low
   ``noc_tx_valid``,                  0 from the fourth ``clk_noc`` edge after ``rst_noc_n``
   ``noc_rx_credit``                  falls, while it stays low
   ``core<i>_req_ready``              first 1 on the fourth ``clk_core`` edge after a core reset
                                      of more than 20 ns ends, or the fifth; by the 24th edge
                                      after a shorter one began; by the tenth edge after a link
                                      reset ends; on the same edge at all four ports
   all outputs                        known from the eighth cycle after both resets
   =================================  ==========================================================

Verilator simulates two states, so the check of known outputs acts only
in a four-state simulator.

6 Runs
======

Each run is one plusargs entry, and ``make sim`` runs them all. The
workload run is the one whose activity gives power. The runs and what
they cover are listed below, with the review findings of the design
review by their numbers.

.. table:: Top-level runs

   ====================  ============================================================  =============
   Run                   Content                                                       Covers
   ====================  ============================================================  =============
   workload              5,000 cycles of mixed loads, stores, acquires, releases and   R15, R16, R19
                         foreign writes on all cores; load and store hit latency in
                         every bank; release of 256 full lines; the same under misses
                         on three cores; 3,000 more cycles of mixed traffic
   cache                 store allocation then load miss, with the release's mask;     R1, R3, R4,
                         buffered rows ahead of a fill; memsets and two cores storing  R5, R6, R7,
                         one new line; partial and full store streams at their exact   S1, M1
                         rates; hits over four banks at one a cycle; a miss answered
                         during a hit stream, and three misses with interleaved fills
                         answered into one bank's hits; misses of one core in three
                         banks answered into its hit stream to the fourth, which
                         fills that bank's response queue; a fill waiting for the
                         port under hits together with a buffered store, and with
                         a release's row reader, at swept fill delays; a picked line
                         replaced and refetched at 12 delays, with and without hits;
                         a fill request right behind its line's last row at 16
                         delays; a release that writes words of a line whose fill is
                         outstanding; the message model's case of a drain that
                         overtakes a fill
   drain                 the last line of bank 3 alone and under saturating hits;      R2, R3, R5,
                         bank 2 saturated by three cores; a release of 256 full lines  R11, R13,
                         with acknowledgments held until the tracker fills, and an     R19, S3, M4
                         acquire meanwhile; credit probe; all banks starting together
                         with out-of-order acknowledgments; a word written again
                         while its first write is unacknowledged, with the first
                         write in each tracker entry in turn; a fully dirty bank with
                         one line of each set evicted; a store swept across the first
                         pick of a walk; stray acknowledgments; the message model's
                         case of one half line written twice
   coherence             region table private to shared and the next acquire; each of  R10, R11, S4
                         the eight region entries alone; fills of the two banks of
                         one arm interleaved, one private and one shared; a stray
                         half 0 of another region between the halves of a fill; a
                         fill overtaken by an acquire, with and without a class
                         change; acquires against fills in three banks; packets to an
                         unused address, the write-limit address and of kind 3, and a
                         burst of 24; stray fill flits and a repeated half 0; four
                         cores releasing and acquiring in one cycle
   random collide        random traffic on 3 sets and 4 tags (one private), with       R7, R11
                         collisions on rows, lines and sets, stores of no word,
                         quick, out-of-order and stalled links, fills and
                         acknowledgments held in bursts, and region table rewrites
   random wide           the same over 32 sets and 6 tags                              R7
   reset_core            ``rst_core_n`` in mid-traffic, six rounds: plain,             R8, S4, S5,
                         acknowledgment burst, transmit FIFO full, a region write and  M3
                         19 more packets during the reset, filling the fill and
                         configuration FIFO, answers still in the network with a
                         packet while the link discards, minimum length; a reset that
                         meets a release backed up into the staging store; the
                         message model's case of an empty release after a core reset,
                         held while the router holds the earlier write and answered
                         only after its acknowledgment
   reset_noc             the same rounds with ``rst_noc_n``, with a packet at the      R8, S2, M2,
                         first flit that the router may send; the staging store case;  M3
                         the message model's case of a fill held across a link reset;
                         an empty release after a link reset with the earlier write
                         in the network
   reset_min             each reset alone and both together at their minimum lengths   R12
                         (10 ns and 5 ns), swept in 0.45 ns steps across a write's
                         and its acknowledgment's clock crossings; packets crossing
                         while a reset falls; both resets overlapping; test mode;
                         from a random start
   stray_answer_reset    ``rst_core_n`` low for its minimum length while writes of     R11
                         entries 0 to 4 are out, then one stray answer and twelve new
                         stores and a release, with entry 0 acknowledged about 300 ns
                         late. Three rounds, one stray each: an acknowledgment of
                         entry 40, a fill flit for a line that no bank fetches, and
                         every acknowledgment sent twice. Nothing may reach
                         ``noc_tx`` and no release may be answered before entry 0's
                         acknowledgment
   repeated_ack          16 writes out with their acknowledgments held and more        R11
                         waiting; entry 6 acknowledged and acknowledged again 1 to 4
                         cycles later, in three rounds. Entry 6 may be sent again
                         only once, and every release is answered only after the L2
                         has acknowledged its writes
   early_fill            a fill flit for a missing load's line that reaches            R11
                         ``noc_rx`` 1 to 3 ns after the miss, before the fill request
                         is at ``noc_tx``, with words that no core stored; bank 2
                         first, then every bank. The load must return the L2's words
   scattered_acks        with 32 tracker entries. Three rounds of 24 dirty lines       R11
                         released with acknowledgments held until all 32 entries are
                         in use, stray acknowledgments of entries 32 and 63, then
                         every write acknowledged singly in random order. Each freed
                         entry must go to the next write while writes wait, and the
                         release is answered only after its last acknowledgment. Then
                         a release of 256 full lines with latencies of 2 to 30 ns
   ====================  ============================================================  =============

Each round of the stray_answer_reset, repeated_ack and early_fill runs
fails as not exercised when its case did not occur at the ports,
because each depends on the design's timing
(the stray flit must arrive before the request, the repeat before the
entry is sent again). Every receive credit must come back at the end of
each round. The port check of ``ccu_tb_check`` follows every tracker
entry from its write at ``noc_tx`` to its next acknowledgment at
``noc_rx``, stray ones included, and fails a write that names an entry
still in use. The three runs failed on the RTL before the receive link
checked answers against its requests (tracker entry reused while
unacknowledged, a write sent during the discard, and a load answered
with the stray flit's words) and pass after it.

The response backlog case of the cache run checks the response path of
sections 4.3 and 6.3 of the specification. A bank's response queue holds
up to three responses, its oldest leaves only in a cycle with
``rsp_ready`` high, and each core takes one response a cycle by round
robin over the banks. Core 0 misses in three banks with their fills held,
and each miss is followed by a load of its set, which cycle 3 holds, and
a hit behind it. Core 0 then queues 60 hits to the fourth bank. Once the
fills are released, the three banks answer core 0 together and the
fourth bank's responses wait at the round robin, so its skid buffer and
response queue fill while its pipeline holds and its data SRAM is idle.
Every response is judged by the scoreboard and the reference model. The
case runs eight times, twice with each bank as the fourth, with the fills
released 5 to 19 cycles after the hits are queued.

The staging store case of the reset_core and reset_noc runs checks
section 5.11 of the specification, by which a reset empties the staging
store and frees every tracker entry, and section 7.5, by which the link
side empties the transmit FIFO when it sees the reset. A release of 64
full lines runs with acknowledgments held until the tracker's 16 writes
are out and the rest have backed up into the staging store and the
banks. The reset pin then falls at a random point of a ``clk_core``
cycle for 30 to 50 ns, and the acknowledgments stay held for 100 cycles
after the ports are ready. No write may reach ``noc_tx`` after the
reset, and a release after it must find nothing to write. A credit probe
follows.

The plusargs of each run are listed below, in the order in which
``make sim`` runs them.

.. table:: Run plusargs

   ====================  ==================================================================
   Run                   Plusargs
   ====================  ==================================================================
   workload              ``+test=workload +seed=1``
   cache                 ``+test=cache +seed=2``
   drain                 ``+test=drain +seed=3``
   coherence             ``+test=coherence +seed=4``
   random collide        ``+test=random +profile=collide +seed=11``
   random wide           ``+test=random +profile=wide +seed=12``
   reset_core            ``+test=reset_core +seed=5``
   reset_noc             ``+test=reset_noc +seed=6``
   reset_min             ``+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7``
   stray_answer_reset    ``+test=stray_answer_reset +seed=13``
   repeated_ack          ``+test=repeated_ack +seed=14``
   early_fill            ``+test=early_fill +seed=15``
   scattered_acks        ``+test=scattered_acks +seed=16``, 32 tracker entries
   ====================  ==================================================================

The first nine runs took 10.5 s of simulation together on the RTL
(``rtl_simulation_s`` of ``signoff run signoff/skopelos_ccu.toml --only
bench,coverage``, run V1), and the next three add under 0.5 s in
``make sim``. On two cores beside the coverage check, that
bench check takes 130 s with the build. The scattered_acks run takes
0.4 s, and its own build about two minutes with four threads.

The delivered tracker has 16 entries, and the specification, section
5.7, accepts 16 to 48. The scattered_acks run is built with 32 entries
by ``make sim-tracker32``, which ``make sim`` also runs. Verilator sets
only the top's parameters from the command line and takes no defparam
of more than one level, so the build compiles a copy of
``rtl/ccu_drain.sv`` from the build folder, in which sed has changed the
default of 16 to 32. The build stops when that default line is not
found. The define ``CCU_TRACKER_ENTRIES`` gives the same size to the
bench's ``TRACKER_ENTRIES`` and to ``ccu_ref_drain``, and is 16 when it
is not given, so the 16-entry build is unchanged. The port check, the
router model and the scoreboard take the tracker size from
``TRACKER_ENTRIES`` alone. The sign-off bench runs on netlists of 16
entries and does not include the run.

In each round of scattered_acks the router model must see exactly 32
writes unacknowledged before the first acknowledgment, and at least one
entry from 16 up must be freed and taken again. During the release of
256 full lines it must see more than 16. That count stays below 32,
because writes still crossing to ``noc_tx`` and acknowledgments still
crossing back hold tracker entries that the ports do not show.

The run failed on a copy of this checkout whose receive link and link
model came from before the due bit for every value of the tracker id.
Its first error came at 992.814 ns, where entry 16, acknowledged at
791.814 ns, was not taken again within 200 cycles while 16 writes
waited, and the run stopped 200 ``clk_core`` cycles later. It passes on
the RTL of this checkout (run V5).

``make ref-compare`` also runs seed 1 with 32 entries
(``make ref-compare-tracker32``), built from the same copy of
``ccu_drain``. That seed sends 1,825 of its 11,474 writes from entries
16 to 31 and shows no difference.

7 Drain engine unit testbench
=============================

The top ties ``issue_limit`` to 256, so R9 is tested on ``ccu_drain``
alone. ``ccu_drain_tb`` drives the four row ports, ``release_start``,
``issue_limit``, ``tx_credit_return`` and the acknowledgments as section
3.2 states them, and the instance is ``dut`` here too. The drain
engine's own reference model, ``ccu_ref_drain``, runs beside it on the
same inputs. ``row<b>_ready``, ``release_done`` and ``tx_valid`` are
compared with the model in every cycle, and the other transmit fields in
every cycle with ``tx_valid`` 1. ``make sim-drain`` runs the bench with
seeds 1 and 2, and the drain engine's sign-off runs the same two seeds
as its extra bench, where they count for coverage and mutants.

The bench computes the issue decision of section 5.6 from the ports
alone. For every flit it checks the following.

* The credit count K + R is above zero.
* A write is admitted with C + w at most the limit of two cycles earlier,
  or with C = 0.
* A write takes the lowest tracker entry free at the start of its
  decision cycle, and the entry is below 16.
* No valid entry holds the write's half line, or either half of a fill
  request's line.
* Each bank's items reach the transmit port in order, paired as section
  5.3 pairs them, with words outside the mask cleared.

``release_done`` may come only after every write of the walk has been
issued and its acknowledgment applied. ``tx_valid`` and ``release_done``
are 0 in reset, and ``row<b>_ready`` is 0 in reset and in the first
cycle after it. The transmit payload is judged only in a cycle with
``tx_valid`` 1, because the interface leaves it undefined otherwise.

The bench holds the tracker size of the specification, section 5.7, as
a constant, since it may not read the parameter of ``dut``. With
acknowledgments held, the engine must issue exactly that many writes and
take exactly as many rows as section 5.5 gives it room for. With full
lines every flit holds two rows, and the engine holds E issued writes,
64 staged flits, two in the flit register and one complete flit in each
pairing register, with two more rows in each skid buffer: 180 rows with
E = 16. One flit per cycle needs each acknowledgment at ``ack_valid``
within E - 3 = 13 cycles of its flit's ``tx_valid`` (section 5.13). The
rate test schedules each acknowledgment 7 to 10 cycles after its flit,
which leaves three cycles for acknowledgments that queue at the single
port, and each credit 3 to 5 cycles after it. The rate must be at least
990 flits per thousand cycles.

The sequences are the limits 0, 7, 8, 256 and 511; the limit lowered
below the count in mid-drain to 16, 0 and 9 and raised again; partial
flits trickling in under limits of 8 to 21 words, so that the count
often decides by a word or two; repeated half lines and fill requests
behind outstanding writes; a fill request straight behind the last
write of its line, which must take that write's match in the cycle it
issues; a half line written twice in a row behind 0 to 15 unacknowledged
writes, in either flit register slot; a write staged for one cycle under
a limit of 8 and admitted while a second write of its half line waits in
the flit register; fill requests staged among writes in two rounds one
entry apart;
stray, out-of-range and repeated acknowledgments; a release
start during a walk and an empty release; acknowledgments held until the
staging store fills; the sustained rate with acknowledgments inside the
tracker's window; and resets of one to three cycles in mid-drain.

8 Figures
=========

The workload run prints two figures. ``load_hit_cycles`` is the number of
cycles from the cycle in which a load is accepted to the cycle of its
response, for a second load of a line with nothing else in flight,
measured in each bank and reported as the largest. The goal is at most 7.

``drain_flit_permille`` comes from a release of 256 fully dirty lines,
512 writes. It is 1000 (N - 1) / T, where N is the number of writes and
T the time from the first write to the last at ``noc_tx`` in
``clk_core`` cycles. Because the writes are timed on the ``clk_noc``
side, the figure carries up to 2 per mille of crossing jitter. The goal
is at least 990.

The figure is defined with every acknowledgment reaching the issue
decision within the tracker's window. With 16 entries the specification,
section 5.13, leaves the router and the L2 6.25 ns from ``noc_tx_valid``
to ``noc_rx_valid``, or 4.00 ns when synchronizer stages resolve late,
which Verilator never does. During the measurement the router model
forwards each write 1 to 2 ns after it takes it, the L2 answers 1 to 2 ns
after that, and the acknowledgment is at ``noc_rx_valid`` in the next
``clk_noc`` cycle, 3 to 5 ns after the write. Credits return one cycle
after each flit leaves the router's port buffer.

9 Results
=========

The results below come from the bench checks on the RTL of this
checkout, ``signoff run signoff/NAME.toml --only bench,coverage`` for the three
levels (run V1), and for the
unit bench from the coverage check of ``ccu_drain`` in the same run.
Every top-level run compares its port trace with ``ccu_ref`` and every
unit bench run with ``ccu_ref_drain``, and no run shows a difference.

.. table:: Results

   ================  ======  ==================================================
   Run               Result  Figures or notes
   ================  ======  ==================================================
   workload          pass    ``load_hit_cycles`` 6, ``drain_flit_permille`` 1001
   cache             pass    hits behind a response backlog answered after 15
                             cycles at most
   drain             pass    16 writes issued with acknowledgments held
   coherence         pass
   random collide    pass
   random wide       pass
   reset_core        pass    the empty release of case M3 is still open after
                             100 cycles with the earlier write held, and is
                             answered after its acknowledgment
   reset_noc         pass    2 writes from before a link reset performed while
                             ``rst_noc_n`` was low
   reset_min         pass
   drain unit bench  pass    seeds 1 and 2: 16 writes and 180 rows with
                             acknowledgments held, 1000 per mille
   ================  ======  ==================================================

The mutant checks of the three levels (``signoff run signoff/NAME.toml
--only mutants``, run V1) gave the results below, with the drain engine's
unit bench counted as its extra bench.

.. table:: Mutants caught

   ================  ===========  ============  =========================================
   Level             All          Control       Survivors
   ================  ===========  ============  =========================================
   ``skopelos_ccu``  29 of 30     19 of 20      21, a word count off by one in the flit
                                                register, and 103, a lost reset of
                                                ``c3_taken`` in bank 3
   ``ccu_bank``      29 of 30     19 of 20      11, the clock of MSHR line buffer row 3
                                                inverted, and 92, tag reads in idle
                                                cycles
   ``ccu_drain``     29 of 30     19 of 20      28, the staged flop array not loaded in
                                                reset, and 103, extra staging reads
   ================  ===========  ============  =========================================

The response backlog case of the cache run catches mutant 6 of the bank,
which reloads entry 2 of the response queue in every cycle. While that
entry is valid the pipeline holds, but the push data follows the data
SRAM output, which changes once the SRAM is idle. The third queued
response then leaves with the wrong data, and the reference model and
the scoreboard both fail the run. In the check before this case was
added (the sign-off run of R3), the mutant survived every run.

The checks were repeated on this checkout with no bench file changed
(run V2). They drew the same mutants, caught the same 29 and 19 at each
level and left the same six survivors. After the receive link began to
check answers against its requests, the checks were run again with the
three new runs (``make ci`` on a clean clone). They caught 29 and 19 at
each level and left the same six changes. The top's list of mutants is
drawn from its new netlist, so its lost reset of ``c3_taken`` is now
mutant 103, which was 104 before.

No bench case can catch a survivor, because none of them changes a port
of ``skopelos_ccu`` under the rules of the interface document. Each has
instead a proof in SBY (section 13), which stands in place of a test
once it passes. All six proofs pass (run V3). The check still
counts all six, since its own proof step gives up after about a minute,
so they stay listed below.

.. table:: Survivors

   ================  ======  ===================================  ==============================  ==========================
   Level             Mutant  Change                               Proof                           Run V3
   ================  ======  ===================================  ==============================  ==========================
   ``skopelos_ccu``  21      bit 0 of one partial sum of the      ``ccu_drain_limit``             proved
                             flit register's word count stuck
                             at 1
   ``skopelos_ccu``  103     reset of ``c3_taken`` lost in        ``ccu_link_reset_length`` and   both proved
                             bank 3                               ``ccu_bank_pair.mutant104``
   ``ccu_bank``      11      clock of MSHR line buffer row 3      ``ccu_bank_mshr_pair``          proved
                             inverted in its clock gate
   ``ccu_bank``      92      tag SRAM enabled in every cycle      ``ccu_bank_pair.mutant92``      proved
   ``ccu_drain``     28      staging flop array not loaded in     ``ccu_drain_stage.mutant28``    proved
                             reset
   ``ccu_drain``     103     staging SRAM read whenever the       ``ccu_drain_stage.mutant103``   proved
                             decision admits the head
   ================  ======  ===================================  ==============================  ==========================

By the top-level bench alone the drain engine's mutants reach 25 of 30,
short of the 26 that a release counts without the extra bench (the note
of the drain engine's check in runs V1 and V2).

The coverage check of each level (``signoff run signoff/NAME.toml --only
bench,coverage``, run V1) gave the figures
below, over all runs of the benches that count for the level. Nothing is
left uncovered, and no code is excluded.

.. table:: Line and branch coverage

   ================  ===================  ===================
   Level             Lines                Branches
   ================  ===================  ===================
   ``skopelos_ccu``  1058 of 1058, 100%   465 of 465, 100%
   ``ccu_bank``      417 of 417, 100%     244 of 244, 100%
   ``ccu_drain``     238 of 238, 100%     104 of 104, 100%
   ================  ===================  ===================

10 Limits of the checks
=======================

The bench judges latency only where the specification states a number:
acquires, uncontended load and store hits, the first ready after reset,
the store streams, a hit stream over four banks and the retirement bound
of a saturated bank. Every other cycle is held to the reference model,
so a difference in timing that the specification leaves free still fails
a run until the model follows it. The model is not compared on
``scan_out`` or on payloads while their valid is 0. The top level cannot
see how far the drain engine backs up into the banks, so the staging
store's capacity is checked in the unit bench alone. Rule 5 of the link reset binds the router, so the link reset
variant of case M3 checks the router model's own behaviour and the
CCU's answer together, and cannot show a fault of the CCU alone.

``make ref-compare`` judges only the difference between the RTL and
``ccu_ref``, and has no check that traffic keeps moving. With 32
entries, the receive link and the link model from before the due bit
for every tracker id both drop the acknowledgments of entries 16 and
above, and seed 1 still passes, although its cores get 11,247 requests
accepted against 48,602 on the present RTL. The same RTL against the
present model fails on ``noc_rx_credit`` in cycle 1008.

The 32-entry build runs scattered_acks and one comparison seed only.
The other runs of ``make sim`` passed on it once, by hand, and are not
in the makefiles. The sign-off bench, its coverage and its mutants use
16 entries, and the drain unit testbench (``ccu_drain_tb``) is written
for 16 entries and is not run at 32. The check that an entry from 16 up
is taken again names the boundary of the fault that the run was written
for, not the tracker size.

11 Four-state check
===================

A small Icarus bench, ``flow/check/four_state.sv``, runs the RTL of
``skopelos_ccu`` with the SRAM models in four-state mode, so every flop
starts unknown. Both resets are held low from time 0, ``rst_noc_n`` for
5.3 ns and ``rst_core_n`` for 10.3 ns, with ``clk_core`` at 1.25 ns and
``clk_noc`` at 1.00 ns offset by 62 ps. Inputs change between edges and
idle at 0. After 200 idle ``clk_core`` cycles each core sends loads,
stores and fences, answered by a router model that returns credits,
acknowledges writes and answers fill requests.

The control outputs listed below are checked at every edge of their clock
after both reset pins are high. Payloads are checked only while their
valid is 1.

.. table:: Four-state checks

   ====================================  ==========  ==============================
   Port                                  Clock       Checked
   ====================================  ==========  ==============================
   ``core<i>_req_ready``                 clk_core    always
   ``core<i>_rsp_valid``                 clk_core    always
   ``core<i>_rsp_id``, ``_rsp_data``     clk_core    while ``rsp_valid`` is 1
   ``noc_tx_valid``                      clk_noc     always
   ``noc_rx_credit``                     clk_noc     always
   other ``noc_tx_*``                    clk_noc     while ``noc_tx_valid`` is 1
   ====================================  ==========  ==============================

``make four-state`` passes on ``FOUR-STATE PASS`` and a clean exit. A run
also fails when a request is not answered or the link carries no fill
request or write. ``make four-state-fails`` runs the same bench on a copy
of ``rtl/ccu_port_unit.sv`` without the reset of its request count and
passes only when the bench reports ``core<i>_req_ready`` unknown. Note
that Icarus takes the else branch of an ``if`` on an unknown reset, so a
flop that reloads a known value every cycle hides a missing reset from
this check.

12 ECO revision
===============

The ECO revision drives ``issue_limit`` from the write limit register
of the interface document, section 5.3. Its RTL, reference model and
bench changes are kept as one patch, ``eco/write_limit.patch``, so that
the checkout itself stays the base revision. ``make eco-sim`` copies
``rtl/``, ``tb/``, ``model/`` and the file lists to the build folder,
applies the patch and runs every top-level run on the copy, the two
limit runs included. The reference model loads the limit from the same
packet at the same ``clk_core`` edge as the decoder, and its port trace
is compared as in section 1. ``make eco-check`` only checks that the
patch still applies to the checkout, and ``make eco-check-fails`` shows
it failing on a copy whose decoder differs in one context line.

The runs that the ECO revision adds are listed below. The count reaches
the limits 0, 7, 8 and 64. The limits 143 and 144 lie on either side of
16 writes counted at nine words each, which is how mutant 21 of the top
counts them (section 9), and 511 is the largest limit.

.. table:: ECO revision runs

   ==============  =============================================================  ================================
   Run             Content                                                        Plusargs
   ==============  =============================================================  ================================
   limit           the limit from reset, then 0, 7, 8, 64, 143, 144 and 511. At   ``+test=limit +seed=8``
                   each, 32 full lines are released with acknowledgments held,
                   then 400 cycles of mostly partial stores and releases run
                   with answer latencies of 2 to 20 ns
   limit_change    a release of 256 full lines, with the limit lowered to 16      ``+test=limit_change +seed=9``
                   and 0 and raised to 9, 64 and 256 in mid-drain. The limit
                   lowered to 24 behind 16 held writes. Packets raising the
                   limit from 8 to 64 and lowering it again, at 24 offsets
                   in a drain. The limit after a core reset and after a link
                   reset, and a packet sent during a core reset
   ==============  =============================================================  ================================

Two checks are added. With acknowledgments held, the number of full
writes sent must equal the last column of the interface document's
table of write limits, and 3 once the 16 writes held ahead of a limit of
24 have been answered. At ``noc_tx`` every write must keep the port rule
of section 5.3 of that document, counted against a bound that follows
the limit packets at ``noc_rx``. A raised limit enters the bound when
its packet arrives, a lowered one 60 ``clk_core`` cycles later, and
either reset restores 256. The check is in ``tb/ccu_tb_limit.svh`` with
the runs and acts in every run of the revision. The coherence run's
packet of value 0 to address 8 therefore leaves the limit at 0 for the
rest of that run, which must still not mark the region table.

The results of ``make eco-sim`` on this checkout are given below. Every
run compares its port trace with ``ccu_ref`` without a difference.
``make eco-ref-compare``, the eight random seeds of 100,000 cycles on
the patched copy, whose packets load random limits now and then, also
shows no difference.

.. table:: ECO revision results

   ================  ======  ==================================================
   Run               Result  Figures or notes
   ================  ======  ==================================================
   workload          pass    ``load_hit_cycles`` 6, ``drain_flit_permille`` 1001
   cache             pass
   drain             pass
   coherence         pass
   random collide    pass
   random wide       pass
   reset_core        pass
   reset_noc         pass
   reset_min         pass
   limit             pass    full writes held: 16 from reset, 1 at limits 0,
                             7 and 8, 8 at 64, 16 at 143, 144 and 511
   limit_change      pass    3 writes after the lowered limit of 24, 16 after
                             either reset, 8 under a limit of 64 sent during a
                             core reset
   ================  ======  ==================================================

The runs were also seen to fail on bad inputs, each on the patched copy
with the RTL changed by hand. The base revision's RTL, which ignores the
packet, fails both limit runs on the model comparison and on the port
rule. A copy whose limit reaches ``u_drain`` one cycle late fails the
limit_change run on the model comparison. Mutant 21 of the top, which
the base revision's runs leave alive, fails both runs once the sum in
the flit register counts a word more in every flit, or in every flit
whose mask bits 0 and 1 are equal. The mutant check of
``signoff`` has not been run on the ECO revision. ``make eco-sim-fails``
repeats the first of these mutant readings.

No port shows the limit's reset value apart from any other value of 128
or more, because 16 tracker entries never hold more than 128 words.

13 Proofs of the survivors
==========================

Each proof compares the RTL with a copy that carries one surviving
mutant. ``formal/mutant_copies.py`` writes the copies into the build
folder from ``rtl/``, renaming the module and changing exactly one line
as the check's ``mutants.csv`` describes it, and stops when that line is
no longer in the RTL. A wrapper in ``formal/`` drives the original and
the copy from the same inputs and asserts that every output the rest of
the design uses is equal. The SRAM macros are cut out. Both copies must
then write the same words at the same addresses. A read returns the
same word to both when both read the same address in the cycle before,
and an SRAM that both copies drive alike in every cycle (the bank's
data SRAM) always returns the same word to both. The wrappers also
assert the registers of the two copies equal, except where the mutant
may leave a difference that nothing reads, which makes the proofs
inductive.

A proof step is one rising edge of ``clk_core``, and the clock gates
become clock enables (``formalff -declockgate``). Mutant 11 changes a
clock gate itself, so its proof runs on both edges of a clock that
toggles at every step. Every register starts at 0 and the reset is low
for the first two edges, as at power-on. Later resets come at any time
unless a proof says otherwise. The proofs run in SBY with k-induction in
``smtbmc`` on z3, and ``make formal`` runs them outside CI. A proof
passes only on SBY's PASS within ``FORMAL_TIMEOUT`` (900 s unless set),
and a failed, undecided or timed-out proof fails the target.

The two proofs of the bank run z3 on a fresh problem for each check,
with one variable per register and step
(``smtbmc --unroll z3 -- --noincr``). z3 then substitutes the registers
that the wrapper asserts equal, so the logic of the two copies becomes
one expression and only the mutated logic is left to compare. The other
proofs use the default incremental mode.

Run V3 is ``make formal`` on this checkout, with the proofs run one
after another beside a place-and-route job on the same machine. The
proofs and their results in run V3 are listed below, with the time that
``make formal`` prints for each. All seven pass, and so does
``make formal``.

.. table:: Proofs

   ==============================  ======  ================================================  =======  ======
   Proof                           Mutant  Shown                                             Result   Time
   ==============================  ======  ================================================  =======  ======
   ``ccu_drain_stage.mutant28``    28      staging store outputs and SRAM pins equal         pass     44 s
   ``ccu_drain_stage.mutant103``   103     the same, with the copy's extra reads never       pass     46 s
                                           followed by a loaded head
   ``ccu_drain_limit``             21      ``fits`` is 1 in every cycle with the top's       pass     53 s
                                           limit of 256, for any word counts
   ``ccu_link_reset_length``       104     the banks' reset is sampled low at two edges or   pass     0 s
                                           more
   ``ccu_bank_pair.mutant104``     104     bank outputs and SRAM writes equal with resets    pass     103 s
                                           of two edges or more
   ``ccu_bank_pair.mutant92``      92      bank outputs and SRAM writes equal                pass     59 s
   ``ccu_bank_mshr_pair``          11      MSHR outputs equal where the next rising edge     pass     11 s
                                           samples them
   ==============================  ======  ================================================  =======  ======

Mutant 21 changes only the word counts of the flit register, which reach
nothing but the outstanding-word count and the limits that the issue
decision compares it with. ``ccu_drain_limit`` cuts those counts free
and asserts that ``fits`` stays 1 whatever they are, because 16 entries
of at most 15 words never reach 241 and the limit less any count is at
least 241. The induction step must show that the count equals the sum
of the valid entries' words. Written as one sum of all 16 entries, that
equation was not decided by z3 in 14 minutes (run V2), nor in 600 s when
it was repeated for run V3.

The wrapper therefore keeps 16 running sums in registers of its own.
Sum k holds the words of the valid entries below k. It is reset with
the drain engine and updated as the count is, less the words that an
acknowledgment frees below k and plus the words of a write that takes
an entry below k. The wrapper asserts that each sum equals the one
below it plus the words of entry k-1 when that entry is valid, and that
the count equals sum 16. Each link then follows from two neighbouring
sums, and z3 decides the step in under a minute. The wrapper also
asserts that the lowest free entry is one-hot or zero and never valid,
that ``free_any`` is 1 exactly when there is a lowest free entry, and
that the count limits of both flit register slots and of the staged
head lie from 241 to 256. No assumption was added.

The same proof with an issue limit of 232, and the limit assertions
set to match, fails on ``fits`` in its induction step from a count of
218 against a count limit of 217 (run V3), so the proof does not pass
whatever the limit. With the limit of 256, mutant 21 changes no issue
decision of the base revision. The ECO revision's limit runs still
catch it (section 12).

Mutant 104 of run V3 (103 in the top's present list) leaves
``c3_taken`` unreset, which matters only when a reset of the bank lasts
a single edge. ``ccu_link_reset_length`` shows that
the core domain's ready flag, which is every bank's reset, is sampled
low at two edges or more, with the link side's acknowledgment cut free
and in both modes. It assumes that a reset pin, once sampled low, is
also low at the next edge, which the interface's minimum lengths of
10 ns and 5 ns more than give. Without that assumption the proof
fails. In test mode, where the pins drive the resets directly, a pulse
seen at one edge just after the domain has left reset gives the banks a
reset of that single edge. ``ccu_bank_pair.mutant104`` then assumes
resets of two edges or more.

The two proofs of the bank use the helpers of ``formal/ccu_bank_pair.sv``
as they stood in run V2, where the induction step was stopped after 30
minutes in incremental mode. A repeat in that mode for run V3 was
stopped at 600 s. The helpers assert the registers of the two copies
equal, except where a mutant may leave a difference that nothing reads,
and add the facts that the earlier counterexamples to induction broke,
such as a full write buffer never taking another store. Every one of
them is proved with the outputs. On one variable per register and step,
z3 decides the step of mutant 92 in 45 s and that of mutant 104 in
90 s.

The proofs confirm the reasons read from the RTL. The extra tag read of
mutant 92 comes only in a cycle in which nothing else uses the tag SRAM,
and cycle 3, the row reader and the row queue each use a tag only in the
cycle after a read of their own. With mutant 104, cycle 3's request flag
loads from the empty head at the second edge of a reset, so cycle 3
holds no request at the end of any reset of two edges or more, whatever
``c3_taken`` holds.

The bank's proof in this mode was also run on a copy of mutant 92 whose
response data for a store is 1 instead of 0, a difference that reaches
the port. Its induction step fails on the response queue's entries
(run V3), so the mode does not pass a bank that differs. This copy and
the drain engine's limit of 232 were one-off runs and are not kept in
the checkout.

The proof of mutant 11 leaves out the first cycle of a reset, in which
every row loads. A write of row 3 to the data SRAM in that cycle may
differ, and so may an answer, which the pipeline drops in reset. The
reset clears the line's valid and dirty bits, so the written words are
never read, but that is read from the RTL and not proved. The proof
also assumes, as the bank connects them, that the pipeline allocates
only to an idle MSHR and that the data SRAM port grants the MSHR only a
request it makes.

``make formal-fails`` runs the staging store's proof on a copy whose
read for the staged head is removed. That proof fails with a
counterexample, as it must (run V3).

14 Transmit pointer across a core reset
=======================================

A core reset clears the transmit FIFO's write pointer, several of its
Gray bits at once, and ``clk_noc``'s synchronizer may take some bits
before the reset and some after. ``ccu_noc_tx_reset`` proves that no
such mixed pointer is seen while the ``clk_noc`` side can send: whenever
``core_up`` and ``write_visible`` are 1, the synchronized pointer
equals one of the last four values of the write pointer. ``send`` is
gated by ``core_up``, so no flit leaves on a mixed pointer.

The wrapper connects ``ccu_link_reset`` and ``ccu_noc_tx`` as the top
does, with the flit fields held at zero. A proof step is 250 ps:
``clk_core`` has a period of five steps and ``clk_noc`` of four, each
from a free phase. In place of ``ccu_sync``, a model whose first stage
takes either value for every bit whose input changed within the two
steps before the edge stands in for a metastable stage. The reset pins
are free, except that each stays low for its minimum length once it
falls, and every register starts at zero, its value in reset. The
proof runs on ABC's PDR (``make formal-ccu_noc_tx_reset.masked``).

The same check without the ``core_up`` term must fail, and does: at
step 44 of its counterexample the pointer clears from 0011 to 0000, the
synchronizer shows 0010 on the ``clk_noc`` edge at which ``core_up``
falls, and ``write_visible`` is still 1 (``make formal-fails``, SBY's
BMC on Yices).

.. table:: Transmit pointer proof, run V4

   ==================================  =======================================  ======  =====
   Task                                Shown                                    Result  Time
   ==================================  =======================================  ======  =====
   ``ccu_noc_tx_reset.masked``         no mixed pointer while ``core_up`` and   pass    40 s
                                       ``write_visible`` are 1
   ``ccu_noc_tx_reset.unmasked``       a mixed pointer while ``write_visible``  fail    6 s
                                       alone is 1, as it must
   ==================================  =======================================  ======  =====

The model fixes the ratio of the two periods at 1.25, as specified, and
the metastable window at 500 ps. Other ratios and the rest of the top
are not covered.
