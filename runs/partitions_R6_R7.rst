.. ======================================================================
.. partitions_R6_R7.rst    Runs R6 and R7, partitions at their targets
.. ======================================================================

Runs R6 and R7: the partitions at their utilization targets
===========================================================

Runs R5 and R4 finished at 55.1% and 60.7% of their cores against the
specification's 52% and 55%, because the floorplan sized each core for
the synthesized cells and the clock tree, scan and repair then added
8.5% and 14.3% to them. The own utilization check had passed both,
since it judged only the placer's density. Runs R6 (``ccu_bank``) and
R7 (``ccu_drain``) take both partitions from the same RTL and netlists
to GDS again on outlines sized for the routed design.

1 Change
--------

The floorplan now grows the synthesized cell area by each partition's
measured growth to routing before it sizes the core (specification,
section 9.1). The check of a routed partition fails outside one point of
its target, and it was seen to fail on the old databases::

   UTILIZATION FAIL: ccu_bank utilization 55.1% (target 52%), ... outside 51% to 53%
   UTILIZATION FAIL: ccu_drain utilization 60.7% (target 55%), ... outside 54% to 56%

The outlines that follow are listed below.

.. table:: Outlines

   ==============  =====================  =====================  ==========  ======================
   Level           Die (um)               Core (um)              Die (um2)   Goal (um2)
   ==============  =====================  =====================  ==========  ======================
   ``ccu_bank``    100.818 x 105.840      98.658 x 101.520       10,670.6    10,470 to 10,880
   ``ccu_drain``   107.838 x 110.160      105.678 x 105.840      11,879.4    11,680 to 12,110
   ==============  =====================  =====================  ==========  ======================

2 Stages
--------

The figures of each stage are given below. Detailed route ran at four
threads for the bank and eight for the drain engine. A first route of
the drain engine at four threads was stopped after 50 minutes and
started again at eight, so that it would end within the session.

.. table:: Stages of runs R6 and R7

   ===============================  ===================  ===================
   Figure                           ``ccu_bank`` R6      ``ccu_drain`` R7
   ===============================  ===================  ===================
   hold buffers after the tree      4                    369
   setup after the tree             +6.8 ps              +9.6 ps
   global route wire length         266,727 um           288,521 um
   global route overflow            0                    0
   hold buffers at global route     21                   782
   detailed route violations        11,199, 1,963 ...    11,149, 1,561 ...
                                    to 0                 to 0
   detailed route time (threads)    1 h 19 min (4)       1 h 35 min (8)
   ECO                              38 SLVT, 20 RVT      16 SLVT, 6 clock
                                                         SLVT, 3 hold
                                                         buffers
   ===============================  ===================  ===================

3 ECO hold buffers
------------------

The drain engine's first ECO left hold at -3.2 ps at FF on three
endpoints, on paths of one flop and one inverter::

   g_bank[3].u_skid/head_item[116]$_DFF_P_/QN
   g_bank[3].u_skid/_0754_/Y (INVx1_ASAP7_75t_L)
   g_bank[3].u_pair/data_low[116]$_DFF_P_/D        slack -3.2 ps (FF)

The inverter's output also feeds a path with less than the 40 ps of
setup that an RVT swap must leave, so no cell was swapped. The ECO
stage now puts a BUFx2 ahead of each endpoint that still misses hold
where the endpoint has the setup guard (over 1,000 ps here), and routes
it with the split nets. Three buffers went in and five nets were routed
again in 405 s, with no router marker, and hold at FF rose to +1.8 ps in
the stage's own estimate. The bank had no such endpoint, so its ECO is
the same with either version of the stage.

4 Port registers of the drain engine
------------------------------------

The drain engine's first whole sign-off of R7 failed on its port
registers' clock, 6 of 1,831 beyond 5% of the period from their mean::

   fail port_skew/func/SS/clk_core: 0.081587 ns (at most 0.0625),
        g_bank[0].u_skid/in_ready$_SDFF_PN0_/CLK at 0.354, mean 0.2724

The skid registers of the row ports at the north edge hang on
``clkbuf_leaf_34_clk_core_regs``, at the end of a 51.9 fF branch from
``clkbuf_2_2_0_clk_core_regs``, 113.7 ps from that buffer's output at
SS. The taller core of R7 moved them farther from the tree's middle.
The ECO stage now gives the leaf buffer of every port register more
than 52.5 ps late, and the buffer that drives it, their SLVT twins,
which needs no new wire. Six clock buffers were swapped. The registers
came to 61.7 ps, and setup at SS fell from +22.6 to +5.1 ps on paths
into the earlier registers. The bank's port registers were within 47.6
ps and had no swap.

5 Results
---------

The sign-off figures are listed below, from the whole ``signoff run`` of
each final database.

.. table:: Sign-off, runs R6 and R7

   ===========================  ===================  ===================
   Figure                       ``ccu_bank`` R6      ``ccu_drain`` R7
   ===========================  ===================  ===================
   utilization (own check)      52.1%                55.6%
   setup, SS                    +9.2 ps              +5.1 ps
   hold, FF                     +1.5 ps              +1.8 ps
   port skew, SS                47.6 ps              61.7 ps
   IR drop, worst rail          0.363%               0.582%
   SLVT share (own check)       0.14%                0.08%
   power                        17.38 mW             13.79 mW
   verdict                      SIGNOFF PASS         SIGNOFF PASS
   ===========================  ===================  ===================

Both first whole runs also failed on their recorded figures, since the
outlines had changed; the figures were recorded with ``--record`` and
the whole run made again.

The routed layouts are ``runs/img/ccu_bank_route.png`` (R6) and
``runs/img/ccu_drain_route.png`` (R7).

Not done in these runs: the partitions' flat timing inside the top,
which waits for a routed top on these outlines. The margins left are
thin (hold +1.5 and +1.8 ps, port skew 0.8 ps under the limit).
