.. ======================================================================
.. top_T22.rst             Run T22, a clean make signoff
.. ======================================================================

Run T22: a clean ``make signoff``
=================================

Run T22 is ``make -k -j2 signoff handoff THREADS=10`` in a fresh clone
on an empty build folder, in which ``make`` alone builds every level.
It began at commit b804bb0. Its six view stages were stopped as they
started, so that the views of commit 1b33a01 (clock ports at the
top's pin slew, record ``top_T21``) would serve, the rest of the first
invocation was left to finish, and the same command then went on in
the same clone at commit 8c40802, which changes only the views'
script, the specification and the records. Every stage that does not
read the views was kept from the first invocation. The record covers
the run as far as it had gone when it was written.

1 Partitions
------------

Both partitions were built from synthesis to GDS at ten threads (runs
R9 and R7 ran at eight). The bank's final database is byte for byte
that of run R9, and the drain engine's final report gives run R7's
figures:

.. table:: Partitions' final reports, run T22 (flow's extraction)

   ==================  ==============  ==============
   Figure              ``ccu_bank``    ``ccu_drain``
   ==================  ==============  ==============
   setup at SS         +7.4 ps         +14.7 ps
   hold at SS          +4.9 ps         +13.7 ps
   hold at FF          +1.8 ps         +1.8 ps
   ECO swaps to SLVT   31              16
   ==================  ==============  ==============

Both detailed routes ran beside a whole sign-off of run T21 and two
global-route trials, so their times (45 and 83 minutes) say little.

2 Views and clock tree
----------------------

The views, written one corner a session with the clock ports at the
top's pin slew, put the partitions' clock tree paths later than run
T21's views at SS:

.. table:: Clock tree paths of the slow views, ``clk_core`` rising

   =============  ===============  ===============
   View           Run T21          Run T22
   =============  ===============  ===============
   ``ccu_bank``   210.8, 265.7 ps  220.8, 275.7 ps
   ``ccu_drain``  208.2, 311.4 ps  219.0, 324.1 ps
   =============  ===============  ===============

The tree's balance took four rounds (39, 8, 1 and 0 delay buffers) to
a fixed target of 619.3 ps and left the partitions' registers at 608.7
to 638.8 ps at SS on placement estimates, ``u_bank0`` itself having
moved by 19.5 ps, with the top's registers at 667.8 ps. After the tree
the top read +5.2 ps of setup at SS and +4.6 ps of hold at FF.

3 Global route
--------------

The placement of this run routes much shorter than run T17's, on
which runs T18 to T21 were built: the first global route took
1,078,854 um against 1,331,658 um. The long-wire step then ran its two
rounds:

.. table:: Global route, runs T21 and T22

   ===============================  ==============  ==============
   Figure                           T21             T22
   ===============================  ==============  ==============
   first route                      1,331,658 um    1,078,854 um
   nets over 250 ps, first route    479             390
   repeaters, rounds 1 and 2        314, 95         363, 168
   nets over 250 ps after round 1   113             170
   nets left over 250 ps            78              90
   pins over 320 ps at SS           29              6
   worst slew at SS                 797.7 ps        349.4 ps
   setup at SS (TNS)                -12.7 ps        -13.5 ps
                                    (-0.11 ns)      (-0.07 ns)
   hold at SS, FF                   -1.2, -3.3 ps   +10.3, -1.6 ps
   overflow                         0               0
   usage of all layers              30.2%           24.3%
   ===============================  ==============  ==============

The partitions' registers were at 589.3 to 622.7 ps at SS on the
global route's wires (T21: 581.8 to 616.8 ps), and the top's at
674.0 ps.

4 Detailed route
----------------

The detailed route ran at ten threads for 1 h 30 min (peak 30.1 GB) and
ended with no violation after nine passes (30,463, 8,276, 6,656, 451,
40, 12, 12, 8, 0). On its extraction the top read -33.9 ps of setup at
SS (TNS -1.37 ns; run T21 -99.3 ps), +5.6 ps of hold at SS and -1.2 ps
at FF (T21 -7.3 and -6.6 ps), and 110 pins over the 320 ps slew limit
at SS, worst 426.3 ps at ``u_bank1/req_wdata[97]`` (T21: 88).

5 First ECO pass, stopped
-------------------------

The first ECO pass swapped 471 cells to SLVT and 99 to RVT (setup
+22.2 ps on its estimate, hold -2.5 ps), listed the core reset
synchronizer's shift-mode hold miss (-44.3 ps), and put hold buffers
and load splits in. Its route then stopped on a pin without access
point (DRT-1231) in each of its three tries, each time on another pin
of an untouched net::

   [ERROR DRT-1231] Pin u_noc_rx/fill_store\[2928\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_noc_tx/entry\[1260\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_port1/entry\[47\]$_DFF_P_/SE does not have access point

and the stage failed after the third (ECO route 1 to 3: 286, 654 and
789 s). ``make -k`` went on with the targets that do not need the top,
and ``make handoff`` started a partition flow for
``eco/skopelos_ccu``, which failed at once, because it named the ECO
revision's files by a relative path that matched the partitions'
pattern rules.

Commit fd9d916 lets the ECO route try eight times and gives the
hand-off the ECO revision's absolute paths. The run went on in the same
clone at that commit. Since ``eco.tcl`` is an input of every level's
ECO stage, the partitions' ECO stages and everything after them run
again.

6 Trial T22a: a balance round on the global route's wires
---------------------------------------------------------

The partitions' registers were 33.4 ps apart on the global route's
wires (589.3 to 622.7 ps at SS) against the specification's 12.5 ps.
Trial T22a ran the global-route stage again in a scratch build from
run T22's tree database, at four threads, with one more balance round
at its end: the plan read on the route's estimate (one BUFx4 for
``u_bank1`` and one for ``u_bank3``, to the latest partition,
``u_bank2``), the buffers added inside an incremental route, legalized,
and only their nets routed again. The stage's other results were those
of run T22 to the tenth of a picosecond (setup -13.5 ps at SS, hold
+10.3 ps at SS and -1.6 ps at FF).

.. table:: Partitions' registers on the global route's wires, SS

   ============  ==============  ==============
   Partition     Run T22         Trial T22a
   ============  ==============  ==============
   ``u_bank0``   615.5 ps        621.5 ps
   ``u_bank1``   596.8 ps        624.7 ps
   ``u_bank2``   622.7 ps        623.2 ps
   ``u_bank3``   589.3 ps        614.9 ps
   ``u_drain``   616.5 ps        616.5 ps
   spread        33.4 ps         9.8 ps
   top           674.0 ps        674.2 ps
   ============  ==============  ==============

``u_bank0``, whose branch got no buffer, moved by 6.0 ps. The round was
run twice, as a draft and as committed in ``grt.tcl``, with the same
figures. It has not been through a detailed route: run T22 goes on
without it, and its figures after routing are not known.

7 Trials T22b and T22c: the slow nets' drivers
----------------------------------------------

Read from run T22's detailed route and its extraction (SS alone, one
thread, scratch session), 71 nets had a load over the 320 ps slew limit
and 509 over 250 ps. Against the global route's estimate of the same
nets (run T22's ``8_grt.odb``), the 60 of the 71 that the global route
had over 200 ps read 1.36 times slower at the median (1.08 at the 10th
percentile, 1.60 at the 90th). 63 of the 71 have a BUFx3 driver and 6 a
BUFx5, with one to three loads 150 to 230 um away:

.. code-block:: text

   net       routed   load                          driver  pins  global route
   net6727   426.3    u_bank1/req_wdata[97]         BUFx3   2     278.1 ps, 192.8 um
   net6665   417.0    u_bank1/req_wdata[52]         BUFx3   2     323.4 ps, 191.1 um
   net8725   413.0    place8725/A                   BUFx5   2     258.6 ps, 231.2 um
   net6239   385.0    u_bank0/req_wdata[11]         BUFx3   2     283.2 ps, 181.6 um
   net7446   385.0    u_bank0/fill_data[113]        BUFx5   3     298.0 ps, 239.7 um

The ECO stage gives such a driver its SLVT twin, which barely helps,
and splits only nets of two loads or more. Trial T22b replaced the
drivers (BUFx2 to BUFx6f) of chosen nets by BUFx12f in the same
session and timed them on the extracted wires:

.. table:: Trial T22b, nets over the slew limit at SS on run T22's extraction

   ==================================  ========  ===========  ===========  ==========
   Drivers resized                     Count     Over 320 ps  Over 250 ps  Hold at SS
   ==================================  ========  ===========  ===========  ==========
   none                                0         71           509          --
   of nets over 250 ps (routed)        466       9            135          +3.8 ps
   of nets over 200 ps (routed)        1,111     9            128          +3.8 ps
   of nets over 200 ps (global route)  382       21           345          +2.5 ps
   of nets over 130 um                 1,191     22           240          +2.5 ps
   of nets over 100 um                 1,893     9            149          -17.4 ps
   ==================================  ========  ===========  ===========  ==========

Setup stayed at -33.9 ps in each. The 9 nets left have the strong
driver and one or two loads 190 to 240 um away. The routed slew
therefore chooses the drivers better than the global route's or the
span, and the ECO stage now resizes the weaker buffer and inverter
drivers of every net over ``eco_strong_slew`` (250 ps at the top), and
gives a net of one load that still misses a repeater half way.

Trial T22c ran that ECO pass on run T22's detailed route in a scratch
build, at four threads, with the detailed route left out (a stub in its
place), to see the edits: 466 drivers resized, 403 cells to SLVT (run
T22's pass: 471) and 99 to RVT, the same reset synchronizer listing
(-44.3 ps in shift mode), 868 cells placed with the rest locked (at most
6.9 um from where they stood, 750 um in all), 3 nets split and 1,695
nets to route again. On its estimate of the changed nets setup read
+22.2 ps at SS and hold +6.5 ps at FF, with no pin over the slew limit.
Neither trial has been routed, so the figures after detailed route are
not known.

8 Second build of the top, stopped in its first ECO pass
--------------------------------------------------------

At commit fd9d916 the partitions' ECO stages and everything after them
ran again with the same figures as before: the partitions' final
reports, the top's long-wire rounds (390 and 170 nets, 363 and 168
repeaters), the global route (setup -13.5 ps at SS, hold -1.6 ps at
FF, 6 pins over 320 ps), the detailed route (1 h 38 min at ten
threads, nine passes from 30,463 to 0 violations) and the first ECO
pass's edits (471 cells to SLVT, 99 to RVT, 397 hold buffers). Its
route then stopped on a pin without access point in each of its first
four tries, the first three on the pins of the first build, each try
going further than the one before:

.. table:: Run T22, first top ECO pass, route tries

   =====  ======  ==================================================
   Try    Time    Stopped on
   =====  ======  ==================================================
   1      336 s   ``u_noc_rx/fill_store[2928]`` SE
   2      669 s   ``u_noc_tx/entry[1260]`` D
   3      982 s   ``u_port1/entry[47]`` SE
   4      1997 s  ``u_noc_rx/fill_store[413]`` D
   =====  ======  ==================================================

Two probes on trial T22c's placed database (section 7) looked for the
cause ahead of the route: after ``pin_access`` every one of its 167,226
signal pins had a preferred access point, and none of the four flops
had a cell beside it that the ECO had placed (trial T22c places the
same hold buffers), and each of the four pins kept the preferred access
point that the detailed route had stored for it (SE on M1, D on M2);
of the 166,422 pins common to both databases 1,003 had new ones, 995 of
them A and Y pins (the 466 resized drivers have 932). The pins therefore cannot be
picked out before the route, and commit 7591165 lets the route try
twelve times.

The run was stopped by its own process group during its fifth try, at
commit b475049, since commits b1a013e (balance on the global route's
wires), 28bea51 (the slow nets' drivers in the ECO) and 7591165 change
the stages from the partitions' global route on, and a clean run of
that flow (run T23) was started in its place. Run T22's build folder
keeps every stage up to the top's detailed route and its extraction.

9 Open
------

Run T22 did not reach the top's final stage, its GDS, any
``signoff run``, the ECO revision, the own checks or the hand-off. The
balance round, the ECO's driver resizing and the ECO route's retries
are measured by no routed run yet.

10 The cause of the ECO route's stops
-------------------------------------

A later probe read the wires of the four stopped pins' nets in run
T22's ``9_route.odb`` (Python in ``openroad``, scratch). Each net's wire
reaches its pin on M2 and has a point on the pin's M2 shape 3 to 27 nm
from the pin's access point, and each such point lies exactly on a
line of the global-route cell grid (0.57 um cells):

.. table:: Wire points of the stopped pins' nets, run T22's route

   ====================================  ============  ====================  ==========
   Pin                                   Access x      Wire point on line    Cell line
   ====================================  ============  ====================  ==========
   ``u_noc_rx/fill_store[2928]`` SE      87.777 um     87.780 um             154
   ``u_noc_tx/entry[1260]`` D            47.889 um     47.880 um             84
   ``u_port1/entry[47]`` SE              11.961 um     11.970 um             21
   ``u_noc_rx/fill_store[413]`` D        100.917 um    100.890 um            177
   ====================================  ============  ====================  ==========

As read in the router's source (its worker's net set-up), the detailed
router works in boxes of whole cells (seven at its first pass) and
takes into a box's net every pin on which one of the net's
wires ends inside the box, its edges included; it stops (DRT-1231) when
none of that pin's access points lies in the box. A box whose edge
passes through such a point has the wire's end on its edge and the
access point a few nanometres outside. The first three lines are whole
multiples of seven cells, the first pass's boxes; the fourth pin was
met in the second pass, whose boxes are offset. A finished route leaves
such points where the boxes of its last passes met, and an ECO route's
first pass opens every box, so it meets them all. The earlier probes
(section 8) looked at access points alone, which is why they found no
fault.

A scan of the same database for wire points on a cell line that lie on
a pin of the net found 120 nets (105 on cells' pins, 15 on the top's
ports; 12 s in the ECO session), the four among them. Commit 222a4ce
destroys those wires inside the ECO's incremental global route, so
that the detailed route routes them again, in the ECO stage, in its
marker clean-up and in the write-limit ECO, and keeps the retry on
DRT-1231 (eight tries in the ECO stage) as a fall-back. No routed run
had the change when this section was written. The procedure's comment
at that commit says 3 to 9 nm; the fourth pin's point lies 27 nm from
its access point. The comment is left as it stands until the next
change to the flow, since any change to that file reruns every level's
ECO stage.


11 Trials T22d and T22e: the ECO route with the new step, and its layers
------------------------------------------------------------------------

Trial T22d ran the first ECO pass of commit 222a4ce in full on run
T22's routed top, in a scratch build at five threads (beside run T24's
partitions). Its edits were those of trial T22c (466 drivers resized,
403 cells to SLVT and 99 to RVT, 868 cells placed, 3 nets split), and
the new step routed again 119 nets whose wires ended on a pin and a
cell line. The detailed route then ran in one try, with no stop on a
pin, in seven passes (16,307, 796, 379, 24, 1, 1 and 0 violations),
4,126 s in all, with a peak of 37.6 GB, and routed 1,810 nets again
with no marker left. On its own estimate the pass read +22.2 ps of
setup at SS and +6.5 ps of hold at FF. Run T22's own first ECO pass had
stopped in each of four tries on such a pin (section 8).

Its database, extracted in a session of its own (``extract.tcl``) and
timed at SS on that extraction alone (scratch, two threads), still had
75 nets with a load over the 320 ps slew limit (259 over 250 ps), worst
561.9 ps at ``place6322/A``, where trial T22b, with the same drivers
resized on run T22's wires, had left 9. The resized drivers' nets had
been routed again on other layers:

.. table:: Layers of the 466 resized drivers' nets (wire length)

   ======  =================  ==================  ==================  ==================
   Layer   Run T22's route    T22d, routed        T22e, plain         T22e, with options
                                                  (global route)      (global route)
   ======  =================  ==================  ==================  ==================
   M2      4.4%               7.5%                7.9%                1.8%
   M3      21.2%              30.4%               29.5%               3.7%
   M4      8.9%               9.6%                9.5%                2.3%
   M5      24.1%              20.0%               20.7%               7.5%
   M6      18.7%              17.4%               17.4%               25.9%
   M7      22.8%              15.1%               15.0%               58.8%
   ======  =================  ==================  ==================  ==================

Five of the slowest nets ran 49 to 75% on M3 (``net6577``, driver
BUFx12f, 75% of 215 um on M3, 430.3 ps at ``u_bank1/req_wdata[8]``).
The main global route is called with the top's options
(``-resistance_aware -critical_nets_percentage 30``), but
``global_route`` sets ``-resistance_aware`` afresh at each call, and
the ECO's incremental route was called without them. Trial T22e ran the
same ECO pass with the detailed route left out (a stub), at three
threads, once as committed and once with the options on the incremental
calls, and read the layers of the resized drivers' nets from the global
route in memory (table). Without the options the global route matched
T22d's routed wires; with them it laid 85% of those wires on M6 and M7.
On the global route's estimate of every net (slow corner), 41 nets had
a load over 320 ps and 156 over 250 ps without the options, and 1 and
17 with them; setup read +22.2 ps at SS both times, and hold at FF
+6.5 ps without and -2.3 ps with them on the pass's estimate, which the
second ECO pass reads again on extracted wires.
Commit 23eae55 passes the level's options to every incremental route.
No routed run has it yet.
