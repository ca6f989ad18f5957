.. ======================================================================
.. top_T14.rst             Run T14 and its trials: u_bank3's buses
.. ======================================================================

Run T14: u_bank3's buses over u_bank2
=====================================

Run T13's routed top missed setup by 269.3 ps at SS because global
route sent most of ``u_bank3``'s buses round the south arm (record
top_T13). Run T14 and four trials towards global route (P, Q, S and
S2) looked for the cause and for a way round it. The trials ran the top's stages by hand in scratch
folders, on a copy of the scripts taken when each started (four to
ten threads); T14 ran by ``make`` at eight threads with the scripts of
commit e3454e2, S2 with those of commit 17fe890.

Detours are counted from the global route's guides: a net is detoured
where its guides are longer than one and a half times its pins' half
perimeter plus 30 um.

1 Trials
--------

Trial P read a bank view whose pins were moved to run R8's places
(spread over the whole west edge, record partitions_R8_R9), with the
channels between partitions closed to the global placer and trunk spans
of at most 75 um. Trial Q added repeaters at most 300 um apart instead
of 150 um. Both started from run T13's floorplan stages with the moved
pins; P read run R6's timing views of the bank and Q run R8's.

.. table:: Global route of run T13 and of trials P and Q

   ==============================  ==========  ==========  ==========
   Figure                          T13         P           Q
   ==============================  ==========  ==========  ==========
   ``u_bank3`` nets detoured       490 of 770  408 of 770  429 of 770
   ``u_drain`` nets detoured       123 of 995  133 of 995  198 of 995
   setup, SS                       -178.2 ps   -194.1 ps   -146.9 ps
   total negative slack, SS        -37.0 ns    -63.1 ns    -46.7 ns
   hold, FF                        -18.9 ps    -15.5 ps    -14.4 ps
   worst slew                      1,243 ps    1,442 ps    1,923 ps
   partitions' registers apart     19.0 ps     44.0 ps     23.2 ps
   ==============================  ==========  ==========  ==========

The spread pins alone took 82 nets off the detour, and the repeater
spacing did nothing: the placement's repair inserted 2,096 and 2,045
buffers in both (1,346 slew violations first), so its repeaters come
from the slew repair on the platform's wire estimate (32 ohm/um, against
12 ohm/um on M6), not from the wire length limit.

A detoured net of trial P, ``bank_rsp_data[447]``, shows the pattern.
It runs from ``u_bank3``'s pin at (246.3, 90.0) um to a placement
repeater at (132.0, 90.9), 114 um west. Its guides climb to M6 in the
channel, go north on M7 to the notch, east over ``u_bank3``, down M7 at
x = 260 um, west along the strip under both banks on M2 to M4, and north
through the corner: 550 um of guide. On the straight way, M6 over
``u_bank2`` carried 1 or 2 guides in each 0.57 um row of the final
route, against about 8 tracks. The placement's repeaters were the
common end: 783 of the first cells on ``u_bank3``'s nets stood between
x = 120 and 140 um, in the 20 um at ``u_bank2``'s west edge, where
``u_bank2``'s own 771 pins leave on M4. Global route's overflow rounds
moved these nets away from that spot early and left them on their
detour once it had cleared.

2 Run T14
---------

T14 gives each signal pin of ``u_bank3`` (763 of them; the clock, core
reset and scan pins aside) a BUFx6f in the channel beside it before the
placement's repair, so that the wire over ``u_bank2`` ends at a buffer
at each end and no repeater is left at ``u_bank2``'s far edge. It reads
run R9's bank views and keeps the trials' channel blockages and 75 um
trunk spans.

The placement's repair did not follow. It found 1,366 slew violations
and inserted 5,463 buffers on 2,693 nets (T13: 2,042 on 896 in that
pass): the pin buffers' long wires violated in turn on the platform's
wire estimate. On the tree's database, the cells at the far end of the
pin buffers' nets stood 340 at ``u_bank2``'s west edge (x = 120 to 140
um) and 373 at x = 220 to 240 um, in and beside the channel, which
then held the 763 pin buffers as well. After the tree (3,106 hold
buffers), setup was +4.1 ps at SS and hold +4.8 ps at FF on placement
parasitics, and the partitions' registers were within 14.1 ps (618.3 to
632.4 ps).

Global route ran for 63 minutes in its overflow rounds without ending,
against 7 minutes for T13 and 18 to 22 minutes for the trials, and was
stopped, so T14 has no global route. The congestion script's trial
global route of the same tree (15 rounds, run beside it) also ended its
rounds with overflow left and started a second set with the clock nets'
non-default rules dropped (GRT-0273); its time limit of 40 minutes
ended it before it drew its map.

3 Trials S and S2
-----------------

Trials S and S2 started from run T14's floorplan stages with run R9's
views. Trial S kept T14's pin buffers and estimated signal wires as M6 (11.9
ohm/um) before global route instead of the platform's 32 ohm/um
(``signal_wire_layer``). The placement's last repair still found 652
slew and 792 fanout violations and inserted 5,148 buffers on 2,631
nets, and the far ends of the pin buffers' nets stood 311 at
``u_bank2``'s west edge and 366 at x = 220 to 240 um: these buses run
180 um and more from the channel to their loads in the corner, so the
150 um length limit wanted a repeater over ``u_bank2``, where none can
stand, and legalization put it at one of its edges. Trial S was stopped
in its tree stage. Trial S2 adds a length limit of 300 um, the settings
that the top's flow now has.

In S2 the placement's last repair inserted 3,694 buffers on 1,476 nets
(652 slew and 792 fan-out violations first), and no cell of the pin
buffers' nets stood in the channel or over the south arm any more: the
far ends of 676 of them were the corner's own cells within 14 um of
``u_bank2``'s west edge (x = 120 to 140 um), the rest farther west.
After the tree, setup was +1.0 ps at SS and hold +4.4 ps at FF on
placement parasitics (3,341 hold buffers). Its global route was still
in its overflow rounds after 75 minutes (26 rounds) and was stopped at
the end of the session's time for runs. The same settings by ``make``
at eight threads (the top's floorplan to its tree in the build folder)
gave +0.8 ps and +4.4 ps after the tree, with the partitions' registers
601.8 to 631.4 ps, 29.6 ps apart after the four balance rounds; its
global route was stopped with S2's.

4 Clock check
-------------

The project's clock check (``flow/check/clock.tcl``) counted the
partitions' clock pins among the top's port registers, since a partition
pin is an endpoint of the top's inputs. It now leaves macros out of the
port registers; they are reported with the macros' clock pins. On run
T13's routed database at SS in ``func`` (the flow's extraction), the
port registers of ``clk_core`` are 34.8 ps apart (-10.1 to +24.7 ps
about the mean, 1,905 registers), where the check had given 320.5 ps
from ``u_drain``'s pin, and those of ``clk_noc`` 25.3 ps apart. The
slew verdict is unchanged: 4 pins over 80 ps, the worst 326.0 ps.

5 Open
------

- No global route of the top's current flow has ended. With the
  repeaters gone from the south arm, ``u_bank3``'s buses land on the
  corner's cells at ``u_bank2``'s west edge, where ``u_bank2``'s own
  771 pins leave on M4; where the overflow stands was not seen (the
  congestion script's trial ran out of its time before drawing its map).
  A band without cells along that edge, or loads kept farther into the
  corner, is the next step to try.
- The partitions' registers were 44.0 ps apart at global route in trial
  P and 29.6 ps after the tree of the current flow, against 12.5 ps
  that the balance aims at.
