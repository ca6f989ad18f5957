.. ======================================================================
.. top_T19.rst             Run T19: the top's ECO stage again
.. ======================================================================

Run T19: the top's ECO stage on run T18's route
===============================================

Run T19 ran the top's ECO stage again on run T18's routed database and
its extraction (commits 000aeba and eff1781), then the final stage and
GDS, sign-off and the project's own checks. Detailed route and the
stages before it were not run again: the two commits change the ECO's
scripts and add settings that only the ECO reads, so the content stamps
of the earlier stages were updated by hand. The stage was run by hand
with make's command line, at twelve threads.

1 Repeaters on long wires (first ECO, T19a, dropped)
----------------------------------------------------

Run T18 left 377 pins over the 320 ps slew limit at SS, most of them on
single-load wires of 130 to 200 um from the banks' outputs and from the
top's pin buffers to the partitions' pins. The first ECO of this run
put a BUFx6f repeater on each such net, on the line from the driver to
its far loads (at a tenth of the way from a partition's output, else
at the middle, never over a partition), and routed both halves again:
205 repeaters, 315 new buffers in all and 630 nets. The incremental
route put the new halves on long, resistive paths, and the extracted
final database was far worse than run T18:

.. table:: First ECO of run T19 against run T18 (final, flow's extraction)

   ==========================  ============  ============
   Figure                      T18           T19, first
   ==========================  ============  ============
   setup at SS                 -1.8 ps       -73.7 ps
   TNS at SS                   -0.002 ns     -0.137 ns
   pins over 320 ps at SS      379           327
   worst slew at SS            574.4 ps      1,436.8 ps
   ==========================  ============  ============

The wire from ``place6772`` to its repeater, 125 um apart, came out
with 15.7 kohm and 76.6 fF, about what 400 um of M2 or M3 would have
(its layers were not read), against 340.8 ps of slew for the whole net
in run T18. The step was removed from the ECO. Long wires have to be
repeated before global route, where the router puts the critical nets
on M6 and M7.

The same route ended with two markers at one place after 64 passes, an
M2 spacing 0.013 um from ``u_bank1``'s west edge on the wire from the
bank's pin to a repeater 1.4 um away. The ECO now moves each of its own
buffers on a marker's net 3 um further from the nearest partition and
routes its nets again (``eco_route.tcl``); the database with the
markers was not used further.

2 ECO stage
-----------

The ECO of this run keeps run T18's split step and adds the repairs of
commits 000aeba and eff1781. Its log gives:

.. code-block:: text

   ECO setup round 1: 1916 cells to SLVT, worst setup 6.5 ps
   ECO setup round 2: 6 cells to SLVT, worst setup 17.8 ps
   ECO port clocks: clk_core port registers' mean 502.0 ps
   ECO port clocks: clk_noc port registers' mean 218.0 ps
   ECO port clocks: 0 clock buffers to SLVT
   ECO repeater: clknet_2_0_0_clk_core_regs, 12 of 17 loads 61.4 um away
                 behind eco_clock18400 at (28.87, 27.79)
   ECO clock: clknet_2_2_0_clk_core_regs, 1 register clock pins behind
              eco_clock18401 at (23.85, 92.47)
   ECO clock: clknet_2_3_0_clk_core_regs, 2 register clock pins behind
              eco_clock18402 at (105.99, 65.75)
   ECO clock: 3 buffers on 6 clock nets
   ECO hold round 1: 274 cells to RVT, worst hold -16.9 ps
   ECO: 2109 cells to SLVT, 274 cells to RVT
   ECO route 1: 2050 s
   ECO: 129 buffers on 226 nets, 258 nets routed again, 0 router markers

With each clock's own mean, no clock buffer of the port registers went
to SLVT (run T18: 302). Three ``u_noc_rx`` fill-clock nets with leaf
inputs over 78 ps at SS kept their wires, because their far loads lie
within 40 um of the driver, where the step puts no repeater. The 129
buffers are the three clock buffers, 86 hold buffers and 40 split
buffers; 186 single-load nets over the slew limit were left as routed,
as in run T18.

Shift mode's hold, timed in a session of its own on the routed
database, was worst at +5.6 ps (the core reset into its synchronizer),
so no endpoint of that mode fell within the 3 ps margin.

3 Final database
----------------

.. table:: The top's timing by stage, runs T18 and T19 (flow's parasitics)

   ======================  ==========  ==========  ==========  ==========
   Stage                   Setup SS    TNS         Hold SS     Hold FF
   ======================  ==========  ==========  ==========  ==========
   detailed route          -106.8 ps   -20.48 ns   -7.4 ps     -4.6 ps
   T18 ECO                 -2.0 ps     -0.002 ns   +0.1 ps     0.0 ps
   T18 final               -1.8 ps     -0.002 ns   +0.3 ps     0.0 ps
   T19 ECO (estimate)      +17.8 ps    0.0 ns      +6.5 ps     +2.6 ps
   T19 final               +15.5 ps    0.0 ns      +4.5 ps     -3.3 ps
   ======================  ==========  ==========  ==========  ==========

The final stage's extraction moved one hold path at FF by 5.9 ps
against the ECO's estimate: a scan path in ``u_port2`` from
``read_slot`` through one buffer to ``entry[305]``'s scan input. The
launch flop hangs on a leaf of ``clknet_2_0_0_clk_core_regs``, the net
whose far twelve loads the clock repeater took, and the capture flop on
``u_port2``'s gated entry clock (344.3 ps at launch, 390.0 ps at
capture, FF). The stage repairs hold on its estimate of the nets that
it changes, so the split clock net's wires came into the timing only
at the final extraction. The flow's final report
lists 378 pins over the slew limit at SS, worst 574.4 ps at
``place8607/A``, as in run T18.

4 Sign-off
----------

``signoff run signoff/skopelos_ccu.toml --record`` ran as one whole run
on the final database (eight cores, 79 minutes) and gave SIGNOFF FAIL:
26 checks passed, ``slack`` and ``electrical`` open, and ``clocks``
failed only on its pending row, which nothing under it fails any more.

.. code-block:: text

   SIGNOFF FAIL skopelos_ccu (not signed off): 26 passed; failed: clocks;
     open: slack, electrical
   slew/func/TT 37.9 ps (at most 60), u_noc_rx/fill_store[2711]$_DFF_P_/CLK;
     0 of 13049 pins over
   port_skew/func/SS/clk_core 0.051672 ns (at most 0.0625),
     u_port0/req_ready$_SDFF_PN0_/CLK at 0.6703, mean 0.6186

.. table:: The top's sign-off checks, runs T18 and T19

   ============  ==================================  ==================================
   Check         T18                                 T19
   ============  ==================================  ==================================
   electrical    open: 377 slew pins at SS,          open: 377 slew pins at SS,
                 worst 574.4 ps                      worst 574.4 ps
   slack         open: func setup -1.8 ps at SS,     open: func setup met, func hold
                 func hold -0.01 ps at FF, shift     -3.3 ps at FF, shift hold -27.3 ps
                 hold -2.1 ps at FF                  at SS and -24.2 ps at FF
   clocks        fail: 61.2 ps at one register       pass (fails only on its pending
                 clock pin at TT (limit 60 ps)       row, now removed)
   ir            1.39% VDD, 1.26% VSS                1.39% VDD, 1.26% VSS
   drc, lvs      pass                                pass (DRC 4,697 s, 258 rules)
   every other   pass                                pass
   ============  ==================================  ==================================

The shift-mode hold miss is a fault of this run's ECO. The
synchronizer's first stage was the one register clock pin of
``clknet_2_2_0_clk_core_regs`` over 62 ps at SS, so the ECO put a
BUFx12 ahead of it, which adds 35.1 ps to its clock at FF. The shift-mode
hold listing had been made on the routed database before that step,
where the same path kept +5.6 ps, and functional mode does not time
the reset into its synchronizer. Commit 82266ba takes the listing
after the clock buffers, on the ECO's database with the changed nets
estimated. Tried alone on this run's ECO database, the listing names
that endpoint at -13.9 ps with 9,260 ps of setup in shift mode, so the
stage would put a hold buffer ahead of it; no ECO has been run with it
yet.

5 The project's own checks
--------------------------

.. table:: Own checks on run T19's final databases

   ======================  ======  ============================================
   Check                   Result  Figure
   ======================  ======  ============================================
   SLVT share              pass    2,109 of 50,257 cells (4.20%), limit 32%
   utilization, channels   pass    72.5% of the L, 53.0% over the corner
                                   square; widest channel 11.89 um
   clock (6 mode and       fail    9 clock pins over 80 ps at SS, worst
   corner sessions)                84.9 ps at ``clkbuf_leaf_46_u_noc_rx/
                                   fill_clk[8]/A``; TT and FF within it
                                   (T18: 23 pins at SS, worst 122.0 ps);
                                   ``clk_core`` port registers -13.2 to
                                   +51.9 ps about their mean at SS (func)
   flat timing, func SS    fail    setup met (+5.4 ps, T18 -11.8 ps), hold
                                   met, 420 pins over their slew limit
   flat timing, func FF    fail    hold -3.6 ps (2 endpoints), 101 slew pins
   flat timing, shift SS   fail    hold -51.0 ps (1 endpoint, the reset
                                   synchronizer), 420 slew pins
   flat timing, shift FF   fail    hold -27.4 ps (2 endpoints), 101 slew pins
   scan shift, top         pass    16 of 16 chains, 2,622 s of simulation
   four-state netlist      pass    no control output unknown after reset
                                   (103 s)
   IR split                pass    top 1.39% of 2.0%; with ``ccu_bank`` 1.76%,
                                   with ``ccu_drain`` 1.98%, of 3.0%
   ======================  ======  ============================================

The four-state netlist run also passed on run T18's final databases at
the start of this session (86 s), which closes that record's unchecked
item. Flat timing reads the shift-mode hold at the reset synchronizer
24 ps worse than sign-off through the views; why was not read.
