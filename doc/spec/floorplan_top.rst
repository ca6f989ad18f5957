.. ======================================================================
.. floorplan_top.rst       Top level outline, pins and power grid
.. ======================================================================

The top level is an L around the matrix engine's notch in the northeast.
The corner square at the southwest holds the top's own logic. The west
arm rises from it with ``u_drain``, ``u_bank1`` and ``u_bank0``, and the
south arm runs east from it with ``u_bank2`` and ``u_bank3``. Every
partition stands against the notch, so that the top's free area lies
along the outer edges, where its buses run. The sizes below are derived
from the partitions' abstracts and the top's synthesized netlist by
``make floorplan-skopelos_ccu``, and they move with them.

10.1 Outline
------------

The core is sized by the rules below, in which ``W`` and ``H`` are a
partition's width and height. The die adds 0.54 um (two rows) on every
edge of the L, because a cell rail on the die's edge gets no via to the
straps. Widths are rounded up to the 0.054 um site and heights to the
0.27 um row.

.. table:: Outline rules

   ======================  ===================================================================
   Dimension               Rule
   ======================  ===================================================================
   arm width               max(W\ :sub:`bank` + 19, W\ :sub:`drain` + 25) + 0.048
   corner height           max(top cell area / (0.45 x arm width), H\ :sub:`bank` + 16.2)
   west arm height         corner height + H\ :sub:`drain` + 2 H\ :sub:`bank` + both west
                           channels + 0.144
   south arm width         arm width + 2 W\ :sub:`bank` + south channel + 0.144
   ======================  ===================================================================

The 19 um and 25 um are the least widths of the strip west of the banks
and of the drain engine, which carries the buses of ``u_bank0`` and
``u_bank1`` south to the corner. The 0.048 um and 0.144 um allow for the
move of up to one M4 or M5 pitch that each partition makes when its pins
are put on their tracks. The corner's logic is placed at 45% because
the crossbars and FIFOs are mostly wires. At 60% the placer spread the
transmit FIFO into the strip beside ``u_drain``, where the global route
then overflowed.

The outline is listed below, from the partitions' abstracts of runs R6
and R7 and the top's floorplan and placement of run T12. The die is
160,417 um2 against the specification's 163,500 um2.

.. table:: Outline (run T12)

   ==========================  ==================  ==========================================
   Item                        Size                Source
   ==========================  ==================  ==========================================
   ``ccu_bank``                100.82 x 105.84 um  abstract of the bank (run R6)
   ``ccu_drain``               107.84 x 110.16 um  abstract of the drain engine (run R7)
   top cells                   6,977 um2           synthesized top after scan swap
   arm width                   132.89 um           drain engine and its 25 um strip
   corner height               122.04 um           a bank and the 16.2 um strip under it
   core                        346.57 x 460.35 um  run T12
   die                         347.65 x 461.43 um  run T12
   notch                       213.68 x 338.31 um  from (133.974, 123.120) to the die's corner
   L area                      88,128 um2          die, less the notch (run T12)
   ==========================  ==================  ==========================================

The strip under the south arm is 16.2 um, where the top's cells at 45%
would have given 11.0 um (run T11, 158,634 um2 of die). It carries the
south clock trunk and the part of ``u_bank3``'s buses that M6 cannot
take over ``u_bank2``, and 75 of the 145 overflows of a trial global
route of run T11 lay in it at 11.0 um.

The notch's obstruction starts 0.54 um beyond the edges of the
partitions that face it, so a strip of the top's area runs between them
and the notch along its west and south sides. Global route is kept out
of both strips on every layer: open, they drew row nets into cells of no
capacity at the notch's corner (run T8).

The notch belongs to the matrix engine on every layer. Cell rows end
0.54 um short of it, and a routing obstruction on every metal and cut
layer covers it, so the top puts no cell, wire, via or pin there.

10.2 Partitions
---------------

The partitions are placed from the corner outward, each against the
core's edge at the notch. A partition is placed R0 or MX only, so that
its west-edge pins keep facing west. Of the two, the one is taken whose
signal pins lie nearer to what they connect to. That is a pin of a
partition placed before it, or else the centre of the corner square. A
wire between two partitions counts twice, because no top register
breaks it and it has the smallest budget of the level. The drain engine
is placed first, so the banks' row paths count toward its pins. With
the current abstracts every partition is R0 except ``u_bank1``, which is
MX and has its row pins at its south end.

The spaces between the partitions are listed below, from run T12.

.. table:: Channels and strips (run T12)

   ==========================  ==========  ==========================================================
   Space                       Width       Reason
   ==========================  ==========  ==========================================================
   ``u_drain`` to ``u_bank1``  11.89 um    the west banks' row paths run along it to the drain
                                           engine's north pins
   ``u_bank1`` to ``u_bank0``  4.34 um     no pin faces it
   ``u_bank2`` to ``u_bank3``  11.88 um    ``u_bank3``'s pins face it
   strip west of ``u_drain``   25.54 um    at least 25 um, no logic placed
   strip west of the banks     32.62 um    at least 19 um
   strip south of the banks    16.20 um    the south trunk and u_bank3's buses that M6 cannot take
   ==========================  ==========  ==========================================================

The channel above the drain engine follows from the 332 pins on its
north edge. At 70% of the M4 and M6 tracks they would need 13.0 um, so
the channel is held to 11.88 um, the widest that stays within 12 um
after a pin-track move, and the rest of the wires cross ``u_bank1`` on
M6. The channel in the south arm is as wide as allowed, because
``u_bank3``'s buses cross ``u_bank2`` on M6, the only horizontal layer
free over a bank, and the part that M6 cannot carry descends through
the channel to the strip south of the banks.

Each partition blocks, over its whole outline, every layer that its
abstract blocks. An abstract leaves the partition's die margins open,
and the global router ran the top's buses through them. Along an edge
that carries the partition's pins on a layer, a band of 0.6 um is left
open on that layer for the router to reach them. The strip beside
``u_drain`` has a soft placement blockage, which keeps the placer's
logic out of it but lets repair buffers stand there.

Cell rows keep 1.08 um from a partition's sides and 0.54 um from its top
and bottom.

10.3 Pins
---------

The top's pins are on the two outer edges of the corner square, one
every second track, clear of the supply straps that end on the edge and
of the square's ends by 1 um. Core ports, clocks, resets and scan are on
the west edge, on M4 and M6, and the NoC ports are on the south edge, on
M5. No pin is on an edge that faces the notch. Within an edge the ports
follow the order below, so that each core's port unit sits beside its
own ports and ``clk_core`` enters in the middle of the edge.

.. table:: Pin order

   =====  =====  ======  ======  ===============================================================
   Edge   Layer  Ports   Slots   Order
   =====  =====  ======  ======  ===============================================================
   west   M4 M6  1,272   2,203   south to north: ``core3_*``, ``core2_*``, ``scan_in``,
                                 ``rst_core_n``, ``clk_core``, ``test_mode``, ``scan_en``,
                                 ``scan_out``, ``core1_*``, ``core0_*``
   south  M5     604     1,315   west to east: ``noc_tx_*``, ``rst_noc_n``, ``clk_noc``,
                                 ``noc_rx_credit``, ``noc_rx_*``
   =====  =====  ======  ======  ===============================================================

Each core's ports run request first and response last, with bus bits in
ascending order. A pin is 0.24 um deep and as wide as its layer's
minimum width.

10.4 Power grid
---------------

The top routes on M1 to M7 and brings its supply up on M7 straps. Each
level is joined to the one below where its straps cross the lower
level's supply pins.

.. table:: Supply layers

   ======  =========  ========  ===========  =========================================================
   Layer   Direction  Width     Pitch a net  Where
   ======  =========  ========  ===========  =========================================================
   M1 M2   east-west  0.018 um  0.54 um      cell rails
   M5      north      0.120 um  2.16 um      cell areas, 0.3 um clear of the banks' M5 supply pins
   M6      east-west  0.288 um  8.64 um      everywhere except over ``u_drain``, which uses M6
   M7      north      0.544 um  8.64 um      everywhere in the L; the top's supply pins
   ======  =========  ========  ===========  =========================================================

The banks bring VDD and VSS up on M5 straps, which the top's M6 straps
cross every 8.64 um. The drain engine brings them up on M6 straps, which
the top's M7 straps cross every 8.64 um. A partition's supply pins are
therefore fed at least every 10 um along their length, and each
partition's own IR analysis is fed at those crossings. The vias between
M6 and M7 use a cut pitch of 0.078 um, because the stock pitch breaks
the V6 spacing rule.

The straps leave the signal tracks below free over the partitions.

.. table:: Tracks over the partitions

   ===========  =====  ==========  =======  ============================================
   Partition    Layer  Tracks      Free     Use
   ===========  =====  ==========  =======  ============================================
   ``u_drain``  M7     1,595       1,365    the west banks' buses, with the strip
   ``u_bank2``  M6     1,653       1,503    ``u_bank3``'s 771 pins
   ===========  =====  ==========  =======  ============================================

10.5 IR drop
------------

The static IR limit of 3% of the supply is shared between the levels,
because their drops add.

.. table:: IR budget

   =================  ==========  ==============================================
   Level              Drop        Fed at
   =================  ==========  ==============================================
   ``skopelos_ccu``   2.0%        the cluster grid's landing points on M7
   ``ccu_bank``       1.0%        the top's M6 straps where they cross its M5 pins
   ``ccu_drain``      1.0%        the top's M7 straps where they cross its M6 pins
   =================  ==========  ==============================================

The cluster grid is taken to bring each net down on M8 straps, one every
21.6 um with VSS 10.8 um above VDD, which land on every M7 strap of
their net that they cross. The top's IR analysis is fed at those
points, which ``make sources-skopelos_ccu`` prints from the grid for the
sign-off configuration.

10.6 Placement of the top's logic
---------------------------------

The top's logic is placed in the corner square. The crossbars, their
skid buffers, the port units and the NoC FIFOs then lie together, and a
bank's response reaches the corner as a plain transfer from the bank's
response register to a skid entry. For global placement, each arm is
covered by a soft placement blockage over its whole core area, and the
tie cells are held beside the pins that they drive. Both blockages are
removed after global placement, so that port buffers, repair buffers and
clock buffers can stand in the strips and channels of the arms. Once the
arms are closed, the corner square only just allows the density target
of 0.60, and the placer raised it to 0.603 in run T2. It stopped there
at an overflow of 0.20 after a detected divergence (GPL-0324) and kept
its best snapshot, from which legalization moved cells by 0.5 um on
average and 48 um at most.

The three channels between partitions are covered by hard placement
blockages during global placement as well, since the soft blockage of
the arm let the placer pull a register beside the pin that it drives:
in run T13 ``u_receive_unit``'s ``fill_valid[3]`` register stood in the
south channel, 144 um from the register tree net that clocked it.

Before the repair, each signal pin of ``u_bank3`` except its clock, core
reset and scan pins gets a BUFx6f in the south channel beside it
(``pin_buffers`` in the top's settings), 2 um outside the partition's
edge nearest to the pin. In run T15 an edge test that a pin's centre,
0.12 um inside the outline, never met put every buffer above the
partition, and legalization packed all 763 into the top 16 um of the
channel. Its buses cross ``u_bank2`` on
M6, and without these buffers the placement's slew repair stood the
first repeater of 783 of its nets in the 20 um at ``u_bank2``'s west
edge, beside ``u_bank2``'s own 771 pins, and global route detoured 408
to 490 of them round the south arm (run T13 and the trials of run T14).

Without the blockages (run T1) the placer put the storage of
``u_bank1``'s response skid buffer beside that bank's pins in the west
arm. Its load enable comes from the per-core arbiters in the corner, so
it crossed about 250 um of the arm through 20 repeaters to some 130
flops in one cycle. A placement region with a group of the same cells
was tried in place of the blockages, and the global placer diverged
(GPL-0305).

Runs T2 to T4 differ only in the global placer's density target. The
results after legal placement, at the slow corner with ideal clocks,
are listed below.

.. table:: Placement runs

   ==================================  ============  ============  ============  ============
   Figure                              T1            T2            T3            T4
   ==================================  ============  ============  ============  ============
   arms closed                         no            yes           yes           yes
   density target                      0.60          0.60          0.70          0.65
   ``clk_core`` WNS                    -610.3 ps     -47.5 ps      -35.7 ps      +5.8 ps
   ``clk_core`` TNS                    -4.92 ns      -0.05 ns      -0.04 ns      0 ns
   ``clk_noc`` WNS                     +128.8 ps     +193.8 ps     +203.4 ps     +177.0 ps
   standard cells                      37,396        36,767        36,557        36,584
   standard cell area                  7,320 um2     7,150 um2     7,131 um2     7,134 um2
   utilization over the L              69.6%         69.4%         69.4%         69.4%
   corner square utilization           43.1%         45.9%         45.8%         45.8%
   cell area outside the corner        645 um2       44 um2        41 um2        42 um2
   trial global route overflow         1,255         0             1,794         1,503
   trial global route wirelength       1,139,861 um  1,039,569 um  1,098,053 um  1,059,982 um
   ==================================  ============  ============  ============  ============

The density target is kept at 0.60 because only T2 routed without
overflow. T3 and T4 are better only on the endpoint described below.

In run T2 the one failing endpoint was ``u_noc_rx/entry_config`` (-47.5
ps). Its path starts at a fill entry's configuration bit, written on
``clk_noc``, which the crossing constraints did not yet list among the
receive FIFO entries bounded to one ``clk_noc`` period, so it was timed
from a ``clk_noc`` edge to the next ``clk_core`` edge 250 ps later. With
the bit added to those entries, run T5 (T2's settings) met setup at the
slow corner after legal placement with +135.9 ps on ``clk_core`` and
+162.9 ps on ``clk_noc``, 37,289 standard cells in 7,264 um2, 69.5% of
the L, and a trial global route without overflow. The bank-to-corner
wires had at least 580 ps of slack in T2, ``u_bank0``'s response
included.

10.7 Clock trees
----------------

``clk_core`` enters at the middle of the corner square's west edge and
``clk_noc`` at the south edge, beside the NoC pins. The tree builder makes
the trees of the top's own registers in the corner square. The five
partitions' clock pins are taken off ``clk_core`` while it does so, and
are then fed by two trunks from one BUFx12 beside the clock pin.

.. table:: Partition trunks

   =======  ========================================================  ==========================
   Trunk    Path                                                      Branches
   =======  ========================================================  ==========================
   west     up the middle of the strip beside ``u_drain`` to          ``u_drain``, ``u_bank1``,
            ``u_bank0``'s clock pin                                   ``u_bank0``
   south    to ``u_bank2``'s clock pin, through the strip under the   ``u_bank2``, ``u_bank3``
            south arm, up the channel to ``u_bank3``'s clock pin
   =======  ========================================================  ==========================

Each trunk is a chain of BUFx12 stages, each segment of its path cut
into equal spans of at most 75 um, and each partition's pin is a branch
of a few microns from the stage beside it. No cell can stand over a
partition, so the south trunk goes round ``u_bank2`` through the strip
under it. In run T10 a single span of 100 um across ``u_bank2`` reached
``u_bank3`` with 350 ps of slew and 100 ps later than its placement
estimate. Both trunks are about 360 um long, so they have the same
number of stages.

The tree is sized as follows.

- Slew. Every pin of both trees is held to 80 ps at every corner and
  mode, by ``set_max_transition -clock_path`` in both modes' constraints,
  and the clock check measures it on the final layout. A BUFx12 stage
  takes 30 ps at SS, and a span of 90 um adds about 18 ps of wire delay
  for a slew near 50 ps on placement estimates. Routed, run T13's span
  of 86 um reached 86.3 ps at SS, and the wire's share of the slew grows
  about as the square of the span, so spans are held to 75 um (about
  66 ps). With spans of 55 um the trunk reached
  ``u_bank0``'s pin at 360 ps (a trial on run T10's placement).
- Latency. A partition's registers are clocked at its pin's arrival plus
  its own insertion delay, which its routed timing view gives as the
  middle of its minimum and maximum clock tree paths (9.7). The farthest
  partition, ``u_bank0``, sets the target. BUFx4 stages of about 25 ps
  go in at the pins of the nearer partitions, and at the root of the
  top's own trees, in up to four rounds after the tree. Global route
  balances once more on its wires, after every repair, by one round to
  the latest partition, and routes only the new buffers' nets again. In
  run T13 a round there was followed by a route from the start, which
  moved the trunk's other branches by up to 22 ps, so the spread stayed
  where it was (19 ps), and the repair after it stopped with EST-0104.
  On run T22's global route the partitions' registers were 33.4 ps
  apart; the incremental round (two buffers) brought them to 9.8 ps
  (trial T22a).
- Skew across partitions. The partitions' registers meet to within half
  a BUFx4 stage, 12.5 ps, at each balance, and the top's registers are
  clocked 40 ps after them.
- Common path. Only the root buffer is common to a partition and the
  top. The top's registers sit in the corner and the partitions up to
  360 um away, so no longer common path is possible without delaying
  every partition. The 5% early and late derates therefore act on the
  whole latency below the root, about 45 ps on a path between a
  partition and the top at a latency near 450 ps.

The 40 ps are useful skew for the bank responses, whose derate cost is
not shared with any clock path. Paths into the partitions had 112 ps of
setup to give at global route in run T10.

One register goes the other way. ``u_link_reset``'s ``core_rst_n``
drives every partition's ``rst_core_n``, which the partitions fan out
without a register at the pin, so their views ask about 568 ps of setup
there. Clocked with the top's registers, its path of 396 um to
``u_bank0`` missed setup by 24.4 ps at SS after the tree of run T12,
and by 98.0 ps in run T11. It is therefore clocked about 100 ps early
(``early_registers`` and ``early_by`` in the top's settings). After
balancing, a BUFx4 beside the register is fed from the net on its clock
path whose arrival leaves 100 ps after the buffer and its wire, here the
first net of the top's register tree. Its paths to the top's registers
had 33 ps of hold at FF on the scan path to its neighbour and 101 ps or
more elsewhere, and the partitions' pins 131 ps or more, so hold repair
covers the difference. In a trial on run T12's tree the register moved
from 653.7 to 578.0 ps and the path to ``u_bank0`` from -24.4 to
+54.6 ps (SS). The register stays out of the top's mean arrival.

Left to the tree builder, the partitions' pins were macro sinks and the
top's registers were delayed to between 765 and 880 ps to meet them,
with 112 ps of spread among the top's own registers and up to 160 ps
between the top's registers and the partitions' (run T6). The figures
of the designed trunks are below, at SS.

.. table:: Clock arrival at the top, SS

   ==============================  ==========================  ==========================
   Sinks                           Run T7                      Run T10
   ==============================  ==========================  ==========================
   top ``clk_core`` registers      531 ps mean, 508 to 558 ps  653 ps mean
   partitions' registers           542 to 577 ps               612 to 630 ps
   top ``clk_noc`` registers       277 ps mean, 256 to 288 ps  not measured
   ==============================  ==========================  ==========================

In run T10 the trunk was one net buffered by the repair, balanced at
placement estimates against views taken from the partitions' global
route. Flat timing of its final layout found ``u_bank3``'s registers at
734.6 ps and ``u_drain``'s at 530.5 ps.

After the tree, the top's scan chains are taken leaf by leaf (10.8),
which cut the hold buffers from 8,592 to 2,018.

10.8 Scan chain order
---------------------

The top's chains are first stitched by location after global placement.
Once the tree is built, each chain keeps its flops but takes them clock
leaf by clock leaf, in the order in which the leaves first appear along
it, and its last flop stays last. Each change of leaf along a chain is a
hold path across the tree's skew, and the reordering brought the changes
from 10,588 to 2,229 in run T7.

10.9 Repeaters and fan-out
--------------------------

Wires between the partitions and the corner run up to 360 um, mostly on
M5 to M7. They are repeated at most 300 um apart at placement and 200 um
apart after the tree, and no net drives more than 16 loads after repair.
At 300 um after the tree the west banks' fill buses, which run 270 um
from one buffer in the corner to both banks, reached 926 ps of slew on
run T16's global route; at 200 um the worst slew there was 538 ps (run
T17), and a repeater is still due nowhere over ``u_bank2``. Until global
route, the top's signal wires are estimated as M6 (11.9 ohm/um and 0.18
fF/um), where its long buses run, instead of the platform's mean signal
wire (32.3 ohm/um). At global
route the stock repair is not run: each buffer that it added routed the
whole grid again, and in run T13 it had added 86 in 95 minutes when it
was stopped. The ECO stage repairs on the routed layout's extraction. The first spacing, 150 um, was derived from a BUFx8 at SS, with 27 ps of
intrinsic delay, 0.67 kohm of drive and 0.82 fF of input, on M6 and M7
(12 to 13 ohm/um and 0.15 to 0.18 fF/um). The delay of a repeated wire
per micron is least at spans near 140 um and within a few percent of
it from 100 to 200 um, and the repair's own optimum for the platform is
151 um. On the platform's mean signal wire (32.3 ohm/um) the optimum
would be 80 to 120 um, but at 100 um the repeaters of the west banks'
1,200 wires stood in the strip beside the arm and global route
overflowed there (run T11).

A repeater cannot stand over a partition. ``u_bank3``'s buses run 180
um and more from the south channel to their loads in the corner, over
``u_bank2``, so with spans of 150 um each took one, which legalization
put at one of ``u_bank2``'s edges: with the platform's estimate, 783 of
them at its west edge beside its own pins, where global route then
turned the buses away round the south arm (runs T13 and T14); with the
M6 estimate, 311 there and 366 in the channel (trial S of run T14).
Spans of 300 um leave those buses whole, each driven or received by the
buffer at its pin (10.6).

Global route puts the 30% of nets with the least slack on the layers of
least resistance (``-resistance_aware
-critical_nets_percentage 30``). Without it, run T16's global route left
most of the west arm's buses on M3 (36.3 ohm/um) in the strip beside
``u_drain`` and read -182.8 ps of setup at SS, against +1.0 ps after the
tree; with it, the same tree read -13.1 ps.

The ECO stage cannot repair a long wire. In run T19's first ECO, a
net over its slew limit whose loads lay far from its driver took a
BUFx6f repeater on the line to them, and both halves were routed again.
The incremental route gave the wire from ``place6772`` to its
repeater, 125 um apart, 15.7 kohm and 76.6 fF in the extraction, about
what 400 um of M2 or M3 would have (its layers were not read), and its
slew at SS went to 1,437 ps, against 340.8 ps for the whole net in run
T18. Long
wires must therefore be repeated before global route, where the router
puts the critical ones on M6 and M7.

Routed, the M6 estimate is optimistic for the arms' buses. In run T19's
extraction the two-pin nets of 150 to 250 um had 17.5 ohm/um at the
median and 29.1 ohm/um at the 90th percentile, and a BUFx16f repeater
drove 137 um of M3 (36.7 ohm/um) to 341 ps at SS, since the router puts
the buses that it does not take as critical on M3 in the strip beside
``u_drain``. Estimating every signal wire at such figures for the
repair after the tree put 1,297 of 2,526 new repeaters over the
partitions, on the straight line between driver and load (run T21's
first trial). The global route stage therefore mends the wires that its
own parasitics show over 250 ps at SS, in two rounds, each followed by a
new route from the start: loads more than 80 um from their driver go
behind a BUFx12f half way to them, moved out of any partition to its
nearest edge in a row; a partition's output takes a buffer at its pin;
a weaker buffer driver becomes a BUFx12f; any other driver gets a buffer
beside it. On run T17's tree this took the pins over 320 ps at global
route from 146 to 29 (run T21). Routing only the changed nets again,
incrementally, made the count worse in each round.

A clock net with a pin over the clock-path limit takes a clock
repeater at the middle of the wire to its far loads, and register clock
pins over 62 ps at SS go behind a clock buffer of their own. The clock
wires are resistive enough that TT stays within a tenth of SS, and
sign-off holds register clock pins to 60 ps at TT. The stage judges hold
on estimates of the nets that it changes, and once extracted a path
behind a split clock net read 5.9 ps less hold in run T19, and the top
went from -6.5 to -11.3 ps at FF in run T20, so at the top it runs twice, the second pass on the first one's extraction, with
a hold margin of 8 ps and up to three hold buffers a miss.

In run T10, without these limits, a wire of 947 ps ran from ``u_bank3``
to ``u_drain``, bank responses crossed spans of 150 um with 117 to 155 ps
of slew, and the response arbiter's grant reached 41 loads over 68 by
46 um with 509 ps of slew after routing.

10.10 Global route over the partitions
--------------------------------------

The arms' buses cross the partitions on the layers that their abstracts
leave free: M6 and M7 over a bank, M7 over ``u_drain``. The global
router counts less than that over a block: on run T16's tree it gave M7
1,797,839 resources with ``u_drain`` in place and 2,075,058 without it,
and M6 1,311,510 with the banks in place, although neither abstract
names those layers. The partitions' masters are therefore typed as
plain cells while the router builds its grid, and as blocks again before
any other step reads them. The resources are then those of the table
below.

.. table:: Global-route resources over the L (copies of run T16's tree)

   =====  ===========  ===========  ==============================
   Layer  As blocks    As cells     Free over
   =====  ===========  ===========  ==============================
   M6     1,311,510    1,924,205    the banks, the corner, strips
   M7     1,797,839    2,075,058    the whole L
   =====  ===========  ===========  ==============================

With the partitions as blocks, global route sent 408 to 490 of
``u_bank3``'s buses round the south arm (run T13) or did not end its
overflow rounds (runs T14 and T16). As cells, run T17 routed without
overflow in nine rounds, and one net of the 3,477 that reach a partition
was detoured.


As cells, the partitions' edges no longer close the gcells that they
cross, and the router turned wires from one layer to another in the
gcell column at ``u_drain``'s west edge (x 25.08 to 25.65 um), where
M6 is free only west of the power grid's keep-out at 25.236 um and M4
and M5 only west of the edge at 25.536 um. Every one of the 24 markers
left after run T17's twentieth detailed-route pass stood in that column.
That edge carries no pins, so its gcells are closed to global route on
M2 to M6, the layers that ``u_drain`` blocks: on the horizontal layers
the edge into the column, on the vertical layers the column itself.
Closed, the column held the M6 guides of one net at the drain's
northwest corner (run T18), against 49 M6 and 20 M5 guides in run T17.
