.. ======================================================================
.. integration.rst         Integration of the block in the cluster
.. ======================================================================

=========================================
Skopelos-CCU Integration Notes
=========================================

1 Design
========

Skopelos-CCU is delivered to the cluster as one hard block,
``skopelos_ccu``, on an L-shaped outline around the matrix engine's
notch. The block contains its own four ``ccu_bank`` instances and its
``ccu_drain`` instance, so the cluster places one cell and routes to one
set of pins. The core ports face the cores at the block's west edge and
the NoC ports face the router at its south edge. Supply is taken from
the cluster grid on the block's M7 straps.

The figures of the outline, the partitions, the pins, the supply straps
and the feed points are read from the top's floorplan databases of run
T12, whose floorplan every later run keeps, the routed runs T18 to T21
among them. The clock latency, the IR drop and the other figures that
only a routed top gives are those of run T21's sign-off, and the
hand-off models' figures those of run T19, the last run whose hand-off
files were written. The port
budgets, pin order, supply pattern and hand-off files follow from the
committed constraints and flow.

Two revisions exist. The base revision is the one described in the
specification. The ECO revision adds the write-limit register
(section 8) and changes the top's logic alone. Its ports, partitions and
pin positions are the base revision's.

2 Outline
=========

2.1 The L
---------

The die is the L given below by its corners, counter-clockwise from the
origin, in run T12. The notch is the rectangle from the inner corner
(133.974, 123.120) to the die's northeast corner, 213.678 x 338.310 um,
and the L covers 88,127.658 um2.

.. table:: Die corners, run T12 (um)

   ======  =========  =========
   Corner  x          y
   ======  =========  =========
   1       0.000      0.000
   2       347.652    0.000
   3       347.652    123.120
   4       133.974    123.120
   5       133.974    461.430
   6       0.000      461.430
   ======  =========  =========

The core is 0.54 um (two rows) inside every edge of the L, and its cell
rows end 0.54 um short of the notch. Nothing of the block stands in the
notch on any layer. The partitions that face it keep 0.540 um
(``u_bank0`` and ``u_bank1``), 0.576 um (``u_bank2``) and 0.600 um
(``u_drain``) from it.

2.2 Abstract
------------

The kit's technology LEF defines no OVERLAP layer, so the abstract's
``SIZE`` is the bounding box, 347.652 x 461.430 um, and the L is carried
by the obstructions. Every layer from the implants to M7 is obstructed
over the two rectangles of the L, (0, 0) to (133.974, 461.430) and
(133.974, 0) to (347.652, 123.120) for the outline of run T12. The notch
and every layer above M7 are open. The cluster floorplan must therefore
allow the matrix engine's box to overlap the bounding box of
``skopelos_ccu`` in the notch. The hand-off abstract of run T19, written
from the routed top, carries exactly these two rectangles on each of
its 17 obstructed layers.

The obstructions also cover the pins, as in the partitions' abstracts.
Inside the block, the top leaves a band of 0.6 um open on the pin layer
along every partition edge that carries pins, and the cluster must do
the same along the block's west and south pin edges (section 3).

2.3 Partitions inside the block
-------------------------------

The partitions are placed as follows in run T12. They are part of the
block's layout and netlist and need no placement by the cluster. The
bank is 100.818 x 105.840 um and the drain engine 107.838 x 110.160 um.

.. table:: Partition placement, run T12

   ===========  =============  ======  ================  ======================================
   Instance     Cell           Orient  Origin (um)       Box (um)
   ===========  =============  ======  ================  ======================================
   ``u_drain``  ``ccu_drain``  R0      25.536, 122.580   (25.536, 122.580) to (133.374, 232.740)
   ``u_bank1``  ``ccu_bank``   MX      32.616, 350.472   (32.616, 244.632) to (133.434, 350.472)
   ``u_bank0``  ``ccu_bank``   R0      32.616, 354.816   (32.616, 354.816) to (133.434, 460.656)
   ``u_bank2``  ``ccu_bank``   R0      133.434, 16.704   (133.434, 16.704) to (234.252, 122.544)
   ``u_bank3``  ``ccu_bank``   R0      246.132, 16.704   (246.132, 16.704) to (346.950, 122.544)
   ===========  =============  ======  ================  ======================================

The origin is the point where the cell's own (0, 0) is placed. For
``u_bank1``, which is mirrored about the x axis, that is the northwest
corner of its box, and a DEF placement gives the box's lower left.

3 Pins
======

3.1 Signal pins
---------------

All signal pins lie on the two outer edges of the corner square. They
are spread evenly over every second track and are 0.24 um deep. No pin
is on an edge that faces the notch. The order within each edge is given
in the specification, section 10.3. The spans below are those of run
T12.

.. table:: Pin edges, run T12

   =====  =====  =====  ======================  ====================================================
   Edge   Layer  Pins   Span (um)               Ports
   =====  =====  =====  ======================  ====================================================
   west   M4     724    y 1.056 to 121.848      706 core port bits, ``scan_en``, ``test_mode``,
                                                11 ``scan_in`` and 5 ``scan_out`` bits
   west   M6     548    y 1.344 to 122.080      530 core port bits, ``clk_core``, ``rst_core_n``,
                                                5 ``scan_in`` and 11 ``scan_out`` bits
   south  M5     604    x 1.152 to 132.888      NoC ports, ``clk_noc``, ``rst_noc_n``
   =====  =====  =====  ======================  ====================================================

3.2 Clock, reset and test pins
------------------------------

The clocks enter at the middle of their edges. Their pins and the pins
beside them are listed below, as placed in run T12.

.. table:: Clock, reset and test pins, run T12

   ==============  =====  =====  =======================
   Pin             Edge   Layer  Position (um)
   ==============  =====  =====  =======================
   ``clk_core``    west   M6     y 61.504 to 61.536
   ``rst_core_n``  west   M6     y 61.376 to 61.408
   ``test_mode``   west   M4     y 61.632 to 61.656
   ``scan_en``     west   M4     y 61.728 to 61.752
   ``clk_noc``     south  M5     x 67.968 to 67.992
   ``rst_noc_n``   south  M5     x 67.776 to 67.800
   ==============  =====  =====  =======================

4 Power
=======

4.1 Supply pins
---------------

VDD and VSS are pins on the block's M7 straps, which run north over the
whole L. The block uses no layer above M7. The straps are as follows.

.. table:: Supply straps

   =====  =====  ========  ===========  ====================  ===================
   Net    Layer  Width     Pitch a net  First strap (um)      Straps (run T12)
   =====  =====  ========  ===========  ====================  ===================
   VDD    M7     0.544 um  8.64 um      x 6.588 to 7.132      40
   VSS    M7     0.544 um  8.64 um      x 2.268 to 2.812      40
   =====  =====  ========  ===========  ====================  ===================

The straps of the west arm run from y = 0.531 to 460.899 um and those of
the south arm from y = 0.531 to 123.048 um. The west arm holds 15 VDD
and 16 VSS straps and the south arm 25 and 24.

The VSS pin has one more M7 shape in run T12, 0.032 um wide, at x =
133.824 to 133.856 um from y = 114.220 to 235.468 um. It lies between
``u_drain`` and the notch, where the top's VSS M6 straps end short of
the drain engine, and joins those ends and the M5 strap below them to
the rest of the grid by V6 vias. The cluster grid sees it as part of the
VSS pin.

4.2 Feed points
---------------

The cluster grid is taken to bring each net down on M8 straps that run
east to west, one a net every 21.6 um, VDD at y = 5.4 + 21.6 k um and
VSS at y = 16.2 + 21.6 k um. Each M8 strap lands by V7 on every M7 strap
of its net that it crosses, and those crossings are the feed points of
the block's IR analysis. ``make sources-skopelos_ccu`` lists them from
the block's grid. Run T12 has 480 feed points on VDD and 462 on VSS,
six of the latter on the narrow VSS shape of section 4.1.

The static IR limit of 3% is shared between the levels, with 2.0% for
the top and 1.0% for each partition (specification, section 10.5).
Run T21's sign-off reached 1.39% on VDD (at ``u_bank0``) and 1.26% on
VSS (at ``u_bank3``) in the top, and the own IR split check 1.76% and
1.98% in the top with ``ccu_bank`` and with ``ccu_drain``, with 480 feed
points on VDD and 462 on VSS. A cluster
grid with fewer or other landing points must be analysed again with its
own points.

5 Clocks
========

5.1 Clock entry
---------------

``clk_core`` (1.25 ns) and ``clk_noc`` (1.00 ns) are asynchronous to
each other. Each is buffered inside the block from its pin, and the
cluster delivers only the pin. Every crossing between them is inside the
block and bounded by its own constraints.

5.2 Latency
-----------

The port budgets of section 6 count from the mean clock arrival at the
block's port registers, not from the clock pin. The cluster's clock
must therefore reach the flops on the other side of each port at that
time, which means balancing its own tree against the block's insertion
delay. The mean arrivals of run T21's sign-off are listed below, with
the largest distance of a port register's clock from the mean.

.. table:: Clock arrival at the port registers, run T21

   ============  ========  ========  ========  ==========================
   Clock         SS        TT        FF        Largest from the mean, SS
   ============  ========  ========  ========  ==========================
   ``clk_core``  619.4 ps  455.1 ps  358.6 ps  59.6 ps
   ``clk_noc``   272.9 ps  201.0 ps  160.1 ps  26.5 ps
   ============  ========  ========  ========  ==========================

In shift mode the port registers include the core reset's register
(``u_link_reset/core_rst_n``), clocked about 100 ps early by design, at
114.5 ps from the mean at SS, within the 500 ps that sign-off allows in
that mode.

The hand-off Liberty models of run T19 give each clock pin two minimum
and two maximum clock tree paths at SS: 311.7 and 473.1 ps, and 646.2
and 742.6 ps, for ``clk_core``, and 212.2 and 230.7 ps, and 280.2 and
301.9 ps, for ``clk_noc``. A cluster flow that balances to the clock
tree paths of its macros should use the arrivals of the table above for
the ports, because the port budgets count from them.

6 Port budgets
==============

Every input is captured in a flop with at most one gate ahead of it, and
every output is driven from a flop. The cluster is given 500 ps of each
cycle on both sides of every synchronous port, as listed below.

.. table:: Port budgets

   ==============================================  ==========  ============  ============  ===========
   Ports                                           Clock       Input delay   Output delay  Output load
   ==============================================  ==========  ============  ============  ===========
   ``core<i>_*``                                   clk_core    0 to 500 ps   0 to 500 ps   4 fF
   ``noc_*``                                       clk_noc     0 to 500 ps   0 to 500 ps   10 fF
   ``scan_in[k]``, ``scan_out[k]``, k = 0 to 12    clk_core    0 to 500 ps   0 to 500 ps   4 fF
   ``scan_in[k]``, ``scan_out[k]``, k = 13 to 15   clk_noc     0 to 500 ps   0 to 500 ps   4 fF
   ``rst_core_n``, ``rst_noc_n``                   none        asynchronous
   ==============================================  ==========  ============  ============  ===========

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` in the block's constraints.
The block keeps 1250 - 500 - 35 = 715 ps of a ``clk_core`` cycle and
1000 - 500 - 30 = 470 ps of a ``clk_noc`` cycle for its side of a port
path, after the 35 ps and 30 ps of setup uncertainty. The cluster's side
must fit the 500 ps with its own wire, the far flop and its share of the
clock skew.

7 Reset and test
================

7.1 Resets
----------

``rst_core_n`` and ``rst_noc_n`` are asynchronous and active low, and
each is synchronized inside the block. The block's constraints bound
each only to the first flop of its synchronizers, within 1.0 ns. The
minimum lengths and the behaviour at the ports are given in the
interface document, sections 7.2 and 7.3. ``rst_noc_n`` is the link
reset and must be asserted together with the reset of the router port,
which then keeps the rules of the interface document, section 7.5.

7.2 Scan and test mode
----------------------

In functional use ``scan_en`` and ``test_mode`` must be held at 0. For
scan, the tester drives both clocks at 10 ns in phase, sets
``test_mode`` and ``scan_en`` to 1 and holds ``rst_noc_n`` high for the
whole shift, because in test mode that pin reaches flops of both clocks.
The block has 16 chains, chains 0 to 12 on ``clk_core`` and 13 to 15 on
``clk_noc``, and the longest holds 3,425 flops (specification,
section 8.6). The shift-mode constraints (section 9) keep the port
budgets of section 6 against the tester's clocks.

8 ECO revision
==============

The ECO revision loads the write limit from a configuration packet on
the receive link. The packet is an ordinary configuration packet with
the fields below. The base revision drops it and returns its credit.

.. table:: Write-limit packet

   ==================  ============================================
   Field               Value
   ==================  ============================================
   ``noc_rx_kind``     2, configuration
   ``noc_rx_id``       8
   ``noc_rx_data``     limit in bits [8:0], other bits ignored
   reset value         256, after either reset
   ==================  ============================================

The meaning of the limit, the timing from the packet to the first issue
decision that uses it, and its order against other packets and resets
are given in the interface document, section 5.3. The ECO revision has
the base revision's pins, supply and port budgets. Its clock latency,
measured again on its own final layout (run E2), equals the base
revision's of section 5.2 to 0.1 ps.

9 Hand-off files
================

9.1 Contents
------------

Each revision and level has a folder ``handoff/<revision>/<level>`` in
the build folder, which holds the files below. None of them is
committed.

.. table:: Hand-off files of one level

   ===============================================  =======================================================================
   File                                             Content
   ===============================================  =======================================================================
   ``<level>.gds``                                  final layout; that of ``skopelos_ccu`` contains the partitions' layouts
   ``<level>.lef``                                  abstract with pins, supply pins and obstructions (section 2.2)
   ``<level>_SS.lib``                               timing model at SS, 0.63 V, 100 C
   ``<level>_TT.lib``                               timing model at TT, 0.70 V, 25 C
   ``<level>_FF.lib``                               timing model at FF, 0.77 V, 0 C
   ``<level>.v``                                    final netlist; that of ``skopelos_ccu`` instantiates the partitions
   ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``  extracted parasitics, one file a corner
   ``<level>_func.sdc``, ``<level>_shift.sdc``      constraints of the functional and the scan shift mode
   ===============================================  =======================================================================

The Liberty and SDC files give times in ps and capacitances in fF, as
the kit's Liberty views do. The SPEF files declare their own units (ns,
pF and ohm).

The timing models are written by OpenSTA from the routed layout with its
extracted parasitics and its own clock trees, in a session with one
corner loaded, because with several corners loaded every model gets the
slow corner's clock-to-output delays. Their constraints set no driving
cell, load, derate or uncertainty, which the user of the model applies.
Setup arcs are taken at an input slew of 320 ps and every pin carries
the kit's 320 ps slew limit. The models hold no case analysis, so each
arc is the worse of the two modes. In particular the resets carry setup
and hold arcs from test mode, where they pass their synchronizers, and
in functional mode they are to be timed as section 7.1 states.

The SRAMs have a typical view only (TT, 0.70 V, 25 C), which every
corner uses. Every timing figure of a path that starts or ends at an
SRAM is therefore an estimate, at every level and in every model. The
block's constraints derate the SRAMs' delays and their setup and hold
checks by 10%. OpenSTA leaves the check derates out of a timing model,
so the SRAMs' checks are assigned their derated values before each model
is written. A model arc that reaches an SRAM without a register between
is an estimate too. In ``ccu_bank`` these are the setup and hold arcs of
``req_valid`` and ``req_addr[6:2]``, which reach the tag SRAM through one
gate, and the top's request paths to the banks end on them.

The flow extracts each layout once, because ASAP7 has one set of
extraction rules, and the three SPEF files of a level are that one
extraction. Sign-off extracts with the same rules and via resistances
and uses one extraction for all three corners as well. The two were
equal value for value on every level of run T10.

The constraint files are written by OpenSTA from the block's own
constraints of each mode, read on the final layout with its clock trees
and parasitics. The block's constraint files read helper procedures of
the sign-off tool and measure the mean clock arrival at run time, so
they run only in this project. The written files are plain SDC, which
any timer can read, with each port budget counted from a named
reference register near the mean arrival. That register changes with
every layout, so the files belong to the layout that they came with.

9.2 Build
---------

The files are built by make from the final databases, as below. Every
level's files come from its final stage (``9_final.odb`` and the files
beside it), and the partitions' LEF and Liberty are the routed views
that the top itself reads.

.. table:: Hand-off targets

   ===================  =====================================================================
   Target               Action
   ===================  =====================================================================
   ``handoff-base``     every file of the three levels of the base revision
   ``handoff-eco``      every file of the ECO revision's top, and links to the partitions
   ``handoff``          both
   ===================  =====================================================================

The build folder is given by ``BUILD``, as for every other target, and
the logs of the OpenROAD sessions are kept in ``handoff/<revision>/logs``.
The ECO revision's top is taken from its own final database in
``eco/skopelos_ccu`` under the build folder. Its ``ccu_bank`` and
``ccu_drain`` are links to the base revision's folders, and a README
written by make beside them says so.
