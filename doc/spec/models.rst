.. ======================================================================
.. models.rst              Murphi models of the coherence protocol
.. ======================================================================

11.1 Models
-----------

Two Murphi models check the coherence and ordering rules of the block.
The message model follows lines, flits and NoC messages between a bank,
the drain engine and the L2, and treats a message that its receiver does
not expect as an error. The pipeline model runs one bank cycle by cycle
with all its tables, the holds of section 4.4 and the bypasses of section
4.5. Neither model is part of the RTL or of CI.

``make model`` installs the Debian package ``rumur`` when it is missing,
generates each verifier with ``THREADS`` threads (4 by default),
compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it. The target
fails when a model reports an error or runs longer than 300 s. Logs are
written to ``build/model``.

The models are listed in the next table.

.. table:: Models

   ========  =====================================  ========================================
   Model     File                                   Scope
   ========  =====================================  ========================================
   message   ``model/murphi/ccu_messages.m``        line state of a bank, MSHR, drain walk
                                                    and row reader, the in-order path to the
                                                    issue decision, tracker, retirement,
                                                    NoC, L2, other clusters, core and link
                                                    resets
   pipeline  ``model/murphi/ccu_bank_pipeline.m``   one bank of section 4 by cycles: cycles
                                                    2 to 4, tag and data SRAM ports, line
                                                    state, write buffer, MSHR, drain pick,
                                                    row reader, row path and fill flits
   ========  =====================================  ========================================

Both models record data as freshness. A copy of a word is fresh when it
holds the value of the latest store to that word, so a store makes every
other copy stale and no data values are stored. Idle fields are
undefined, so that a state carries only the fields in use.

11.2 Message model
------------------

The bank has one set with one way, so that a miss to the second tag
evicts the first. Tag 0 lies in a shared region and tag 1 in a private
one. A line has two halves of one word each, so a dirty row, a write
flit and a word are the same unit. The row path, pairing registers, flit
register and staging store form one in-order queue of one item, and the
issue decision takes its head.

Every rule of the environment can fire in any state: stores, loads, an
acquire, a release when none is active and no reset holds it, a write by
another cluster to a shared word that this cluster does not own, a core
reset and a link reset. The NoC hands requests to the L2 in any order and
returns answers in any order. The L2 applies a write before it
acknowledges it, and a fill carries the L2's data at the time the L2
takes the request.

Either reset loses the cache and every request in the core domain, and
the answers to requests already in the NoC are counted and discarded
before any new request reaches the L2. After a core reset no release
starts until those answers have arrived. A link reset holds no release.
Instead the L2 performs every write from before the link reset within
the reset step, oldest first, which stands for router rule 5 of the
interface document, section 7.5.

The sizes are given in the next table.

.. table:: Message model sizes

   ================  ============  ========================================
   Item              Size          Note
   ================  ============  ========================================
   banks             1             one set, one way, tags 0 and 1
   line              2 halves      one word each
   tracker           2 entries
   transmit credits  2             requests in the NoC, besides those from
                                   before a reset
   in-order queue    1 item        row, walk-done token or fill request
   write limit       0 or 2 words  0 fits no flit, 2 never binds before the
                                   tracker
   ================  ============  ========================================

The model leaves out the following.

* A second bank. Retirement with several banks differs only in the count
  of walk-done tokens, and fills of different banks are not ordered.
* Pairing of two rows into one flit and the flush by a token or fill
  request. A flit here is one row.
* The depth of the staging store, and transmit and receive credits
  beyond the transmit FIFO's room.
* Configuration packets, the region table and ``acquire_all``, so R10
  and the packet kept through a core reset (section 7.5) are not covered.
* The two flits of a fill arriving apart. A fill is one answer.
* A write from before a link reset that the network discards. Router
  rule 5 allows it, but the model performs every such write.
* Limits under which some flits fit and others do not. With flits of
  one word the model has no such limit.

11.3 Pipeline model
-------------------

The model follows sections 4.2 to 4.11 cycle by cycle. One rule firing is
one ``clk_core`` cycle, decisions read the state at the start of the
cycle and every change is made at its end. The bank is cut to one set of
two ways, three tags, and two rows of two words in each line. A fill
flit carries one row. Freshness is recorded for word 0 of every row, and
a store enables word 1 alone (a partial store) or both words (a full
store). Words are treated alike by every rule, so word 0 stands for any
word. The wait count at which a data SRAM requester becomes urgent is 2
instead of 4, which shortens the waits and keeps the order of grants.

Each cycle may bring a request on the pins and one event: an acquire, a
``walk_start``, the first flit of a fill, or ``row_ready`` low. A walk
starts only after the previous walk's token has left the bank, because
the drain engine serves one release at a time. The L2 answers a fill
request in any cycle after it leaves the row queue, with the two flits in
consecutive cycles. Every line is shared.

One run explores two starts, listed in the next table. Both allow any
number of events.

.. table:: Pipeline model starts

   ========  ==========================  ============================================
   Start     Bank at start               Requests
   ========  ==========================  ============================================
   general   empty                       3 of any kind
   stream    both ways valid and clean   4, all to the two present tags, with no
                                         acquire, so every request hits and the
                                         stream can fill the write buffer and hold
                                         the data SRAM port
   ========  ==========================  ============================================

The model leaves out the following.

* A second set. Hits to another set under a miss are not run, and the
  fill's wait for write-buffer entries of its line (section 4.8) is never
  reached, because every request is held while the MSHR is busy.
* The two-entry input buffer, which is one register here, and the
  response queue, so ``rsp_ready`` is always high and the response holds
  of section 4.4 are not run.
* ``acquire_all``, private lines and reset.
* Request sequences longer than the budgets above.

11.4 Checks
-----------

The properties that each model checks are listed in the next table.

.. table:: Model checks

   =========  ========  ============================================================
   Class      Model     Property
   =========  ========  ============================================================
   ownership  message   a release retires only when every word stored before it
                        started is in the L2, or a later store has replaced it
   ownership  pipeline  a walk sends every word that was dirty when it started
                        before its token, a dirty bit is cleared only with the
                        word's latest value sent, and a victim is replaced only when
                        it has no dirty word
   data       both      a load returns the latest store, or after an acquire the
                        L2's value of a shared word, and a fill neither installs a
                        stale word nor overwrites a dirty one
   order      message   no write overtakes an older write of the same half in the
                        NoC, no fill request overtakes a write of its line, and at
                        most one write of a half is outstanding
   tags       pipeline  no request decides on a stale tag word, the MSHR never
                        writes a stale tag word, and no tag is present in both ways
   messages   message   an acknowledgment of a free entry, a fill without a waiting
                        MSHR or an answer to a request from before a reset is an
                        error
   limits     pipeline  the write buffer and row queue never overflow, and an urgent
                        data SRAM requester is refused at most once more
   deadlock   message   with requests stopped, the internal actions alone retire
                        every release and answer every miss
   deadlock   pipeline  with requests and events stopped, fills answered at once and
                        ``row_ready`` high, the bank always becomes idle (a Rumur
                        liveness property)
   =========  ========  ============================================================

11.5 Results
------------

Both models pass. The figures in the next table come from ``make model``
on commit 81ec356, run with ``THREADS=3``.

.. table:: Model results

   ========  ==========  ===========  ============
   Model     States      Rules fired  Run time (s)
   ========  ==========  ===========  ============
   message   4,781,628   40,471,342   94
   pipeline  2,775,034   9,908,723    188
   ========  ==========  ===========  ============

The pipeline model's time is mostly the liveness pass, which runs on one
thread.

11.6 Counterexamples
--------------------

The first versions of the message model found the four sequences in the
next table. Each is written out as a directed case in ``tests/cases``,
and the specification states the rule that each led to.

.. table:: Message model counterexamples

   ================================  ======================================  ======================================
   Case                              Sequence                                Rule
   ================================  ======================================  ======================================
   ``murphi_link_reset_stale_fill``  a fill request reaches the L2, a link   every answer to a request from before
                                     reset follows, and the fill arrives     a link reset is discarded at the
                                     for an idle MSHR                        router, and no new request is
                                                                             forwarded until all have arrived
                                                                             (interface document, section 7.5)
   ``murphi_drain_overtakes_fill``   a store allocates a line, a load sends  the fill keeps every word of the dirty
                                     its fill request, a release drains the  mask saved with its request (section
                                     dirty half, and the fill then replaces  4.8)
                                     it with the L2's older value
   ``murphi_same_half_twice``        a half is written by a release, stored  a write is refused while a tracker
                                     again and evicted while the first       entry holds its half line (section
                                     write is unacknowledged, and the NoC    5.8)
                                     delivers the second write first
   ``murphi_release_after_reset``    a write is in the NoC when a reset      after a core reset no release starts
                                     comes, and a release with nothing       until every answer to a request from
                                     dirty then retires before the write     before the reset has arrived, and a
                                     reaches the L2                          link reset ends only when every write
                                                                             from before it has been performed or
                                                                             discarded (interface document,
                                                                             sections 3.5 and 7.4, and rule 5 of
                                                                             section 7.5)
   ================================  ======================================  ======================================

The fourth rule keeps a write from before a reset from reaching the L2
after a later release, where it could overwrite a value that another
cluster writes after acquiring. After a core reset the ``clk_noc`` side
knows when it stops discarding, and its discard state reaches the fence
unit as ``release_hold``, which holds the start of every release until
then (section 7.5). After a link reset the CCU discards nothing and
cannot see the router's count. The router port therefore lets
``rst_noc_n`` rise only when no write from before the reset is left in
the network, and a release after a link reset is served at once.

The pipeline model found no counterexample in section 4. Its first
versions stopped only on errors in the model itself.

11.7 Rules the models needed
----------------------------

The plan left the points below open. The models use the choices given.

* Either reset keeps the answers still due for requests already in the
  NoC, and nothing new reaches the L2 until they have arrived. After a
  core reset the ``clk_noc`` side keeps the requests due (section 7.5) and
  holds releases until none is due. After a link reset the router keeps the
  answers due, and the writes among those requests are performed before
  ``rst_noc_n`` rises, so no release is held.
* A fill request takes a credit but no tracker entry and no words. It is
  held while any tracker entry holds either half of its line.
* A word is due to a walk when it is dirty at the end of the cycle in
  which the walk starts, except the words of a row read issued in that
  cycle, which are already on the row path. Every store answered before
  ``walk_start`` is therefore due, and every due word is sent before the
  token.
* The bound on port waits is taken as the priority list gives it. In the
  model an urgent requester is refused at most once more, because with
  one set no hit runs beside a fill write. With hits to other sets the
  MSHR, the row reader and the write buffer can be urgent together, and
  the write buffer is then refused twice more. With the bank's count of
  4, a requester that requests in every cycle is therefore granted by its
  seventh cycle of requesting.

11.8 Rules the checks depend on
-------------------------------

Copies of the final models with one rule removed were run while the
models were written. The results, in the next table, show which rules
the checks need and which they do not. These runs are not part of
``make model``. The two rows on resets come from copies of the message
model of commit 81ec356.

.. table:: Runs with one rule removed

   ================================================  ========  ========================================
   Rule removed                                      Model     Result
   ================================================  ========  ========================================
   saved dirty mask of the fill                      both      fails, fill installs a stale word
   hold of a write whose half is outstanding         message   fails, two writes of a half outstanding
   discard of answers after a reset                  message   fails, answer from before the reset
                                                               delivered
   release hold after a core reset                   message   fails, release retires before a stored
                                                               word is in the L2
   writes performed during a link reset              message   fails, release retires before a stored
                                                               word is in the L2
   hold of a fill request behind writes of its line  message   fails, fill request overtakes a write
   token behind the walk's rows                      both      fails, release retires, or the walk
                                                               ends, before a due word is sent
   admission at a count of zero                      message   fails, deadlock with a limit of 0
   marking of the MSHR by an acquire                 message   fails, fill installs a stale word
   marking of the MSHR by an acquire                 pipeline  passes, no other cluster writes here
   set interlock for hits                            pipeline  fails, fill overwrites a dirty word
   store's dirty bits kept at the row clear          pipeline  fails, fill writes a stale word
   write-buffer bypass of reads                      pipeline  fails, load returns a stale word
   write-buffer hold of store hits                   pipeline  fails, write buffer overflows
   urgent grants of the data SRAM port               pipeline  fails, urgent requester starved
   eviction before the tag write                     pipeline  fails, victim replaced with dirty words
   cycle-4 dirty bits seen by the lookup             pipeline  fails, one tag in both ways
   tag re-read by a held request                     pipeline  fails, decision on a stale tag word
   pinned way never chosen as victim                 pipeline  passes
   fill request waits for a pinned line              both      passes
   cycle-4 store counted by the drain pick           pipeline  passes
   fill waits for write-buffer entries of its line   pipeline  passes, never reached with one set
   ================================================  ========  ========================================

The pinned way and the fill request's wait for a pinned line protect
nothing that the models check. The eviction job waits for the row reader,
and the saved dirty mask keeps the words that a walk sends after the fill
request. Counting the store of cycle 4 in the pick changes only which
walk sends the word.
