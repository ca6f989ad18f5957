.. ======================================================================
.. floorplan.rst           Partition floorplans, power grids and budgets
.. ======================================================================

The two partitions are hardened on their own and placed at the top as
blocks. Each has a rectangular core with its SRAMs in the east corners,
its signal pins on the edges that face the logic it talks to, a power
grid whose top straps are its supply pins, and port budgets that leave
the top most of every cycle. The sizes below are derived from the
synthesized netlists of the placement runs (``make place``) that each
table names, and they move with the RTL.

9.1 Outlines
------------

The core of each partition is sized from its own netlist after the scan
flops are swapped in, so that the routed design, standard cells with
taps and SRAMs and no fill, fills the core to the utilization target of
the requirements. The clock tree, scan, taps and repair add to the
synthesized cells, so the cell area is first grown by each partition's
measured growth to routing (``cell_growth`` in its settings): 8.5% for
the bank, from run R5, and 14.3% for the drain engine, from run R4. The
core is square unless the column of SRAMs at the east edge, with a halo
above and below each, is taller. Heights are rounded up to a multiple of
2.16 um, which is the least common multiple of the 0.27 um row height
and the 0.048 um M4 pitch, and widths to the 0.054 um site. The die adds
1.08 um on the west and east and 2.16 um on the south and north, which
holds the pins and keeps the south-east SRAM on the same 2.16 um grid.
A routed partition must sit within one point of its target
(``make utilization-LEVEL``).

The outlines are listed below, from runs R6 (bank) and R7 (drain
engine), whose netlists are those of the RTL freeze.

.. table:: Partition outlines (bank run R6, drain engine run R7)

   ==================================  ===============  ===============
   Item                                ``ccu_bank``     ``ccu_drain``
   ==================================  ===============  ===============
   cells after synthesis               25,120           24,342
   cell area after scan swap (um2)     3,441.8          4,018.8
   growth to routing                   8.5%             14.3%
   SRAM area (um2)                     1,472.6          1,556.1
   utilization target                  52%              55%
   square side (um)                    100.1            105.8
   SRAM column with halos (um)         99.5             49.0
   core (um)                           98.66 x 101.52   105.68 x 105.84
   die (um)                            100.82 x 105.84  107.84 x 110.16
   routed cells with taps (um2)        3,747.1          4,665.1
   utilization after routing           52.1%            55.6%
   ==================================  ===============  ===============

The bank is taller than square because its data SRAM alone is 84.00 um
high. Its 116 um estimate in the plan assumed 0.26 um2 for each cell,
and the netlist gives 0.14 um2. Runs R3 to R5 were sized for the
synthesized cells alone and finished at 55.1% and 60.7%.

9.2 SRAMs
---------

Every SRAM stands against the east edge of its core, in R0 or mirrored
about the x axis (MX), so that its pins, which are all on the SRAM's west
edge on M4, face the logic. Its x position is on the site grid and its y
position on the 2.16 um grid from the die's origin, which puts every M4
pin of an SRAM in R0 on an M4 track. Mirroring moves the pins by half a
track (0.024 um), so the mirrored data SRAM of the bank steps down by
that much. Off the track, its pins could only be reached over the SRAM's
own supply bars, and the first detailed route of the bank (run R1) kept
682 shorts and spacing errors there. The positions of bank run R3 and
drain engine run R4 are listed below.

.. table:: SRAM positions (bank run R3, drain engine run R4)

   =============  ==========================  ===================  ======  ======  ===================
   Partition      Instance                    Macro                Corner  Orient  Lower left (um)
   =============  ==========================  ===================  ======  ======  ===================
   ``ccu_bank``   ``u_data.u_macro``          ``fakeram_256x128``  NE      MX      77.436, 19.416
   ``ccu_bank``   ``u_tag.u_macro``           ``fakeram_32x46``    SE      R0      88.074, 2.160
   ``ccu_drain``  ``u_stage.u_sram.u_macro``  ``fakeram7_64x256``  NE      R0      67.662, 56.160
   =============  ==========================  ===================  ======  ======  ===================

The bank's request pins reach the tag SRAM's address and enable through
one gate, within the 400 ps of their budget (9.5), and the tag SRAM is
placed for that path. In the south-east corner in R0 its address and
enable pins, at its north end, are about 115 um from the request pins,
against about 145 um in the north-east corner. The data SRAM above it is
mirrored, which puts its address pins at its south end, beside the tag
SRAM whose compare chooses the address, and its read data pins at its
north end, level with the response and row pins.

Each SRAM has a halo of 2.16 um (eight rows) on every side. Rows inside
the halo are removed before the tap cells are inserted, so no standard
cell stands on the SRAM's pin edge. The hold buffers that the SRAM
inputs need are placed beside the halo. Both SRAMs of the bank are flush
with the east edge, the tag SRAM with the south edge and the data SRAM
within one grid step of the north edge, because rows shorter than
14 um beside an SRAM get no tap cell. The staging SRAM of the drain
engine stands in the corner that faces the notch, where no pin is
allowed, and leaves the south edge free for pins along its whole width.

9.3 Pins
--------

Pins are placed on tracks of their layer at an even stride, centered on
the part of the edge that no SRAM halo touches, and each port's bits in
ascending order. The bank's pins are spread over that whole part, each
on the track nearest an even fractional stride (run R8 on): at a stride
of two tracks they filled 74 of its 101.5 um, 10.4 pins a micron, where
``u_bank3``'s buses must cross ``u_bank2`` on M6 at the top. The bank is mirrored at the top but never rotated, so
all of its signal pins are on the west edge, on M4. The drain engine's
pins are on the south edge, which faces the corner, and on the north
edge, which takes the rows of the west arm. Its east edge faces the
notch and its west edge the top's wiring strip, and neither has pins.

.. table:: Pin edges and pitches (bank run R8, drain engine run P2)

   =============  =====  =====  ====  ===============  =====================
   Partition      Edge   Layer  Pins  Pitch            Span used
   =============  =====  =====  ====  ===============  =====================
   ``ccu_bank``   west   M4     771   0.131 um (2.74)  101.4 of 101.5 um
   ``ccu_drain``  south  M5     664   0.144 um (3)     95.5 of 100.0 um
   ``ccu_drain``  north  M5     332   0.192 um (4)     63.6 of 64.5 um
   =============  =====  =====  ====  ===============  =====================

The stride in tracks is in parentheses. The order follows the top's data
flow. On the bank's west edge, from south to north, the groups are the
fill bus from the NoC interface, the request from the crossbar, clock,
reset and scan, the acquire and release broadcast, the response, and the
row path to the drain engine. A bank placed R0 in the south arm then has
its fill pins nearest the NoC interface and its row pins nearest the
drain engine. A bank placed MX in the west arm has its row pins at the
south, facing the drain engine below it.

The drain engine's south edge holds, from west to east, clock, reset and
scan, the release and issue limit, the transmit path and its credit
return, the acknowledgments, and the rows of banks 2 and 3, which come
from the south arm. Its north edge holds the rows of banks 0 and 1.

9.4 Layers and power grid
-------------------------

Each partition routes up to its top layer, and its supply pins are the
straps on that layer, which the top crosses with the next layer up.

.. table:: Layers and grids

   =============  =======  ======================  ===============================  ============
   Partition      Routing  Rails                   Straps (width, pitch)            Supply pins
   =============  =======  ======================  ===============================  ============
   ``ccu_bank``   M1-M5    M1, M2, 0.018 um        M5 0.120 um, 2.70 um             M5 straps
   ``ccu_drain``  M1-M6    M1, M2, 0.018 um        M5 0.120 um, 5.40 um;            M6 straps
                                                   M6 0.288 um, 5.40 um
   =============  =======  ======================  ===============================  ============

Each strap pitch holds one VDD and one VSS strap. The M5 straps cross the
M4 supply pins of every SRAM and join them by M4-M5 vias. The static IR
drop budget of a partition is 1% of 0.63 V, or 6.3 mV. The largest drop
is at an SRAM, whose power enters through the few straps that cross it.
The tag SRAM draws 2 mW through a width of 6.08 um, which at a 5.40 um
pitch is crossed by one VDD strap. A trial run before run P1 found
7.6 mV (1.20%) there. The bank's M5 pitch is therefore 2.70 um, which
gives every SRAM at least two straps of each net and takes 12% of the M5
tracks, against 6% at 5.40 um.

The estimates below come from ``make ir-ccu_bank`` on run P6 and
``make ir-ccu_drain`` on run P2. They take the SRAM power of the
requirements, the tool's default switching activity for the logic, and
feed points every 10 um on the supply pins, where the top's straps cross
them. They are estimates, because the activity is not the workload's and
the SRAM views are typical only.

.. table:: Static IR drop estimates (bank run P6, drain engine run P2)

   =============  ==========  ==========  ==========
   Partition      Power       VDD drop    VSS drop
   =============  ==========  ==========  ==========
   ``ccu_bank``   22.2 mW     0.48%       0.46%
   ``ccu_drain``  26.2 mW     0.61%       0.79%
   =============  ==========  ==========  ==========

9.5 Port budgets
----------------

Every partition port apart from the reset is registered, with at most
one gate between the pin and its flop or SRAM pin. An input gets 400 ps
inside the partition and an output 280 ps. The first clock tree run of
the bank (C1) set these figures. Its registers' clock arrival spreads
about 45 ps on either side of the mean, and a ready or valid input that
selects the next value of a queue fans out to as many as 400 flops
through three buffer levels, so the 230 ps of the first plan could not
hold. The tightest top wire is one between two partition registers, such
as a bank's row register and the drain engine's skid buffer, and it
keeps 1250 - 400 - 280 - 35 = 535 ps, or 43% of the 1.25 ns period. A
path between a top register and a partition register keeps more.

The reset input ``rst_core_n`` is budgeted apart. It comes from a single
flop of the top, the core-domain reset flop of the link reset logic, and
in bank run P6 it drives 1,414 reset flops and 17 clock-gate enables,
through a buffer tree and the reset terms of their next-state logic. The
top's share is one wire of at most 300 ps, so each partition keeps the
remaining 950 ps for its tree. The same budget holds for ``ccu_drain``,
whose reset reaches 500 flops and 99 clock-gate enables in run P2, and
the top must meet it on every partition's ``rst_core_n``. In shift mode
the reset keeps the same 950 ps inside, as the other ports keep theirs.

The budgets of both modes are listed below.

.. table:: Partition port budgets

   ======  ==========  ==============  ==============  ===============  ===============
   Mode    Period      Ports           Inside a port   Outside (max)    Outside (min)
   ======  ==========  ==============  ==============  ===============  ===============
   func    1.25 ns     ``rst_core_n``  950 ps          0.30 ns          0
   func    1.25 ns     other inputs    400 ps          0.85 ns          0
   func    1.25 ns     outputs         280 ps          0.97 ns          0
   shift   10.0 ns     ``rst_core_n``  950 ps          9.05 ns          0
   shift   10.0 ns     other inputs    400 ps          9.60 ns          0
   shift   10.0 ns     outputs         280 ps          9.72 ns          0
   ======  ==========  ==============  ==============  ===============  ===============

Delays count from the mean clock arrival at the partition's registers.
The minimum delays are zero on both sides, so each level repairs its own
hold against the mean arrival. Inputs are driven by ``BUFx4_ASAP7_75t_L``
and outputs carry 4 fF, as at the top's own ports.

9.6 Scan and clock gates
------------------------

Synthesis maps every flop to ``DFFHQN``, and the floorplan stage
replaces each by the ``SDFH`` of the same drive under the same name, with
its scan enable on ``scan_en``. Clock gates are ``ICGx1_ASAP7_75t_L``,
both those of ``ccu_clock_gate`` and those that synthesis infers for an
enable shared by at least eight flops. The test enable of every gate is
on ``scan_en``. Each partition has two chains, stitched after global
placement in bands of eight rows walked east and west in turn, each
chain ending nearer its ``scan_out`` pin. Once the clock tree is built,
each chain keeps its flops and its last flop but takes them leaf by
leaf, as the top's chains do (10.8): in runs R3 and R4 this cut the
changes of clock leaf along the chains from 2,739 to 511 (bank) and
from 5,463 to 828 (drain engine), and the drain engine's hold buffers
after the tree from 4,377 (run R1) to 1,750. ``SDFH`` has only an inverted
output, so the data inverts at every stage.

.. table:: Scan chains (bank run P6, drain engine run P2)

   =============  ==========  =================  ===========
   Partition      Scan flops  Chain lengths      Clock gates
   =============  ==========  =================  ===========
   ``ccu_bank``   4,044       2,022 and 2,022    34
   ``ccu_drain``  6,850       3,425 and 3,425    100
   =============  ==========  =================  ===========

9.7 Clock trees
---------------

Each partition's ``clk_core`` tree is built after placement by the tree
builder with sink clustering and level balancing, with BUFx4 to BUFx12
and a BUFx12 root at the clock pin, and is routed on M4 and M5. Every
clock gate drives a subtree of its own, which the builder balances
against the ungated registers. The SRAMs' clock pins are taken off the
net while the tree is built and then join it one level above the leaf of
the nearest ungated register, because the builder puts macros on a tree
of their own and clocks them well ahead of the registers. In the bank
each SRAM has a BUFx8 of its own beside its clock pin, fed from the net
one level higher still, so that no net of the tree has an SRAM among its
loads: the global router takes a net with a register-like load for a
leaf and routes it on the signal layers, and in bank run R8 the tag
SRAM's clock ran 20 um on M2 and M3 (1.67 kohm, 78 ps of wire at FF). It
came 72 ps after the registers at FF but with them at SS, and its request
inputs missed hold by 13.5 ps at FF. The tree is
built for a slew of 60 ps at SS. After the tree, the constraints are read
again, so that the port budgets (9.5) count from the registers' mean
clock arrival, and setup and hold are repaired at SS and FF together.

The clock arrival at SS is listed below, with placement parasitics
after the tree (bank run R2, drain engine run R1) and with extracted
parasitics on the final databases (runs R3 and R4, ``make
clock-LEVEL DB=9_final``).

.. table:: Clock arrival at the registers, SS

   =============  =====  ===========  ==================  ===========  ======
   Partition      Flops  Mean         Range               SRAMs        Run
   =============  =====  ===========  ==================  ===========  ======
   ``ccu_bank``   4,044  274.4 ps     242.8 to 311.2 ps   262.2 and    R2
                                                          275.2 ps
   ``ccu_bank``   4,046  249.3 ps     200.8 to 308.3 ps   not read     R3
   ``ccu_drain``  6,850  332.0 ps     280.1 to 362.2 ps   332.9 ps     R1
   ``ccu_drain``  6,851  293.4 ps     229.5 to 350.3 ps   not read     R4
   =============  =====  ===========  ==================  ===========  ======

The partition's timing view carries the mean of its insertion delay as
the minimum and maximum clock tree paths of ``clk_core``, and the top's
tree allows for it (10.7).

Each view is written for one corner in a session of its own, with the
clock port at the slew that the top's tree gives the partition's pin, as
the following table lists. At an ideal edge the bank's clock-to-output
arcs read 10.6 ps early at SS, and the top's setup through the views read
10.1 ps better than flat timing (run T21).

.. table:: Clock-pin slew of the timing views, the worst rising slew at the pins in run T21

   =============  ======  ======  ======
   Partition      SS      TT      FF
   =============  ======  ======  ======
   ``ccu_bank``   33 ps   23 ps   17 ps
   ``ccu_drain``  46 ps   31 ps   24 ps
   =============  ======  ======  ======

9.8 Repair after routing
------------------------

Global-route repair keeps margins for what detailed routing takes away:
20 ps of setup, 5 ps of hold and 20 ps of slew, and in the drain engine
15 ps of extra hold on its input ports. The bank keeps no port hold
margin, since its request inputs are captured by registers clocked
about 60 ps ahead of the mean, where hold buffers cost setup (run R3).

The routed database is extracted in a stage of its own, and the ECO
stage then repairs the last misses, first without changing a wire: a cell on a
path that misses setup takes its SLVT twin where its output keeps 15 ps
of hold, the driver of a net over the slew limit takes its SLVT twin
(but see below for weaker buffers and inverters), and a cell on a path that misses hold takes its RVT twin where its
output keeps 40 ps of setup. Twins of another threshold voltage have the
same outline and pins. In run R3 the bank took 58 SLVT cells (0.22% of
its cells, against the 32% limit) and went from -20.7 ps to +6.2 ps of
setup; the drain engine needed none (run R4).

A net that still misses its slew or capacitance limit after the swaps
has its loads split by location into two or three groups of about 20,
and each group but the one nearest the driver is moved behind a new
BUFx4 at its centre. Only the new buffers are placed, and only the nets
whose pins changed are routed again. The clock nets' non-default rules
are lifted during that route and put back after it, because with them in
place the router took every clock net up again. The bank's
response-queue net (56 loads, 337 ps at FF after routing) was split so
into three, and its worst load then had 42.5 ps (run R5).

A weaker buffer or inverter that drives a net over the slew limit (at
the top, over 250 ps at SS, ``eco_strong_slew``) takes BUFx12f or INVx13
of its threshold voltage instead of its twin, and is placed alone and
routed with the split nets; a net of one load that still misses gets a
BUFx4 repeater half way to it. On run T22's detailed route 63 of the
top's 71 nets over 320 ps at SS had a BUFx3 driver 150 to 230 um from
its loads, on wires that read 1.36 times their global-route slew at the
median. Resized on the routed wires, 9 of the 71 were left over the
limit (trial T22b); in the ECO pass, run as far as its route on that
database, the 466 resized drivers and 402 new buffers moved 6.9 um at
most (trial T22c).
