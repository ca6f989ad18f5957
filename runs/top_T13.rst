.. ======================================================================
.. top_T13.rst             Run T13, early core reset and global route
.. ======================================================================

Run T13: the early core reset register and the global route
===========================================================

Run T13 takes run T12's floorplan and placement (die 347.652 x 461.43
um) through a new clock tree, global route and detailed route, with the
routed views of runs R6 and R7 at every stage. Its scripts are those of
the commit that adds this record.

1 Core reset register
---------------------

After T12's tree the only setup miss was the core reset from
``u_link_reset/core_rst_n`` into ``u_bank0/rst_core_n`` (-24.4 ps at SS),
whose view asks 568.2 ps of setup. The register is now clocked about
100 ps ahead of the top's others (specification, section 10.7). After
balancing, a BUFx4 beside it is fed from the first net of the top's
register tree::

   balanced: u_bank0 registers at 610.9 ps (pin 371.4 ps)
   balanced: u_bank3 registers at 621.0 ps (pin 381.4 ps)
   balanced: u_drain registers at 607.4 ps (pin 347.6 ps)
   balanced: top registers at 657.9 ps
   early: u_link_reset/core_rst_n$_SDFFE_PN0P_ clocked from clk_core_regs (496.1 ps), was 653.7 ps
   early: u_link_reset/core_rst_n$_SDFFE_PN0P_ at 552.6 ps

After the tree's repair (placement parasitics) nothing missed. The
tree's stage took 2,837 hold buffers.

.. table:: Worst slack after the tree

   ======  ==============  ==============
   Corner  Setup           Hold
   ======  ==============  ==============
   SS      +4.8 ps         +7.5 ps
   FF      +111.0 ps       +5.0 ps
   ======  ==============  ==============

2 Balance on global-route wires
-------------------------------

Global route ended with no overflow after 15 rounds (7 min 14 s,
1,232,894 um of wire). On its wires the partitions' registers were
19.0 ps apart::

   global route: u_bank0 registers at 625.6 ps (pin 386.0 ps)
   global route: u_bank1 registers at 624.9 ps (pin 385.4 ps)
   global route: u_bank2 registers at 621.0 ps (pin 381.5 ps)
   global route: u_bank3 registers at 630.9 ps (pin 391.4 ps)
   global route: u_drain registers at 611.9 ps (pin 352.1 ps)
   global route: top registers at 675.5 ps
   global route: u_link_reset/core_rst_n$_SDFFE_PN0P_ at 568.0 ps

Two ways of balancing again there were tried. With incremental routes
round the delay buffers, three buffers left the partitions between
621.0 and 639.7 ps, because the rerouted trunk moved ``u_bank0`` and
``u_bank1`` 14 ps later. With a full route after each round, the spread
was 624.3 to 643.5 ps, ``u_bank2`` moving 22 ps with no buffer of its
own. In both, the ``repair_design`` that follows stopped with EST-0104
(inconsistent parasitics state), with and without a wire length limit,
while without the balance it started normally. The global-route stage
therefore only reports the arrivals.

3 Repair at global route
------------------------

With the balance removed, ``repair_design`` on the global route's
parasitics ran for 95 minutes and had added 86 buffers when it was
stopped. A stack taken from the process showed each repeater that it
makes routing the grid again::

   grt::FastRouteCore::getOverflow2Dmaze
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

The stage then ran without repair (``grt_repair 0`` in the top's
settings). Its report, on the global route's parasitics, shows what the
repair after the tree could not see:

.. table:: Global route without repair

   =================================  =====================
   Figure                             Run T13
   =================================  =====================
   setup, SS                          -178.2 ps
   total negative slack, SS           -37.02 ns
   hold, SS / FF                      -20.8 / -18.9 ps
   pins over the 320 ps slew limit    648
   worst slew                         1,243 ps
   pins over a capacitance limit      1
   =================================  =====================

The worst slews are at the inputs of the placement's repeaters of
``u_bank3``'s response bus, at the west edge of ``u_bank2``. Their
nets run 115 um in a straight line, but the global route, after its
rounds of overflow repair, took them north, east and then down through
the strip under the south arm on M2 to M7 (``bank_rsp_data[481]``: 55
guide segments). The worst setup path starts at ``u_bank3/rsp_valid``,
which drives 55.7 fF at 367.7 ps of slew into the skid buffer's
repeater, and ends 178.2 ps late in the response crossbar::

   u_bank3/rsp_valid (ccu_bank)                     493.7    885.1
   g_bank[3].u_skid/place13791/Y (BUFx3)            274.0   1159.1
   ...
   g_bank[1].head[79]$_DFF_P_/D                            1967.2
   slack (VIOLATED)                                        -178.2

The congestion script's trial global route of the tree's database (15
rounds, ``runs/img/skopelos_ccu_T13_congestion.png``) ends without
overflow too, and its map shows where the detours go: the channel
between ``u_bank2`` and ``u_bank3`` is full along its middle, and so is
the strip under ``u_bank2``, while the strip under ``u_bank3`` stays
below half. The M6 tracks over ``u_bank2`` are not the limit::

   M7 over u_drain: 1434 free tracks, 1% used
   M6 over u_bank1: 1509 free tracks, 1% used
   M7 over u_bank1: 1345 free tracks, 10% used
   M6 over u_bank2: 1509 free tracks, 17% used

The bank's routed LEF has all of its 771 signal pins but two on M4, on
its west edge between y = 15.9 and 89.9 um, 10.4 pins a micron. For
``u_bank3`` that edge faces the 11.9 um channel, where every one of
them must climb to M6 before it can cross ``u_bank2``, whose
obstructions close M1 to M5. Over those 74 um M6 has 1,156 tracks,
1,040 after the tenth kept for detours, so ``u_bank3``'s pins alone ask
for three quarters of them, funnelled through the channel. The channel,
not the layer above the bank, is where the wires are turned away.

4 Detailed route
----------------

The global route's database, without repair, was routed in detail to
see the rest of the picture: 1 h 46 min at 10 threads, 30.3 GB at its
peak, 700,041 vias. Three violations are left, all against
``u_drain``'s obstructions at its west edge, where T10 had its M6
short::

   Metal Spacing  (25.4750, 143.2320) - (25.5360, 143.2560) on M4
   Metal Spacing  (25.4750, 189.1200) - (25.5360, 189.1440) on M4
   Metal Spacing  (25.1950, 201.7920) - (25.2360, 201.8240) on M6

The routed picture (``runs/img/skopelos_ccu_T13_route.png``, power
nets hidden) shows the detour: M7 wires drop from ``u_bank3``'s edge
down the channel and M6 wires run west through the strip under
``u_bank2``, while M6 over the bank is used in bands.

Timing on its extraction (the flow's extraction, read at SS and FF)
and the clock check (``flow/check/clock.tcl`` on the routed database,
each mode and corner) gave the figures below. The ECO, final and
sign-off stages were not run.

.. table:: Routed top, run T13

   =================================  =====================
   Figure                             Run T13
   =================================  =====================
   setup, SS                          -269.3 ps
   total negative slack, SS           -109.53 ns
   hold, SS / FF                      -12.3 / -14.6 ps
   pins over the 320 ps slew limit    976
   worst slew                         1,296 ps
   pins over a capacitance limit      1
   clock pins over 80 ps, SS          4 (326.0 ps worst)
   partitions' clock pins, SS, late   339.9 to 419.7 ps
   router violations                  3
   =================================  =====================

The worst setup paths are those of the global route, ``u_bank3``'s
responses through the detoured wires (``u_bank3/rsp_valid`` drives 64.0
fF at 422.6 ps of slew). The clock pin over its limit by most is that
of ``u_receive_unit/fill_valid[3]`` (326.0 ps at SS); the others are
two tree buffers' inputs at 86 to 108 ps and one at 80.6 ps. The clock
check's port skew counts the partitions' clock pins as port registers,
so its spread (320.5 ps at SS) is not the port registers' figure.

5 Open
------

- ``u_bank3``'s buses are detoured out of the channel between the
  south banks, and the repair that would buffer the detoured wires is
  too slow at global route. Spreading the bank's pins over its whole
  west edge and putting part of them on M6 (a new bank run, since the
  pins are the partition's) would let them cross ``u_bank2`` directly.
  It was not tried. A trial global route of the same tree with 15% of
  M2 to M5 held back instead of 25% did not help (-179.0 ps, 573 pins
  over the slew limit), and one with nothing held back in the channel
  was still repairing overflow after 21 rounds when it was stopped.
- The partitions' registers are 19 ps apart on global-route wires,
  against 12.5 ps after the tree.
- Three router violations against ``u_drain``'s west-edge obstructions
  (M4 and M6): the top's routing is not yet kept clear of them.
- Four clock pins over the 80 ps limit. ``u_receive_unit``'s
  ``fill_valid[3]`` register stands at (236, 77) um, in the channel
  beside ``u_bank3``'s pin that it drives, but the tree builder hung it
  on the second level of the top's register tree, whose buffer is at
  (92, 79) um: 60.1 fF of wire, 326.0 ps of slew at its clock pin and
  108.2 ps at the input of a leaf buffer on the same net. The trunk's
  span from ``clk_core_west_3`` to ``clk_core_west_4`` is 86 um of
  routed wire (18.6 fF) and reaches 86.3 ps, so 90 um spans are too long
  for the limit once routed.
