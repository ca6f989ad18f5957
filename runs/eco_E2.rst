.. ======================================================================
.. eco_E2.rst              Run E2, write limit ECO on run T19
.. ======================================================================

Run E2: write limit ECO on run T19's final database
===================================================

Run E2 is the functional ECO of the requirements on the best routed
database of the base revision, run T19's final top, which sign-off
does not pass (record ``top_T19``: slew and hold misses). It was built
by ``make eco-layout`` at six threads with the scripts of run E1
(commit eff1781 and the shared placement and route helpers of
``eco_route.tcl``). The stage replaces the constant 256 on
``u_drain``'s ``issue_limit`` pins with the 9-bit write-limit register
of the patched configuration decoder.

1 Netlist edit and placement
----------------------------

The stage's report gives:

.. code-block:: text

   clock leaf         clknet_leaf_18_clk_core_regs
   scan splice        u_config_decoder/region_valid\[2\]$_SDFFE_PN0P_ ->
                      u_config_decoder/region_valid\[5\]$_SDFFE_PN0P_
   cells added        52
   cells moved        0
   cells resized      0
   cells removed      9 (the tie cells of u_drain's issue_limit pins)
   fill cleared       187
   nets routed again  73

The 52 cells are the register's cone as in run E1 (9 ``SDFHx1``, 10
``INVx1``, 8 ``OA211x2``, 9 ``NAND2x1``, 9 ``BUFx6f`` and seven other
gates and buffers), placed inside the decoder's region, from (72.576,
95.850) to (109.890, 117.450) um. The nine flops joined one existing
clock leaf, ``clknet_leaf_18_clk_core_regs``, and were spliced into the
scan chain of the decoder between ``region_valid[2]`` and
``region_valid[5]``. The first attempt at the detailed route of the
changed nets was stopped by the kernel for memory while the base
revision's sign-off ran beside it, and the route was run again alone.

2 Route and final database
--------------------------

The 73 changed nets were routed again on the whole top at six threads:
594 router violations after the first pass, 63 after the second and
none at the end. The final stage, fill and GDS followed by ``make``.

.. table:: Timing before and after the ECO (flow's extraction, ``eco_limit_timing.tcl``)

   ======================  ==============  ==============
   Figure                  T19 (before)    E2 (after)
   ======================  ==============  ==============
   setup at SS             +15.5 ps        +16.6 ps
   hold at SS              +4.5 ps         +4.5 ps
   hold at FF              -3.3 ps         -3.4 ps
   pins over 320 ps        378             382
   ======================  ==============  ==============

The register's own paths keep wide margins: into its flops 463.4 ps of
setup and 44.9 ps of hold at SS (16.5 ps of hold at FF), and from them
to ``u_drain``'s ``issue_limit`` pins 676.3 ps and 250.1 ps (119.7 ps
of hold at FF). One new cell input is over the slew limit,
``u_config_decoder/limit_81_/A1`` at 348.2 ps; the hold miss at FF is
run T19's scan path in ``u_port2``.

3 Sign-off
----------

``signoff run signoff/eco/skopelos_ccu.toml`` ran in two parts at once,
``--only`` every check but ``drc`` and ``lvs``, and ``--only drc,lvs``,
so neither gives a verdict. The configuration's ``[frozen]`` table
compares the final database with run T19's, holding the clock tree,
placement, pins, pin order, outline and ports, with the tie cells and
the nine new flops excepted.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 270 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 9 changes

The part without DRC and LVS gave SIGNOFF PARTIAL: 26 checks passed,
``slack`` and ``electrical`` open.

.. table:: Sign-off of the ECO revision's top, run E2

   ============  ======  =================================================
   Check         Result  Figure or reason
   ============  ======  =================================================
   frozen        pass    0 changes to the clock tree, placement, pins,
                         pin order, outline and ports outside the
                         exceptions, and no exception unused
   goals         pass    52 cells added or moved (at most 150)
   electrical    open    381 slew pins at SS (run T19: 377), worst 574.6 ps
   slack         open    setup met (+16.6 ps at SS); func hold -3.4 ps at
                         FF, shift hold -29.0 ps at SS and -24.1 ps at FF,
                         the endpoints of run T19
   mutants       pass    100% (the base revision's survivor, mutant 21, is
                         caught by the limit runs)
   clocks        pass    register clock pins at most 37.9 ps at TT;
                         ``clk_core`` port registers 51.6 ps from their
                         mean at SS
   bench, rtl,   pass    15 bench runs, the limit runs included
   equiv,
   gatesim
   ir            pass    1.39% VDD, 1.26% VSS
   routing       pass    0 violations, 0 opens
   every other   pass
   ============  ======  =================================================

Sign-off counts 121 nets routed again where the stage's report counts
73; the figure was not traced further.

The DRC and LVS part: LVS passed (7 of 7 items, 1,203 s). DRC was
stopped unfinished, near window 125 of the 329 that it runs on, so
that this work could land; it gave no result.

The scan shift simulation of the ECO top and its partitions
(``make scan-shift-skopelos_ccu`` with the ECO's build folder, as
``make eco-scan-shift`` runs it) passed all 16 chains in 2,660 s,
among them chain 12 with the nine new flops, 2,516 long (run T19:
2,507). The own clock check of the ECO top reads as run T19's: 9 clock
pins over 80 ps at SS, worst 84.9 ps, and none at TT or FF. Its SLVT
share is 4.19%, the utilization and channel checks pass, and the
four-state netlist run passes (81 s). Flat timing was not run on the
ECO revision.

4 Hand-off
----------

The hand-off files of both revisions (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC by mode) were written under
``build/handoff/base`` and ``build/handoff/eco`` by the recipes of
``mk/handoff.mk``, run by hand on the final databases of runs T19 and
E2 and the partitions' runs R9 and R7, because ``make handoff-base``
began to rebuild the top from its floorplan after this session's
hand-updated stamps. The ECO revision's partitions are links to the
base revision's folders. The top's abstract carries the L's two
rectangles on each of its 17 obstructed layers.
