.. ======================================================================
.. top_T11.rst             Run T11, the top on the new outlines
.. ======================================================================

Runs T11 and T12: the top on the partitions' new outlines
=========================================================

Run T11 lays the top out again from its floorplan, around the
partitions of runs R6 and R7, with the ``u_noc_tx`` synchronizer change
(commit 668432c) and the flow of commit 2290ecd and after: designed
clock trunks, balance on global-route wires, repeaters and a fanout
limit, slew limits on the views' pins. It reached global route in this
session. The bank's views are those of its routed database from the
tree on. The drain engine's, through global route, are written from its
global-route database, because its detailed route ran at the same time,
and its floorplan and placement read the bank's early views too.

1 Outline
---------

The partitions' larger outlines widen the arm to 132.89 um, and the
top's cells at 45% then give a corner 116.91 um high (specification,
section 10.1). The die is 347.65 x 456.30 um, 158,634 um2 against
the 163,500 um2 that the specification allows, and the L covers
86,344 um2.

2 Repeaters
-----------

The first placement of T11 repeated the top's wires every 100 um and
split nets of more than 16 loads: 4,970 buffers in 3,816 nets, with
2,931 long wires. Its global route had run 74 minutes in overflow repair
when it was stopped. A trial global route of its tree (15 rounds, the
notch strips open) ended with 2,084 overflow, 1,270 of them in the strip
west of the west arm, where the repeaters of the west banks' 1,200
wires stood::

   M4   814622   338404   41.54%   3 / 0 / 513
   M6  1065849   280171   26.29%   5 / 0 / 879
   Total                               2084

The congestion map of that trial is ``runs/img/skopelos_ccu_T11_congestion.png``,
drawn by the top's congestion script (``make congestion-skopelos_ccu``)
run by hand on the tree's database instead of the placed one.

At 150 um, which is the delay-optimal span of a BUFx8 on M6 and M7
(specification, section 10.9), placement found 15 long wires and 901
nets over 16 loads, and put 2,055 buffers in 917 nets.

3 Clock
-------

The trunks reached the partitions' pins at 159.7 to 376.6 ps at SS
(placement parasitics), and the balance, with its target held fixed and
its first rounds stopping short, left the partitions' registers 13.5 ps
apart and the top's 38 to 51 ps after them::

   round 1: 39 delay buffers, target 616.2 ps
   round 2: 10 delay buffers, target 616.2 ps
   balanced: u_bank0 registers at 611.6 ps (pin 372.0 ps)
   balanced: u_bank1 registers at 610.2 ps (pin 370.6 ps)
   balanced: u_bank2 registers at 615.6 ps (pin 376.0 ps)
   balanced: u_bank3 registers at 619.2 ps (pin 379.7 ps)
   balanced: u_drain registers at 623.7 ps (pin 333.1 ps)
   balanced: top registers at 661.6 ps

In the first placement's tree, with the target taken again each round,
three partitions had ended 25 to 35 ps past it (623.5 to 659.0 ps).
Hold repair after the tree took 426 buffers (T10: 2,805).

4 Timing after the tree
-----------------------

Setup after the tree's repair is -98.0 ps at SS (placement parasitics)
on one path, the core domain's reset from the link reset unit into
``u_bank0``. The bank's view now asks 568.2 ps of setup on its
``rst_core_n`` pin, taken at the 320 ps slew limit, for the reset's
fan-out inside the bank::

   u_link_reset/core_rst_n$_SDFFE_PN0P_/CLK          671.7
   place13618/Y (BUFx16f_ASAP7_75t_L)       85.5      867.8
   rebuffer18730/Y (BUFx24_ASAP7_75t_L)     93.0     1037.8
   u_bank0/clk_core                                  1546.4
   library setup time                     -568.2      978.2
   slack (VIOLATED)                                   -98.0

This is the path that flat timing found at -199.3 ps on run T10 and the
views then read at -24.7 ps (record ``flat_T10``). The bank does not
register ``rst_core_n`` at its pin, and the register that drives it is
one of the top's, clocked with the top's useful skew. No other path
missed after the tree. Hold at FF was +5.0 ps.

5 Global route
--------------

The global route of the tree's database ran 55 minutes and was still in
overflow repair (round 31 of 50) at the session's end, so T11 has no
global-route result. A trial global route of the same database by the
congestion script (15 rounds, the notch strips open) ended with 145
overflow, against 2,084 with repeaters every 100 um::

   M4   814587   305641   37.52%   2 / 0 / 83
   M6  1062690   262602   24.71%   1 / 0 / 42
   Total                               145

Of the 145, 75 lay in the strip under the south arm, which the new
outlines had narrowed to 11.0 um (T10: 15.9 um, no overflow), 25 over
the west arm's partitions and channels, 19 over the south arm's and 13
in the west strip. The strip carries the south clock trunk and the part
of ``u_bank3``'s buses that M6 cannot take over ``u_bank2``, so the
floorplan now keeps 16.2 um under the south arm, which makes the die
347.65 x 461.43 um (160,417 um2). The next run of the top (T12) starts
from that floorplan.

6 Run T12 to the tree
---------------------

Run T12 starts from the floorplan with the 16.2 um strip and reached
the tree in this session. Placement repeated 896 nets with 2,042
buffers. After the tree the partitions' registers were 13.6 ps apart
and the top's 37 to 50 ps after them, setup was -24.4 ps at SS on the
same core reset path into ``u_bank0`` and nothing else, hold +5.0 ps at
FF, with 2,830 hold buffers::

   balanced: u_bank0 registers at 610.9 ps (pin 371.4 ps)
   balanced: u_bank3 registers at 621.0 ps (pin 381.4 ps)
   balanced: u_drain registers at 607.4 ps (pin 347.6 ps)
   balanced: top registers at 657.9 ps

Its global route was not started. Both partitions' views were the
routed ones from the floorplan on.

7 Open
------

- The reset path above needs a register at each partition's
  ``rst_core_n`` (an RTL change of the partitions) or a copy of the link
  reset's register for the partitions, clocked ahead of the top's.
  Neither was made.
- The drain engine's views through global route, and the bank's for
  floorplan and placement, were early ones.
