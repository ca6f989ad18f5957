.. ======================================================================
.. top_T18.rst             Run T18: the top routed to sign-off
.. ======================================================================

Run T18: the top to sign-off
============================

Run T18 took run T17's tree database (commit b3fceed, the bank's run R9
and the drain engine's run R7 views) through global route again with
the gcells at ``u_drain``'s west edge closed (commit 52d4848), and on by
``make`` at twelve threads to detailed route, the ECO stage, the final
database and GDS. The stages up to the tree were not run again: the
commit changes only the global route's script and a setting that no
earlier stage reads, so their content stamps were updated by hand.

1 The gcells at ``u_drain``'s west edge
---------------------------------------

After twenty passes, every one of the 24 markers of run T17's detailed
route stood in the gcell column from x = 25.08 to 25.65 um beside
``u_drain``, whose west edge is at 25.536 um. In that column M6 is free
only west of the power grid's 0.3 um keep-out (25.236 um), and M4 and
M5 only west of the edge. They were vias and line ends of nets that the
global router had turned from M7 to M6 there, or had taken down to M4:

.. code-block:: text

   violation type: Short
       srcs: obstruction:  net:bank_rsp_data\[131\]
       bbox = (25.2690, 142.2720) - (25.3420, 142.3040) on Layer M6

Run T17's guides held 49 M6, 39 M4 and 20 M5 shapes in that column
within ``u_drain``'s height. The edge carries no pin, so the column is
now closed to global route on M2 to M6 (``closed_partition_edges``):
on the horizontal layers the edge into it, on the vertical layers the
column itself.

Run T17's trial with 0.6 um bands had changed nothing, and the reason
is in the router's region adjustment: with an adjustment of 1.0 it
leaves the first and last gcells of a region, in x and in y, at full
capacity. A band one or two gcells wide therefore closes nothing. A
trial on run T17's tree with bands of 0.6 um gave the same 1,324,503 um
of wire and the same guides as run T17; with each region reaching one
gcell beyond the closed ones, the resources fell (M6 from 1,682,555 to
1,681,021) and the column kept the guides of one net at the drain's
southwest corner. The regions were then taken one more gcell beyond the
partition's ends.

2 Global route
--------------

.. table:: Global route, runs T17 and T18

   ===============================  ==============  ==============
   Figure                           T17             T18
   ===============================  ==============  ==============
   overflow, rounds                 0, 9            0, 9
   wire                             1,324,503 um    1,331,658 um
   setup at SS (TNS)                -11.6 ps        -13.9 ps
                                    (-0.09 ns)      (-0.14 ns)
   hold at SS, FF                   +1.6, -2.1 ps   +1.0, -1.0 ps
   worst slew                       537.6 ps        583.6 ps
   M4 to M6 guides in the column    108             2 (one net)
   ===============================  ==============  ==============

The one net left in the column, ``bank_rsp_data[180]``, runs on M6 in
the gcell row over the drain's northwest corner (y 232.56 to 233.13
um), where one track lies above the keep-out. The partitions' registers
were at 582.2 to 617.4 ps at SS on these wires, 35.2 ps apart.

3 Clock balance on routed wires (trial)
---------------------------------------

The delay buffers at the partitions' pins were counted on placement
estimates after the tree. On run T18's global-route wires the
partitions' registers were 35.2 ps apart at SS against the
specification's 12.5 ps. A trial on a copy of run T18's global-route
database, with global-route parasitics at SS, gave each partition more
than 12 ps after the earliest one the SLVT twin of its next own clock
buffer (the delay buffers at its pin, then the trunk stages that feed
it alone), nearest the pin first, round by round. Twins keep the wires.

.. table:: Register arrival by partition at SS, trial on run T18's global route

   ============  ==========  ==========  ===============
   Partition     Before      After       Buffers to SLVT
   ============  ==========  ==========  ===============
   ``u_bank0``   607.7 ps    579.8 ps    2
   ``u_bank1``   590.3 ps    590.3 ps    0
   ``u_bank2``   617.4 ps    588.0 ps    6
   ``u_bank3``   582.2 ps    582.2 ps    0
   ``u_drain``   609.9 ps    588.8 ps    4
   top           660.1 ps    660.1 ps    0
   ============  ==========  ==========  ===============

The spread fell to 10.5 ps, but hold at SS fell from +1.0 to -17.8 ps
and the top's registers stood about 75 ps after the partitions against
the specification's 40 ps. A first version, which also gave the
earliest partitions RVT twins, made ``u_bank3``'s registers earlier
instead of later through its trunk's BUFx12 stages and read -42.0 ps of
hold at SS. Neither was taken into the flow for this run, so the spread
stands as a listed miss.

4 Detailed route
----------------

The detailed route (``make``, twelve threads) took 2 h 47 min and ended
clean after its ninth pass, at a peak of 33.7 GB.

.. table:: Router violations by pass, runs T17 and T18

   =================================  ========  ========
   Pass                               T17       T18
   =================================  ========  ========
   first route                        39,587    33,370
   1                                  13,812    13,054
   2                                  12,365    11,248
   3                                  294       978
   4                                  152       227
   5                                  not read  75
   6 to 8 (guide tiles)               not read  35, 28, 28
   9 (stubborn tiles)                 not read  0
   10                                 42        ended
   20                                 24
   25                                 99
   =================================  ========  ========

T18 routed 1,218,863 um of wire with 896,150 vias.

5 ECO stage and final database
------------------------------

Extracted after detailed route, the top read -106.8 ps of setup at SS
(TNS -20.5 ns) against -13.9 ps at global route. The worst paths run
between the top's own registers, whose clock arrivals spread wider on
the routed tree than on the estimate (``u_port0/read_slot`` clocked at
658.6 ps, the crossbar's ``loaded_wdata`` at 586.8 ps), and from the
banks' responses to the port units. The ECO stage (commit 52d4848)
then gave 1,645 cells on failing paths their SLVT twins (+5.2 ps after
the first round), 302 clock buffers SLVT twins, 274 cells RVT twins,
put 44 hold buffers and 84 split buffers in, and routed 168 nets again:
2,328 router markers after the first pass, none after the last, in
39 minutes. The stage then exited with an error status after writing
its database and report; its log ends inside the report, and the
database reads back complete and routed, so the flow went on from it.

The 302 clock buffers were a fault of the stage: it took one mean over
the top's ``clk_core`` and ``clk_noc`` port registers (292.1 ps), so
every ``clk_core`` port register, near 650 ps, looked late. Each clock
now has its own mean (commit 2a48e3e), which changes nothing at the
partitions, which have one clock.

The split step left 186 nets as they were, because each has a single
load: the long wires from the top's pin buffers and repeaters to the
partitions' pins (``place8607``, ``u_bank1/req_wdata[31]``). Their
slew stayed up to 574.4 ps against 320 ps, and the final report lists
379 pins over their limit. Sign-off's Yosys then stopped on the final
netlist, where the ECO had named 40 of its new nets as their buffers
(``eco_split18408``). The final stage now renames such nets and the
ECO names them apart (commit 61b2e52); the top's final stage alone was
run again on the same ECO database.

.. table:: The top's timing by stage, run T18 (flow's parasitics)

   =====================  ==========  ==========  ==========  ==========
   Stage                  Setup SS    TNS         Hold SS     Hold FF
   =====================  ==========  ==========  ==========  ==========
   global route           -13.9 ps    -0.14 ns    +1.0 ps     -1.0 ps
   detailed route         -106.8 ps   -20.48 ns   -7.4 ps     -4.6 ps
   ECO                    -2.0 ps     -0.002 ns   +0.1 ps     0.0 ps
   final                  -1.8 ps     -0.002 ns   +0.3 ps     0.0 ps
   =====================  ==========  ==========  ==========  ==========

6 Sign-off
----------

``signoff run signoff/skopelos_ccu.toml`` ran on the final database in
two parts at once, so that the rest did not wait for DRC:
``--only`` every check but ``drc`` and ``lvs``, and ``--only drc,lvs``
in a folder of its own. Neither is a whole run, so neither gives a
verdict of SIGNOFF PASS or FAIL.

.. table:: The top's sign-off checks, run T18

   ===========  ======  =====================================================
   Check        Result  Figure or reason
   ===========  ======  =====================================================
   electrical   open    377 pins over 320 ps of slew at SS, worst 574.4 ps
                        (``place8607/A``); capacitance and fanout pass
   slack        open    func setup -1.8 ps at SS (1 endpoint), func hold
                        -0.01 ps at FF (1), shift hold -2.1 ps at FF (2)
   structure,   pass    each failed only on its pending row, which nothing
   crossings,           fails any more, so the rows were removed
   macros,
   equiv, rtl,
   routing
   clocks       fail    one clock pin over 60 ps at TT in both modes,
                        61.2 ps at ``u_receive_unit/fill_valid[3]``'s
                        register
   drc          pass    329 of 1,645 windows, the stock blocks' 16 rules
                        not judged
   lvs          pass    metal and vias traced to the cells' and
                        partitions' pins
   ir           pass    1.39% on VDD, 1.26% on VSS
   every other  pass
   ===========  ======  =====================================================

The worst setup path runs from ``u_bank0``'s ``rsp_valid`` through the
response skid buffer and arbiter to ``u_port2``'s response register:
three BUFx12f repeaters on the wire from the bank, then
the arbiter's grant through a BUFx5 and two BUFx2 fan-out stages to 16
loads each.

.. code-block:: text

   fail setup/func/SS: -0.001781 ns (at least 0), u_bank0/rsp_valid to
        u_port2/rsp_data[111]$_DFF_P_/D; 1 of 28699 endpoints miss
   fail hold/shift/FF: -0.00207 ns (at least 0), rst_core_n to
        u_link_reset/u_reset_sync_core/stage[0]$_DFF_P_/D

7 The project's own checks
--------------------------

.. table:: Own checks on run T18's final databases

   ======================  ======  ============================================
   Check                   Result  Figure
   ======================  ======  ============================================
   SLVT share              pass    2,124 of 50,212 cells (4.23%), limit 32%
   IR split                pass    top 1.39% of 2.0%; with ``ccu_bank`` 1.76%,
                                   with ``ccu_drain`` 1.98%, of 3.0%
   utilization, channels   pass    72.5% of the L, 53.0% over the corner
                                   square; widest channel 11.89 um
   clock (6 mode and       fail    23 clock pins over 80 ps at SS, worst
   corner sessions)                122.0 ps at ``clkbuf_leaf_37_clk_core_regs/A``;
                                   ``clk_core`` port registers -44.6 to +24.1 ps
                                   about their mean at SS (func)
   flat timing, func SS    fail    ``clk_core`` setup -11.8 ps (2 endpoints),
                                   hold +0.3 ps, 421 pins over their slew limit
   flat timing, func FF    fail    ``clk_core`` hold -0.0 ps (1 endpoint),
                                   102 pins over their slew limit
   flat timing, shift SS   fail    ``clk_core`` hold -1.0 ps (1 endpoint),
                                   setup met, 421 pins over their slew limit
   flat timing, shift FF   fail    ``clk_core`` hold -3.5 ps (2 endpoints),
                                   setup met, 102 pins over their slew limit
   ======================  ======  ============================================

Sign-off's DRC passed in 3,284 s (its deck ran on 329 of the die's
1,645 windows, and 237,192 markers lie in the 16 rules that stock blocks
break too, which it does not judge). The top's scan shift simulation
(``make scan-shift-skopelos_ccu DB=9_final``) passed all 16 chains in
3,400 s. The four-state netlist run had not ended when this record was
written, so it is not counted here, as passed or failed.

Flat timing and sign-off through the partitions' views now read setup
at SS within 10 ps of each other (-11.8 against -1.8 ps), where run T10
read -281.3 against -48.5 ps. Whether both name the same worst path was
not read.
