.. ======================================================================
.. top_T10.rst             Run T10, the top's trunk and route
.. ======================================================================

Run T10: the top's trunk, useful skew and detailed route
========================================================

Run T10 starts from T8's placement (the RTL freeze netlist, commit
81ec356) and builds the clock trees and global route again with a new
partition trunk and balance (the specification, section 10.7), then
routes the top in detail. Tree, global and detailed route read the
early views of the partitions, and the analyses below read the routed
views of runs R3 and R4 as well.

1 Cause: the trunk and the derates
----------------------------------

A session of its own on T9's global-route database with the routed
views put the worst ``clk_core`` path at -64.5 ps (-83.5 ps with the
early views). It starts at ``u_bank0``'s ``rsp_valid`` and ends at the
skid register of bank 2's response head. Two causes show in the path::

   wire13454/Y (BUFx24_ASAP7_75t_L)            59.2  254.1
   u_bank0/clk_core (ccu_bank)        365.2   121.3  375.4
   u_bank0/rsp_valid (ccu_bank)                427.8  803.1
   ...
   u_response_crossbar/g_bank[2].head[126]$_DFF_P_/CLK    1710.2
   clock uncertainty                           -35.0 1675.2
   slack (VIOLATED)                                   -64.5

The trunk's buffers stood up to 150 um apart, and its last span reached
``u_bank0``'s clock pin with 365 ps of slew at SS and 68 ps later than
the placement estimate with which the tree had been balanced. Second,
the launch at a partition and the capture at a top register share no
clock path below the port, so the 5% early and late derates act on
both whole latencies. The capture register's clock arrived at 525.2 ps
late and 460.2 ps early, so the derates alone cost 65 ps there. Paths
into the partitions kept 112 ps of setup at SS, and every hold path from
a partition at least 14.3 ps at FF.

2 Fix
-----

The trunk is now buffered in spans of at most 60 um, which put 17
buffers on it, and the top's registers are clocked 40 ps after the
partitions' as useful skew. Delay stages are added until each is within
half of the last stage's step, in three rounds. The rounds ended with
the partitions' registers at 611.9 to 630.2 ps and the top's at 652.9 ps
(placement parasitics, SS), 23 to 41 ps apart::

   round 3: u_bank0 registers at 623.5 ps
   round 3: u_bank1 registers at 630.0 ps
   round 3: u_bank2 registers at 616.4 ps
   round 3: u_bank3 registers at 630.2 ps
   round 3: u_drain registers at 611.9 ps
   round 3: top registers at 652.9 ps

Repair after the tree left setup at +6.3 ps and hold at +4.8 ps (FF)
with 2,805 hold buffers (T8: 2,638).

3 Global route
--------------

Global route converged with no overflow on any layer, 1,229,607 um of
wire, in 26 min at twelve threads::

   Total          5961505       1923275           32.26%             0 /  0 /  0

Repair on its wires then read the early views and stopped at -81.1 ps
of setup (SS), with 358 more hold buffers and hold at +0.9 ps (FF).
Against the routed views, a session of its own gave::

   slow max from_part worst -69.2  u_bank0/rsp_valid -> u_port2/rsp_data[109]$_DFF_P_/D
   slow max to_part worst 14.1  u_link_reset/core_rst_n$_SDFFE_PN0P_/QN -> u_bank0/rst_core_n
   slow min from_part worst -22.7  u_drain/tx_data[2] -> u_noc_tx/entry[2123]$_DFF_P_/D
   fast min from_part worst -10.4  u_drain/tx_addr[21] -> u_noc_tx/entry[1497]$_DFF_P_/D

The new trunk arrives on time, but the fix did not close the path.
Round 2 added 53.5 ps at ``u_bank0``'s pin, so every latency grew by
about 80 ps and the derates with it, and the bank responses now miss at
the port units' response registers (the skid buffers are bypassed when
empty). On those paths the response arbiter's grant drives 41 loads over
a wire of 133 ps and 401 ps of slew. The hold misses from the drain
engine come from the difference between its early and routed views,
which the repair could not see.

.. table:: Run T10 against T9, global route, SS setup and hold

   ======================================  ==============  ==============
   Figure                                  T9              T10
   ======================================  ==============  ==============
   slew at ``u_bank0``'s clock pin         365.2 ps        33.5 ps
   setup, early views                      -83.5 ps        -81.1 ps
   setup, routed views                     -64.5 ps        -69.2 ps
   hold from the partitions, routed, FF    +14.3 ps        -10.4 ps
   wire                                    1,208,777 um    1,229,607 um
   ======================================  ==============  ==============

The top was routed in detail from this database, so that it has a
routed database, GDS and sign-off run, with its misses left to the ECO
stage and to the next run.

4 Detailed route
----------------

Detailed route took 1 h 37 min at twelve threads and peaked at 31.4 GB.
Its markers fell from 30,813 after the first pass to 6,753, 5,325, 448
and 64, and from the sixteenth pass on it held one to fifteen, all
against partitions' obstructions, until it stopped at pass 64 with
one::

   violation type: Short
      srcs: obstruction:  net:net9705
      bbox = (25.2360, 166.4640) - (25.2590, 166.4960) on Layer M6

The earlier ones lay on M6 along ``u_drain``'s west edge (x 25.2 to
25.5 um) and at the partitions' corners at the notch, where
``u_drain`` and ``u_bank2`` meet it. Wire came to 1,107,672 um and
699,878 vias.

5 ECO and final stage
---------------------

With the routed views and the extraction, the ECO stage found setup at
-168.3 ps (SS) and hold at -12.2 ps (SS) and -5.5 ps (FF). The swaps
gave 1,583 cells SLVT (3.50% of the top's cells) and 6 cells RVT::

   ECO setup round 1: 1383 cells to SLVT, worst setup -77.8 ps
   ECO setup round 2: 12 cells to SLVT, worst setup -54.4 ps
   ECO setup round 3: 1 cells to SLVT, worst setup -48.5 ps
   ECO hold round 1: 6 cells to RVT, worst hold -12.2 ps

46 nets were still over a slew or capacitance limit, among them the
response arbiter's grant to 41 loads (527 ps). Most of the others have
one load at the end of a long wire, which a split cannot help. The
stage's route of the two split nets of the grant stopped after 12 min
on an untouched scan pin (DRT-1231) and opened its next pass with 2,474
markers, so it was stopped, and the top's settings keep its wires as
routed (``eco_reroute``). The final stage then gave -48.5 ps of setup
(SS, TNS -0.49 ns) and -12.2 ps and -3.0 ps of hold (SS, FF).

6 Sign-off and own checks
-------------------------

``signoff run signoff/skopelos_ccu.toml --record`` read the final
database, its GDS with the partitions' GDS inside, and the routed
views, in both modes, in 43 min (the DRC deck on 313 of the die's 1,564
windows took most of it)::

   SIGNOFF FAIL skopelos_ccu (not signed off): 7 passed; failed: gatesim, placement, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, levels; open: equiv, rtl, structure, crossings, macros, routing, slack, electrical; not applicable: frozen, rebuilt, faults, record

The fifteen failed groups failed only on the pending list of run T9,
whose rows no longer held ("nothing fails under the pending row"), and
those rows were then removed. The open groups' main findings were::

   fail setup/func/SS: -0.048496 ns (at least 0), u_bank0/rsp_valid to u_port2/rsp_data[109]$_DFF_P_/D; 32 of 28695 endpoints miss
   fail hold/func/SS: -0.012215 ns (at least 0), u_drain/tx_data[236] to u_noc_tx/entry[2357]$_DFF_P_/D; 85 of 28692 endpoints miss
   fail hold/func/FF: -0.003021 ns (at least 0), u_drain/tx_data[236] to u_noc_tx/entry[2357]$_DFF_P_/D; 3 of 28692 endpoints miss
   fail setup/shift/SS: -0.42053 ns (at least 0), rst_noc_n to u_noc_tx/g_wptr_sync[0].u_sync_tx_wptr/stage1$_SDFF_PN0_/D
   fail hold/shift/SS: -0.43243 ns (at least 0), rst_noc_n to u_link_reset/u_reset_sync_noc_core/stage[0]$_DFF_P_/D
   fail slew/func/SS: 70 pins over; worst u_response_crossbar/_4827_/B2 0.5094 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst place9735/Y 95.28 fF (at most 92.16)
   fail rules/Short/M6: 1 ... net9705 and obstruction: at 25.248 166.480 um
   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": core0_req_addr[0] ...
   fail unlisted/func: 19 crossings with no [[crossing]] entry
   fail lef/ccu_bank: 9 differences from the LEF that the layout was made with: the obstructions on LVTN ...
   fail macros: 10 of 2567 macro inputs differ from the synthesised netlist: u_drain/scan_in[0] ...

Every other item passed, among them IR drop at 1.364% (of the top's
2.0%), the clock-pin slew at 34.4 ps, the port registers within 29.4 ps
of the mean, LVS traced to the partitions' pins, and DRC with no marker
outside the 16 rules that stock blocks break too. Power came to
88.9 mW. Each open finding stands in the sign-off pending list with its
figure.

The project's own checks on the final databases gave::

   SLVT PASS: skopelos_ccu, 1583 SLVT of 45264 cells (3.50%), limit 32%
   UTILIZATION PASS: skopelos_ccu utilization over the L 71.6%, cells over the corner square 53.4%
   CHANNELS PASS: skopelos_ccu widest channel 11.89 um, limit 12 um
   SCAN PASS chain 0 length 2022 ... chain 15 length 1840 (all 16 chains of the top's netlist)
   FOUR-STATE PASS: 8 requests, 3 fill requests, 1 writes, no unknown control output after reset
   FLAT FAIL: skopelos_ccu func SS setup clk_core  WNS   -281.3 ps  TNS   -74223.6 ps  1570 endpoints failing
   FLAT PASS: skopelos_ccu func SS setup clk_noc   WNS     48.0 ps
   FLAT FAIL: skopelos_ccu func SS hold clk_core  WNS    -23.1 ps  TNS    -2875.6 ps  397 endpoints failing
   FLAT FAIL: skopelos_ccu func FF hold clk_core  WNS     -9.9 ps  TNS     -229.4 ps  90 endpoints failing
   FLAT FAIL: skopelos_ccu shift SS setup clk_noc   WNS   -441.5 ps  TNS    -6253.7 ps  15 endpoints failing
   IR PASS: skopelos_ccu 1.36% of 2.0%
   IR PASS: ccu_drain and skopelos_ccu together 2.05% of 3.0%

Flat timing differs from sign-off through the views. Its worst path
runs from ``u_bank3``'s row register to ``u_drain``'s skid register over
a top wire and hold buffer of 947 ps, with ``u_bank3``'s registers
clocked at 734.6 ps and ``u_drain``'s at 530.5 ps. That difference was
not analysed in this run. The clock check passes at the top only
because the top's SDC sets no clock-path slew limit: it reports 348 ps
of slew at the trunk buffer ``wire13466`` and a spread of 250 ps among
the top's port registers (TT) without judging them.
