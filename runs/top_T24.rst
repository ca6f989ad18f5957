.. ======================================================================
.. top_T24.rst             Run T24, a clean make signoff of the new flow
.. ======================================================================

Run T24: a clean ``make signoff`` at commit 222a4ce
===================================================

Run T24 is ``make -k -j2 signoff handoff THREADS=10`` in a fresh clone
at commit 222a4ce on an empty build folder. It carries the flow of run
T23 (the balance round on the global route's wires, the ECO's strong
drivers for slow nets) and commit 222a4ce, which routes again, ahead
of every ECO route, the nets whose wires end on a pin and a global-route
cell line (record top_T22, section 10). The record covers the run as
far as it had gone when it was written.

1 Partitions
------------

Both partitions were synthesized, placed and routed at ten threads, the
bank's route stage in 41 minutes and the drain engine's in 1 h 27 min,
beside the bank's and then beside trial T22d (record top_T22).
The bank repeats runs T22 and T23 in its ECO and final reports (31
cells to SLVT, no net routed again). The drain engine's detailed
placement mirrored 7,805 cells, as in run T22 and not as in run T23
(7,804), and its placement, tree and routed databases are byte for
byte those of run T22; run T23's differ from the same netlist, so the
drain engine's layout varies from run to run at a fixed thread count
rather than with the clone's path. Its ECO stage swapped 16 cells to
SLVT, placed the same 3 hold buffers as run T22's and, with the new
step, routed 39 nets again whose wires ended on a pin and a cell line
(44 nets in all, one try of 456 s, no marker), so its final figures
differ slightly from run T22's:

.. table:: Partitions' final reports, run T24 (flow's parasitics)

   ==================  ==============  ==============  ==============
   Figure              ``ccu_bank``    ``ccu_drain``   ``ccu_drain``
                       T24             T22             T24
   ==================  ==============  ==============  ==============
   setup at SS         +7.4 ps         +14.7 ps        +15.3 ps
   hold at SS          +4.9 ps         +13.7 ps        +13.6 ps
   hold at FF          +1.8 ps         +1.8 ps         +1.6 ps
   ECO swaps to SLVT   31              16              16
   ==================  ==============  ==============  ==============

2 Open
------

When this record was written the top had been placed and its tree
built, and its global route was running. Every figure of the top, the
sign-off runs, the ECO revision, the own checks and the hand-off are
still to come.
